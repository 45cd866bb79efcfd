Bank partition and issue pipeline
=================================

The bank partition ``ftb_bank`` holds lane ``b`` of every row in four
single-port 256x128 memories, one a sub-bank. The top drives all eight banks
with the same command, and each bank decides the same grants as the top by
its own copy of the sub-bank arbiter. No grant crosses the partition
boundary.

Bank ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst``
     - in
     - 1
     - Synchronous reset, active high, from the top's reset synchronizer.
       The bank registers it once before use.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable and test mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - Scan chains. ``scan_out`` is 0 until the chains are stitched.
   * - ``wr_valid``
     - in
     - 1
     - Write request register valid and eligible.
   * - ``wr_subbank``
     - in
     - 2
     - Sub-bank of the write.
   * - ``wr_entry``
     - in
     - 8
     - Memory entry of the write.
   * - ``wr_data``
     - in
     - 128
     - Lane ``b`` of the write data.
   * - ``rqN_valid``
     - in
     - 1
     - Read request register ``N`` valid and eligible.
   * - ``rqN_subbank``, ``rqN_entry``
     - in
     - 2, 8
     - Sub-bank and entry of the read.
   * - ``rqN_shift``, ``rqN_join``
     - in
     - 4, 1
     - Halo shift and join of the read.
   * - ``rqN_defer``
     - in
     - 1
     - Request register ``N`` holds a release that waits for the other
       port's read of its row. The arbiter does not grant it while
       ``rqN_defer`` is high, counts it as a requester of ``rqN_subbank``,
       and keeps port 0's turn while ``rq0_defer`` is high.
   * - ``rdN_data``
     - out
     - 128
     - Head of return buffer ``N``, straight from a register.
   * - ``rdN_ready``
     - in
     - 1
     - The compute array's ready, the same for every bank.
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse that starts a BIST run.
   * - ``bist_busy``
     - out
     - 1
     - High from the cycle after ``bist_start`` until the run has ended and
       the memory inputs are back on the functional side.
   * - ``bist_pass``
     - out
     - 1
     - The last run ended with no failing memory. 0 after reset.
   * - ``bist_fail``
     - out
     - 4
     - Bit ``m``: memory ``m`` failed the last run. Cleared by a start.

The command inputs are the outputs of the top's request registers and are
sampled at every edge, whether the request is granted or not. ``wr_valid``
and ``rqN_valid`` are high only when the request is valid and eligible.

Pipeline
--------

Edge E0 is the transfer of a request into the top's request register.

.. list-table::
   :header-rows: 1

   * - Edge or cycle
     - Top
     - Bank
   * - E0
     - Request register loaded, eligibility registered.
     -
   * - E0 to E1
     - Arbitration on the request registers. Command drives every bank.
     -
   * - E1
     - Granted request retires. Scoreboard takes the release or the row
       completion. Grant enters the return tracker's pipeline.
     - Command in the input registers.
   * - E1 to E2
     - Freed-row detection.
     - Arbiter copy, collar mux, memory address and data setup.
   * - E2
     - Freed slots cleared, ``cr_count`` out.
     - Memory access starts. Read's shift, join and sub-bank registered.
   * - E2 to E3
     -
     - Memory access, collar bypass, crossbar select.
   * - E3
     -
     - Capture register.
   * - E3 to E4
     -
     - Halo aligner.
   * - E4
     - Tracker count rises, ``rdN_valid`` high.
     - Word pushed into the return buffer, on ``rdN_data`` when it is the
       head.

A memory is enabled only in a cycle in which it is written or read. While
``scan_en`` is 0, its chip enable is high at E2 of each granted write or read
of its sub-bank and, with the BIST select high, at each operation of the pass
that tests it. In every other cycle it is low, in idle cycles and in the
settle cycles around a change of the BIST select alike.

Arbitration
-----------

``ftb_subbank_arbiter`` takes the three requests (write, read 0, read 1) with
their sub-banks, and gives one grant each. Each sub-bank has a pointer to one
of the three requesters, 0 (write) after reset. Among the requesters of a
sub-bank, the first at or after the pointer in the order write, read 0, read
1, write, ... wins. When two or three requested the sub-bank, its pointer
moves to the requester after the winner. A sub-bank with one requester
keeps its pointer. The top and every bank hold identical pointers, one cycle
apart.

Return buffer
-------------

Each port of a bank has an eight-entry return buffer. Three output registers
rotate, and the oldest word among them drives ``rdN_data`` through a
three-way select. The other five entries are a small circular store. The
buffer count ``n`` (0 to 8) is kept in the bank and, as a replica, in the
top's return tracker. A word is pushed at E4. At each edge, the oldest word
is popped when ``rdN_ready`` is high and ``n`` is at least 1.

An output register that is freed by a pop is filled at the next edge, from
the store or from the pushed word, so every load enable of the output
registers and of the store comes from registers. Since at least two of the
oldest words stay in the output stage whenever ``n`` is 2 or more, the port
still returns a word every cycle. ``rdN_ready`` only chooses the next value of
the shown pointer and of the two counts, each bit through one kept select.
The shown pointer has a copy for every 16 data bits, so the ready reaches 33
select inputs a port. A first version loaded two head registers through
clock gates enabled by the ready and missed the gating setup by 165 ps
(run bank-s4). A second one put a ready select in front of each of their 256
flops and missed by 66 ps at placement on the ready's buffer tree.

The top accepts a read only while fewer than eight reads of the port are
accepted and not yet returned, so a buffer never overflows.

BIST engine
-----------

Each bank's engine runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down
r1 w0; r0), ten operations an address, one operation a cycle. Pass A tests
memories 0 and 1 together, memory 0 through read port 0's capture register
and memory 1 through read port 1's. Pass B does the same for memories 2 and
3. Data backgrounds are all zeros and all ones. A pass takes 2,560 cycles. The
engine's select register switches the collars. Before the first operation and
after the last, the engine keeps every memory enable low for at least six
cycles with the select steady, so a change of the select has six cycles to
settle at every collar.
