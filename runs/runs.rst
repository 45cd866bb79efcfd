Runs
====

One line a run that decided something. Times are setup slack at the slow
corner (ASAP7 SS, 5% OCV, 27 ps uncertainty) in ``func``; ``bist`` gave the
same figures in every bank run so far. Hold is judged only once a clock tree
exists. Area is standard-cell area without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - bank-p1
     - 7c0b31e
     - bank
     - detailed placement
     - -49.6
     - -655.5
     - not run
     - not run
     - not run
     - 2,153
     - bank_placement.rst
   * - bank-p2
     - 9a88f7a
     - bank
     - detailed placement
     - -28.9
     - -339.6
     - not run
     - not run
     - not run
     - 2,107
     - bank_placement.rst
   * - bank-s1
     - c3e646a
     - bank
     - GDS and whole sign-off
     - -158
     - not read
     - -1.3 (FF)
     - 0
     - 0
     - 2,334
     - bank_signoff.rst
   * - bank-s2
     - 6e5b580
     - bank
     - GDS and whole sign-off
     - -160
     - -5,721
     - +9.1 (FF)
     - 0
     - 0
     - 2,363
     - bank_signoff.rst
   * - top-p1
     - 4c0a5b3
     - top
     - detailed placement
     - -190
     - not read
     - not run
     - not run
     - not run
     - not read
     - top_placement.rst
   * - top-p2
     - b198312
     - top
     - detailed placement
     - -30
     - not read
     - not run
     - not run
     - not run
     - not read
     - top_placement.rst
   * - bank-s4
     - 476ea0b
     - bank
     - GDS and whole sign-off
     - -165
     - -5,450
     - +8.9 (FF)
     - 0
     - 0
     - 2,389
     - bank_signoff.rst
   * - top-p3
     - b6b1bc4
     - top
     - detailed placement
     - -73.3
     - -1,167
     - not run
     - not run
     - not run
     - not read
     - top_placement.rst
   * - bank-p3
     - 8840c7e
     - bank
     - detailed placement
     - -53.6
     - -27,355
     - not run
     - not run
     - not run
     - not read
     - bank_placement.rst
   * - bank-p4
     - c4cadbb
     - bank
     - detailed placement
     - -67.2
     - -36,020
     - not run
     - not run
     - not run
     - not read
     - bank_placement.rst
   * - bank-p5
     - 0168859
     - bank
     - detailed placement
     - -15.9
     - -49.5
     - not run
     - not run
     - not run
     - not read
     - bank_placement.rst
   * - bank-s6
     - af61b81
     - bank
     - sign-off, timing checks
     - -8.8
     - -66.1
     - -9.4
     - 0
     - not run
     - not read
     - bank_signoff.rst
   * - bank-s7
     - a99e59d
     - bank
     - sign-off, whole
     - -25.0
     - -423.4
     - +2.0
     - 0
     - 0
     - 2,400
     - bank_signoff.rst
   * - top-p4
     - f8ab695
     - top
     - global route (stopped)
     - -327 after the tree
     - -10,254
     - +7.8
     - 526,616
     - not run
     - not read
     - top_backend.rst
   * - top-p5
     - a99e59d (probe)
     - top
     - global route, five passes
     - -399
     - not read
     - not run
     - 704,928
     - not run
     - not read
     - top_backend.rst
   * - top-p6
     - a99e59d (probe)
     - top
     - global route, five passes
     - -126
     - not read
     - not run
     - 195,883
     - not run
     - not read
     - top_backend.rst
   * - top-r1
     - a99e59d
     - top
     - global route, 30 passes
     - -78.9 after the tree
     - -4,895
     - +4.6
     - 37,914
     - not run
     - not read
     - top_backend.rst
   * - bank-s8
     - 3830f78
     - bank
     - sign-off, whole
     - -37.2
     - -1,302
     - -3.6
     - 0
     - 0
     - 2,447
     - bank_signoff.rst
   * - top-p7
     - 3830f78 (probe, 100 um array)
     - top
     - global route, five passes
     - -2.8
     - not read
     - not run
     - 3,361
     - not run
     - not read
     - top_backend.rst
   * - top-p8
     - 3830f78 (probe, 140 um array, spread requests)
     - top
     - global route, five passes
     - -69.7
     - -20,187
     - not run
     - 2,543
     - not run
     - not read
     - top_backend.rst
   * - top-r2
     - a41b317
     - top
     - global route, 30 passes
     - -107.8 after the tree
     - -23,226
     - -56.0
     - 335
     - not run
     - not read
     - top_backend.rst
   * - bank-s9
     - 2f1fa11
     - bank
     - sign-off, whole (third build, s9c)
     - -27.9
     - -59.2
     - +7.2
     - 0
     - 0
     - 2,415
     - bank_signoff.rst
   * - bank-s10
     - 17b995e
     - bank
     - sign-off, whole
     - -3.5
     - -12.6
     - +8.6
     - 0
     - 0
     - 2,443
     - bank_signoff.rst
   * - bank-s10b
     - 4184f53
     - bank
     - sign-off, whole (ECO again on bank-s10's route)
     - -2.3
     - -3.4
     - +8.6
     - 0
     - 0
     - 2,450
     - bank_signoff.rst
   * - bank-s10f
     - 58a2c29
     - bank
     - sign-off, whole (ECO again, ready stage, whole route again)
     - -8.1
     - -23.1
     - +7.4
     - 0
     - 0
     - 2,438
     - bank_signoff.rst
   * - bank-s11
     - 7ab3f8e, c52886d
     - bank
     - sign-off, whole: SIGNOFF PASS
     - +1.0
     - 0
     - +7.7
     - 0
     - 0
     - 2,438
     - bank_signoff.rst
   * - bank-s12
     - ce7c45d
     - bank
     - sign-off, whole: FAIL on port skew (46.6 ps) and the figures record
     - +5.8
     - 0
     - +6.0
     - 0
     - 0
     - 2,399
     - bank_signoff.rst
   * - bank-s12b
     - be3bb1c
     - bank
     - sign-off, whole: SIGNOFF PASS
     - +3.8
     - 0
     - +7.1
     - 0
     - 0
     - 2,398
     - bank_signoff.rst
   * - bank-s13
     - 95e01ee
     - bank
     - sign-off, whole: SIGNOFF PASS; memory clock lead 31.0 to 53.4 ps at SS, 17.1 to 40.1 ps at FF
     - +7.6
     - 0
     - +7.9
     - 0
     - 0
     - 2,402
     - bank_signoff.rst
   * - bank-s14
     - 849372d
     - bank
     - sign-off, whole: SIGNOFF PASS; M6 bands of 113 pitches, clock pin above the band at half height
     - +5.1
     - 0
     - +8.1
     - 0
     - 0
     - 2,402
     - bank_signoff.rst
   * - top-r3
     - d97cdd0, f235d40, 962b63b
     - top
     - GDS; sign-off without DRC
     - -456.6 (-540.9 at outputs)
     - -97,920
     - -29.3
     - 318
     - 3,891
     - 3,348
     - top_backend.rst
   * - top-r4
     - 830174a, 3bf996b, bc1590a
     - top
     - detailed route; sign-off with DRC of the route without the ECO (ff79794)
     - -275.5 (-481.0 at outputs)
     - -56,250
     - -44.4
     - 221
     - 1,342
     - 3,374
     - top_backend.rst
   * - top-r5
     - ab0bc9c, 0b14de2, 1c29394
     - top
     - GDS through the ECO; sign-off, whole, with DRC
     - -156.0 (-192.2 at outputs)
     - -4,395
     - -0.7
     - 293
     - 2,406
     - 3,593
     - top_backend.rst
   * - top-r6
     - 0655d07
     - top
     - GDS through the ECO; sign-off, whole, with DRC
     - -173.7 (-139.8 at outputs)
     - -1,012
     - -26.3
     - 0
     - 3,510
     - 3,646
     - top_backend.rst
   * - top-r7
     - ce7c45d
     - top
     - detailed route; the ECO not finished in its session
     - -135.7 on the ECO's reading of the route
     - -27,924
     - -36.2
     - 0
     - 14,479 router violations
     - not read
     - top_backend.rst
   * - top-r8
     - 76af32c (ECO a461544, grid 10b004c)
     - top
     - GDS through the ECO; sign-off, whole, with DRC
     - -152.7 (-51.9 at outputs)
     - -4,220 (-588 at outputs)
     - -2.2
     - 91
     - 412
     - 3,718
     - top_backend.rst
   * - top-r9
     - 76af32c with routability-driven placement
     - top
     - global route; dropped
     - -1,071.2 at global route
     - -133,570
     - -35.9
     - 378
     - not run
     - not read
     - top_backend.rst
   * - top-r10
     - 491e4bd (ECO fad5533)
     - top
     - GDS through the ECO; sign-off of slack, electrical, clocks, routing and LVS
     - -124.1 (-39.2 at outputs)
     - -2,130 (-478 at outputs)
     - +2.4
     - 35
     - 662
     - not read
     - top_backend.rst
   * - top-r11
     - fad5533
     - top
     - detailed route
     - -285.9 at global route
     - -34,604
     - -35.8
     - 30
     - 256 router violations
     - not read
     - top_backend.rst
   * - top-r12
     - 4b74689
     - top
     - detailed route; ECO stopped (GRT-0703)
     - -71.0 at global route
     - -2,272
     - -50.5 at global route
     - 0
     - 1 router violation
     - not read
     - top_backend.rst
   * - top-r13
     - 6d87637 (ECO 1584031)
     - top
     - GDS through the ECO; sign-off, whole, with DRC
     - -77.9 (-54.2 at outputs)
     - -533 (-93 at outputs)
     - -31.9
     - 0
     - 1
     - 3,886
     - top_backend.rst
   * - top-r14
     - 6734762 (ECO baf9360); not kept
     - top
     - GDS through the ECO; sign-off of slack, electrical, clocks and routing
     - -48.3 (-47.0 at outputs)
     - -687 (-141 at outputs)
     - -28.5
     - 0
     - 213
     - not read
     - top_backend.rst
   * - top-r13e
     - 93a321f, c463275 (without the detour repeaters and the cell move)
     - top
     - second ECO round on top-r13's ECO database; sign-off of slack, electrical, clocks and routing
     - -69.5 (-56.3 at outputs)
     - -240 (-94 at outputs)
     - +13.7
     - 0
     - 1
     - not read
     - top_backend.rst
   * - top-r15
     - 93ed53b, clean checkout
     - top
     - ``make signoff``: GDS, whole sign-off, own checks
     - -111.8 (-32.5 at outputs)
     - -587 (-46 at outputs)
     - -24.0
     - 0
     - 1
     - 3,890
     - top_backend.rst
   * - top-r16
     - c463275 (from top-r13's global route)
     - top
     - GDS through the ECO and the second round; sign-off, whole, with DRC
     - -68.0 (-6.0 at outputs)
     - -239 (-14 at outputs)
     - -15.3
     - 0
     - 0
     - 3,926
     - top_backend.rst
   * - top-r16b
     - c463275 with a delay step for write wires on a detour; not kept
     - top
     - second round again from top-r16's ECO; sign-off of slack, electrical, clocks and routing
     - -68.0 (-6.0 at outputs)
     - -240 (-15 at outputs)
     - -15.3
     - 0
     - 0
     - not read
     - top_backend.rst
   * - top-r16c
     - c463275 with the slew and straight-wire steps of the next commit, hold margin 15 ps
     - top
     - second round again from top-r16's ECO; sign-off of slack, electrical, clocks and routing; flat timing of func at SS
     - -68.9 (-5.1 at outputs)
     - -243 (-9 at outputs)
     - -9.6
     - 0
     - 0
     - not read
     - top_backend.rst
   * - top-r16d
     - 73494a2 (second round only, from top-r16's ECO)
     - top
     - second round again from top-r16's ECO; sign-off of slack, electrical, clocks and routing
     - -69.1 (-5.6 at outputs)
     - -387 (-12 at outputs)
     - +9.5
     - 0
     - 0
     - not read
     - top_backend.rst
   * - top-r17
     - 652ca99, second round of 73494a2
     - top
     - synthesis to the route stage; ECO stopped on the ready tree step
     - -117.9 at global route
     - -2,086 at global route
     - -24.0 at global route
     - 0
     - 0 after the route stage
     - not read
     - top_backend.rst
   * - top-r17b
     - 652ca99 with the ECO of 9b45b81, second round of 73494a2
     - top
     - ECO and second round from top-r17's route; sign-off of slack, electrical, clocks and routing
     - -80.4 (-1.4 at outputs)
     - -1,117 (-1 at outputs)
     - +19.0
     - 0
     - 0
     - not read
     - top_backend.rst
   * - top-r17c
     - 652ca99 with the ECO and second round of 1fe9602
     - top
     - second round again from top-r17b's ECO; sign-off of slack, electrical, clocks and routing; flat timing
     - -64.5 (-1.3 at outputs)
     - -518 (-1 at outputs)
     - +13.2
     - 0
     - 0
     - not read
     - top_backend.rst
   * - top-r17d
     - 652ca99 with the first form of a77294a's second-round step
     - top
     - second round again from top-r17c's ECO; sign-off of slack, electrical, clocks and routing
     - -21.7 (-1.2 at outputs)
     - -31 (-1 at outputs)
     - +2.6
     - 0
     - not run
     - not read
     - top_backend.rst
   * - top-r18
     - 07688c8 (release 1.0), clean checkout
     - both
     - ``make signoff`` and ``make views``: GDS, whole sign-off of both levels, own checks, hand-off views
     - -59.9 (-7.4 at outputs)
     - -199 (-16 at outputs)
     - -5.1
     - 0
     - 1
     - 3,928
     - top_backend.rst
   * - top-r19
     - 08b7921 (RTL 2ba144a), bank-s14's views
     - top
     - GDS from synthesis; whole sign-off: SIGNOFF FAIL on routing (1 marker) and record, slack open; flat timing; design targets pass
     - -15.8 (-14.1 at outputs)
     - -57 (-14 at outputs)
     - +12.0
     - 0
     - 1
     - 4,192
     - top_backend.rst
   * - top-r20
     - dcfebe2, bank-s14's views
     - top
     - second round from top-r19's ECO; stopped at its tap step, since its global route after the new steps had dropped every net's extracted parasitics
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
     - top_backend.rst
   * - top-r20a
     - e77d42a, bank-s14's views
     - top
     - second round and final from top-r19's ECO; 142 router violations (140 M7 shorts between crossing wires)
     - -67.8 (trackers +7.4, outputs -58.0, sessions of our own)
     - not read
     - not read
     - not read
     - 142
     - not read
     - top_backend.rst
   * - top-r20b
     - 1230493, bank-s14's views
     - top
     - second round and final from top-r19's ECO, with a clock buffer ahead of the tracker counts; sign-off stopped
     - -107.6 (sessions of our own)
     - not read
     - +12.8 (session of our own)
     - not read
     - 0
     - not read
     - top_backend.rst
   * - top-r20c
     - e17f836, bank-s14's views
     - top
     - second round and final from top-r19's ECO; hold repair on wire load models (3,137 buffers)
     - -100.5 (sessions of our own)
     - not read
     - +11.7 (session of our own)
     - not read
     - 0
     - not read
     - top_backend.rst
   * - top-r20d
     - ebb6fa2, bank-s14's views
     - top
     - second round and final from top-r19's ECO; whole sign-off with --record: SIGNOFF FAIL on the pending rows of routing and record, slack open
     - -10.9 (outputs pass)
     - -16
     - +10.3
     - 0
     - 0
     - 4,191
     - top_backend.rst
   * - top-r21
     - ebb6fa2, clean clone
     - both
     - ``make signoff``: GDS of both levels, whole sign-off of both, own checks
     - -10.9 (outputs pass)
     - -16
     - +10.3
     - 0
     - 0
     - 4,191
     - top_backend.rst
   * - top-r22
     - c00b66d, bank-s14's views
     - top
     - third round (threshold swaps) and final from top-r20d's second round; whole sign-off with --record: slack open, levels failed for want of the bank's run beside it and passed with it
     - -0.6 (outputs pass)
     - -0.6
     - +10.3
     - 0
     - 0
     - 4,191
     - top_backend.rst
   * - top-r23
     - 1b779bb, clean clone of top-r21 moved forward
     - both
     - ``make signoff``: both sign-offs (bank PASS, top OPEN on slack), own checks with the scan capture simulation
     - -0.6
     - -0.6
     - +10.3
     - 0
     - 0
     - 4,191
     - top_backend.rst
   * - top-r24
     - c864c7f, bank-s14's views
     - top
     - second round with ready leg repeaters, third round and final from top-r22's ECO; whole sign-off with --record: SIGNOFF PASS
     - +0.7
     - 0
     - +10.9
     - 0
     - 0
     - 4,193
     - top_backend.rst
   * - top-r25
     - fa37d0d, bank-s14's derated views
     - top
     - third round and final from top-r24's second round; sign-off of corners, parasitics, slack, clocks and electrical: slack fails on rd1_ready into u_bank4; flat timing -19.5 ps
     - -3.3
     - -3.3
     - +5.9
     - 0
     - not run
     - not read
     - top_backend.rst
   * - top-r26
     - 2294dd3, bank-s14's derated views
     - top
     - second round without the ready trunks' short buffer chains, third round and final from top-r24's ECO; whole sign-off with --record: SIGNOFF PASS; flat timing -18.1 ps, every bank port group passing
     - +1.1
     - 0
     - +5.9
     - 0
     - 0
     - 4,191
     - top_backend.rst
   * - top-r27
     - ab7737d, bank-s15 (rebuilt in the clean clone)
     - top
     - make signoff from a clean clone: bank SIGNOFF PASS, top SIGNOFF FAIL on slack, design targets fail on the memory clock lead; stopped before flat timing
     - -6.9
     - -6.9
     - -0.8
     - 0
     - 0
     - 4,226
     - top_backend.rst
   * - bank-s16
     - e83d71e
     - bank
     - sign-off, whole: SIGNOFF FAIL on the record only (synthesized cells and cell area moved); repair after global route without the incremental router, after GRT-0228; superseded by bank-s17
     - +2.6
     - 0
     - +6.8
     - 0
     - 0
     - 2,342
     - bank_signoff.rst
   * - bank-s17
     - 93a887d
     - bank
     - sign-off, whole, with --record: SIGNOFF FAIL on slack only; memory clock lead 15.7 to 39.2 ps at SS
     - -0.95
     - -1.0
     - +7.7
     - 0
     - 0
     - 2,398
     - bank_signoff.rst
   * - top-r28
     - ab5a425, e83d71e, 93a887d; bank-s16, then bank-s17
     - top
     - first try stopped in the scan stitch (9 chains needed), second placed at -182.7 ps (reset tree before the ports); third, on bank-s17, placed at -151.8 ps, clock tree -228.8 ps, global route -77.8 ps with no overflow, routed at -131.2 ps, ECO -49.3 ps, second round (a9cc02e) -32.4 ps with no router violation, third round 65 SLVT swaps in 11,627 s; sign-off, whole: SIGNOFF FAIL on clocks (one port register 50.5 ps from the mean), electrical (one pin 322.7 ps slew), levels (bank-s17) and record; every timing group passes; flat timing -14.0 ps in func at SS
     - +0.5
     - 0
     - +8.3
     - 0
     - 0
     - 4,376
     - top_backend.rst
   * - top-r29p
     - a335038 and a synthesis hook (in the record); bank-s17
     - top
     - probe to global route, 7 threads: the write head's registers kept apart; placed at -121.4 ps, clock tree -152.5 ps, global route -182.2 ps on its estimate with 1 overflow (north read data wires); not taken into the flow
     - -182.2
     - -34,886
     - -47.2
     - 1
     - not run
     - not read
     - top_backend.rst
   * - bank-s18
     - 10b5df4
     - bank
     - sign-off, whole, in a work tree: every check passes but the pending row that it made stale (ftb_bank:slack, removed); memory clock lead 16.0 to 39.2 ps at SS
     - +3.6
     - 0
     - +7.8
     - 0
     - 0
     - 2,398
     - bank_signoff.rst
   * - top-r29
     - a92dd46 (global route of 10b5df4 stopped); bank-s18
     - top
     - in a work tree: placed at -136.6 ps, clock tree -227.6 ps; global route with 30 iterations left 2 of overflow at -163.7 ps and was set aside; with 60 (a92dd46) no overflow at -45.7 ps; detailed route finished in 6,802 s, and the build folder was lost with its machine while the ECO ran, before the route's figures were read
     - -45.7
     - -2,217.8
     - -30.7
     - 0
     - not run
     - not read
     - top_backend.rst
   * - bank-s19
     - 683211a (the bank's inputs as at 10b5df4)
     - bank
     - built again from an empty build folder on a new machine (bank-s18's build folder was lost with the old one); ready stage 27 SLVT swaps; sign-off, whole, with --record: SIGNOFF PASS; memory clock lead 16.1 to 39.1 ps at SS
     - +2.4
     - 0
     - +8.0
     - 0
     - 0
     - 2,398
     - bank_signoff.rst
   * - top-r30
     - 683211a to the ECO; second round 8182830, third round and fourth round ec51505; bank-s19
     - top
     - from an empty build folder: placed at -142.9 ps, clock tree -225.0 ps, global route with no overflow at the 28th iteration, -35.5 ps; routed with no violation at -95.3 ps; ECO -28.4 ps; first second round stopped on STA-2300; second round on 8182830 (5,468 s) ended its route with 413 violations; third round 58 SLVT swaps to -16.4 ps, hold -16.3 ps at FF; fourth round 5 hold delay cells, route to no violation at the tenth pass; GDS; sign-off, whole, with --record: SIGNOFF FAIL on slack (setup -5.2 ps into u_read_port1.head_armed, outputs -16.1 ps at rd1_data[635]), open on clocks (port skew 50.5 ps, u_scoreboard.g_slot[24].consumers[3]) and electrical (output2866/A at 356.3 ps slew); DRC, LVS, routing, IR and levels pass
     - -16.1
     - -27.6
     - +5.9
     - 0
     - 0
     - 4,406
     - top_backend.rst
   * - top-r30 r6
     - e0ef408 (fifth and sixth rounds) on top-r30's fourth round; 4e5d067 for the sign-off; bank-s19
     - top
     - fifth round: 2 port registers given a clock delay buffer, 5 crossing wires repeated, 1 load pin moved ahead of a hold cell, 14 SLVT swaps, 16 sizes (13 capture registers to their SLVT twins), 128 nets routed to no violation in four passes, -12.2 ps routed; sixth round 2 SLVT swaps and 5 capture registers, +2.3 ps; GDS; sign-off, whole, with --record: SIGNOFF PASS (an earlier whole run, with the bank's sign-off running beside it, failed only levels); flat timing -42.6 ps
     - +2.3
     - 0
     - +5.8
     - 0
     - 0
     - 4,407
     - top_backend.rst
