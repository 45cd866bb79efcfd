Project checks beside sign-off
==============================

Chippewa-FTB is signed off level by level: the bank partition ``ftb_bank``
once, and the top ``ftb_top`` with the bank as a hardened block. Sign-off
times each level by itself, counts clock skew only at a level's own
registers, and measures none of the floorplan targets of the plan. We cover
the rest with three checks of our own, each a make target in
``scripts/checks.mk``:

- a four-state simulation in which no control output of ``ftb_top`` is
  unknown after reset,
- flat timing of the top with all eight bank instances,
- the design targets that no other check measures.

On a failure every check exits non-zero with a line that names the failing
item. Each has a bad input, made by a generator in ``tests/cases``, and a make
target that shows the check failing on it. A missing input, a tool error or a
report line that cannot be read is a failure, never a pass.

Four-state reset check
----------------------

``scripts/reset_xcheck.sh`` simulates ``ftb_top`` in Icarus (``iverilog
-g2012``) with the bench ``scripts/xcheck_tb.v``. It reads the RTL files that
``design.json`` lists, or the netlists given in their place, with the memory
model ``sim/fakeram_256x128.v`` and the kit's cell models for the clock gate
and, in a netlist, every other cell.

- Every input other than the clocks and resets is held at 0. ``clk`` runs at
  909 ps and ``pclk`` at 10 ns.
- The resets stay released for the first 20 ns, so every register clocks
  while unknown. At least one control output must then be unknown, or the
  check fails because the registers did not start unknown.
- Both resets are asserted together for 40 ns, their minimum length, and
  released together.
- For 100 core cycles after the release, ``wr_ready``, ``rd0_valid``,
  ``rd1_valid``, ``rq0_ready``, ``rq1_ready``, ``cr_count``, ``apb_pready``
  and ``apb_pslverr`` are sampled at every falling edge of ``clk``. One X or
  Z bit in any of them fails the check. The data buses are not checked.

The kit models only its RVT cells. For a netlist the script writes one library
file with the RVT models and copies of them under the LVT and SLVT names,
since a cell's function does not depend on its threshold voltage. Each kit
primitive is defined once in that file, because Icarus finds the primitives of
only the first library file that defines any.

.. list-table:: Results
   :header-rows: 1

   * - Run
     - Input
     - Unknown before reset
     - Result
   * - ``make reset-xcheck``
     - RTL, 22 files
     - 6 of 8
     - Pass. After 100 cycles ``wr_ready``, ``rq0_ready`` and ``rq1_ready``
       are 1 and the other outputs 0.
   * - ``make reset-xcheck XCHECK_NETLIST=...``
     - Netlists written from the placed bank and the earlier top placement
       (``make flat-timing-netlists``)
     - 6 of 8
     - Pass, with the same values. The current top's netlist does not
       compile, for the name clash described under flat timing.
   * - ``make reset-xcheck-bad``
     - RTL with the return tracker's count left out of its reset
       (``tests/cases/unreset_tracker.sh``)
     - 6 of 8
     - Fail: 196 unknown samples in 100 cycles, on ``rd0_valid`` and
       ``rd1_valid`` from the third cycle after the release.

A netlist run takes about 40 s and an RTL run about 2 s.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA (``sta``), one session for each
mode and corner. It reads the kit's Liberty of the corner (SS or FF, RVT, LVT
and SLVT) and the memory's typical view, then the top's netlist and the bank's
netlist, and links ``ftb_top`` flat. The same bank netlist serves
``u_bank0`` to ``u_bank7``. The top's SPEF is read as it is, and the bank's
SPEF once for each instance with ``-path u_bankN``. The top's constraints
``constraints/ftb_top.sdc`` are then read with ``SIGNOFF_MODE`` set, and the
clocks are propagated (``FLAT_CLOCKS=ideal`` serves levels without a tree).

The top's constraints see each bank as one cell, so the script adds the two
constraints that the bank's own SDC places inside it: the doubled derate of
the typical-only memory view, and in ``bist`` the BIST select register of each
bank held at 1.

The run fails when:

- an input file is missing, or a variable that names one is empty,
- the link does not give the eight banks,
- a driver with a load has no parasitics (drivers whose net reaches no other
  pin, such as unused input ports and the spare outputs of adders, are
  listed but allowed),
- ``check_setup`` reports anything, since an unclocked or unconstrained
  endpoint would drop out of the slack,
- setup or hold slack is negative anywhere.

The slack is printed for three groups. *all* is every path. *top_to_bank* is
every path through a bank input pin, and *bank_to_top* every path through a
bank output pin. Each group has its worst setup and hold slack and its number
of failing endpoints, and the five worst paths of each go to
``build/checks/flat/RUN/MODE_CORNER_CHECK_GROUP.rpt``.

``make flat-timing`` takes its inputs from the sign-off runs' folders, the
netlists from ``build/signoff/LEVEL/layout/final.v`` and the SPEF from
``build/signoff/LEVEL/parasitics/SS.spef`` and ``FF.spef``. Every path is a
make variable (``FLAT_TOP_OUT``, ``FLAT_BANK_OUT``, ``FLAT_TOP_NETLIST``,
``FLAT_BANK_NETLIST``, ``FLAT_SPEF_SLOW``, ``FLAT_SPEF_FAST``), so the flows'
own final databases can be given instead. No routed level exists yet, so this
target has not been run.

Trial on the placed levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

To try the script before routing, ``make flat-timing-place`` writes netlists
of the placed bank and top with ``scripts/placed_netlist.tcl`` (databases
named by ``FLAT_PLACED_BANK_DB`` and ``FLAT_PLACED_TOP_DB``), together with a
SPEF of the wires that ``estimate_parasitics -placement`` gives. The same SPEF
stands for both corners, and the clocks are ideal because neither level has a
tree. These figures test the script. They are not a timing result of the
design.

On the current top placement the run stops while reading the top's SPEF,
with 72 warnings such as ``pin rd0_ready_column13357:0 not found``. The top's
floorplan gives each column buffer of ``rd0_ready`` and ``rd1_ready`` the same
name as the net that it drives. The SPEF reader then takes the net's nodes for
pins of the buffer and drops them, so the wire to both banks of the column
would be lost, and the written netlist declares each name twice, which Icarus
rejects. The table below comes from a copy of an earlier top placement,
without the column buffers, with the current bank
(``make flat-timing-place FLAT_PLACED_TOP_DB=...``).

.. list-table:: Trial on the earlier top placement, 137,665 leaf cells, slack in ps
   :header-rows: 1

   * - Mode and corner
     - Setup, all
     - Setup, top to bank
     - Setup, bank to top
     - Hold, all
   * - func, slow
     - -228.2 (1,017 endpoints)
     - -103.4 (240)
     - -228.2 (75)
     - 22.7
   * - func, fast
     - 10.1
     - 10.1
     - 90.3
     - 8.8
   * - bist, slow and fast
     - as func
     - as func
     - as func
     - as func
   * - shift, slow
     - -32,363.5 (25,711)
     - -32,363.5 (22,896)
     - 2,450.5
     - -3.4 (2)
   * - shift, fast
     - -28,274.8 (14,160)
     - -25,602.5 (11,448)
     - 2,631.3
     - -0.9 (2)

What the trial shows, to be confirmed with extracted parasitics and a tree:

- The worst top-to-bank paths run from ``rd1_ready`` to the return buffer
  slots of the north banks, with 263 ps at SS in the wire from the top's last
  buffer to the input buffer of ``u_bank4``.
- The worst bank-to-top path runs from a bank's ``u_bist.busy`` through the
  top's fail bit collection into ``u_bist_ctrl.fail_reg``, arriving at
  1,069 ps at SS.
- In ``shift`` the top's ``scan_en`` port drives 2,823 pins (3.6 pF) without
  a buffer. The other modes hold ``scan_en`` at 0, so only ``shift`` sees it.
- In ``shift`` the removal check of ``presetn`` at the APB reset synchronizer
  misses by 3.4 ps, because that mode's constraints keep the hold check on the
  asynchronous resets.

.. list-table:: Bad inputs, ``make flat-timing-bad`` on the current placed levels
   :header-rows: 1

   * - Case
     - Generator
     - Result
   * - SPEF missing
     - none, the SPEF paths name no file
     - Fail before anything is read: ``FLAT_TOP_SPEF names
       build/checks/cases/missing.spef, which does not exist``.
   * - Clock pin of ``u_bank3`` left open
     - ``tests/cases/unclocked_bank.sh``
     - Fail: ``check_setup`` lists 2,846 unclocked register pins.
   * - Every buffer of the top turned into ``HB4xp67`` (8,892 cells), no
       wires
     - ``tests/cases/slow_top_buffers.sh``
     - Fail: setup -1,034.0 ps over all, -360.4 ps top to bank and -353.9 ps
       bank to top, at SS in ``func``. The same netlists without the change
       pass with 43.9 ps.

A session takes about a minute with SPEF and 30 s without.

Design targets
--------------

``scripts/check_design_targets.tcl`` runs in OpenROAD on one level's
database, which it recognizes by the block name. It prints one line an item,
``ok``, ``FAIL`` or ``note``, and fails when any item fails.
``make design-targets`` runs every item of both levels at the slow corner,
then the clock item again at the fast one. ``TARGETS_BANK_DB`` and
``TARGETS_TOP_DB`` name the databases, by default the placed ones.

.. list-table:: Items
   :header-rows: 1

   * - Item
     - Level
     - Rule
   * - ``vt_mix``
     - both
     - SLVT cells (masters ending in ``_SL``) are at most 28% of the standard
       cells. Taps, fillers and decaps are not counted.
   * - ``channels``
     - top
     - The eight banks stand in two rows. Every gap between neighbours in a
       row, and between the rows in each column, is wider than 0 and at most
       12 um, from the banks' placed boxes.
   * - ``pin_sides``
     - top
     - ``wr_*``, ``rd0_*`` and ``rd1_*`` are on the south edge. ``rq0_*``,
       ``rq1_*``, ``cr_count`` and ``rst_n`` are on the west edge.
       ``clk``, ``pclk``, ``presetn``, ``apb_*``, ``scan_en``, ``test_mode``,
       ``scan_in`` and ``scan_out`` are on the north edge. Every signal port
       matches exactly one rule.
   * - ``lane_columns``
     - top
     - Each bit of lane ``b`` of ``wr_data``, ``rd0_data`` and ``rd1_data``
       has its pin within the width of bank ``b mod 4``.
   * - ``m6_reserved``
     - top
     - Over every bank, at least a third of the top's M6 tracks are free of
       the bank abstract's M6 obstructions and pins, within half a wire width.
   * - ``routing_layers``
     - top
     - The block's routing layers end at M7, no signal pin is above M7, and
       VDD and VSS both have straps on M8 and M9.
   * - ``clock``
     - both
     - Once a tree exists, a table of clock latency at the corner: minimum,
       mean, maximum and spread for the registers, the memory clock pins
       (bank), and the bank clock pins and bank registers (top), with the
       APB registers on a line of their own. Before the tree the item is a
       note. A routed database without a tree fails.
   * - ``memory_clock``
     - bank
     - Each memory is clocked with the registers that drive its inputs, or up
       to 30 ps before them, never after, at the corner.

The clock item reads the level's SDC in ``func`` with propagated clocks. A
latency is the mean of the early and late arrival at one corner, so each
session loads one corner's Liberty. At the top, a bank's registers are taken
to follow its ``clk`` pin by the least and the most insertion delay that its
timing view gives (``min_clock_tree_path`` and ``max_clock_tree_path``).
Parasitics are extracted on a routed database and estimated from placement on
a placed one.

Which check covers what
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_floorplan.tcl`` checks the bank's database for its flow, so
the bank's floorplan items are left to it. Sign-off's routing check judges
the wires of a routed level against its top routing layer.

.. list-table::
   :header-rows: 1

   * - Target
     - Bank
     - Top
   * - Utilization 54%
     - ``check_floorplan`` (``utilization``, within 4 points)
     - not a target
   * - Channels at most 12 um
     - not a target
     - ``channels``
   * - Pin sides
     - ``check_floorplan`` (``pin_sides``, ``lane_order``)
     - ``pin_sides``, ``lane_columns``
   * - A third of M6 left to the top
     - ``check_floorplan`` (``m6_reserved``, ``m6_bands_free``) on the
       bank's blockages
     - ``m6_reserved`` on the abstract that the top reads
   * - Routing layers
     - ``check_floorplan`` (``routing_layers``), then sign-off's
       ``top_layer`` M6
     - ``routing_layers``, then sign-off's ``top_layer`` M7 and
       ``top_supply_layer`` M9
   * - Vt mix
     - ``vt_mix``
     - ``vt_mix``
   * - Clock skew and insertion delay
     - ``clock`` and ``memory_clock``, with the memories
     - ``clock``, with the banks' registers
   * - Macro orientation, keep-outs, scan chains
     - ``check_floorplan``
     - not checked here
   * - Flat timing across the levels
     - ``flat_timing.tcl``
     - ``flat_timing.tcl``

Results on the placed levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ``make design-targets``
   :header-rows: 1

   * - Item
     - ``ftb_bank`` (``5_place.odb``)
     - ``ftb_top`` (``place/ftb_top.odb``)
   * - ``vt_mix``
     - 0.7% of 14,347 cells
     - 6.9% of 22,669 cells
   * - ``channels``
     -
     - widest 11.88 um, the center channel
   * - ``pin_sides``
     -
     - 3,080 south, 49 west, 262 north
   * - ``lane_columns``
     -
     - 3,072 bus pins under their columns
   * - ``m6_reserved``
     -
     - 33.5% free (621 of 1,856 tracks), against 33.3%
   * - ``routing_layers``
     -
     - M2 to M7, VDD and VSS on M8 and M9
   * - ``clock``
     - no tree yet (818 sinks on the clock net)
     - no tree yet (1,715 sinks on the clock net)

The M6 reservation passes by 0.2 points, two tracks over a bank. A band that
loses a track at its edges to an obstruction or pin would fail it.

To read the clock tables before the flows build a tree,
``tests/cases/clock_tree.tcl`` builds a stock tree (``clock_tree_synthesis``
with BUFx4 and BUFx8, none of the flows' settings) on a copy of a placed
level. These tables describe the stock tree, not the design.

- ``make design-targets-tree`` does this for the top and passes. Its
  latencies, 750 ps to 10.0 ns at SS with wires estimated from placement,
  come from long clock wires that the stock tree leaves unbuffered.
- ``make design-targets-routed`` also routes the bank copy for three
  iterations (about 35 minutes) and reads the table with extracted
  parasitics. At SS the registers see 346 to 633 ps and the memory clock pins
  366 to 476 ps. The stock tree gives the memories a tree of their own: at SS
  they are clocked 25 to 161 ps before their drivers, and at FF memories 2
  and 3 are up to 24 ps after theirs. ``memory_clock`` fails there, as it
  must.

.. list-table:: Bad inputs, ``make design-targets-bad``
   :header-rows: 1

   * - Database
     - Generator
     - Items that fail
   * - Placed top with ``u_bank1`` moved 1.296 um east, ``apb_psel`` on the
       south edge, ``wr_data[0]`` under column 2, an M6 obstruction over the
       whole bank master and routing allowed to M8
     - ``tests/cases/top_targets_broken.tcl``
     - ``channels`` (12.96 um), ``pin_sides``, ``lane_columns``,
       ``m6_reserved`` (0 tracks free), ``routing_layers`` (level 8)
   * - Placed bank with a stock tree, a third of its cells turned to SLVT,
       and two hold buffers of its own before the clock pin of ``u_sram1``
     - ``tests/cases/clock_tree.tcl`` with ``TREE_CASE=broken``
     - ``vt_mix`` (34.0%), ``memory_clock`` (``u_sram1`` 227.5 ps after a
       driver at FF)

Open points
-----------

- No level is routed, so flat timing has not run on extracted parasitics or
  with a clock tree, and the clock item has not run on a finished tree.
- The extraction branch of the clock item has been tried only on the
  roughly routed copy of the bank, and never at the top.
- The four-state check holds every input at 0. It shows that reset clears
  the control outputs, not that they stay known under traffic.
- ``check_design_targets`` at the top reads the bank abstract that the top's
  database holds, so a newer abstract is judged only after the top is rebuilt
  with it.
