Scan and BIST connection
========================

Chippewa-FTB is tested in two ways. Scan covers the logic of the top and of all
eight banks through 89 chains, which the tester reaches on ``scan_in[88:0]``
and ``scan_out[88:0]`` on the north edge of the die. The 32 SRAM macros are
tested at speed by a March C- BIST engine in every bank, which a controller in
the top runs and software reads out over APB. The figures below come from the
bank of run bank-s12b and the top of run top-r6, as their chain lists and
sign-off runs give them. How the chains are built is described in *Scan
chains*.

Scan
----

Every flop is the kit's mux-D scan flop (``SDFHx*``), except the two flops of
each reset synchronizer, which keep an asynchronous clear and stay out of the
chains. The macros are not scanned.

- ``scan_en`` selects shift at every scan flop. It also drives the test enable
  of every clock gate, so gated registers shift with the rest.
- ``test_mode`` passes ``rst_n`` and ``presetn`` straight from their pins to
  the logic, bypassing both reset synchronizers. It also sets the collar
  bypass, which takes the read data of each collar from the macro's data
  inputs, so the crossbar behind the macro is loaded and observed by scan.
- Each chain holds the flops of one clock, so no lockup latch is needed.

Shift protocol
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - During shift
   * - ``test_mode``
     - 1, for the whole scan test
   * - ``scan_en``
     - 1 (0 for capture)
   * - ``clk``, ``pclk``
     - both from the tester at 5 ns (200 MHz), rising together
   * - ``rst_n``, ``presetn``
     - held high
   * - Other inputs
     - held steady

The resets must stay high from the first shift to the last. With
``test_mode`` at 1 they act on their domains directly, so a reset that is low
at a capture edge loads the reset values. A release during shift would also
reach the reset synchronizers' clear pins with no relation to the shift
clock, where top-r6 reads -96.7 ps of removal at SS in the ``shift`` mode. A full load takes as many shifts as the longest chain, 396 at the top.
All chains shift together.

``scan_en`` is 0 in functional use and in BIST, where the scan inputs carry
no data. Their setup into the first flop of each chain is not timed in
those modes, and the scan capture simulation holds the reason: a
``scan_in`` that toggles through 64 cycles with ``scan_en`` low leaves
every chain as a quiet ``scan_in`` does.

``test_mode`` is 0 in functional use. Scan leaves every register in an
arbitrary state, so after scan test both domains need a functional reset
(``rst_n`` and ``presetn`` low for at least 40 ns with both clocks running and
``test_mode`` at 0) before the block is used.

Chains
~~~~~~

The top passes ``scan_in[10b+k]`` and ``scan_out[10b+k]`` to chain ``k`` of
``u_bank<b>`` (``b`` 0 to 7, ``k`` 0 to 9) through buffers only. Its own
chains are on ``scan_in[88:80]`` and ``scan_out[88:80]``. Every pin pair of a
bank column stands over that column on the north edge, and the top's own
pairs stand east of ``clk``.

.. list-table:: Bank chains, on every bank instance
   :header-rows: 1

   * - Bank chain ``k``
     - Top ports
     - Clock
     - Flops, bank-s12b
     - Flops, bank-s11 (inside top-r6)
   * - 0
     - ``scan_in[10b]``, ``scan_out[10b]``
     - ``clk``
     - 290
     - 290
   * - 1
     - ``scan_in[10b+1]``, ``scan_out[10b+1]``
     - ``clk``
     - 290
     - 289
   * - 2
     - ``scan_in[10b+2]``, ``scan_out[10b+2]``
     - ``clk``
     - 290
     - 290
   * - 3
     - ``scan_in[10b+3]``, ``scan_out[10b+3]``
     - ``clk``
     - 289
     - 290
   * - 4
     - ``scan_in[10b+4]``, ``scan_out[10b+4]``
     - ``clk``
     - 290
     - 289
   * - 5
     - ``scan_in[10b+5]``, ``scan_out[10b+5]``
     - ``clk``
     - 289
     - 289
   * - 6
     - ``scan_in[10b+6]``, ``scan_out[10b+6]``
     - ``clk``
     - 290
     - 290
   * - 7
     - ``scan_in[10b+7]``, ``scan_out[10b+7]``
     - ``clk``
     - 289
     - 290
   * - 8
     - ``scan_in[10b+8]``, ``scan_out[10b+8]``
     - ``clk``
     - 289
     - 290
   * - 9
     - ``scan_in[10b+9]``, ``scan_out[10b+9]``
     - ``clk``
     - 290
     - 289

.. list-table:: Top chains, top-r6
   :header-rows: 1

   * - Top ports
     - Clock
     - Flops
   * - ``scan_in[80]``, ``scan_out[80]``
     - ``pclk``
     - 86
   * - ``scan_in[81]``, ``scan_out[81]``
     - ``clk``
     - 395
   * - ``scan_in[82]``, ``scan_out[82]``
     - ``clk``
     - 396
   * - ``scan_in[83]``, ``scan_out[83]``
     - ``clk``
     - 395
   * - ``scan_in[84]`` to ``scan_in[86]``, and their ``scan_out``
     - ``clk``
     - 396 each
   * - ``scan_in[87]``, ``scan_out[87]``
     - ``clk``
     - 395

The limit is 400 flops a chain. A bank has 2,896 scan flops (bank-s12b), and
its ten chains keep the planned 15% spare (340 flops). The top had 2,769
``clk`` and 86 ``pclk`` scan flops in top-r6, whose eight chains the table
gives. With one clock a chain, its seven ``clk`` chains stayed under the
limit but without the planned spare. The slot-order credit counters and the
release waits added about 55 ``clk`` flops, so the top now has nine chains
of its own, eight on ``clk``, and its ports run to ``scan_in[88]``. The
stitch puts the one ``pclk`` chain on the nearest free port pair, so its port
is read from the chain list of each run, not fixed by the design.

Inversion
~~~~~~~~~

The ``SDFH`` flop has only a ``QN`` output, so every flop inverts between its
scan input and the next flop's scan input. A bit shifted into a chain of
``n`` flops comes out at ``scan_out`` after ``n`` shifts, inverted when ``n``
is odd. In bank-s12b the inverting bank chains are 3, 5, 7 and 8. In the
bank-s11 instances of top-r6 they are 1, 4, 5 and 9, and the top's own
inverting chains are those on ports 81, 83 and 87. Pattern files must follow
the chain list of the layout that they test.

The scan shift simulation takes every chain's length from the chain list and
expects this parity. On the final netlists it passed every chain: all 10 of
bank-s12b in 390 shifts, and all 88 of top-r6 (top netlist with the bank
netlist in each bank) in 496 shifts.

BIST
----

The controller ``ftb_bist_ctrl`` in the top drains the ports, decides whether
the block may be tested, starts all eight engines together and collects their
results. Each bank's ``ftb_bist_engine`` tests its four macros through the
collars, at ``clk``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Seen on APB
   * - Start command
     - ``CONTROL.bist_start``
     - ``ftb_bist_ctrl``
     - Written by software
   * - ``bist_start``
     - ``ftb_bist_ctrl``
     - Every bank, one pulse after the drain
     -
   * - ``bist_busy``
     - Every bank
     - ``ftb_bist_ctrl``
     - ``STATUS.bist_busy`` from the start until the readies rise
   * - ``bist_pass``
     - Every bank
     - ``ftb_bist_ctrl``
     - ``STATUS.bist_pass`` when all eight banks pass
   * - ``bist_fail[m]`` of bank ``b``
     - Bank ``b``
     - ``ftb_bist_ctrl``
     - ``BIST_FAIL`` bit ``4b+m``
   * - Refusal
     - ``ftb_bist_ctrl``
     -
     - ``STATUS.bist_refused`` and ``STATUS.bist_done``

Memory ``m`` of a bank is the macro of sub-bank ``m``. The controller
registers all eight banks' status beside itself before combining it, because
the far banks' wires take most of the cycle, so it sees every bank one cycle
late.

Sequence over APB
~~~~~~~~~~~~~~~~~

The registers are specified in *Chippewa-FTB interface*, section APB
registers.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Bits used by BIST
   * - ``CONTROL``
     - 0x008
     - bit 0 ``bist_start`` (write 1 to start)
   * - ``STATUS``
     - 0x00C
     - bit 2 ``bist_busy``, bit 3 ``bist_done``, bit 4 ``bist_pass``, bit 5
       ``bist_refused``
   * - ``BIST_FAIL``
     - 0x010
     - bit ``4b+m`` set when memory ``m`` of bank ``b`` failed

1. Software stops traffic so that the block is empty. Every started row is
   finished, every row is released by all its consumers, and the compute
   array has taken every returned word.
2. Software writes ``CONTROL`` with ``bist_start`` set. The write completes
   when the core has taken the command. A start clears ``bist_done``,
   ``bist_pass``, ``bist_refused`` and ``BIST_FAIL``, and sets ``bist_busy``.
3. The core lowers every ready from a register and waits up to 64 cycles for
   the request registers, the return buffers and the bank pipelines to empty,
   then 4 more cycles for the bank pipelines to settle.
4. The start is refused when the ports did not drain within the 64 cycles,
   when a slot is resident, or when a word pointer is not 0. The core then
   sets ``bist_refused`` and ``bist_done``, clears ``bist_busy`` and raises
   the readies. Rows, pointers and memory contents are unchanged.
5. Otherwise every bank switches its memory inputs to BIST, runs pass A
   (memories 0 and 1) and pass B (memories 2 and 3), and switches back.
6. The core latches ``bist_pass`` (set when all eight banks passed and no
   memory failed) and the 32 fail bits into ``BIST_FAIL``, and one cycle
   later sets every slot pointer to 0, sets ``bist_done``, clears
   ``bist_busy`` and raises the readies.
7. Software polls ``STATUS`` until ``bist_done`` is 1 and reads
   ``BIST_FAIL``. Each read takes a fresh snapshot from the core, so it
   completes after some ``pclk`` wait states, whose number is free.

A start while a run is in progress is ignored. A ``CONTROL`` write with both
bits set clears the errors and starts BIST. After a run that was not refused
the memory contents are undefined, every slot is free, every word and slot
pointer is 0 and the consumer masks are kept, so the sequencer restarts with
``RESIDENT_ROWS`` credits per layer and slot 0 of every layer. The results
hold until the next start or core reset. A run that has not finished 6,000
cycles after the banks were started is ended by the controller's watchdog,
and ``bist_pass`` stays 0.

Engine
~~~~~~

The engine runs March C- (w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0),
ten operations an address at one a cycle, with every bit of a word written to
the same value. Pass A tests memories 0 and 1 together, through the capture
registers of read ports 0 and 1. Pass B does the same for memories 2 and 3.
BIST reads take the functional read path, so they are timed in the same cycle:
the 218 ps access, the wire, and at most six gates into the capture flop. The
``bist`` mode of the constraints times that path with the collars held on the
BIST side.

The engine's select register switches all four collars. Around each change of
the select it keeps every memory enable low for six cycles, on both sides of
the collar.

.. list-table:: BIST cycles on an empty block
   :header-rows: 1

   * - Step
     - Cycles
   * - Pass A, 256 addresses
     - 2,560
   * - Pass B, 256 addresses
     - 2,560
   * - Drain, settle, the enable gaps around the select, and the registered
       start and status
     - 27
   * - Total, from the fall of the readies to their rise
     - 5,147 (limit 12,000)

The total is measured by the ``bist`` run of the testbench (``FIGURE
bist_cycles``), which requires exactly 5,147 cycles. It read 5,147 in the
sign-off of top-r6 and at the commit of bank-s12b (be3bb1c). A run that has
to drain the ports takes up to 63 cycles more.
