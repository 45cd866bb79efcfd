Bank port budgets
=================

Every path that crosses the boundary of ``ftb_bank`` is split between the top
and the bank. The split is written as the bank's port delays, which count from
the mean clock arrival at the bank's registers, like every port delay of the
project. An input delay is the time used outside the bank, and the bank keeps
the period less that delay and the 27 ps setup uncertainty, 882 ps in all at
909 ps. An output delay is likewise the time left to the outside after the
bank's output.

Each bank port sees a BUFx2_ASAP7_75t_R driver and a 4 fF load, because the
top puts a buffer beside every bank pin. The minimum delays are 0 ps, so that
the bank meets hold at its ports without help from the top's early arrivals,
except at ``rdN_ready``. Its setup and hold windows in the bank overlapped
by about 18 ps (the routed bank of commit 0168859 read -8.8 ps of setup and
-9.4 ps of hold on the same return buffer counters). Its minimum is 50 ps.
The top's ready passes its die port buffer, a trunk and a column buffer
ahead of every bank pin, and after the top's clock tree (run top-r3) it
reached the banks at least 59 ps after their mean register arrival at the
fast corner. The first budget of 20 ps left the bank no room to clock the
ready's registers after the mean, which its setup needs (see the clock tree
section of the bank's back-end notes). Flat timing must show the margin.

Method
------

For each group of ports we estimate the top's part from the floorplan and
measure the bank's part on the placed bank at the slow corner. The spare
time, 882 ps less both parts, is split evenly, and the delay is rounded to
5 ps. Where the path starts or ends at a die pin, the die's own budget is part
of the outside time.

.. list-table:: Kit figures at SS, 0.63 V, 100 C
   :header-rows: 1

   * - Figure
     - Value
     - Measured on
   * - Register clock to output
     - 75 ps
     - DFFHQNx1 and SDFHx1 into a light load, 72 to 82 ps
   * - Repeated wire on M6 or M7
     - 0.6 ps/um
     - BUFx12f every 100 to 150 um, 46 to 61 ps for 100 um
   * - One buffer stage
     - 25 ps
     - Port buffers and fanout splits, 22 to 26 ps
   * - Unbuffered M7 over a bank
     - 69 ps
     - BUFx12f driving 150 um of M7

The distances come from the bank floorplan and the plan's floorplan: banks of
118.8 x 118.8 um at a column pitch of 130.8 um, a center channel of 12 um and a
south strip of 10 um.

- The top's request registers and BIST controller sit at the west end of the
  center channel. The farthest command pins, at the west end of the south
  edge of the east bank of the south row, are 397 um along the channel and
  125 um across the south row away, 522 um in all.
- The write retiming registers of a lane stand beside its bank's south edge,
  under their own pins, less than 20 um away.
- ``rdN_ready`` runs from the middle of the die's south edge to the farthest
  bank, about 400 um, of which about 120 um lie over the south row where no
  buffer can stand.
- ``rdN_data`` of each lane runs straight down its column to its die pins, as
  the pin order gives it. From a north bank that is 141 um (the center
  channel, 119 um over the south bank and the south strip).
- The scan pins of the die are on its north edge. The south row's scan pins
  are 131 um from them, across the north row and the center channel.

Budgets
-------

.. list-table:: Core clock (``func`` and ``bist``), 909 ps
   :header-rows: 1

   * - Ports
     - Outside (ps)
     - Bank, measured (ps)
     - Spare (ps)
     - Delay (ps)
     - Bank keeps (ps)
   * - ``wr_valid``, ``wr_subbank``, ``wr_entry``, ``rq0_*``, ``rq1_*`` in
     - 410 (75 + 522 um + 25)
     - 150
     - 322
     - 570
     - 312
   * - ``rst`` in
     - 440 (75 + 25 test select + 522 um + 25)
     - 72
     - 370
     - 625
     - 257
   * - ``wr_data`` in
     - 110 (75 + 25 + 20 um)
     - 101
     - 671
     - 445
     - 437
   * - ``rd0_ready``, ``rd1_ready`` in
     - 715 (450 die + 25 + 400 um)
     - 214
     - none, 47 short
     - 715
     - 167
   * - ``rd0_data``, ``rd1_data`` out
     - 555 (119 um unbuffered + 25 + 25 + 450 die)
     - 165
     - 162
     - 635
     - 247
   * - ``bist_start`` in
     - 410 (75 + 522 um + 25)
     - 389
     - 83
     - 450
     - 432
   * - ``bist_busy``, ``bist_pass``, ``bist_fail`` out
     - 420 (522 um + 25 + two gates 40 + setup 40)
     - 221
     - 241
     - 540
     - 342
   * - ``scan_in`` in
     - 555 (450 die + 25 + 131 um)
     - 240, measured (bank-s9)
     - 87
     - 600
     - 282
   * - ``scan_out`` out
     - 555 (131 um + 25 + 450 die)
     - 130, estimated
     - 197
     - 655
     - 227
   * - ``scan_en``, ``test_mode`` in
     - held at 0
     - 423 for the ``scan_en`` tree
     -
     - 400
     - 482

``rdN_data`` was first budgeted at 715 ps over 400 um, the ready's distance,
which left the bank 167 ps. The data of a lane never leaves its column, so
the budget was derived again from the 141 um above. The bank's output select
of the rotating return buffer then fits (the routed bank of commit 0168859
read -26 ps against the old budget).

``rdN_ready`` has no spare. The top's 400 um with its port buffer take 265 ps
of the 432 ps that the die's budget leaves, so the bank keeps 167 ps for the
port buffer, the fanout to its clock gates and state registers, one select and
the setup. At placement the bank's path is 214 ps, because synthesis merges
the ready into the next-state logic of the buffer count and slot pointers. It
must come down to one two-input select behind the port buffer, and the
return buffer's selects are to be kept apart from that logic in synthesis. The
top's side has no spare either, so neither part can give way to the other.

``scan_en`` and ``test_mode`` are constants in these modes. Their delays serve
the flow only, which releases the two inputs while it places and repairs, so
that their trees are built and timed against the core clock. The 482 ps that
the bank keeps fit a tree of four buffer levels to 2,862 pins, and are less
than a third of the shift budget.

The bank's part of ``scan_out`` is estimated (the pin from a flop anywhere
in the bank). ``scan_in`` was first budgeted the same way at 670 ps, which
left the bank 212 ps. The routed bank-s9 took 240 ps from ``scan_in[8]`` to
the first flop of its chain in the return buffer, across the bank, and
missed by 28 ps. The budget was split again from that figure.

.. list-table:: Scan shift (``shift``), 5 ns
   :header-rows: 1

   * - Ports
     - Outside (ps)
     - Bank (ps)
     - Delay (ps)
     - Bank keeps (ps)
   * - Every input and output but ``clk`` and ``test_mode``
     - 2,340 (2,000 die + 25 + 522 um)
     - 423 for the ``scan_en`` tree, measured
     - 3,400
     - 1,573

The shift mode holds ``test_mode`` at 1. Its one budget is rounded down from
3,445 ps, the even split, since the ``scan_en`` tree to 2,862 pins is the
longest path in the bank in this mode.

Checks at placement
-------------------

At placement, with ideal clocks, the bank meets every budget above at the slow
corner except ``rdN_ready`` (worst slack -50 ps in ``func`` and ``bist``). The
port buffer of each ready stands fixed beside its pin, which takes the port's
own wire from about 40 ps to 10 ps; the rest of the miss is the logic behind
the ready. The timing model written from the placed bank gives the top these
budgets as the bank's own arcs.

Checks after routing
--------------------

With the clock tree built, the ``rdN_ready`` paths end at the enables of
the return buffers' clock gates, and these miss far more than at
placement. The first routed bank misses by 158 ps at SS in the sign-off.
The worst path, from ``rd1_ready`` to a gate of ``next_high``, is made up
as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - Input delay after the mean clock arrival
     - 715
   * - Port buffer, fanout buffers, ready select
     - 143
   * - Gate's clock ahead of the mean arrival
     - 98
   * - Gating setup of ICGx4 at SS
     - 83
   * - Setup uncertainty
     - 27
   * - Sum, against the 909 ps period
     - 1,066

Two of these parts were not in the budget. A gate's clock comes ahead of
its flops by the gate's own delay, which is about 55 ps at SS for 16
flops, and the gating check of the kit's clock gate needs 70 to 85 ps of
setup, against about 30 ps for a flop. Even with the gate clocked at the
mean arrival, and with the bank's part at its 167 ps, the path misses by
about 60 ps. No flow setting recovers that, so the return buffer must load
its head and next registers through a select in front of each flop
instead of through clock gates enabled by ``rdN_ready``, or the plan must
give this port more time. We estimate the select at about 150 ps from the
pin for 256 flops a port (a buffer tree of three levels and one select),
within the 167 ps that the bank keeps.

Flat timing against the budgets
-------------------------------

Flat timing of top-r5 with bank-s11 (``make flat-timing FLAT_RUN=r5``) and
the top's own sign-off of top-r5 split the worst paths across the boundary
as follows, at SS in ``func``. Times count from the mean clock arrival at
the top's registers, as the port delays do.

.. list-table::
   :header-rows: 1

   * - Path
     - Top's part, budget (ps)
     - Top's part, measured (ps)
     - Bank's part, kept (ps)
     - Bank's part, measured (ps)
   * - ``rd1_ready`` into bank 7's return buffer
     - 265 after the die's 450
     - 506 after the die's 450
     - 167
     - 122 (99 and the setup), with the bank's register 70 ps ahead of
       the top's mean
   * - ``rq0_shift`` from its head register to bank 3
     - 410
     - 807
     - 312
     - 218 (the bank's own sign-off leaves 94 ps)
   * - ``rd1_data`` from bank 4 to the die pin
     - 105 before the die's 450
     - 384 before the die's 450
     - 247
     - 203 (the bank's own sign-off leaves 11 ps)

Every miss lies in the top's part, and every bank part is within what the
bank keeps. The top's parts were long because repair strung weak buffers on
the long wires (a BUFx2 with 337 ps of slew on the read data, five buffers
with up to 250 ps on the command) and because one buffer a column drove
``rdN_ready`` over the south bank. We therefore keep the budgets and change
the top: the commands get repeater chains along the channels, ``rdN_ready``
reaches the north banks along the center channel, and each north read data
bit gets a strong driver beside its bank pin (top-r6). Moving time to the
top would not help, since the bank has no more than 94 ps to give on the
commands and 11 ps on the read data. With those changes (top-r6 with
bank-s11), flat timing's worst path into a bank went from -266.4 to
-88.1 ps at SS and from bank to top from -168.2 to -116.1 ps.

The bank's registers behind ``rdN_ready`` are clocked 70 ps ahead of the
top's mean at SS in flat timing, where the top's tree stage had balanced
the banks' mean to within 12 ps of its own (679 against 667 ps). From the
two clock paths we read most of that as the 5% derate. The bank's clock and the top's registers'
clock part at the root buffer, so a setup check takes 5% from about 600 ps
of capture clock and adds 5% to as much launch clock. It is a matter of
the top's tree and its insertion delay, not of the budgets. At FF the
banks' mean came 37 ps after the top's (397 against 359 ps at the tree
stage), because the top balances at SS only. We take that as the cause of
the write data's hold miss at FF in flat timing (-9.6 ps), which was not
traced further.

On top-r8 with bank-s12b, flat timing reads -189.0 ps at SS into the banks
and -38.9 ps from the banks to the top. The miss into the banks is again in
the top's part: the ECO's branch buffer for the return trackers had taken
the ready trunk behind it (a BUFx2 with 102 ps of slew), and the flow now
leaves the trunk on the port's net. Hold into the banks at FF is met
(+3.4 ps), as are all paths in ``shift``. The budgets stand.

On top-r13 with bank-s13, flat timing reads -96.8 ps at SS in ``func`` and
``bist``: -93.6 ps into ``u_bank3`` on the command path from
``u_write_stage.head_entry[1]``, which the top's own sign-off reads at
-77.9 ps, and -36.2 ps from ``u_bank6`` to ``rd1_data[882]``, a read data
wire that global routing sent round below M6. Hold at SS misses by
-16.7 ps in every mode on ``wr_data[634]``, inside the top. FF passes in
every mode. Each miss lies in the top's part, so the budgets stand.

On top-r16 with bank-s13, flat timing reads -95.9 ps at SS in ``func`` and
``bist``, and passes hold at SS (+0.6 ps), every mode at FF and ``shift``
at both corners. Its worst path, ``wr_layer[0]`` into the read ports, is
the top's own (-68.0 ps in the top's sign-off). Into the banks it misses on
two groups. Scan inputs reach the banks' scan-in pins up to 93.0 ps late
(``scan_in[27]`` to ``u_bank2/write_data[84]``, behind a BUFx2 with 308 ps
of slew on a 37 fF wire), timed in ``func`` although ``scan_en`` holds
the flops on their data inputs there. That miss lies in the top's scan
link, whose buffers need sizing for their wires. ``rd0_ready`` reaches
``u_bank7``'s return buffer 33.1 ps late: 262 ps in the top to the bank's
pin (94 ps of it on the last wire to the north-east bank) and 106 ps inside
the bank. The top's sign-off, with the bank's timing view, reads the same
pin as met, so the view and flat timing differ by about 33 ps on
``rd0_ready``. This was not traced further, and the ready budgets stand
open until it is. Bank to top passes (+12.8 ps).

The gap on ``rd0_ready`` is the port reference. Flat timing counts the port
delays from the mean clock arrival of all registers, the banks' included,
and on top-r16 the banks' registers stand 14 to 41 ps after the top's own
at SS (top 556.8 ps, banks 570.9 to 597.5 ps), so that mean lies 22 ps
after the one that the top's sign-off uses. A path into a bank from a top
input therefore reads about 22 ps worse in flat timing, by the reference
alone.

On release 1.0 (top-r18 with bank-s13, ``make signoff``), flat timing reads
-86.2 ps at SS in ``func`` and ``bist``, the top's own ``wr_layer[0]`` path,
and -52.4 ps into the banks at a scan-in link (``scan_in[28]`` into
``u_bank2``); bank to top +11.6 ps, hold +11.1 ps at SS, FF and ``shift``
pass. On top-r17c, whose second round sizes every driver of a bank input
for 150 ps of slew, the scan-in links leave the list: -87.0 ps at SS in
``func`` and ``bist`` on the top's own request valids, -37.8 ps into the
banks on ``rd1_ready`` to ``u_bank4``'s return buffer (about 22 ps of it
the reference above), +13.2 ps from the banks to the top, hold +20.5 ps.
On that path the bank's part takes 145 ps with its setup, within the 167 ps
that it keeps, and the top's part 275 ps against 265 ps, so the budgets
stand. The slack of each bank port group on its own was not tabulated for
these runs.

On top-r19 with bank-s14 (``FLAT_RUN=r19``) flat timing reads -62.6 ps at
SS in ``func`` and ``bist``, all into the banks. By port group at SS in
``func``, ``scan_in`` reads -62.6 ps, ``rd0_ready`` -40.6 ps,
``rd1_ready`` -23.4 ps, ``rq0_entry`` -11.5 ps, ``rq1_shift`` -8.9 ps,
``rq0_valid`` -8.6 ps, ``rq0_shift`` -5.4 ps, ``rq1_entry`` -4.7 ps and
``wr_entry`` -3.1 ps, and every other group passes, as do hold (+17.2 ps),
the fast corner and ``shift``. The scan-in links are timed in ``func`` at
the 450 ps port budget, although ``scan_en`` is held low there. The ready
and command groups lose about 16 ps to the reference above, since the
banks' registers stand at 576.6 ps on the mean by the view and the top's at
560.7 ps (design targets check on top-r19). The budgets
were not changed for this run.

On top-r21 with bank-s14 (``make signoff`` of ebb6fa2) flat timing reads
-84.7 ps at SS in ``func`` and ``bist`` (159 endpoints, 142 of them into
the banks), and passes hold at SS (+19.1 ps), every mode at FF (hold
+8.4 ps) and ``shift``. By port group at SS in ``func``, ``scan_in`` reads
-84.7 ps, ``rd0_ready`` -38.1 ps, ``rd1_ready`` -21.4 ps, ``rq0_entry``
-12.6 ps, ``rq1_shift`` -9.9 ps, ``rq0_valid`` -9.1 ps, ``rq0_shift``
-8.1 ps, ``rq1_entry`` -5.1 ps, ``wr_entry`` -3.8 ps, ``wr_subbank``
-1.1 ps and ``rq1_join`` -0.2 ps. Bank to top passes by +16.3 ps, 15.5 ps
more than on top-r19, since the read lanes' output buffers are SLVT. The
worst scan-in link, ``scan_in[6]`` into ``u_bank0``, reaches the bank's pin
behind a hold buffer with 172 ps of slew, and the bank's own scan-in buffer
then takes 120 ps on that slew. The budgets were not
changed for this run.

On top-r22 with bank-s14 (``FLAT_RUN=r22``) the scan-in links leave the
list, because ``func`` and ``bist`` no longer time setup from ``scan_in``
(``scan_en`` is held low there, and the scan capture simulation shows that
a toggling ``scan_in`` changes no flop). Flat timing reads -38.1 ps at SS
in ``func`` and ``bist`` (145 endpoints, 132 of them into the banks),
+16.3 ps from the banks to the top, hold +19.1 ps at SS and +8.4 ps at FF,
and ``shift`` passes. By port group at SS in ``func``, ``rd0_ready`` reads
-38.1 ps, ``rd1_ready`` -21.4 ps, ``rq1_shift`` -9.9 ps, ``rq0_entry`` and
``rq0_valid`` -9.1 ps, ``rq0_shift`` -8.1 ps, ``rq1_entry`` -5.1 ps,
``wr_entry`` -3.8 ps, ``wr_subbank`` -1.1 ps and ``rq1_join`` -0.2 ps. On
``rd0_ready`` into ``u_bank4`` the top's part ends in a 157 um leg from the
repeater that repair placed at x 267 um to the bank's buffer at x 109 um,
which takes 119 ps with that buffer, since the floorplan's trunk drives the
four north banks' buffers from the channel's middle. A repeater halfway on
each long leg needs a new route and was not run. The budgets were not
changed for this run.

On top-r24 with bank-s14 (``FLAT_RUN=r24``), whose second round puts an
SLVT repeater halfway on every ready leg over 100 um, ``rd0_ready`` passes
(+0.7 ps) and flat timing reads -31.2 ps at SS in ``func`` and ``bist``
(93 endpoints, 78 of them into the banks), +16.9 ps from the banks to the
top, hold +18.4 ps at SS and +8.4 ps at FF, and ``shift`` passes.
``rd1_ready`` into ``u_bank4`` now reads -31.2 ps, 9.8 ps worse than in
top-r22. Its leg takes 83 ps with the repeater, and the path passes an RVT
trunk repeater (``wire6517``, BUFx16f, 31.1 ps) that the top's own sign-off
reads as met, so the third round leaves it. The request commands follow
(``rq1_shift`` -10.6 ps, ``rq0_valid`` -9.1 ps, ``rq0_entry`` -9.0 ps,
``rq1_entry`` -5.8 ps, ``wr_entry`` -3.7 ps and less). The budgets were not
changed for this run.

The bank's view against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On top-r24 the top's sign-off read every bank input group 14 to 16 ps
better than flat timing did, and not only on the paths from the top's
inputs: worst over the eight banks at SS in ``func``, ``rq1_shift`` read
+4.8 ps against -10.6 ps, ``rq0_valid`` +5.1 against -9.1 ps,
``rq0_entry`` +6.0 against -9.0 ps and ``wr_entry`` +10.2 against
-3.7 ps. These paths start at the top's registers, so the port reference
above is no part of their gap. The cause is in the bank's timing views.
OpenSTA's ``write_timing_model`` moves the constraints' derating factors,
port delays and port loads aside while it measures and puts them back
afterwards (read in its source), so each setup and hold arc counts the
bank's input path and its clock tree at their nominal delays. The top
derates cell delays, which leaves a check arc as it is, so the bank's own
5% is lost at the top. On ``rd1_ready`` into ``u_bank4``'s return buffer,
flat timing reads 120.2 ps from the bank's pin to the register's D pin
(late), 20.9 ps of setup and 255.5 ps of clock from the bank's clock pin
(early): a setup arc of -114.4 ps, where the view gave -128.3 ps.

The bank's views now carry the derates in their check arcs. In the session
that writes each view, every input's setup and hold margin is measured
again with the derates on, from an input delay of 0 at the clock's edge
and with the uncertainty taken out, as the model measures it, and a copy
of the view (``build/ftb_bank/views/derated``) takes the larger value of
each arc. On bank-s14 all 740 check values grew, by 17.2 ps on average at
SS and 9.5 ps at FF; ``rd1_ready``'s setup arc went from -128.3 to
-109.7 ps, 4.7 ps beyond the flat figure above, since the bank alone sees
its clock and its inputs without slew. The top's third round, its final
stage, its sign-off and the hand-off views read the derated copy. The
stages before them read the views as written, on which their databases
were built; a top built on the derated views from synthesis on has not
been run.

With the derated view, the top's sign-off constraints read top-r24's final
database with 17 bank input endpoints below zero at SS (``sta`` on the
sign-off's netlist and SPEF): ``u_bank4/rd1_ready`` -14.1 ps, then
``u_bank3``'s commands from -13.0 ps (``rq1_shift[3]``), TNS -117.7 ps;
with the view as written, none. On those command paths the floorplan's
repeater chains were still RVT (BUFx12f), with an RVT INVx2 at their head
that took 66 ps on 112 ps of slew, because the third round had seen them
as met.

The port reference is a separate part, and only on paths from the top's
inputs. The top's constraints find the register nearest the mean clock
arrival among the registers that they see. In the top's sign-off the banks
are cells, and that register is ``u_scoreboard.g_slot[155].consumers[3]``
(601.1 ps late at SS on top-r24). In flat timing the same constraints see
the banks' registers too, and take ``u_bank4``'s
``u_xbar.capture1_data[60]`` (620.6 ps). Every path from a top input
therefore starts 19.5 ps later in flat timing than in the top's sign-off.
Port delays count from the mean clock arrival at the registers, and flat
timing keeps the mean over all of them, the banks' included. The gap
therefore reaches paths that never enter a bank: on top-r25,
``rq0_row[2]`` into ``u_read_port0.head_early`` reads +0.7 ps in the top's
sign-off and -18.8 ps in flat timing, on the same cells and parasitics.
The reference would agree if the banks' registers stood at the top's mean,
as the plan has the top's tree place them; in flat timing they stand about
20 ps later. The tree stage balances each bank's clock tap against the
bank's mean with an ideal edge at its clock pin (see the clock figures in
the integration notes), while the taps drive the pins with about 20 ps of
slew at SS; how much of the offset that explains was not traced. Moving the banks' clock
pins earlier takes the same time from every path from the top's registers
into the banks, which the third round would then have to find. The budgets
were not changed.

On top-r25 (fa37d0d, the derated views and the third round's 24 swaps,
``FLAT_RUN=r25``) flat timing reads -19.5 ps at SS in ``func`` and
``bist`` (44 endpoints, 29 of them into the banks), every bank port group
but ``rd1_ready`` passes (``rq*`` and ``wr_*`` at +5 ps or more), bank to
top +16.9 ps, hold +18.4 ps at SS and +8.4 ps at FF, and ``shift`` passes.
Every endpoint left starts at a top input: ``rd1_ready`` into ``u_bank4``
(-19.5 ps, -3.3 ps in the top's sign-off) and the top's own input paths
such as the one above.

On top-r26 (2294dd3, whose second round takes the short buffer chains out
of the ready trunks, ``FLAT_RUN=r26``) every bank port group passes at SS:
top to bank +1.9 ps (``rd0_ready`` the least, ``wr_entry`` +5.7 ps,
``rq1_entry`` +6.5 ps, ``rd1_ready`` +9.1 ps), bank to top +14.5 ps, hold
+18.8 ps at SS and +8.4 ps at FF, and ``shift`` passes. Flat timing still
reads -18.1 ps over all, on 15 paths from the top's inputs (``rq0_row``,
``rq1_row``, ``rq0_valid``, ``rq1_valid``, ``wr_layer[0]``) into its own
read port and write stage registers, which the top's sign-off passes by
+1.1 ps and more: the port reference above. The budgets were not changed.

Flat timing by port group
~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing also reports the worst slack through each bank port group, over
all eight banks (``FLAT_RUN=r18``, the databases of release 1.0). ``bist``
reads the same as ``func`` at both corners. A group with no timed path in a
mode reads none (the clock pin, and the test controls held by case
analysis). Slack in ps.

.. list-table:: Flat timing of release 1.0 (top-r18 with bank-s13) by bank port group
   :header-rows: 1

   * - Group
     - Pins
     - ``func`` SS setup
     - ``func`` SS hold
     - ``func`` FF setup
     - ``func`` FF hold
     - ``shift`` SS setup
     - ``shift`` FF hold
   * - ``bist_busy``
     - 8
     - +167.3
     - +129.0
     - +444.6
     - +72.6
     - +4,258.3
     - +72.6
   * - ``bist_fail``
     - 32
     - +81.7
     - +135.2
     - +404.6
     - +77.5
     - +4,172.7
     - +77.5
   * - ``bist_pass``
     - 8
     - +226.6
     - +112.0
     - +489.0
     - +65.9
     - +4,317.6
     - +65.9
   * - ``bist_start``
     - 8
     - +44.7
     - +145.5
     - +358.0
     - +33.0
     - +4,135.7
     - +33.0
   * - ``clk``
     - 8
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``rd0_data``
     - 1024
     - +11.6
     - +152.2
     - +139.1
     - +66.9
     - +2,552.6
     - +66.9
   * - ``rd0_ready``
     - 8
     - -17.4
     - +61.6
     - +140.2
     - +47.2
     - +2,523.6
     - +47.2
   * - ``rd1_data``
     - 1024
     - +11.9
     - +154.9
     - +153.7
     - +68.5
     - +2,552.9
     - +68.5
   * - ``rd1_ready``
     - 8
     - -10.8
     - +32.1
     - +158.5
     - +28.0
     - +2,530.2
     - +28.0
   * - ``rq0_entry``
     - 64
     - -12.9
     - +155.2
     - +337.8
     - +47.4
     - +4,078.1
     - +47.4
   * - ``rq0_join``
     - 8
     - -10.4
     - +283.6
     - +382.9
     - +86.3
     - +4,080.6
     - +86.3
   * - ``rq0_shift``
     - 32
     - -6.7
     - +244.7
     - +365.9
     - +73.5
     - +4,084.3
     - +73.5
   * - ``rq0_subbank``
     - 16
     - +0.9
     - +210.6
     - +382.0
     - +74.7
     - +4,091.9
     - +74.7
   * - ``rq0_valid``
     - 8
     - -7.6
     - +229.6
     - +344.8
     - +81.1
     - +4,083.4
     - +81.1
   * - ``rq1_entry``
     - 64
     - -4.1
     - +180.2
     - +351.2
     - +54.1
     - +4,086.9
     - +54.1
   * - ``rq1_join``
     - 8
     - +30.7
     - +250.9
     - +393.7
     - +74.2
     - +4,121.7
     - +74.2
   * - ``rq1_shift``
     - 32
     - -11.6
     - +251.7
     - +362.3
     - +72.4
     - +4,079.4
     - +72.4
   * - ``rq1_subbank``
     - 16
     - +18.3
     - +173.7
     - +376.8
     - +51.9
     - +4,109.3
     - +51.9
   * - ``rq1_valid``
     - 8
     - +5.0
     - +240.8
     - +359.3
     - +83.6
     - +4,096.0
     - +83.6
   * - ``rst``
     - 8
     - +127.6
     - +251.5
     - +411.1
     - +105.3
     - none
     - none
   * - ``scan_en``
     - 8
     - none
     - none
     - none
     - none
     - +1,713.4
     - +252.0
   * - ``scan_in``
     - 80
     - -52.4
     - +21.4
     - +166.0
     - +22.3
     - +2,488.6
     - +22.3
   * - ``scan_out``
     - 80
     - +16.3
     - +175.6
     - +179.8
     - +82.0
     - +2,557.3
     - +82.0
   * - ``test_mode``
     - 8
     - none
     - none
     - none
     - none
     - none
     - none
   * - ``wr_data``
     - 1024
     - +437.5
     - +65.6
     - +686.7
     - +7.1
     - +4,528.5
     - +7.1
   * - ``wr_entry``
     - 64
     - -13.9
     - +176.9
     - +361.3
     - +43.9
     - +4,077.1
     - +43.9
   * - ``wr_subbank``
     - 16
     - -2.2
     - +212.4
     - +342.8
     - +79.0
     - +4,088.8
     - +79.0
   * - ``wr_valid``
     - 8
     - +125.1
     - +178.2
     - +411.3
     - +64.2
     - +4,216.1
     - +64.2

At SS in ``func`` the command groups (``rq0_*``, ``rq1_*``, ``wr_entry``,
``wr_subbank``) miss by up to 13.9 ps, the ready groups by up to 17.4 ps
and the scan-in links by 52.4 ps. The ready groups start at top inputs, so
about 22 ps of their miss is the port reference above. The scan-in links
are the ones that the second round now sizes (top-r17c). The paths of the
command groups were not read for this release. Every group passes at FF
and in ``shift``, and hold passes everywhere, the write data at FF by
7.1 ps the least.

