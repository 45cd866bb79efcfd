Top level past placement
========================

These runs took the top from placement to its first clock tree and global
route, on the RTL with the rotating return buffer and the registered BIST
status (commit 0168859 and later). They decided the top's floorplan and its
routing layers. Times are setup slack at the slow corner in ``func``.

Run top-p4: the first clock tree and global route
-------------------------------------------------

The top's own chains were stitched in its flow for the first time (commit
7f4ead4), 7 ``clk`` chains of 395 or 396 flops and one ``pclk`` chain of 86.
The placed top read -49 ps, on the link from a scan input to its chain's
first flop. After the clock tree (commit f8ab695), the constraints showed
three faults::

    -327.0  scan_in -> first flop of the pclk chain   (clk-referenced input into a pclk path bound)
    -305.3  rst_n -> test bypass gate of the reset      (a path-delay bound without clock latency)
    -492.0  hold, shift, pclk -> clk                    (clocks timed as related, trees 600 ps apart)

The scan pins and ``scan_en`` are now timed against both clocks, each
clock's own chains kept apart from the other's by exceptions, the crossing
bounds apply in shift as well, and the reset bound ends at clocked pins
only (commit af61b81).

Global routing of that placement did not converge. After five extra passes
it overflowed by 526,616 gcell edges, and each pass took about a minute::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              639834        290515           45.40%            14 /  2 / 86618
    M6              746607        275919           36.96%            15 /  2 / 93019
    M7              991996        363500           36.64%             2 / 12 / 191902
    Total          4328339       1721853           39.78%            48 / 35 / 526616

Two causes were found.

- The top's logic was packed into the west end of the 11.9 um center
  channel. Its horizontal wires spilled onto the banks' M6 bands, within
  60 um above and below the channel, over banks 0, 1, 4 and 5.
- M7 over every bank had no capacity. The global router takes the top
  routing layer over a macro whose layer below is blocked for a shelf, and
  blocks it. The north row's returns and write lanes cross the south row on
  M7, so every one of them overflowed.

Runs top-p5 and top-p6: where the logic stands
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Overflow after five passes
     - Wire length (um)
     - Placed WNS (ps)
   * - top-p4
     - logic in the center channel, density 0.7
     - 526,616
     - 1,108,960
     - -49
   * - top-p5
     - scoreboard spread, density 0.45, routability-driven
     - 704,928
     - 1,423,604
     - -399 (scoreboard)
   * - top-p6
     - west strip of 34.6 um holds the logic, density 0.7
     - 195,883
     - 787,653
     - -126 (scan link)

Spreading raised the wire length and cost the scoreboard 330 ps. A wide west
strip, next to the sequencer pins, gives that logic every layer from M2 to M7
and is not a channel between banks. It was kept (commit of this record).

Run top-g2: M8 in the global router's range
-------------------------------------------

On top-p6's placement, M8 was added to the router's range with its capacity
set to zero, so that M7 is no longer the top of the range. Both runs stopped
after the first pass::

    Layer         Original      Derated       Overflow
    M7 before     1652239       1118231                   205013
    M7 after      2428693       1697305                     7423
    Total before                                          314448
    Total after                                           110071

The remaining overflow is horizontal (M2, M4 and M6) around the west strip.
The flow's global route now uses this range and the detailed router stops at
M7.

Scan links
----------

The top's chain ends lie up to 400 um from their pins on the north edge.
Repair left those wires whole, 348 ps from a scan input buffer to its
chain's first flop. Repeaters every 70 um along each link took that path from
-114 ps to -12 ps before sizing, on top-p6's database. They are in the place
stage from this commit on.

Not run in these runs: detailed routing, hold analysis after routing, and
any sign-off of the top.

Run top-r1: the flow to global route
------------------------------------

The top's own flow with the west strip, the scan link repeaters and the
layer range above (flow of commit a99e59d) ran to the global route stage on
the bank's views of run bank-s7, with the constraints of commit a99e59d.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Time
   * - placement
     - -24.2 (``wr_ready``)
     - not read
     - not run
     - 23,077
     - 401 s
   * - clock tree, slow corner
     - -78.9
     - -4,895
     - +4.6
     - 29,739
     - 419 s
   * - clock tree, fast corner
     - +80.4
     - 0
     - +8.4
     -
     -

At placement the next worst paths are the scoreboard's consumer masks
(-10.7 ps) and a scan output link (-9.5 ps), so the top meets its placement
target of about -45 ps. The clock tree, late arrivals at the slow corner::

    sinks              corner      min     mean      max
    clk registers        slow    611.5    667.3    685.3
    bank registers       slow    663.7    672.8    684.8
    pclk registers       slow    122.3    123.0    123.8

The SLVT spine with repeaters reaches the banks' pins at 387 to 408 ps, against
469 to 497 ps in top-p4. The top's registers still spread over 74 ps, so
some port registers lie more than 30 ps from the mean.

Global routing ran its 30 extra passes in 58 minutes and kept 37,914 of
overflow (526,616 in top-p4), so the stage stopped before detailed routing
as the flow requires::

    M5              764448        254622           33.31%             2 /  6 / 5065
    M6              892711        165783           18.57%             7 /  1 / 10918
    M7             1697305        339213           19.99%             2 /  8 / 12997
    Total          6074250       1737195           28.60%            27 / 26 / 37914

All of the overflow lies around the middle of the west strip, from 100 to
160 um up the die and over the west edge of banks 0 and 4. The picture shows
why: global placement packed the request registers, the scoreboard and their
logic into one blob about 60 um high at the strip's middle, and left the
strip's upper and lower thirds empty.

A lower placement density does not spread that blob. With five extra passes
on the M2 to M8 range, top-r1's placement (density 0.7) kept 67,023 of
overflow, and the same flow at density 0.5 kept 69,216, more of it on M6.
The next run places the scoreboard over the strip's full height instead.

.. image:: pictures/top_cts_r1.png
   :width: 500

Not run: detailed routing, the ECO, GDS, flat timing and any sign-off run of
the top.

Runs top-p7 and top-p8: the scoreboard as an array in the strip
----------------------------------------------------------------

Most of top-r1's overflow came from the scoreboard. Its 1,280 flops were
placed in slot order from the anchor eastward, so they filled the strip's
middle rows and ran on into the center channel as far as x = 150 um. A count
of the nets leaving the packed area (x below 36 um, y from 90 to 170 um)
found 856 of them going east, most of them the scoreboard's own slot logic,
through a channel 12 um high and the banks' M6 bands::

    near 647 east 856 south 60 north 2

The slots now stand as an array of 8 columns and 32 slot rows inside the
strip (slot s in column s mod 8 and slot row s div 8). Each high line of a
row index decode then reaches two slot rows, and each low line one column.
Both probes ran the top's floorplan to placement on bank-s7's views and a
global route of five extra passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Array
     - Overflow after five passes
     - Wire length (um)
     - Placed WNS (ps)
   * - top-r1
     - none, packed at the anchor
     - 67,023
     - 1,151,191 (30 passes)
     - -24.2
   * - top-p7
     - 100 um high
     - 3,361
     - 632,882
     - -2.8
   * - top-p8
     - 140 um high, request registers spread
     - 2,543
     - 652,144
     - -69.7 (``u_tracker1.rd_valid``, 921 endpoints)

In top-p8 the request registers also kept twice their width around the
anchor, and the placed slack fell to -69.7 ps. The flow keeps the 140 um
array with the request registers packed as before. The placed utilization of
top-p7's array was 0.35 to 0.70 in 5 um bins, highest at the anchor, and the
rest of its overflow lay there.

Run top-r2: the flow on bank-s8's views
---------------------------------------

The whole top flow (commit a41b317, 8 threads) ran from synthesis on the
views of bank-s8. The hold repair of the clock tree, global route and ECO
stages now leaves the buffer paths from ``rd0_ready`` and ``rd1_ready`` to
the banks untouched. In top-r1 the tree stage had put three hold buffers
(95 ps at SS) on the trunk that ``rd0_ready`` shares with the return
tracker, and the path to ``u_bank7`` read -126.8 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Time
   * - placement
     - -32.9 (``wr_ready``)
     - not read
     - not run
     - 22,655
     - 487 s
   * - clock tree, slow corner
     - -107.8
     - -23,226
     - -56.0
     - 27,319
     - 571 s
   * - clock tree, fast corner
     - +49.4
     - 0
     - -20.4
     -
     -

Hold repair at the clock tree added 3,748 buffers, most of them on the write
data into the retiming flops, and stopped at -48.9 ps on the return
tracker's count (RSZ-0064)::

    final |  0 |  3748 |  0 |  +0.2% | -48.918 | -77.060 | u_tracker1.count[0]$_DFF_P_/D

A probe of the tree stage's database (placement parasitics) shows why the
same registers miss both ways. The tree clocks ``u_tracker1.count[0]`` at
703.5 ps and ``u_tracker1.rd_valid`` at 618.2 ps, against the mean register
arrival of 629.2 ps that the port delays count from. The count's path from
``rd1_ready`` is two cells (40 ps), so it misses hold by 44 ps. The
``rd_valid`` path takes the ready through the banks' trunk, the complement
inverter and a 114 ps wire back to the tracker, and misses setup by 73 ps::

     30.2 1227.4 ^ place12922/Y (BUFx16f_ASAP7_75t_SL)
     56.4 1283.8 ^ rebuffer15188/Y (BUFx12f_ASAP7_75t_SL)
     40.2 1324.0 ^ wire13508/Y (BUFx16f_ASAP7_75t_SL)
     35.1 1359.1 v _28868_/Y (INVx8_ASAP7_75t_SL)
    114.2 1499.7 v place10282/Y (BUFx12f_ASAP7_75t_SL)

Both are port registers, which the plan keeps within 30 ps of the mean. The
next pass puts the trackers' registers on one balanced branch, and gives the
tracker's ready and its complement a branch of their own at the port buffer,
apart from the banks' trunk.

The global route ran its 30 extra passes in 27 minutes and kept 335 of
overflow, against 37,914 in top-r1, so the stage stopped before detailed
routing::

    M6              892711         78852            8.83%             1 /  0 / 127
    M7             1697305        185320           10.92%             1 /  1 / 80
    Total          6074039       1353045           22.28%             5 /  5 / 335

All of it lies within 60 um of the anchor of the request registers, at the
height of the center channel (x below 60 um, y from 100 to 160 um), where the
request registers, their logic and the sequencer's port buffers meet the
middle of the scoreboard's array. Spreading the request registers (top-p8)
cost 67 ps of placed slack, so the next pass keeps them packed and leaves
the array's middle slot rows open for them instead.

Not run in top-r2: detailed routing, the ECO, GDS, flat timing and any
sign-off run of the top.

.. image:: pictures/top_place_r2.png
   :width: 500

Run top-r3: the first pass to GDS
---------------------------------

The whole top flow ran again on bank-s8's views, with the scoreboard's two
array halves 24 um apart around the request registers (commit d97cdd0 to
global route, f235d40 from detailed route on, 8 threads).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Time
   * - placement
     - -75.9 (``scan_out[85]``)
     - -1,414 at the endpoints
     - not run
     - 22,876
     - 390 s
   * - clock tree, slow corner
     - -93.4
     - -15,473
     - -24.6
     - 27,338
     - 714 s
   * - clock tree, fast corner
     - +35.5
     - 0
     - +0.4
     - -
     -
   * - global route, slow corner
     - -645.0
     - -231,662
     - -28.6
     - 27,338
     - 987 s

The gap took the global route's overflow after 30 passes from 335 to 318,
and moved it onto the packed request registers themselves, nearly all of
it vertical (M3 85, M5 113)::

    M5              764446        205820           26.92%             0 /  2 / 113
    M6              892711         64360            7.21%             2 /  0 / 71
    Total          6074049       1222553           20.13%             4 /  7 / 318

The stage used to stop on any overflow. It now leaves up to 1,000 to the
detailed router and stops above that.

On the global route's parasitics the top read -645 ps. A probe of the same
route shows why: the congestion passes sent a few nets around the request
registers, and a scan link into the scoreboard reads 2.1 ns of slew there::

     49.3 1482.4 ^ scan_in_86_repeater13659/Y (BUFx4f_ASAP7_75t_SL)
    705.8 2188.2 ^ u_scoreboard.g_slot[62].consumers[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)

With two passes instead of 30 the worst path was -164.8 ps, from the BIST
controller's hold register to the enables of the write lanes' clock
gates. The stage's ``repair_design`` on these parasitics ran 35 minutes
without finishing its first pass and was stopped, so the stage now repairs
nothing, and the extracted wires are left to the ECO.

The first detailed route ran without a limit and left 22,213 violations
after its first pass, 13,781 after the second and 14,090 after the third,
so it was stopped 50 minutes in. The route stage now ends after six passes,
and the ECO, whose own router passes would rework the whole die while that
many violations stand, is taken out of the chain to GDS for this pass.

Detailed route ran its passes numbered 0 to 6 in 92 minutes (5,540 s) and
left 3,891 violations, 700 mm of wire and 408,170 vias:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 22,213
     - 13,781
     - 14,090
     - 7,261
     - 5,371
     - 4,531
     - 3,891

Of the 3,891, 3,608 lie in one 40 um square of the west strip, x 0 to 40 um
and y 120 to 160 um, around the packed request registers. The rest are
spread along the south strip at up to 28 in a 40 um square. By type they are
1,565 end-of-line keep-outs, 1,265 shorts, 806 spacing and 255 cut spacing
misses, on M3 (1,298), M2 (1,174), M4 (662) and M5 (425). The packing of
the 108 request registers around one point is therefore the top's routing
problem, not the array, and the next pass must give that logic more room
while keeping the request-to-ready paths short.

The final stage put in fillers and wrote the GDS with the eight banks of
bank-s8 (27,338 cells, SLVT 4.1%). Its first netlist broke every check of
the sign-off that reads it with Yosys, because 635 nets shared their
cell's name (``insert_buffer`` given the same name for both), and the
final stage now renames them.

The design targets check on the final database passed every item: the
widest channel is 11.88 um, 3,080 pins stand on the south edge, 49 on the
west and 262 on the north, every bus pin is under its column, the least
free M6 share over a bank is 33.5%, signals use M2 to M7, and SLVT is 4.1%.
The clock item noted 546 to 713 ps of insertion at SS (skew 166 ps over 2,787
sinks) and 343 to 472 ps at FF.

Sign-off of top-r3
~~~~~~~~~~~~~~~~~~

The top's sign-off ran once with every check but DRC (commit 962b63b, 14
cores, 21 minutes), since the command's own notes put DRC last at a top and
this layout keeps its router violations::

    FAIL  slack        33 of 57 items passed
            fail setup/func/SS: -0.45658 ns (at least 0), u_read_port1.head_entry[6]$_SDFFE_PP0P_/QN to u_bank3/rq1_entry[6]; 1390 of 7256 endpoints miss, by 97.92 ns in all
            fail output_setup/func/SS: -0.54091 ns (at least 0), u_scoreboard.g_slot[54].held$_SDFFE_PP0P_/QN to scan_out[87]; 719 of 2183 endpoints miss, by 77.09 ns in all
            fail hold/func/SS: -0.02931 ns (at least 0), u_scoreboard.g_slot[27].held$_SDFFE_PP0P_/QN to u_scoreboard.g_slot[35].consumers[0]$_DFF_P_/SI; 14 of 7256 endpoints miss
    FAIL  electrical   10 of 19 items passed
            fail slew/func/SS: 1360 pins over; worst wire14013/A 1.472 ns (at most 0.32)
    FAIL  lvs          6 of 7 items passed
            fail shorts: 101 shorts: wr_data[1001] to wr_data[489], VDD to VSS to _00123_ to _00159_ ...
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.7856 % (at most 2.2), 19.5 mV at place13492 (483.138, 5.67)
    FAIL  clocks       22 of 24 items passed
            fail port_skew/func/SS/clk: 0.047062 ns (at most 0.04545), u_write_stage.head_data[983]$_DFF_P_/CLK at 0.6103, mean 0.6574
    SIGNOFF FAIL ftb_top (not signed off): 17 passed; failed: structure, crossings, routing, ir, lvs, slack, clocks, electrical, constrained, exceptions, levels, record; not run: drc

Bench, coverage, mutants, gate-level simulation of the final netlists,
equivalence, the power grid, parasitics, placement, macros, power and the
SDC passed. What failed, and why:

- ``routing`` and ``lvs``: the router's violations, 101 of them shorts.
- ``slack`` and ``electrical``: without an ECO, the nets that the router
  sent round the request registers keep up to 1.5 ns of slew, and the worst
  setup paths run through them. Removal in ``shift`` misses by 130 ps on
  ``rst_n`` into the core reset synchronizer.
- ``ir``: VSS drops 2.79% at the south strip's east end, against 2.2%;
  VDD passes.
- ``clocks``: 16 write retiming flops stand 47 ps ahead of the mean.
- ``crossings``, ``constrained``, ``exceptions``: the configuration lists
  none of the 70 crossings, scan paths between ``clk`` and ``pclk`` have no
  bound in ``func``, and four false paths at the end of the SDC match
  nothing. These were never judged before, since no earlier top run reached
  a netlist.
- ``structure``: ``apb_pwdata[31:16]`` is unread, as the specification has
  it (no register is wider than 16 bits). The configuration now lists them
  with that reason.
- ``levels``: the bank's own report is not a pass.
- ``record``: the top had no row in the figures file, which was then
  written with ``--only size --record``.

Flat timing (``make flat-timing FLAT_RUN=r3``) read the top's and bank-s8's
sign-off netlists and parasitics, with each bank's SPEF on its own path:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Top to bank setup (ps)
     - Bank to top setup (ps)
   * - ``func``, SS
     - -544.5
     - -29.3
     - -515.4
     - -427.2
   * - ``func``, FF
     - -363.7
     - -27.8
     - -237.9
     - -193.8
   * - ``bist``, SS and FF
     - as ``func``
     - as ``func``
     - as ``func``
     - as ``func``
   * - ``shift``, SS
     - met
     - -137.7
     - met
     - met
   * - ``shift``, FF
     - met
     - -77.5 (top to bank -27.8)
     - met
     - met

The scan shift simulation of the top's final netlist with bank-s8's
(``make scan-sim-top``) passed: all 88 chains returned their pattern over
496 shifts. So did the bank's own (10 chains, 390 shifts).

Not run in top-r3: the ECO and DRC. The port budgets were not revised from flat timing, since
its misses come from the top's unrepaired wires and not from the split.

.. image:: pictures/top_final_r3.png
   :width: 500

Run top-r4: room at the anchor, bundled M9, the ECO in the chain
----------------------------------------------------------------

The whole top flow ran again on bank-s9's views (8 threads), with these
changes from top-r3:

- The request registers keep twice their width free beside them, and the
  scoreboard's array halves stand 36 um apart (probes in the top's
  floorplan notes). Commit 830174a.
- Each VSS and VDD bump line has five 2 um M9 straps 4.5 um apart, and M8
  is 2 um wide. On top-r3's layout with only the grid rebuilt, the VSS drop
  went from 2.79% to 1.84%.
- The bank's views give its mean register latency (269 ps at SS on
  bank-s9), and the tree leads each bank pin by that, where it had used the
  timing model's latest register (332 ps). Commit 3bf996b.
- Write lane gate groups more than 20 ps ahead of the register mean get
  delay buffers at the tree stage and, above 30 ps, in the ECO.
- The ECO is back in the chain to GDS, and the route stops after the pass
  numbered 8.
- From global route on, the constraints time each scan port against its
  own chain's clock (commit bc1590a). Synthesis, placement and the tree ran
  on the constraints of commit 3bf996b.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Time
   * - placement
     - +0.2 after repair (-13.3 on reload)
     - not read
     - not run
     - 22,988
     - 282 s
   * - clock tree, slow corner
     - -47.1
     - -21,737
     - +3.3
     - 27,619
     - 1,215 s
   * - clock tree, fast corner
     - +97.2
     - 0
     - +10.6
     - -
     - -
   * - global route, slow corner
     - -574.2
     - -244,459
     - -28.3
     - 27,619
     - 833 s
   * - detailed route, slow corner
     - -513.4
     - -172,937
     - -43.6
     - 27,619
     - 5,327 s

The tree balanced every tap to 672 ps at SS, against 737 ps in top-r3,
because the bank pins now lead by the bank's mean and not its latest
register. At the tree stage the worst paths were the read ports' heads
(-47.8 ps), the write lane gates' enables and 950 ``rdN_data`` outputs at
up to -42 ps, which now start from bank registers that stand with the top's
mean rather than 48 ps ahead of it.

Global route left 221 of overflow after 30 passes (318 in top-r3), 197 of
it still in the 40 um square at the anchor. Detailed routing ran its nine
passes in 89 minutes::

    pass        0       1       2      3      4      5      6      7      8
    top-r3  22,213  13,781  14,090  7,261  5,371  4,531  3,891      -      -
    top-r4  22,880  11,571  11,526  4,572  2,972  2,123  1,855  1,560  1,342

Of the 1,342 left, 1,062 lie in the square at x 0 to 40 um, y 120 to
160 um. By type they are 460 shorts, 437 end-of-line keep-outs and 236
spacing misses, mostly on M2 and M3. The room beside the request registers
moved the global route's overflow but not the router's crowding there:
the logic around them is still too dense for its pins.

The ECO stage repaired slew and timing on the extracted route, put 1,175
slew buffers on nets with loads over 300 ps and 15 delay buffers in front
of the write lane gates, and then had 4,450 nets to route again. Its
``global_route -end_incremental`` ran for more than two hours without
finishing, and was stopped then, so top-r4 has no ECO
database and no GDS from the flow. At the start of the ECO the extracted
route read::

    top: route slow setup WNS -513.4 ps TNS -172937.4 ps, hold WNS -43.6 ps
    top: route fast setup WNS -307.1 ps TNS -5904.6 ps, hold WNS -33.7 ps

Sign-off of the route without the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed database went through the final stage's fill and checks and the
flow's GDS recipe in a folder of its own, and the top's sign-off ran on it
whole, DRC included, with ``-D top_final=build/top_r4_route/final`` (commit
ff79794's configuration, 8 jobs). It reads bank-s9's views and sign-off.

The command's verdict was ``SIGNOFF FAIL ftb_top (not signed off): 21
passed; failed: ir, record; open: routing, drc, lvs, slack, clocks,
electrical, levels``. The IR check failed only because its pending row still
stood, and the record check because the top's figures are not recorded. The
top's DRC ran for the first time. The deck read 297 of the die's 1,485
windows, drawn by the command, and found 144 markers in five rules that
stock blocks do not break::

    fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm' at (12.09, 146.80) ...
    fail rule/M5.S.2: 98 of 'Min. vertical spacing between M5 : 40nm' at (12.01, 141.78) ...
    fail rule/M6.S.1: 4 of 'Min. vertical spacing between M6 : 32nm' at (121.33, 0.24) ...
    fail rule/V4.S.1-2-3: 8 of 'Min. spacing between V4 : 33nm' at (12.01, 141.78) ...
    fail rule/V5.S.1-2-3: 2 of 'Min. spacing between V5 : 33nm' at (11.80, 141.01) ...

All but the four M6 markers lie in the square around the request registers,
where the router's violations are. The M6 markers stand on the die's south
edge at x 121.3 and 531.7 um, and their cause was not read.

.. list-table::
   :header-rows: 1

   * - Check
     - top-r3 (no DRC)
     - top-r4, before the ECO
   * - Setup WNS, SS (ps)
     - -456.6 (1,390 endpoints)
     - -275.5 (1,040 endpoints, ``rd0_ready`` to ``u_bank7``)
   * - Output setup, SS (ps)
     - -540.9
     - -481.0 (``scan_out[87]``)
   * - Hold WNS (ps)
     - -29.3
     - -44.4 at SS, -34.1 at FF
   * - Shift
     - removal -130.5 ps
     - passes
   * - Slew misses at SS
     - 1,360 (worst 1.47 ns)
     - 1,262 (worst 1.28 ns)
   * - LVS shorts
     - 101
     - 49
   * - Static drop, VDD and VSS
     - within, 2.79%
     - 1.24%, 1.74% (limit 2.2%)
   * - Port skew (ps, limit 45.45)
     - 47.1
     - 50.6 (61 write retiming flops)
   * - Crossings, constrained, exceptions
     - fail
     - pass

The wider M9 and M8 brought both rails within the drop limit, and the
constraints of commit bc1590a passed the crossing, bound and exception
checks on this netlist. The worst setup path runs from ``rd0_ready``
through the column buffer to bank 7, where the routed wire reads 1.3 ns of
slew. Without the ECO the write lane groups stand up to 51 ps ahead of the
mean. Flat timing, the scan shift simulation and the design targets check
were not run on top-r4.

.. image:: pictures/top_route_r4.png
   :width: 500

The next pass must give the request logic room by a density limit over the
anchor, not by the registers' spacing alone, and must bound the ECO's
incremental global route, for example by routing the ECO's nets with the
detailed router's own guides.

Run top-r5: resistance-aware layer assignment and an ECO that finishes
----------------------------------------------------------------------

The whole top flow ran again on bank-s11's views (8 threads), with these
changes from top-r4:

- Global route weighs wire resistance in its layer assignment for the nets
  with the worst 30% of slack (commit ab0bc9c). In top-r4 a north bank's
  read data bit ran down the vertical channel between columns 2 and 3 on
  M2 to M5, where M7 over the south bank gives 136 um. Its routed wire read
  12.0 kohm and 65.7 fF, and its output path missed by 574 ps at global
  route. A probe of global route alone on top-r4's tree database::

      top: grt slow setup WNS -574.2 ps TNS -244458.5 ps   (top-r4)
      top: grt slow setup WNS -278.2 ps TNS -110060.5 ps   (resistance weighed)

- The ECO's incremental global route takes its congestion settings at
  ``-start_incremental``, where the router sets up its session (commit
  0b14de2). In top-r4 neither call had them, and with the defaults (50
  congestion passes, no congestion allowed) the end of the incremental
  route ran over two hours. A probe of the whole ECO on top-r4's route
  with the settings at the end alone was still in that route after 27
  minutes (4,455 nets). With them at the start, a probe that added only the
  slew buffers routed its 2,350 changed nets in 29 s, and top-r5's ECO went
  on to detailed routing with its 4,646.
- On DRT-1231 the ECO stages of both levels take up only the wires of the
  cell that the message names (commit 7ab3f8e).
- The ECO's detailed route runs the route stage's nine passes (commit
  1c29394). A probe of the ECO on top-r4's route showed that the router
  routes every net again after an ECO of this size: its track assignment
  placed 182,736 vertical wires, as a first route does, and its first pass
  ended with 24,036 violations. With three passes, as before, it would have
  left about 11,500. The first ECO of top-r5 was stopped for this in its
  first pass, and the stage ran again.

The top ran from synthesis, since bank-s11's slow view changed its
inputs. Stage by stage, on the flow's own estimates:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Time
   * - placement
     - 0 after repair
     - not read
     - not run
     - 23,034
     - 248 s
   * - clock tree, slow corner
     - -100.8
     - -1,284
     - +8.4
     - 28,128
     - 460 s
   * - global route, slow corner
     - -357.1
     - -71,618
     - -45.5
     - 28,128
     - 853 s
   * - detailed route, slow corner (ECO's reading)
     - -278.6
     - -96,891
     - -37.1
     - 28,128
     - 4,723 s
   * - ECO
     - -129.0 after setup repair
     - not read
     - not read
     - 30,064
     - 5,197 s

Global route left 293 of overflow (221 in top-r4). Its worst paths were the
write lane gates' enables (-357 ps at ``u_icg_part7`` of lane 3), which
run from ``u_core_regs.pull`` through the write port's ready logic to 64
gates along the south strip and the center channel, and whose gates are
clocked about 200 ps ahead of the registers. The read data outputs fell
from -574 to -199 ps. Detailed routing left 1,383 violations after nine
passes (1,342 in top-r4).

The ECO put 1,172 buffers in front of slow loads and 9 delay buffers in
front of write lane gates, repaired slew (270 buffers), setup (-196.5 to
-129.0 ps, 589 cells resized) and hold (481 buffers), and routed 4,646
nets again. Its incremental global route finished, and its detailed route
went from 23,697 violations after the first pass to 2,173 after the
ninth, with no DRT-1231. The final stage and the GDS followed, so the
flow now runs to GDS.

The top's whole sign-off, DRC included, ran on that GDS with bank-s11's
sign-off (14 jobs, 20 minutes)::

    SIGNOFF FAIL ftb_top (not signed off): 23 passed; failed: clocks, record; open: routing, drc, lvs, slack, electrical

The clocks check failed only because its pending row stood while the
port skew passed, and record because the top's figures were not yet in
the figures file. With the row removed, the run was repeated with
``--record`` (13 jobs), which gave the same figures::

    SIGNOFF OPEN ftb_top (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical

Levels passed for the first time, since bank-s11 signs off. Every open
item stands in the pending list.

.. list-table::
   :header-rows: 1

   * - Check
     - top-r4, before the ECO
     - top-r5
   * - Setup WNS, SS (ps)
     - -275.5 (1,040 endpoints)
     - -156.0 (137 endpoints, ``u_read_port0.head_shift[1]`` to ``u_bank3/rq0_shift[1]``)
   * - Output setup, SS (ps)
     - -481.0
     - -192.2 (475 endpoints, bank 4's ``rd1_data``)
   * - Setup at TT and FF (ps)
     - not read
     - -53.6 and -3.6 (``rd1_ready`` to bank 7)
   * - Hold WNS (ps)
     - -44.4 at SS, -34.1 at FF
     - +0.8 at SS, -0.7 at FF (``rd0_ready`` to bank 0)
   * - Slew misses at SS
     - 1,262 (worst 1.28 ns)
     - 81 (worst 0.70 ns)
   * - Port skew at SS (ps, limit 45.45)
     - 50.6
     - 40.5
   * - Static drop, VDD and VSS (limit 2.2%)
     - 1.24%, 1.74%
     - 1.24%, 1.66%
   * - Router violations in the routing check
     - 1,342
     - 2,406
   * - LVS shorts
     - 49
     - 119
   * - DRC markers in the windows read
     - 144 in 5 rules
     - 166 in 9 rules
   * - Levels
     - bank not signed off
     - pass

Timing, slew and port skew improved the most, from resistance-aware layer
assignment and an ECO that now finishes. The routing got worse. The ECO's
router routes every net again, and nine passes left 2,173 violations
against the route stage's 1,383, nearly all in the 40 um square around the
request registers, where the DRC markers and the shorts are too. The scan
shift simulation of the final netlists passed (88 chains over 496 shifts).
The design targets check was not run on top-r5.

.. image:: pictures/top_final_r5.png
   :width: 500

The next pass must thin the logic around the request registers, so that
the router can finish there, and move the write lane gates' clock later
or their enable nearer, which sets the worst setup paths at global route.

Flat timing of top-r5 with bank-s11 (``make flat-timing FLAT_RUN=r5``, the
sign-off runs' netlists and parasitics, each bank's SPEF on its own path)
missed in every mode:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Top to bank setup (ps)
     - Bank to top setup (ps)
   * - ``func`` and ``bist``, SS
     - -266.4
     - +24.9
     - -266.4
     - -168.2
   * - ``func`` and ``bist``, FF
     - -101.1
     - -9.6
     - -101.1
     - +53.5
   * - ``shift``, SS
     - met
     - -91.9
     - met
     - met
   * - ``shift``, FF
     - met
     - -53.9 (top to bank -9.6)
     - met
     - met

The worst setup path runs from ``rd1_ready`` into bank 7's return buffer,
which the top's own sign-off times only to the bank's pin. The worst hold
at FF is the write data into bank 0, and in ``shift`` ``rst_n`` into the
core reset synchronizer. The port budgets were not revised from these
paths.

Run top-r6: the west strip, repeater chains and north read data drivers
-----------------------------------------------------------------------

Top-r6 (commit 0655d07, 8 threads) was built on bank-s11's views, the
same bank as top-r5, so that its figures compare with top-r5's. Its
changes came from top-r5's reports and flat timing:

- The west strip grew from 80 to 100 bank steps (34.56 to 43.2 um). In
  top-r5 the 40 um of the strip around the request registers held 1,014
  repair buffers at up to 70% density and 1,120 of the route stage's
  1,383 violations.
- Each of the 45 bank inputs that every bank shares got two chains of
  BUFx12f repeaters, one along the center channel to the north banks and
  one down the west strip and along the south strip to the south banks. In
  top-r5 the farthest command pin was reached 798 ps after its register's
  clock through five weak buffers with up to 250 ps of slew (the top's part
  of that budget is 410 ps).
- ``rdN_ready`` reaches the north banks through a trunk buffer at the
  meeting of the central vertical channel and the center channel, and one
  buffer under each north bank's pin, in place of one buffer a column that
  drove both banks over the south bank. Flat timing of top-r5 read 260 ps
  from that buffer to bank 7's input buffer.
- Each of the 1,024 north read data bits gets a BUFx6f beside its bank
  pin. In top-r5 a BUFx2 drove the 130 um over the south bank with 337 ps
  of slew, and the read data outputs missed by 192 ps.
- The global route stage reads its overflow from the router's own final
  table, because the router writes no report file when no overflow is left.
  The first global route of this run stopped on the missing file.

Two probes went to global route beside it, on the same netlist and views.
With the wider strip, the ready trunk and the data drivers but without
the command chains, global route also left no overflow. With a partial
placement blockage of 50% over the 40 um around the request registers as
well, placement thinned them to about 30% but left -171.6 ps of setup
after its repair, against -6.2 ps without, and the probe was stopped.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-r5
     - top-r6
   * - Die (um)
     - 544.752 x 265.140
     - 553.392 x 265.140
   * - Placement, setup WNS after repair (ps)
     - 0
     - -44.2
   * - Clock tree, slow corner, setup WNS and TNS (ps), hold WNS (ps)
     - -100.8, -1,284, +8.4
     - -103.2, -28,479, -48.6
   * - Global route overflow
     - 293
     - 0
   * - Global route, slow corner, setup WNS and TNS (ps)
     - -357.1, -71,618
     - -85.4, -4,557
   * - Detailed route, violations after nine passes
     - 1,383
     - 4,387
   * - Detailed route, slow corner on the ECO's reading (ps)
     - -278.6, -96,891
     - -122.1, -23,706
   * - Route stage time
     - 4,723 s
     - 6,117 s
   * - ECO
     - -129.0 after setup repair, 5,197 s
     - -7.4 after setup repair, hold -31.6 left, 4,958 s
   * - Cells after the ECO
     - 30,064
     - 29,582

Global routing left no overflow for the first time, and its setup reading
improved from -357.1 to -85.4 ps. Detailed routing did not follow. Its
violations fell more slowly than in top-r5 (5,034 against 1,807 after the
seventh pass) and ended at 4,387, of which 4,085 lie in the 40 um square
at x 0 to 40 um, y 120 to 160 um, around the request registers. That
square holds about as many signal pins as in top-r5 (21,763 against
22,567 in four 20 um squares) at 30 to 40% of cell area, so its trouble
is not a want of global routing capacity. The cause was not found in
this run.

The ECO put 548 buffers in front of slow loads and 8 delay buffers in
front of write lane gates, repaired slew (54 buffers), setup (-122.1 to
-7.4 ps, 225 cells resized) and hold (530 buffers, stopping at -31.6 ps on
``rd1_ready`` into ``u_tracker1.count``), and routed 2,755 nets again in
nine passes, from 15,528 to 3,423 violations.

The whole sign-off with DRC (8 jobs, ``--record``) ran on top-r6's GDS with
bank-s11's sign-off, in 37 minutes::

    SIGNOFF FAIL ftb_top (not signed off): 22 passed; failed: ir, clocks; open: routing, drc, lvs, slack, electrical

The port skew and the VSS drop failed without a pending row, since both
had passed in top-r5. Both now stand in the pending list. The slack check
also fails in ``shift``, on the removal of ``rst_n`` at the reset
synchronizer's clear pins (-96.7 ps at SS). Top-r5's sign-off had failed
it too (-116.0 ps at SS, -80.1 ps at FF), and its record and pending row
said wrongly that ``shift`` passes.

.. list-table::
   :header-rows: 1

   * - Check
     - top-r5
     - top-r6
   * - Setup WNS, SS (ps)
     - -156.0 (137 endpoints)
     - -173.7 (41 endpoints, ``u_credit.event_consumer[0]`` to ``u_credit.cr_count[6]``)
   * - Output setup, SS (ps)
     - -192.2 (475 endpoints)
     - -139.8 (255 endpoints, bank 5's ``rd1_data``)
   * - Setup at TT and FF (ps)
     - -53.6 and -3.6
     - -5.2 (outputs) and met
   * - Hold WNS (ps)
     - +0.8 at SS, -0.7 at FF
     - -26.3 at SS, -7.6 at FF (``rd1_ready`` to ``u_tracker1.count[1]``)
   * - Removal in ``shift`` (ps)
     - -116.0 at SS
     - -96.7 at SS (``rst_n`` to ``u_core_reset``)
   * - Slew misses at SS
     - 81 (worst 0.70 ns)
     - 155 (worst 0.526 ns)
   * - Port skew at SS (ps, limit 45.45)
     - 40.5
     - 58.2 (``u_core_regs.masks[14]``)
   * - Static drop, VDD and VSS (limit 2.2%)
     - 1.24%, 1.66%
     - 1.28%, 2.47% (VSS at a north read data driver)
   * - Violations in the routing check
     - 2,406
     - 3,510
   * - DRC markers in the windows read
     - 166 in 9 rules (297 windows)
     - 320 in 10 rules (303 windows)
   * - LVS shorts
     - 119
     - 78
   * - Scan shift simulation
     - 88 chains pass
     - 88 chains pass (496 shifts)

The read data drivers did their part only where repair left them alone.
On the worst output path repair had put a BUFx2 behind the BUFx6f
driver, and that BUFx2 drove the 48 fF over the south bank with 321 ps of
slew::

    u_bank5/rd1_data[92] (ftb_bank)            0.5140   0.8552
    rd1_data_driver4301/Y (BUFx6f_ASAP7_75t_R)  0.0246   0.8798
    wire19649/Y (BUFx2_ASAP7_75t_L)             0.0723   0.9521   slew 0.3215
    output2974/Y (BUFx2_ASAP7_75t_R)            0.2461   1.1982
    rd1_data[732] (out)                                  -0.1398 slack

The driver's net needs to be kept from repair. The worst setup path is new
and inside the top: a full adder of the credit count drives 17 fF to the
``cr_count`` registers at the west edge with 499 ps of slew. The VSS drop
sits at the east end of the center channel, where the 1,024 BUFx6f
drivers now stand, and the port skew miss is two configuration registers
clocked 58 ps after the mean.

The design targets check on top-r6's final database passes every item
(SLVT 4.2%, widest channel 11.880 um, pin sides, 3,072 bus pins under their
columns, 33.5% of M6 free over the banks, routing layers). Its clock note
reads an insertion of 528.6 to 684.1 ps at SS.

Flat timing of top-r6 with bank-s11 (``make flat-timing`` with
``FLAT_RUN=r6_func``, ``r6_bist`` and ``r6_shift``, one mode a run):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps), top-r5
     - Setup (ps), top-r6
     - Hold (ps), top-r5
     - Hold (ps), top-r6
   * - ``func`` and ``bist``, SS
     - -266.4 (top to bank -266.4, bank to top -168.2)
     - -173.7 (top to bank -88.1, bank to top -116.1)
     - +24.9
     - -4.0
   * - ``func`` and ``bist``, FF
     - -101.1
     - +89.4
     - -9.6
     - -8.1 (126 endpoints, top to bank)
   * - ``shift``, SS
     - met
     - met
     - -91.9
     - -74.4
   * - ``shift``, FF
     - met
     - met
     - -53.9
     - -41.4

The paths across the boundary improved most, as the repeater chains, the
ready trunk and the data drivers intended: the worst path into a bank went
from -266.4 to -88.1 ps at SS, and from -101.1 ps to met at FF.

.. image:: pictures/top_final_r6.png
   :width: 500

Run top-r7: the top on the outline set at the freeze
----------------------------------------------------

Top-r7 (commit ce7c45d, 7 threads) is top-r6's flow on bank-s12's views,
whose outline is 118.8 x 127.44 um. The die grew to 553.392 x 282.420 um.
It ran from synthesis, since the bank's views changed its inputs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
   * - clock tree, slow corner
     - -94.4
     - -31,662
     - -22.4
     - 28,200
   * - global route, slow corner
     - -80.8
     - -2,693
     - -22.6
     - 28,200

Global routing again left no overflow. Its detailed routing converged
more slowly than top-r6's and left 14,479 violations after nine passes
(10,404 s), 14,215 of them at x 0 to 40 um, y 120 to 180 um around the
request registers. The ECO's reading of the routed top was -135.7 ps of
setup at SS (TNS -27,924 ps) and -36.2 ps of hold. The ECO, GDS and
sign-off of top-r7 were not run to the end in this session. Bank-s12b, which signs off, differs from bank-s12 only in
the sizes of its ready clock delay buffers, so top-r7 must be finished on
bank-s12b's views.
