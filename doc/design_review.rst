Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults they could show. Every finding was fixed in the plan, and the fixes
are part of *Chippewa-FTB design plan* and *Chippewa-FTB interface*. A second
review of the corrected plan worked five more cases, listed after the first.

Testbench runs are named as ``+test=NAME``. They are runs of the top's bench
unless the bank bench is named, and every one passes on the RTL. The test
plan in *Project checks beside sign-off*, section Testbench, says what each
run checks. Timing and layout checks are named by their sign-off run, and a
check that is still open there is marked open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every ready was ``!head_valid | head_retires``, which is 1 while the
       registers are held in reset. Words 0 and 1 of a row are taken and lost,
       and every later row of that layer is two words out of phase.
     - serious
     - Every ready is gated by a run flop that the reset synchronizer clears
       and that sets at the first edge after release.
     - ``reset_core``, ``reset_apb``, ``reset_both`` (no ready high from the
       second edge of a reset, first transfers at the edges at which the
       readies rise), four-state reset check
   * - R2
     - Toggle crossings give results that depend on history after a reset of
       one side. An APB reset after one ``CONFIG`` write makes the core load
       an empty mask in mid-traffic and free layer-0 rows before layer 1 has
       read them.
     - serious
     - Four-phase handshakes on levels, with data held by the sender. The core
       pulls the whole configuration after its own reset. Every one-sided
       reset has a specified outcome.
     - ``reset_apb``, ``reset_core``, ``reset_both`` (108 resets of 40 ns
       across a command, a snapshot and the configuration pull), sign-off
       crossing check (passes in runs top-r15 and top-r16)
   * - R3
     - A fail bit set in one cycle and ``bist_busy`` falling in the next flip a
       toggle twice within 1.8 ns. ``pclk`` misses this about nine times in
       ten, and APB shows BIST busy for ever.
     - serious
     - APB requests a snapshot of the status through the handshake. Every
       status bit is sticky or a level.
     - ``bist``, ``bist_fault`` (``STATUS`` and ``BIST_FAIL`` after each run)
   * - R4
     - BIST started when every port was idle. A row with words 0 and 1
       written is cleared without a credit and its word pointer stays at 2. A
       read waiting for an unwritten word holds its port for ever, and a
       request accepted as BIST takes the collars returns data with no memory
       access.
     - serious
     - A start lowers every ready from a register and waits up to 64 cycles
       for the pipelines to drain. BIST runs only with no resident slot and
       every word pointer at 0, and is otherwise refused.
     - ``bist_refused``, ``bist``
   * - R5
     - Macros clocked 60 ps after their drivers need 60 + 50 + 8 = 118 ps of
       hold against an earliest arrival of about 65 ps at FF, so all 552 macro
       inputs of a bank fail by about 53 ps.
     - serious
     - Macro clocks run with their drivers or up to 30 ps earlier, never
       later.
     - Bank sign-off hold, +7.9 ps at FF (bank-s13, rebuilt by the clean
       ``make signoff`` of top-r15). Open: the design targets item
       ``memory_clock`` finds the memories 31.0 to 53.4 ps ahead of their
       drivers at SS (bank-s13)
   * - R6
     - One credit bit a layer cannot carry two rows freed in one cycle
       (release reads of layer-0 rows 9 and 10, in sub-banks 1 and 2). After 64
       such windows the sequencer sees the layer full while every slot is
       free.
     - serious
     - ``cr_count`` with two bits a layer.
     - ``conflicts`` (``cr_count`` of 2 and 3), issue pipeline model
   * - R7
     - Reads accepted before their row was written deadlocked the single
       request register. In a 3x3 chain L0, L1, L2, two reads of L1 row 5 wait
       on both ports while row 5 needs reads of L0 rows 4 to 6 that no port
       can accept. Early reads could also return a slot's older row.
     - serious
     - A row is requested only after the transfer of its last word. Every read
       then returns within 7 cycles.
     - ``workload``, ``latency``, ``random``, protocol and issue pipeline models
   * - R8
     - A scoreboard lookup at acceptance takes about 470 ps even in SLVT,
       against the 402 ps left behind the 480 ps request budget.
     - serious
     - A read is compared with the write register only. The write's next slot
       is looked up a cycle ahead. Misuse is flagged a cycle later.
     - ``misuse``. Bank sign-off port budgets (bank-s13). Top sign-off of
       the paths from ``wr_layer`` into the read ports after C4, +14.4 ps at
       SS (top-r17b; -68.0 ps in top-r16 and -59.9 ps in release 1.0,
       top-r18, before it). The return trackers pass, +23.3 ps at SS and
       more, since the second round makes the ready's complement beside
       their selects (top-r20d; -15.8 ps on ``rd1_ready`` in top-r19 and
       -64.5 ps on ``rq0_valid`` in top-r17c). The scoreboard's ``held``
       bits pass since the third round swaps their shared buffer to SLVT
       (top-r22; -2.7 ps in top-r20d)
   * - R9
     - ``rdN_ready`` was budgeted at 150 um. It runs about 400 um, 126 um of
       it over the south row, to 2,048 register bits in eight banks, and
       misses 432 ps by about 140 ps at RVT.
     - serious
     - The ready pins sit at the middle of the south edge, and each bank's
       ready reaches only the pointer and counts of its return buffers (first
       built as clock gate enables, changed after layout, see C1).
     - ``ready_toggle``, bank sign-off timing of ``rdN_ready`` (bank-s13).
       Top sign-off passes on the bank's derated views, +1.1 ps at SS,
       since the second round puts a repeater on every ready leg over
       100 um and takes the short buffer chains out of the ready trunks
       (top-r26; -3.3 ps from ``rd1_ready`` into ``u_bank4`` in top-r25).
       Flat timing of top-r26 with bank-s14 passes on both ready groups
       (``rd0_ready`` +1.9 ps, ``rd1_ready`` +9.1 ps)
   * - R10
     - ``scan_en`` was timed only in ``bist``, at 909 ps, to about 25,000 pins
       up to 550 um apart.
     - minor
     - ``bist`` holds ``scan_en`` at 0 and ``shift`` leaves it free, so it is
       timed at 5 ns.
     - Bank sign-off in ``shift`` (bank-s13), top sign-off in ``shift``
       (setup +500.7 ps and hold +19.0 ps at SS, top-r17c), scan shift
       simulation of both levels (top-r15, top-r16, top-r18). Open in
       release 1.0 (top-r18): hold in ``shift`` at SS, -5.1 ps on a north
       write lane, the same miss as in ``func``
   * - R11
     - The size estimate left out about 3,200 port buffers, and
       ``RESIDENT_ROWS`` moves only about 3,000 cells. The block will have
       135,000 to 140,000 placed cells, not 191,000.
     - minor
     - The estimate counts the port buffers. The first synthesis reports every
       level against it, and no logic is added to reach a size.
     - First synthesis: 13,946 bank cells and 13,408 top cells, no logic
       added. Measured in flat timing: 163,411 leaf cells in all (release
       1.0, top-r18 with bank-s13)

The first review also recounted the head-to-ready paths at about 460 ps at RVT
against 402 ps. This is met by placement and by LVT and SLVT on those paths,
as the plan states. It found the data organization, the read-after-write and
write-after-read ordering, the arbitration bound, the lockstep of the arbiter
copies, the return buffer depth, the halo aligner, the M7 crossing, the bank
pin count, the BIST cycle count and the chain count consistent.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1
     - After a reset of the core alone, ``wr_ready`` rose at once while the
       configuration pull still took several ``pclk`` periods. Rows written in
       that time got the reset value of the consumer mask.
     - serious
     - ``wr_ready`` stays low after every core reset until the first
       configuration pull has been loaded. The pull waits out an APB reset
       that is under way.
     - ``reset_core``, ``reset_both`` (``wr_ready`` rises only once the
       configuration has arrived, and a write held over the release is taken
       at that edge)
   * - S2
     - Rows freed out of order return a credit for a slot that cannot yet be
       written. With a layer full, port 0's final read of slot 0 is held back
       by a full return buffer while port 1 releases slot 1. The credit lets a
       layer-0 write into the only write register, where it waits on slot 0
       and blocks the writes of every layer.
     - serious
     - Each consumer releases a layer's rows in slot order, each release only
       after the previous one was transferred. Violations set ``err_order``.
       The rule is part of the protocol model.
     - ``conflicts``, ``misuse`` (``err_order``), protocol model (fails without the rule)
   * - S3
     - If port delays counted from the clock pin, the request-ready path would
       leave only 2 ps for clock insertion delay.
     - minor
     - No change. Port budgets count from the mean clock arrival at the
       registers, as sign-off does, so insertion delay is outside the 402 ps.
       The integration notes give the sequencer this reference.
     - Bank sign-off port budgets (bank-s13). Open: flat timing of
       top-r26 with bank-s14 misses by -18.1 ps on 15 paths from the top's
       inputs into its own registers, which the top's sign-off passes,
       because flat timing's mean also takes in the banks' registers, which
       stand about 20 ps after the top's own
   * - S4
     - After BIST the block and the sequencer could disagree on the next write
       slot, because the slot pointers were not reset.
     - serious
     - BIST sets every slot pointer to 0. A refused BIST changes nothing.
     - ``bist`` (rows land in slot 0 of every layer after BIST),
       ``bist_refused``
   * - S5
     - The change of the BIST select was never timed at the core clock.
     - minor
     - ``func`` leaves the select free, so its change is timed at 909 ps. The
       BIST engine keeps every memory enable low for six cycles around each
       change.
     - Bank bench ``select``: every memory enable low for six cycles on each
       side of each change of the select. It fires when any of the engine's
       three settle counts is cut to five cycles. ``bist`` (no transfer lost
       at the switch). Bank sign-off in ``func`` (bank-s13), top hold in
       ``func`` at every corner (top-r17c). Open: top setup in ``func`` at
       SS (top-r17c)

Changes after layout
--------------------

These changes come from layout reports. Each was worked through the same
cases as the reviews above (the path's parts against its budget at SS, the
ready and reset behaviour at the ports), before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - C1
     - In the routed bank, ``rd1_ready`` reached the enable of a head gate
       151 ps after the pin, and the gate, clocked 98 ps ahead of its flops,
       needed 83 ps of gating setup. The path missed by 165 ps at SS
       (run bank-s4).
     - serious
     - Three output registers rotate, and a register freed by a pop is
       filled at the next edge, so every load enable comes from registers.
       The ready chooses only the shown pointer (one copy for every 16 bits)
       and the counts, 33 selects a port. A select in front of all 256 head
       and next flops, tried first, missed by 66 ps at placement on the
       ready's buffer tree. The port and its budget stay as they were.
     - ``ready_toggle``, ``random``, bank sign-off timing
   * - C2
     - The eight banks' BIST status reached the controller's fail register
       through 500 um of wire and five gates, -73 ps at SS in the placed top
       (run top-p3).
     - minor
     - The controller registers the banks' busy, pass and fail bits before
       combining them. BIST takes one cycle more (5,147).
     - ``bist``, ``bist_fault``, ``bist_refused``
   * - C3
     - A read request's transfer passed the return tracker's increment before
       the ready select, -24.5 ps at SS in the placed top (run top-p3).
     - minor
     - The tracker forms both sums from registers, and the transfer only
       chooses between them. In the routed top synthesis had merged that
       choice into the increment again, and a half adder of 111 ps stood
       behind ``rq0_valid`` on the worst path (-64.5 ps at SS, run
       top-r17c), so the choice now goes through the same kept AND-OR select
       as the ready's. The choice itself is unchanged, and the bench,
       mutants and the sign-off's equivalence check pass on it.
     - ``workload``, ``ready_toggle``, ``random``; top sign-off timing, the
       request valids pass (top-r19, top-r20d)
   * - C4
     - In the routed top, ``wr_layer[0]`` reached ``head_early`` and
       ``head_armed`` of both read ports through the write stage's slot
       multiplexer, the row compare and the acceptance select, about 420 ps
       of logic and wire after its 410 ps input delay. The path missed by
       68.0 ps at SS (run top-r16).
     - minor
     - Each read port compares its request's row and its held row with the
       write slot of every layer, which are registers, and the incoming
       write's layer selects the result last. The function and the ports
       stay as they were.
     - ``misuse`` (reads transferred at the edge of their row's last word,
       layers 0, 2 and 3, on either port and on both), ``latency``,
       ``random``; top sign-off timing, +14.4 ps at SS on the paths from
       ``wr_layer`` (top-r17b)
   * - C5
     - The bank's clock pin at half height lay in the second M6 band, and
       its pin and wire took 13 of that band's tracks. With bands of 111
       track pitches, which clear only 110 tracks each, the top found 650
       of 1,991 M6 tracks free over each bank, short of a third (design
       targets check, top-r16).
     - minor
     - Each band is 113 pitches high, and the clock pin stands 4.3 um above
       half height, in the gap above the band. The bank's ports and outline
       stay as they were.
     - Design targets check, 675 of 1,991 (top-r19, top-r21); bank sign-off
       (bank-s14)

Faults found in the RTL after layout
------------------------------------

These faults were found in the RTL of the laid-out block, each with a
sequence that keeps every rule of *Chippewa-FTB interface*. The mends change
the architecture, so they were reviewed as the plan was, with only the
requirements and the corrected plan, before the layout was built again. The
findings of that review follow in the next table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With traffic running, ``rst_n`` falls 300 ps after a ``clk`` edge.
       ``wr_ready``, ``rqN_ready`` and ``rd0_valid`` stay high until the next
       edge, which completes a write, a request and a returned word inside
       the reset, and the synchronous reset then drops the write and the
       request. The run flop that gates the readies has a synchronous reset,
       and ``rdN_valid`` and ``cr_count`` are registers.
     - serious
     - The run flop stands beside the reset synchronizer and clears
       asynchronously with ``rst_n``, and every ready, both ``rdN_valid``
       and ``cr_count`` are gated by it. It sets at the first edge after the
       synchronized release, as before. Gating them with the synchronizer's
       output instead, tried first, put the reset's 2,900-load tree in front
       of the port pins (-182 ps at ``cr_count`` in top-r28's placement).
     - ``reset_edge`` (readies, valids and count low from the fall, no
       transfer at an edge of the reset, also at the first reset), four-state
       reset check
   * - F2
     - With ``CONFIG`` at 0x0011, port 0 reads layer 0 slot 0 word 2 and port
       1 releases the same row at the same edge, both behind the row's last
       word. The rotating pointer grants the release first, the row is freed,
       and the read sets ``err_unwritten``.
     - serious
     - A release waits out of arbitration while the other port holds an older
       or same-edge read of its row without release, and is granted after
       it. The waiting release counts as a requester of its sub-bank, and a
       waiting release on port 0 that stands first keeps its turn, in all
       nine arbiter copies (bank inputs ``rq0_defer`` and ``rq1_defer``).
     - ``release_order``, issue pipeline model (its variant without the
       wait reads a freed row)
   * - F3
     - ``CONFIG`` 0x0012, layer 0 rows 0 to 3 written, consumer 1 reads rows
       0 and 1 and holds them, then ``CONFIG`` 0x0010 empties layer 0's mask.
       Rows 4 to 63 are freed and counted at once, and the next layer 0 write
       enters the write register for slot 0, which is still resident. It
       blocks every layer, so consumer 1 never writes its output row and
       never releases row 0.
     - serious
     - ``cr_count`` counts each layer's freed rows in slot order, at most two
       a layer an edge, so a credit always lets the next write into a free
       slot.
     - ``mask_change``, protocol model (its variant that counts each row at
       its free deadlocks after layer 0's mask is emptied)
   * - F4
     - The bank's timing views were written with ``scan_en`` and
       ``test_mode`` held at 0, so they had no arcs on those pins, and the
       top's ``shift`` sign-off timed no path into a bank's ``scan_en``.
     - minor
     - The views are written with both pins free, so their arcs exist, while
       the top's ``func`` and ``bist`` constraints hold both pins at 0.
     - The views' arcs (only the four new arcs differ from the views written
       before, on a bank built from the earlier RTL). Open: the top's
       sign-off in ``shift`` has not yet run on a top built with these views

The review of these mends worked the new rules through the pointer states,
both port assignments, a write to the same sub-bank in every cycle, the
row's last word still in the write register and a new request at the edge
at which the previous one retires, and checked the bounds with a small
search of the grant rule over those cases.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - M1
     - In the first form of the F2 mend a waiting release asked for nothing,
       and only port 0 kept its turn. A read granted alone while the release
       waited left the pointer where it was, so a later read on that port
       and then the write were granted first. A release on port 0 behind
       port 1's read of its row, both behind the row's last word, with a
       write and a new port 1 read arriving, was counted 6 cycles after its
       transfer.
     - serious
     - A waiting release counts as a requester of its sub-bank, so every
       grant there moves the pointer, and a waiting release on port 0 that
       stands first keeps its turn. A release is then granted at most 4
       cycles after its transfer, and the write waits at most 3 cycles.
     - ``release_order`` (the case on both port assignments, credit
       latency at most 5), issue pipeline model (7 and 5 cycles at most; its
       variant with the pointer moved only at a conflict reaches a read
       latency of 8)
   * - M2
     - After a mask change a row freed ahead of an older resident row of its
       layer waits for that row, without bound, while the requirements give
       5 cycles from the last consumer read to the credit with no exception.
       ``CONFIG`` 0x0006, layer 0 row 0 written, ``CONFIG`` 0x0002, row 1
       written, consumer 1 releases rows 0 and 1. Row 1 is counted only when
       consumer 2 releases row 0.
     - minor
     - No change. Counting row 1 at its free is the F3 fault, since the
       credit would send the next write into slot 0 while it is held. The
       limit holds while the masks stay unchanged, and the interface gives
       the case. It is listed among the open items.
     - ``mask_change``, ``random`` (credit latency at most 5 with fixed
       masks)
   * - M3
     - ``rst_n`` asserted a few picoseconds before a ``clk`` edge reaches the
       readies through the run flop's clear and a gate later than that
       edge, so the edge can still take a transfer, which the reset then
       drops.
     - minor
     - No change to the logic. The interface says that the readies fall a
       gate delay after ``rst_n``, and the integration notes ask the SoC to
       reset the ports' partners with ``rst_n``.
     - Not covered by a test
