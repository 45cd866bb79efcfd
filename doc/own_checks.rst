Project checks beside sign-off
==============================

Chippewa-FTB is signed off level by level: the bank partition ``ftb_bank``
once, and the top ``ftb_top`` with the bank as a hardened block. Sign-off
times each level by itself, counts clock skew only at a level's own
registers, and measures none of the floorplan targets of the plan. We cover
the rest with four checks of our own. The first three are make targets in
``scripts/checks.mk`` and the last is in ``flow/common/scan.mk``:

- a four-state simulation in which no control output of ``ftb_top`` is
  unknown after reset,
- flat timing of the top with all eight bank instances,
- the design targets that no other check measures,
- a scan capture simulation that backs the setup false path from
  ``scan_in[*]``.

On a failure every check exits non-zero with a line that names the failing
item. Each has a bad input, made by a generator in ``tests/cases`` or by an
option of the check's own testbench generator, and a make target that shows
the check failing on it. A missing input, a tool error or a report line that
cannot be read is a failure, never a pass.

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
``build/checks/flat/RUN/MODE_CORNER_CHECK_GROUP.rpt``. The worst setup and
hold slack through each bank port group, over all eight banks, go to
``MODE_CORNER_port_groups.rpt`` for the port budgets. They are figures
only and do not decide the result.

``make flat-timing`` takes its inputs from the sign-off runs' folders, the
netlists from ``build/signoff/LEVEL/layout/final.v`` and the SPEF from
``build/signoff/LEVEL/parasitics/SS.spef`` and ``FF.spef``. Every path is a
make variable (``FLAT_TOP_OUT``, ``FLAT_BANK_OUT``, ``FLAT_TOP_NETLIST``,
``FLAT_BANK_NETLIST``, ``FLAT_SPEF_SLOW``, ``FLAT_SPEF_FAST``), so the flows'
own final databases can be given instead. ``make signoff`` runs it on the
final databases of both levels.

Results on the routed levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives ``make flat-timing FLAT_RUN=r16`` on top-r16's final
database with bank-s13's, slack in ps with the failing endpoints in
parentheses. ``bist`` reads the same as ``func`` at both corners.

.. list-table:: Flat timing of top-r16 with bank-s13, 163,355 leaf cells
   :header-rows: 1

   * - Mode and corner
     - Setup, all
     - Setup, top to bank
     - Setup, bank to top
     - Hold, all
   * - func and bist, slow
     - -95.9 (166)
     - -93.0 (127)
     - 12.8
     - 0.6
   * - func and bist, fast
     - 124.3
     - 124.3
     - 141.7
     - 7.9
   * - shift, slow
     - 478.8
     - 1,665.6
     - 2,553.8
     - 0.6
   * - shift, fast
     - 735.5
     - 2,112.2
     - 2,682.7
     - 7.9

The worst path of all is the top's own input path from ``wr_layer[0]`` into
``u_read_port1.head_early``, which reads -68.0 ps in the top's sign-off.
The gap of about 28 ps comes from the port reference. Flat timing counts the
port delays from the mean clock arrival of all 25,971 registers, and the
banks' registers stand 14 to 41 ps after the top's own at SS (midway
between early and late arrival: top 556.8 ps, banks 570.9 to 597.5 ps), so
that mean lies 22 ps after the top's. The design targets check reads the
same offset from the bank's view (bank registers 576.4 ps against 556.8 ps).

Into the banks, top-r16 missed by -93.0 ps at the scan-in links of the
south banks, which ``func`` times with ``scan_en`` at 0, behind BUFx2
drivers with up to 372 ps of slew at the bank pins. The bank's timing view
passed them. The second ECO round now sizes every driver of a bank input
for 150 ps, and on top-r16c (``FLAT_RUN=r16c``, ``func`` at SS only) the
worst path into the banks is ``rd0_ready`` into ``u_bank7``'s return buffer
at -32.7 ps, the port reference gap above on a path that the top's
sign-off reads at about -5 ps.

Flat timing and the top's sign-off differ in two ways, read on top-r24
with bank-s14 (see the port budgets). The bank's timing views, as
``write_timing_model`` writes them, leave the bank's own derates out of
their check arcs, which made every path into a bank about 15 ps better in
the top's sign-off than here; the top's last rounds and its sign-off now
read a derated copy of the views. And this script finds the port reference
among all registers, the banks' included, while the top's sign-off sees
only the top's: on top-r24 that starts every path from a top input 19.5 ps
later here.

The script was first tried on the placed levels, with estimated wires and
ideal clocks, where it found the column buffers of ``rd0_ready`` and
``rd1_ready`` named like the nets that they drive, which the SPEF reader
cannot tell apart. The route stage now renames such nets before it writes
its database.

.. list-table:: Bad inputs, ``make flat-timing-bad`` on the placed levels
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
   * - ``pin_order``
     - top
     - Every south pin stands at the position that the pin plan gives it, and
       *Die pin order* is what ``flow/top/pin_order.tcl`` writes for the
       bank's abstract. Top-r6 passes with bank-s11's abstract. A copy of it
       with ``rd0_data[5]`` two bus pin pitches east fails, while
       ``lane_columns`` passes.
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

Results on the final databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ``make design-targets``, bank-s14 and top-r19
   :header-rows: 1

   * - Item
     - ``ftb_bank``
     - ``ftb_top``
   * - ``vt_mix``
     - SLVT 3.5% of 16,651 cells
     - SLVT 3.4% of 33,068 cells
   * - ``channels``
     -
     - widest 11.88 um (``u_bank0`` to ``u_bank4``)
   * - ``pin_sides``
     -
     - 3,080 south, 49 west, 262 north
   * - ``lane_columns``
     -
     - 3,072 bus pins under their columns
   * - ``pin_order``
     -
     - 3,080 south pins where the pin order document puts them
   * - ``m6_reserved``
     -
     - 33.9% free over ``u_bank0`` (675 of 1,991 tracks)
   * - ``routing_layers``
     -
     - signals M2 to M7, VDD and VSS on M8 and M9
   * - ``memory_clock``
     - fails: memories 13.5 to 48.5 ps ahead of their drivers at SS (7.4 to
       35.4 ps at FF)
     -
   * - ``clock``, SS
     - registers 224.0 to 304.4 ps, mean 261.5 ps
     - registers 502.7 to 597.0 ps, mean 560.7 ps; bank registers by the
       view 519.8 to 643.4 ps, mean 576.6 ps

Up to bank-s13 the M6 reservation missed by 14 tracks in the bank's own
grid (650 of 1,991 on top-r16). A band of 111 track pitches left 110 tracks
clear of its edges, and the clock pin's wire at half height took 13 more
inside the second band. Bank-s14's bands of 113 pitches and its clock pin in
the gap above that band leave 675.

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

Scan capture
------------

In ``func`` and ``bist`` the top's constraints cut setup from ``scan_in[*]``,
because ``scan_en`` is held low there and every scan mux of the top and of the
banks then selects its functional input. The scan capture simulation shows
that a value on ``scan_in`` reaches no flop in that setting. It runs with the
shift simulation's script, cell models, memory model and chain lists (*Scan
chains*, section Shift simulation), as ``scripts/scan_shift_sim.sh
--capture``. ``scripts/scan_capture_tb.py`` writes a testbench with two
instances of the top netlist, ``toggled`` and ``quiet``, which get the same
inputs except ``scan_in``. ``clk`` and ``pclk`` run together at 5 ns,
``rst_n`` and ``presetn`` stay at 1, and every other input stays at 0.
``make scan-capture-top`` takes the same make variables as ``make
scan-sim-top`` (``SCAN_TOP_NETLIST``, ``SCAN_TOP_CHAINS``,
``SCAN_BANK_NETLIST`` and ``SCAN_BANK_CHAINS``), and ``make signoff`` runs it
on the final netlists after the shift simulations.

1. Load. With ``scan_en`` and ``test_mode`` at 1, both instances shift each
   chain's LFSR sequence for the longest chain's length, so every chain is
   full.
2. Capture. ``scan_en`` and ``test_mode`` are 0 for 64 cycles. ``toggled``
   gets a new pseudo-random bit on every ``scan_in`` pin in every cycle, and
   ``quiet`` gets 0.
3. Unload. With ``scan_en`` and ``test_mode`` at 1 again, both instances shift
   for the longest chain's length plus 100 cycles, with a second LFSR sequence
   on ``scan_in`` of both.

The run fails on any of these:

- In the first ``n`` unload shifts of a chain of ``n`` flops, ``scan_out`` of
  the two instances differs in one bit (compared with ``!==``, so an X in
  both counts as equal). The line names the chain, by port or by bank
  instance and bank chain, and the first differing shift.
- After those ``n`` shifts, either instance does not return the unload
  sequence, inverted when ``n`` is odd, as the shift check expects. This shows
  that every chain shifted at its listed length, so the compared bits are
  exactly its flops' captured values. It also keeps two chains that agree
  only because neither shifts, for example both unknown, from passing.
- No compared bit of ``quiet`` holds a known value other than the one that
  was loaded into its flop. The capture cycles would then not have clocked
  the functional logic, and the comparison would show nothing.

The bad input is the same run with ``scan_en`` held at 1 through the capture
cycles in both instances (``--scan-en-in-capture``), so that ``toggled``
shifts in its random bits and ``quiet`` zeros. ``make scan-capture-broken``
passes only if every chain differs between the instances while the unload
sequence and the capture guard pass.

.. list-table:: Top-r20d's final netlist with bank-s14's, 88 chains, 26,023 scan flops
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make scan-capture-top``
     - Pass. All 88 chains agree. 1,894 bits are unknown in both instances,
       and 5,481 bits on 87 chains hold a known value other than the loaded
       one.
     - 20 min
   * - ``make scan-capture-broken``
     - Fail on all 88 chains, 24 to 41 bits each, first within the chain's
       last 64 shifts (shift 226 of 290 on ``u_bank0`` chain 0, 22 of 86 on
       port 80). The unload sequence and the capture guard pass.
     - 20 min
   * - Bank-s14 alone, ``--capture-cycles 0``
     - Fail on the capture guard alone, no bit changed.
     - 1 min
   * - Bank-s14 alone with the scan input of position 100 of chain 3 tied
       low (``tests/cases/scan_break_chain.py``)
     - Fail on chain 3 alone, 52 of 101 bits after its length are not the
       unload sequence. No chain differs between the instances.
     - 1 min

Two instances of the top take about 13 GB and 1.5 minutes to compile in
Icarus, and about 4 GB to simulate. Bank-s14 alone passes in 1 to 1.5
minutes, with 256 bits unknown in both instances.

The check leaves these open:

- Only the functional setting is run. No BIST run is started over APB, so
  ``bist`` is covered only as far as it shares that setting.
- The capture starts from one loaded pattern with every functional input at
  0 and lasts 64 cycles. A path from ``scan_in`` that only some state or some
  input opens would not be seen. A trace of the netlist's fanout from
  ``scan_in`` would cover every state, and has not been written.
- A path from ``scan_in`` into a flop that is unknown in both instances shows
  only where it makes that flop known in ``toggled``. In the top run 7.3% of
  the compared bits were unknown in both.
- The reset synchronizers are not on a chain and the memory contents are not
  unloaded. A path from ``scan_in`` into them is seen only if it reaches a
  scan flop within the 64 cycles.

Testbench
---------

Two benches test the RTL, and sign-off runs both. ``tb/ftb_tb.sv`` drives
``ftb_top`` and compares every port with the reference model in every cycle,
so it tests the eight banks where they stand. Its twelve runs are listed in
``design.json``, and ``designs/ftb_bank.json`` gives the same runs to the
bank's sign-off. The sign-off takes at most twelve runs, so a run can name
several tests separated by commas (``+test=conflicts,release_order,mask_change``),
with both resets applied between them. ``tb/ftb_bank_tb.sv`` drives one ``ftb_bank`` alone. The
bank's sign-off configuration names it as an extra bench, so it counts for
the bank's coverage and mutants but not at a release. We need it because the
top reads the banks' BIST status only when a run ends, and because the
switch of the memory inputs is seen only at the bank.

.. list-table:: Runs of the top's bench
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - One write and two reads in every cycle of a 2,048-cycle window
       (``FIGURE write_gbps``, ``read_gbps``), read latency of 7 cycles or
       fewer.
   * - ``latency``
     - One sub-bank hammered at a time, reads in the cycle after their row's
       last word. Worst read and credit latency (``FIGURE
       read_latency_cycles``, ``credit_latency_cycles``) within 7 and 5.
   * - ``conflicts``
     - ``cr_count`` of 2, three rows of a layer freed at one edge counted 2
       and then 1, one row released on both ports at once, every halo shift
       with and without join on both ports, every slot released by every
       consumer.
   * - ``release_order``
     - A read and a release of one row on the two ports, both behind the
       row's last word, on both port assignments: the read is granted
       first, no ``err_unwritten``, data compared. A waiting release passed
       by a new read and a write is still counted within 5 cycles.
   * - ``mask_change``
     - Layer 0's mask emptied while rows 0 to 3 are held. No later row is
       counted before row 0 is freed, the counts come in slot order at most
       two an edge, the layer 1 row enters, no write is held, and the
       sequencer's credits stay between 0 and 64.
   * - ``credit_pairs``
     - Two rows of one layer counted at one edge, on each of the four
       layers. The second-oldest row is freed on port 1, and on port 0, at
       the edge that frees the oldest, at an even and at an odd slot, with
       three or four rows owed. Rows freed behind a held row, after its mask
       is emptied or by a release out of slot order, are counted two at the
       edge that frees it and the rest at the next edge. A row completed
       under an empty mask is counted with the older row released at that
       edge. ``cr_count`` is compared at every edge of each case, each
       layer's count matches its rows freed, and the skipped and
       out-of-order releases set ``err_order`` alone.
   * - ``misuse``
     - Writes held on resident slots, slots freed as the pointer moves onto
       them, each misuse flag, the APB address decode.
   * - ``ready_toggle``
     - Full return buffers emptied in patterns of ``rdN_ready``.
   * - ``random +seed=1``
     - Random masks, idle rates and ready rates.
   * - ``bist``
     - BIST after traffic, rows queued during the run land in slot 0, every
       slot free after it, exactly 5,147 cycles from an empty block
       (``FIGURE bist_cycles``).
   * - ``bist_fault``
     - A stuck bit in ``u_bank5.u_sram2`` gives its ``BIST_FAIL`` bit. BIST
       in test mode fails sound memories, and the next start clears them.
   * - ``bist_refused``
     - Each case that refuses a start, two runs in a row, a refused start
       that clears the results before it.
   * - ``reset_edge``
     - The first reset after power-up with every request held, and two
       resets that fall 300 ps after an edge in mid-traffic with
       ``wr_ready``, ``rq1_ready`` and ``rd0_valid`` high: every ready,
       ``rdN_valid`` and ``cr_count`` low 50 ps after the fall, no transfer
       at any edge inside the reset.
   * - ``reset_core``, ``reset_apb``, ``reset_both``
     - The resets, below.

Every run also checks that no ready, ``rdN_valid`` or ``cr_count`` bit is
high at any edge inside a core reset (sampled 1 ps before the edge), and that
``apb_pready`` is low from the second ``pclk`` edge of an APB reset.

Resets
~~~~~~

The specification gives 40 ns as the minimum length of both resets. The
sweep in ``reset_both`` starts a reset in each of twelve successive ``pclk``
cycles from the start of a transfer between the clocks, which covers the
whole handshake and its return to zero. It does this for a command (a
``CONTROL`` write), a snapshot (a ``STATUS`` read) and the core's pull of
``CONFIG`` after its own reset, with each reset alone and with both, 108
resets in all. Both resets come together, core first or APB first, 13 ns
apart. Since 11 ``clk`` periods are 9.999 ns, ``clk`` keeps almost the same
phase against ``pclk``, so core resets start 3.7 ns later in the cycle at
each step. Before each reset the traffic runs with random ready rates for 10
to 50 cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What is checked
   * - Core reset alone in mid-traffic
     - ``reset_core`` (300 ns and 40 ns), ``reset_both``
     - The model's state after a core reset, APB accesses during it end
       with ``apb_pslverr``, rows resident before it are gone.
   * - APB reset alone in mid-traffic
     - ``reset_apb`` (60 ns and 40 ns), ``reset_both``
     - Traffic goes on with the core's masks, ``CONFIG`` reads 0, a later
       core reset pulls the empty configuration.
   * - Access in the first cycle after a core reset
     - ``reset_core``, ``reset_both`` (sweep)
     - A read and a row are held over the release. The read is taken at the
       edge at which ``rqN_ready`` rises and the first word at the edge at
       which ``wr_ready`` rises. The read's ``err_unwritten`` and the row's
       slot 0 are compared with the model. In test mode the read is taken
       at the second edge after the release (``reset_core``).
   * - Access in the first cycle after an APB reset
     - ``reset_both`` (sweep), ``reset_core`` (test mode)
     - The access is set up at the first rising ``pclk`` edge after
       ``presetn`` rises. ``CONFIG`` reads 0 without ``apb_pslverr``,
       answered at the third edge, since the synchronizer holds the APB side
       in reset for two.
   * - Both resets at 40 ns, alone and together
     - ``reset_both``
     - Every reset of the sweep lasts 40 ns. The earlier cases of the run
       also reset the APB side for 45 to 55 ns.
   * - Random start state
     - ``reset_both``, gate-level sign-off
     - Random traffic before each reset. The gate-level runs also start
       every run from random register values and from all ones.
   * - Each cycle of a transfer between the clocks
     - ``reset_both``
     - An access cut by a core reset ends with ``apb_pslverr`` once the
       reset is 40 ns old, one cut by an APB reset never completes, and no
       access ends with ``apb_pslverr`` before a reset. A ``BIST`` start cut
       by a core reset at 20 points never acts after it.

The sweep's two checks of the first transfer edges only show that the
requests were in fact held over the release. Each takes the edge of its
ready from the port, with the request held, so a ready that rises late still
takes its request at its own edge. The design's answer to the requests is
judged by the model. With the requests queued 60 ns into a core reset of
40 ns, the read check fails ("a read held over a core reset was taken at
edge 23, and rqN_ready rose at 3"). With the APB side's immediate answers
made to wait for its synchronizers (a copy of the RTL), every first access
after an APB reset is answered at the fifth edge and the sweep fails 72
times.

We also tried both checks on a ready that misses its edge after a core
reset. ``tests/cases/reset_ready_fault.py FAULT OUTPUT`` writes the changed
source file of each case below. The top's bench was built by Verilator from
the files of ``design.json`` with sign-off's bench options and the changed
file in place of its original, then run as ``bench +verilator+seed+1
+test=reset_both +period_ns=0.909``, and likewise with ``+test=reset_core``.
``rq_late``, ``wr_late`` and ``wr_early`` went through all twelve runs.

.. list-table:: Bad inputs of the first transfer checks
   :header-rows: 1

   * - Fault
     - Change
     - Result
   * - ``rq0_late``
     - ``rq0_ready`` waits on a copy of the run flop one edge behind, so it
       rises an edge after ``rq1_ready``.
     - ``reset_both`` stops at the bench's limit of 20 errors before the
       sweep, on "the request readies did not rise together after core
       reset" and "rq0_ready is 0, expected 1" at each earlier core reset.
       With the bench's limit lifted as well (``no_error_limit``), the read
       check fires at all 72 core resets of the sweep: "a read held over a core reset was
       taken at edge 5, and rqN_ready rose at 3". ``reset_core`` fails with
       14 errors of the first two kinds.
   * - ``rq_late``
     - Both request readies wait on that copy.
     - ``reset_both`` passes, the read check included. ``reset_core`` fails
       in test mode: "readies rose 2 edges after the core reset release" and
       "in test mode the first request was taken at edge 3 after the reset".
       Every other run passes.
   * - ``wr_late``
     - ``wr_ready`` waits on a copy of ``cfg_loaded`` one edge behind.
     - All twelve runs pass.
   * - ``wr_early``
     - ``wr_ready`` rises in the cycle in which the core takes the command,
       an edge before the masks load.
     - All twelve runs pass.
   * - ``row_late``
     - The bench's sweep stops random traffic before each core reset and
       queues its row 100 ns after the reset starts, so no write is held
       over the release.
     - ``reset_both`` fails on the write check at every core reset of the
       sweep until the bench stops at 20 errors: "a write held over a core
       reset was taken at edge 69, and wr_ready rose at 30". ``wr_ready``
       rose 28 to 59 edges after the release.

What these cases leave open:

- Neither check sees a ready that is late or early on its own port. The read
  check fired on ``rq0_late`` only because ``rq1_ready`` rose first and
  stood for both ports.
- ``wr_late`` and ``wr_early`` pass every run. The specification gives the
  pull of ``CONFIG`` no cycle count, and the bench accepts ``wr_ready`` at
  any edge from 5 ns after the release, so a cycle lost or gained where the
  write port opens after a core reset is not seen.
- In functional mode the bench accepts the request readies 2 to 6 edges
  after the release, so ``rq_late`` passes ``reset_both``. Only the test
  mode case of ``reset_core``, which expects the first edge, catches it.

Bank bench
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``bist``
     - After reset, ``bist_busy``, ``bist_pass`` and ``bist_fail`` are 0 in
       every cycle. Two runs follow, each with ``bist_busy`` high from the
       start edge for at least 5,138 cycles (two passes and three waits of
       six cycles), ``bist_pass`` low and ``bist_fail`` 0 at the start edge
       and throughout, then ``bist_pass`` 1 and ``bist_fail`` 0. A start
       clears ``bist_pass`` as it does at the top. Writes and reads with
       random shifts and joins before, between and after the runs are
       compared with a model of the four memories. A reset clears the
       results.
   * - ``bist +ram_fault=u_sram2``
     - The same with ``bist_fail`` 0100 and ``bist_pass`` low after each run,
       and the stuck bit in every read of memory 2.
   * - ``select``
     - Every memory enable is low for six cycles on each side of each change
       of the BIST select, below.

In test mode the collars return their data inputs, so a read of port 0 in
every cycle shows the write data register while the select is low and the
BIST background while it is high. This gives the edge of each change of the
select and of each March element. The first operation of a run is a write
of zeros from entry 0 up. A run is cut by a reset 15 edges after the start,
and the entries that then read as zeros give the edge of its first write.
The last operation, a read, is sampled at the edge at which the background
falls at the end of the second pass. The run checks that:

- the select rises at the start edge, with ``bist_busy``,
- the first write comes seven edges later, so six cycles have every enable
  low, and the cut run wrote memories 0 and 1 alike and left 2 and 3 alone,
- the select falls six edges after the last operation,
- ``bist_busy`` falls six edges after the select, so the top sends no
  command in those cycles.

The probe's own reads enable memory 0 while the select is low, and are left
out. Before the select rises the top keeps the function side quiet by its
drain and settle wait. No port shows that directly, so the top's bench
checks it only through the fixed BIST length of 5,147 cycles.

With a copy of the RTL in which one of the engine's three settle counts ends
a cycle early, the run fails with, in turn, "a memory was written 5 cycles
after the BIST select rose", "the BIST select fell 5 cycles after the last
memory operation" and "bist_busy fell 5 cycles after the BIST select".

Mutants
~~~~~~~

The bank's sign-off drew three mutants that the top's bench does not catch.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - 18 (all)
     - ``check_sampled`` of the BIST engine resets to 1
     - Bank bench ``bist`` and ``select``: ``bist_fail`` is 0011 after reset.
   * - 106 (control)
     - A start leaves ``bist_pass`` as it was
     - Bank bench ``bist``: ``bist_pass`` high during the second run.
   * - 110 (control)
     - ``func_ce`` of ``u_collar3`` stuck at 1
     - Survives. Memory 3 then reads, in every cycle without a command, the
       entry on its address inputs, and no capture register takes that
       data, so no port shows it. The select check sees only the BIST
       side's enables and the writes. Sign-off's rule for idle memory pins
       did not set it aside within its limit.

The rule that mutant 110 breaks, that a memory is enabled only in a cycle in
which it is written or read, is stated in *Bank partition and issue
pipeline*, section Pipeline. The RTL keeps it in every case: each function
side enable is the OR of grants of its sub-bank, a grant needs a request,
and the BIST side enables the two memories of a pass only in the cycles of
its operations. No bench checks the rule, because it shows only at the
memory pins. The capture select is registered from the grants, the return
buffers take only granted reads, and in test mode the collars return their
data inputs, not their enables. Sign-off's benches may not reach inside the
design, so a check of the enables themselves is not open to them, and the
mutant stays a survivor.

.. list-table:: Bank mutant check (``signoff run signoff/ftb_bank.toml --only mutants``)
   :header-rows: 1

   * - Draw
     - Caught, both benches
     - Top's bench alone
     - Survivors
   * - All modules
     - 30 of 30 (2 proved equivalent, 1 set aside)
     - 96.7%
     - none
   * - Control logic
     - 19 of 20 (1 proved equivalent)
     - 90.0%
     - 110

Open points
-----------

- Flat timing misses setup at SS in ``func`` and ``bist`` (see the pending
  list for the last figure). The port reference gap between the top's
  registers and the banks' is not closed, because moving the bank clock
  pins earlier would take slack from the command paths into the banks, and
  a path from a top input into a bank gains nothing from it, since the
  reference moves with the banks' registers.
- The four-state check holds every input at 0. It shows that reset clears
  the control outputs, not that they stay known under traffic.
- ``check_design_targets`` at the top reads the bank abstract that the top's
  database holds, so a newer abstract is judged only after the top is rebuilt
  with it.
