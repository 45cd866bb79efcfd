Integration notes
=================

``ftb_top`` is delivered as one hardened block with its eight ``ftb_bank``
instances inside. The compute array abuts its south edge, the layer sequencer
connects on the west edge, and APB and test on the north edge. These notes give
what the SoC must provide and the rules that the sequencer, the compute array
and software must follow. Port behaviour is specified in *Chippewa-FTB
interface*, which binds wherever these notes are shorter.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Requirement
   * - ``clk``
     - North, middle
     - 909 ps (1.1 GHz). Also clocks BIST.
   * - ``pclk``
     - North
     - 10 ns (100 MHz), asynchronous to ``clk``
   * - ``rst_n``
     - West
     - Active low, at least 40 ns, with ``clk`` and ``pclk`` running
   * - ``presetn``
     - North
     - Active low, at least 40 ns, with ``pclk`` running

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. The core reset needs ``pclk`` as well, because
the APB side must see the core stop and drop any command in flight. The two
resets may be applied alone or together, in any order.

Every ready is gated by a run flop, so no port takes a transfer while the logic
behind it is in reset. Counting rising ``clk`` edges from the release of
``rst_n``, the synchronizer lets go after the second, the run flop sets at the
third, and a read request can transfer at the fourth (the fifth if the release
falls too close to the first edge).

- ``wr_ready`` also waits until the core has pulled the configuration from the
  APB side, which takes a few ``pclk`` periods. If the APB side is in reset,
  the pull waits for it.
- ``cr_count`` is 0 and ``rdN_valid`` low during a core reset.
- ``apb_pready`` is low while the APB side is in reset. An access to
  ``CONTROL``, ``STATUS`` or ``BIST_FAIL`` while the core is in reset ends
  with ``apb_pslverr``.

A core reset clears every row, the credits and the BIST results. The sequencer
and the compute array must treat it as a restart. The sequencer returns to
``RESIDENT_ROWS`` credits per layer and to slot 0 of every layer, and the array
restarts each layer at word 0. The simplest way is to reset them with
``rst_n``.

After an APB reset alone, ``CONFIG`` reads 0 while the core keeps its masks.
The next ``CONFIG`` or ``CONTROL`` write sends ``CONFIG`` to the core as the
APB side then holds it, so software must write ``CONFIG`` again before any
``CONTROL`` write. Otherwise the masks become empty in mid-traffic and every
row is freed as soon as it completes.

Sequencer rules
---------------

- **Credits.** The sequencer starts with ``RESIDENT_ROWS`` credits per layer
  (64 as built) after a reset and after a BIST run. A row needs one credit
  before its first word is written, and ``cr_count[2L+1:2L]`` returns 0 to 3
  credits of layer ``L`` in each cycle.
- **Slots.** The block picks the slot of every write, and the sequencer tracks
  it in the same way. It is slot 0 after a reset or a BIST run and moves to the
  next slot after each word 3, wrapping after ``RESIDENT_ROWS``-1.
- **Read after write.** A row may be requested only after the transfer of its
  word 3 on the write port, seen as ``wr_valid`` and ``wr_ready`` high with
  ``wr_layer``. The sequencer must watch this handshake or be told of it by
  the compute array.
- **Release.** Every consumer in a layer's mask sets ``rqN_release`` on its
  last read of each row, once. It releases the rows of a layer in slot order
  and issues a release only after the previous one was transferred, on
  either port. A release out of order sets ``err_order``.

The limits of 7 cycles from request to data and 5 from last release to credit
hold while the compute array takes returned words. A word that waits behind
words not yet taken waits as long as they do. Each port can have eight reads
accepted and not yet taken.

APB use
-------

The registers are listed in *Chippewa-FTB interface*. Software follows these
steps.

1. After a reset of APB or of both sides, write ``CONFIG`` with the consumer
   masks and then write ``CONTROL`` with ``err_clear`` set. The ``CONTROL``
   write completes only when the core has taken its command, which carries
   the masks, so from then on the core holds them.
2. Start the sequencer only after step 1. After a reset of both sides
   ``wr_ready`` rises with the reset value of ``CONFIG``, whose masks are
   empty.
3. Read ``STATUS`` for ``run``, ``cfg_loaded``, BIST state and the sticky
   errors (bits 8 to 11). Clear the errors with ``CONTROL.err_clear``.

Reads of ``STATUS`` and ``BIST_FAIL`` take a fresh snapshot from the core, so
they complete after a few ``pclk`` wait states.

BIST use
--------

1. Stop traffic so that the block is empty. Every row that has been started is
   finished, every row is released by all its consumers, and the compute array
   has taken every returned word.
2. Write ``CONTROL`` with ``bist_start`` set. Every ready falls, and the block
   waits up to 64 cycles for its pipelines to drain.
3. Poll ``STATUS`` until ``bist_done`` is 1. With ``bist_refused`` set the
   block was not empty and nothing was tested. Otherwise ``bist_pass`` gives
   the result and ``BIST_FAIL`` bit ``4b+m`` marks memory ``m`` of bank ``b``.
4. After a run that was not refused, the memory contents are undefined, every
   slot is free and every pointer is 0. The sequencer restarts with
   ``RESIDENT_ROWS`` credits per layer and slot 0 of every layer, and the
   consumer masks are kept.

From the fall of the readies to their rise a run takes at most 12,000 cycles.
The results hold until the next start or core reset. The chain of the test and
the bits it sets are described in *Scan and BIST connection*.

Scan and test ports
-------------------

In functional use ``scan_en`` and ``test_mode`` are held at 0. For scan test
``test_mode`` is 1, which also passes both resets straight from their pins, and
``scan_en`` selects shift. Both clocks shift at 5 ns (200 MHz). The 88 chains
on ``scan_in[87:0]`` and ``scan_out[87:0]`` and their inversion are described
in *Scan and BIST connection*.

What the SoC provides
---------------------

- ``clk`` at the middle of the north edge and ``pclk`` on the north edge,
  both running whenever either reset is asserted.
- A bump array feeding VDD and VSS at 50 um for each rail, landing on the
  block's M9. The block's power grid uses M8 and M9 and its signals route up to
  M7, so the SoC routes no signal over the block.
- Its own static drop up to the bumps, which is outside the block's budget.
  The block uses the whole 3% limit for each rail (0.8% in the banks and 2.2%
  in the top).
- Sequencer registers on the west edge and compute-array registers on the
  south edge, within the port budgets below. The south-edge bus pin order,
  column by column, is handed to the compute array team with the block.

Port budgets
------------

The budgets are the specification's timing limits for ``ftb_top``. Each delay
is the time the SoC may use outside the block, counted from the mean clock
arrival at the block's registers, not from the ``clk`` pin. The block's
Liberty view carries its clock insertion delay, so the SoC clock tree must
reach the block's ``clk`` pin that much earlier than its own port registers
for the budgets to hold. Inputs are timed with a
``BUFx2_ASAP7_75t_R`` driver and outputs with a 4 fF load, with 27 ps of setup
and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Input delay
     - Output delay
   * - ``wr_*``
     - ``func``, ``bist``
     - 410 ps
     - 410 ps
   * - ``rd0_*``, ``rd1_*``
     - ``func``, ``bist``
     - 450 ps
     - 450 ps
   * - ``rq0_*``, ``rq1_*``, ``cr_count``
     - ``func``, ``bist``
     - 480 ps
     - 480 ps
   * - ``apb_*``
     - ``func``, ``bist``
     - 4 ns against ``pclk``
     - 4 ns against ``pclk``
   * - Other ports
     - ``func``, ``bist``
     - 450 ps
     - 450 ps
   * - Every port
     - ``shift``
     - 2 ns at 5 ns
     - 2 ns at 5 ns

Every minimum delay is 0, so hold at the ports is checked with no delay
outside the block.

Each scan chain holds the flops of one clock. A ``scan_in`` or ``scan_out``
port is timed against the clock of its own chain, which is ``pclk`` for the
one ``pclk`` chain and ``clk`` for every other chain. The chain list written
by the stitch names the ports of the ``pclk`` chain. ``scan_en`` reaches the
flops of both clocks and is timed against both.

Hand-off views
--------------

These views are planned as Makefile targets, built from a clean checkout.
None has been produced yet.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - ``ftb_top`` with the eight banks, and ``ftb_bank`` alone
   * - LEF
     - Abstract of ``ftb_top`` for the SoC floorplan
   * - Liberty
     - Timing model of ``ftb_top`` at the slow and the fast corner, one corner
       for each file
   * - Netlist
     - Verilog of ``ftb_top`` and ``ftb_bank`` after routing
   * - SPEF
     - Extracted parasitics of each level
   * - SDC
     - Constraints of the ``func``, ``bist`` and ``shift`` modes
