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

Every ready is gated by a run flop that clears with ``rst_n``, so no port
takes a transfer while the logic behind it is in reset. The readies
fall as soon as ``rst_n`` is asserted, without a ``clk`` edge, so no edge
inside the reset takes a transfer. Counting rising ``clk`` edges from the
release of ``rst_n``, the synchronizer lets go after the second, the run flop
sets at the third, and a read request can transfer at the fourth (the fifth if
the release falls too close to the first edge).

- ``wr_ready`` also waits until the core has pulled the configuration from the
  APB side, which takes a few ``pclk`` periods. If the APB side is in reset,
  the pull waits for it.
- ``cr_count`` is 0 and ``rdN_valid`` low from the moment ``rst_n`` is
  asserted until the core reset ends.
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

Clock insertion
~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's
registers, not from the ``clk`` or ``pclk`` pin. The table gives that mean,
measured from the pin with a ``BUFx2_ASAP7_75t_R`` driving it, as the sign-off
runs read it. It is the same in all three modes.

.. list-table::
   :header-rows: 1

   * - Clock, run
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk`` of ``ftb_top``, top-r18 (release 1.0)
     - 563.1
     - 416.4
     - 335.2
   * - ``pclk`` of ``ftb_top``, top-r18 (release 1.0)
     - 114.3
     - 80.1
     - 60.4
   * - ``clk`` of ``ftb_top``, top-r17c
     - 565.1
     - 417.6
     - 336.0
   * - ``clk`` of ``ftb_top``, top-r19
     - 560.7
     - 414.6
     - 333.7
   * - ``clk`` of ``ftb_top``, top-r20d and top-r21
     - 561.7
     - 415.3
     - 334.3
   * - ``clk`` of ``ftb_bank``, bank-s13
     - 268.6
     - 192.7
     - 150.0
   * - ``clk`` of ``ftb_bank`` in its timing view, bank-s13
     - 238.8
     - 174.4
     - 137.8
   * - ``clk`` of ``ftb_bank``, bank-s14
     - 261.5
     - 188.3
     - 146.8
   * - ``clk`` of ``ftb_bank`` in its timing view, bank-s14
     - 236.3
     - 172.4
     - 136.1

The SoC's clock tree must reach the block's ``clk`` pin that much earlier
than its own port registers, at each corner, for the budgets to hold. The
block's Liberty views carry the insertion in their arcs. The last row is the
bank's mean with its clock pin driven by an ideal edge, as the top drives it
through its own tree. The top's tree stage balances each bank's clock tap
against that figure (the ``.latency`` files beside the bank's timing views),
so that the bank's registers and the top's own registers share one mean.
The registers on port paths must stand within 45.5 ps (5% of the period) of
the mean. Bank-s13's stand within 41.1 ps, with a clock skew of 53.3 ps,
bank-s14's within 42.9 ps, with a clock skew of 80.4 ps,
release 1.0's top within 41.4 ps at SS (clock skew 98.9 ps), top-r17c's
within 31.5 ps (99.4 ps), top-r19's within 36.3 ps (94.4 ps) and
top-r20d's within 35.9 ps (90.5 ps).

Sequencer rules
---------------

- **Credits.** The sequencer starts with ``RESIDENT_ROWS`` credits per layer
  (64 as built) after a reset and after a BIST run. A row needs one credit
  before its first word is written, and ``cr_count[2L+1:2L]`` returns 0 to 2
  credits of layer ``L`` in each cycle. Credits come back in slot order, so a
  row freed ahead of an older row of its layer (possible only after a change
  of that layer's mask while rows are resident, or a release out of slot
  order (``err_order``)) is returned with that row.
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
they complete after some ``pclk`` wait states. Their number is free, and an
access to ``CONTROL``, ``STATUS`` or ``BIST_FAIL`` always completes while
both clocks run and neither reset is asserted.

BIST and scan
-------------

Software starts BIST with ``CONTROL.bist_start`` on an empty block and polls
``STATUS`` until ``bist_done`` is 1. The steps, the refusal rules, the fail
bits and the cycle count (5,147 on an empty block) are given in *Scan and
BIST connection*, section BIST, which also gives the scan chains, their
inversion and the shift protocol. In functional use ``scan_en`` and
``test_mode`` are held at 0.

What the SoC provides
---------------------

- The compute array's and the sequencer's port logic reset with ``rst_n``,
  because a transfer at an edge that follows the assertion of ``rst_n`` by
  less than the readies' fall is dropped with the reset.
- ``clk`` at the middle of the north edge and ``pclk`` on the north edge,
  both running whenever either reset is asserted. Either clock may stop while
  neither reset is asserted. Once the configuration has been loaded, core
  traffic needs no ``pclk``, and an access to ``CONTROL``, ``STATUS`` or
  ``BIST_FAIL`` waits while ``clk`` is stopped.
- The bump array described below, and its own static drop up to the bumps,
  which is outside the block's budget.
- Sequencer registers on the west edge and compute-array registers on the
  south edge, within the port budgets below. The south-edge bus pin order,
  column by column, is given in *Die pin order* and handed to the compute
  array team with the block.

Power and layers
----------------

The block's supply pins are its M9 straps, which run north and south in
bundles of five 2 um straps, 4.5 um apart, one bundle under each bump line.
The SoC's bumps are 16 um pads on a 50 um grid for each rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump columns, x (um)
     - Bump rows, y (um)
   * - VDD
     - 37.5 + 50 i
     - 25 + 50 j
   * - VSS
     - 12.5 + 50 i
     - 50 + 50 j

Static drops add through the hierarchy, so the 3% limit for each rail is
shared between the levels: 0.8% in the bank (from the bank's M6 pins) and
2.2% in the top (from the bumps to the bank pins and the top's cells). Every
SRAM is counted at 3 mW.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Limit
     - VDD
     - VSS
   * - ``ftb_bank``, bank-s12b
     - 0.8%
     - 0.25% (1.78 mV)
     - 0.27% (1.88 mV)
   * - ``ftb_bank``, bank-s13
     - 0.8%
     - 0.25% (1.77 mV)
     - 0.27% (1.86 mV)
   * - ``ftb_bank``, bank-s14
     - 0.8%
     - 0.23% (1.63 mV)
     - 0.24% (1.66 mV)
   * - ``ftb_top``, top-r6
     - 2.2%
     - 1.28% (8.93 mV)
     - 2.47% (17.3 mV), over the limit at a north read data driver on the
       east end of the center channel
   * - ``ftb_top``, top-r13
     - 2.2%
     - 1.26% (8.79 mV)
     - 1.49% (10.4 mV), at a north write data driver on the south edge
   * - ``ftb_top``, top-r16
     - 2.2%
     - 1.26% (8.79 mV)
     - 1.49% (10.4 mV), at a north write data driver on the south edge
   * - ``ftb_top``, top-r18 (release 1.0)
     - 2.2%
     - 1.26% (8.79 mV)
     - 1.52% (10.6 mV), at a north write data driver on the south edge
   * - ``ftb_top``, top-r19, with bank-s14
     - 2.2%
     - 1.26% (8.80 mV)
     - 1.58% (11.0 mV)
   * - ``ftb_top``, top-r20d, with bank-s14
     - 2.2%
     - 1.26% (8.8 mV)
     - 1.62% (11.3 mV), at a north write data driver on the south edge

.. list-table::
   :header-rows: 1

   * - Layer
     - ``ftb_bank``
     - ``ftb_top``
   * - M1 to M5
     - signals, M1 and M2 rails, M5 straps over the macros
     - signals from M2, rails
   * - M6
     - signals, supply straps and pins, with six bands left free for the top
     - signals, in the bands over the banks and outside them
   * - M7
     - not used
     - signals and clock, vertical supply straps landing on the banks' M6
       straps
   * - M8, M9
     - not used
     - supply mesh and the block's supply pins

Over each bank the top owns six horizontal M6 bands of equal height, 14 um
apart, over the memories. They hold a third of the bank's M6 tracks. In
bank-s14 (outline 118.8 x 127.44 um) each band is 7.232 um high and the
first starts 43.44 um above the bank's south edge, and the design targets
check reads 33.9% of the M6 tracks free over the least free bank (675 of
1,991, top-r19). Bank-s13's bands of 7.104 um, with the clock pin inside
the second one, left 650. The SoC routes nothing over the block.

Port budgets
------------

The budgets are the specification's timing limits for ``ftb_top``. Each delay
is the time the SoC may use outside the block, counted from the mean clock
arrival at the block's registers (see Clock insertion). Inputs are timed with a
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

In ``func`` and ``bist`` the scan inputs carry no data, because ``scan_en``
is held at 0 and every scan flop takes its data input. Setup from
``scan_in`` is therefore not timed in those modes, while hold stays timed
(``constraints/ftb_top_func.sdc``, which the sign-off and the hand-off SDC
of both modes add to the base constraints). The integrator must hold
``scan_en`` low outside scan test for this to stand.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases
into ``build/views`` (``ftb_bank/`` and ``ftb_top/``). Nothing of it is
committed. With the default paths it first builds both levels. Other
databases are named with make variables, and are only read.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Names
   * - ``BANK_FINAL``
     - ``build/ftb_bank/final``
     - the bank's final database, DEF, netlist, SPEF and GDS
   * - ``BANK_VIEWS``
     - ``build/ftb_bank/views``
     - the bank's abstract and timing views that the top was built on, with
       the derated copy of the timing views in ``derated/``
   * - ``VIEWS_TOP_FINAL``
     - ``build/ftb_top/final``
     - the top's final database, SPEF and GDS
   * - ``VIEWS_BANK_RECORD``, ``VIEWS_TOP_RECORD``
     - ``build/signoff/ftb_bank/report.json``, ``build/signoff/ftb_top/report.json``
     - the sign-off records that the views are held to
   * - ``VIEWS_OUT``
     - ``build/views``
     - the output folder

.. list-table::
   :header-rows: 1

   * - View
     - ``ftb_bank``
     - ``ftb_top``
   * - GDS
     - the bank's final GDS
     - the top's final GDS, which holds the eight banks
   * - LEF
     - the abstract that the top was built on
     - abstract written from the final database
   * - Liberty, ``_SS``, ``_TT``, ``_FF``
     - the derated timing views that the top's repair rounds from the third on and its sign-off
       read, with setup and hold arcs on ``scan_en`` and ``test_mode``
     - timing model of each corner, written in a session of its own in the
       ``func`` mode with ``scan_en`` and ``test_mode`` released, so that
       both have arcs
   * - Verilog
     - final netlist without fillers and taps
     - final netlist without fillers and taps
   * - SPEF, ``_SS``, ``_TT``, ``_FF``
     - the final extraction
     - the final extraction
   * - SDC, ``_func``, ``_bist``, ``_shift``, each at SS, TT and FF
     - the modes' constraints as the sign-off configuration lists them
     - as for the bank

The kit has one set of extraction rules, so the three SPEF files of a level
are the same. Each timing model is written in a session that has only its
own corner loaded, since with several corners every model gets the slow
clock-to-output. The top's model is written without the constraints' input
drivers, because ``write_timing_model`` would add the clock port's driver to
every arc.

``write_timing_model`` also sets the constraints' derates aside while it
measures, so its setup and hold arcs leave out the level's own 5% on the
paths from its inputs. The bank's views therefore come in a derated copy,
whose check arcs are measured again with the derates on (about 17 ps more
at SS and 10 ps at FF on bank-s14, see the port budgets), and that copy is
the one handed over. The top's model is not treated so: its check arcs
count the top's own paths from its inputs at nominal delay, and the banks'
part by their derated views. The integrator should add the top's 5% on
those paths, or time the top from its netlist, SPEF and SDC.

The bank's views are written from its ``func`` constraints with ``scan_en``
and ``test_mode`` released, because ``write_timing_model`` writes no arc for
a pin held by case analysis. Both pins therefore have setup and hold arcs in
the nominal views and in the derated copy. Written both ways, the views of
all three corners agree arc by arc except on those two pins. The top's
``func`` and ``bist`` constraints hold both pins at 0, which leaves these
arcs untimed there. Its ``shift`` constraints hold ``test_mode`` at 1 and
leave ``scan_en`` free, and the paths from the ``scan_en`` port into every
bank's ``scan_en`` pin are then timed at 5 ns against the bank's arcs. The
derate step stops on an arc without a derated margin, and on an input that
is held or has a margin but no arc, since the top would leave such an input
untimed.

Constraints
~~~~~~~~~~~

The project's constraints count port delays from the register nearest its
clock's mean arrival (``-reference_pin``), which they find with a procedure of
the sign-off tool. The handed-over SDC reads no file and names no register
for that. Each is written with ``write_sdc`` after the mode's constraints
were read on the final database, and every such delay is then moved to the
clock port. The timer takes the reference register's late arrival for a
maximum delay and its early arrival for a minimum delay, so that arrival is
added to an input delay and taken from an output delay. The arrivals differ
between corners, so each mode has one SDC for each corner, to be used with
that corner's Liberty and SPEF. The header of each file names the register
and its arrivals.

Every handed-over SDC is loaded in a plain OpenSTA session with the level's
netlist, SPEF and the Liberty of its corner (the kit's cells, and the
memory's view or the bank's view of that corner), and must give no warning
and no error, including from ``check_setup``. It also must not source a
file, read a variable or name a reference pin. ``make views`` on release
1.0's databases (top-r18 and its bank, bank-s13's views) wrote all 18 files
of each level and loaded each cleanly, with the worst slacks of the sign-off:
the bank at SS +7.6 ps of setup and +13.1 ps of hold in ``func``, the top at
SS -59.9 ps of setup and -5.1 ps of hold in ``func`` and ``bist``, and
+123.0 ps and +15.0 ps at FF. The same target found the top's GDS to hold
eight copies of the bank's GDS, and every bank view to be the file that the
bank's sign-off read. ``make views-sdc-check-bad`` shows that the load fails on a constraint
of a port that the netlist lacks, and on the project's own
``constraints/ftb_bank.sdc``.

Abstracts
~~~~~~~~~

The bank's abstract is written by its own views stage. Its M6 blockages,
which keep the bank's router out of the bands, are removed, and the abstract
then blocks M1 to M5 whole and M6 between the bands, so that the bands and
M7 stay open for the top. It is written without
``-bloat_occupied_layers``, which would block M6 whole. The cells' implant
and threshold voltage shapes are left out of the obstructions, since
a router reads only routing and cut layers.

The top's abstract blocks every routing layer from M1 to M9 over the whole
die, with its signal pins on M4 and M5 and its supply pins on M9.
The obstructions that ``write_abstract_lef -bloat_occupied_layers`` writes
reach 0.15 um past the die's south, west and north edges, where a neighbour
may stand, so each is cut back to the die.

Checks
~~~~~~

``make views`` then holds the views to the sign-off records.

- The bank's GDS and database must be the ones that the bank's sign-off read.
- The top's GDS and database must be the ones that the top's sign-off read,
  and so must the bank's GDS, abstract and three timing views.
- The top's GDS must place the bank's cell eight times, and that cell must
  have the handed-over bank GDS's outline and shapes.

The target fails when a check fails or a record is missing.

Status
~~~~~~

The views were made from the final databases of bank-s12b and top-r6
(``make views`` with ``BANK_FINAL``, ``BANK_VIEWS`` and ``VIEWS_TOP_FINAL``
set to them). They do not form one hand-off. Top-r6 was built and signed off
on the views and GDS of bank-s11 (outline 118.8 x 118.8 um), and its GDS
holds bank-s11's layout, so the checks fail the bank's GDS, abstract and
timing views, and the bank cell inside the top's GDS. With bank-s11's
databases and sign-off record in place of bank-s12b's, every check and every
load passes. The top's own sign-off (top-r6) is not passed, so its views
are those of the best routed top, not of a signed-off one. A top built and
signed off on bank-s12b's views (top-r7) is needed for the hand-off.
