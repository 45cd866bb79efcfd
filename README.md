# Chippewa-FTB

Chippewa-FTB is the fused-layer tile buffer of an edge-vision NPU. It holds the
intermediate feature-map rows of up to four fused convolution layers, so that
they never leave the chip, and returns each row's halo-shifted words to the
compute array. In every cycle it takes one 1,024-bit word write and returns two
word reads, and it returns per-layer row credits to the layer sequencer. It is
built in ASAP7 at 1.1 GHz (909 ps) as eight instances of one hardened bank
partition (`ftb_bank`, four 256x128 SRAMs each, 32 in all) around a top level
(`ftb_top`), with memory BIST and scan.

<img src="runs/pictures/top_final_r30_r6.png" width="400" alt="routed top level">

The routed top level of run top-r30 after its sixth repair round (RTL of 93a887d, on bank-s19): the eight banks in
two rows of four, the top's logic in the west strip, the center channel and
the strips along the south and north edges.

**Status: both levels pass their sign-off (SIGNOFF PASS).** Commits 8adf401
to 93a887d mend three faults of the RTL: the readies, `rdN_valid` and
`cr_count` now fall with `rst_n` through a run flop with an asynchronous
clear; a release waits for an older or same-edge read of its row on the
other port (two new bank inputs, `rq0_defer` and `rq1_defer`); and
`cr_count` counts each layer's rows in slot order, so that a credit always
finds the next write slot free. The top has a ninth scan chain of its own
(`scan_in[88:0]`), and the bank's timing views carry `scan_en` arcs. On
this RTL the bench, coverage and mutants pass at both levels (the top's
mutants 30 of 30 and 20 of 20 since the bench run `credit_pairs`, 4e5d067)
and the Murphi models pass. The bank is bank-s19, built from an empty
build folder on the flow of 10b5df4. The top on it, top-r30, is built to
GDS through six repair rounds (the fifth and sixth since e0ef408). Both
whole sign-offs ran with `--record` on 4e5d067 with this commit's
`signoff/pending` (bank: SIGNOFF PASS; top: SIGNOFF PASS). The project's own
checks leave two misses, each on its row in `signoff/pending`: flat timing
(-42.6 ps at SS) and the bank's memory clock lead (up to 39.1 ps against
30 ps). The other open items are listed below.

## This RTL (93a887d)

| Step | Result |
|---|---|
| Bench, coverage, mutants (top) | pass: 16 of 16 bench items, 3 of 3 coverage, mutants 30 of 30 and 20 of 20; read latency 6, credit latency 4 (worst seen), write 140.8 GB/s |
| New bench runs | `reset_edge`, `release_order`, `mask_change` pass, and each failed on the RTL before the mends |
| `make model` | both models pass; the variant that counts credits at the free deadlocks, the one without the release wait reads a freed row, and the one that moves the pointer only at a conflict returns a read after 8 cycles (5 min 54 s in all) |
| Bank (bank-s19, the bank's flow of 10b5df4) | to GDS and views from an empty build folder in 45 minutes; SIGNOFF PASS with `--record` (setup +2.4 ps and outputs +7.6 ps at SS, hold +8.0 ps, port skew 40.8 ps, IR drop 0.26%); the ready stage swaps 27 cells on the paths within 8 ps of setup to SLVT; the memory clock lead is 16.1 to 39.1 ps at SS. Bank-s18 (the same flow, in a work tree, build folder lost with its machine) passed every check but a stale pending row at +3.6 ps |
| Top (top-r28, on bank-s17) | routed, three repair rounds (the third +0.5 ps after 65 SLVT swaps), GDS; SIGNOFF FAIL on clocks (one port register 50.5 ps from the mean at SS), electrical (one pin at 322.7 ps slew), levels (bank-s17) and record; slack, DRC, LVS, routing and IR drop pass (setup +0.5 ps, hold +8.3 ps at SS and +9.5 ps at FF) |
| Own checks on top-r28 | design targets pass at the top (the bank fails the memory clock lead); reset check passes; scan shift passes (10 and 89 chains); scan capture passes (89 chains, 26,117 bits); flat timing -14.0 ps in `func` and `bist` at SS (`rq1_valid` into `u_read_port1`; top to bank -11.4 ps into the register that bank-s17 misses), FF and `shift` pass |
| Top (top-r29, on bank-s18) | placed at -136.6 ps, clock tree -227.6 ps, global route with no overflow at -45.7 ps once the stage allows 60 iterations (a92dd46); routed in 6,802 s, then lost with its machine before the figures were read |
| Top (top-r30, on bank-s19) | from an empty build folder: placed at -142.9 ps, clock tree -225.0 ps, global route with no overflow at -35.5 ps; routed with no violation at -95.3 ps; ECO at -28.4 ps; second round (shared-input delay cells decided before insertion, 8182830) ended its route with 413 violations; third round 58 SLVT swaps to -16.4 ps; fourth round (ec51505) 5 hold delay cells and a route to no violation; GDS; SIGNOFF FAIL with `--record`: slack fails (setup -5.2 ps into `u_read_port1.head_armed`, outputs -16.1 ps at `rd1_data[635]`), clocks open (port skew 50.5 ps), electrical open (`output2866/A` 356.3 ps slew); hold +5.9 ps at FF, DRC, LVS, routing, IR drop (VDD 1.26%, VSS 1.54%) and levels pass |
| Own checks on top-r30 | design targets pass at the top (the bank fails the memory clock lead); reset check passes; scan shift passes (10 and 89 chains); scan capture passes (89 chains, 26,117 bits); flat timing -43.7 ps in `func` and `bist` at SS (`rd1_ready` into `u_bank7`), FF and `shift` pass; the top's hand-off timing model has setup and hold arcs on `scan_en` and `test_mode` (c523657) |
| Top (top-r30 r6, on bank-s19) | top-r30's fourth round taken on by a fifth round (e0ef408: port registers by their midway clock arrival, 5 crossing wire repeaters, one load moved ahead of a hold cell, 14 SLVT swaps, 16 sizes, 128 nets routed to no violation) and a sixth (2 SLVT swaps and 5 capture registers on the fifth round's extraction); GDS; whole sign-off with `--record` on 4e5d067: SIGNOFF PASS, 29 items (setup +2.3 ps at SS into `u_scoreboard.g_slot[7].consumers[0]`, outputs +9.6 ps at `wr_ready`, hold +9.7 ps at SS and +5.8 ps at FF, port skew 40.1 ps at SS, IR drop VDD 1.26% and VSS 1.54%; an earlier whole run with the bank's sign-off running beside it failed only levels) |
| Bank sign-off again (bank-s19) | whole, with `--record`, on 4e5d067 with `credit_pairs` in the bank's run list: SIGNOFF PASS |
| Own checks on top-r30 r6 | design targets pass at the top (the bank fails the memory clock lead); reset check passes; scan shift passes (10 and 89 chains); scan capture passes (89 chains, 26,117 bits); flat timing -42.6 ps in `func` and `bist` at SS (92 endpoints from `rd1_ready` into `u_bank7`), bank to top +27.4 ps, FF and `shift` pass; `make views-top` wrote the hand-off views with setup and hold arcs on `scan_en` and `test_mode` |
| CI (`make ci` in a clean clone) | 8 of 8 steps pass (93a887d, 2b22253, a335038, c523657, b704b5a and 580c6a5) |

## make signoff of ab7737d from a clean clone

`make signoff TOP_THREADS=7 JOBS=7` ran in a new clone of ab7737d, the
last commit before the derated views, with an empty `build/` (run top-r27,
from 04:09 UTC on eight cores). It was stopped after the design targets,
at the end of the session, so flat timing, the reset check and the scan
simulations did not run in it.

| Step | Result |
|---|---|
| Bank to GDS and its sign-off | SIGNOFF PASS (setup +2.3 ps, hold +8.1 ps), but on a bank that is not bank-s14 (bank-s15, see below) |
| Top to GDS and its sign-off | SIGNOFF FAIL: 29 items pass; slack fails, setup -6.9 ps at SS from `u_bank4/rd0_data[94]` to the output `rd0_data[606]`, hold -0.8 ps at FF from `rq0_valid` into `u_read_port0.head_early` |
| Design targets | fail on the bank's memory clock lead (bank-s15: 14.8 to 45.3 ps at SS, up to 35.8 ps at FF); every item of the top passes, the banks' registers standing at 579.8 ps on the mean against the top's 560.5 ps at SS |
| Flat timing, reset check, scan shift and capture | not run: the run was stopped at 09:25 UTC, when flat timing had started |

A clean clone at another path did not rebuild bank-s14. Yosys wrote the
checkout's absolute path into the synthesized netlists' source attributes,
the netlists differed only there, and every stage's content stamp and
database then differed (the flow names the sources from the checkout's
root since 8745549). From the bank's clock tree stage on, the layouts
differed too (6,663 cells mirrored against bank-s14's 6,664), although the
same stage run twice on the same database gave the same result. The top,
built on that bank, missed where top-r24 passed. The runs record gives the
figures.

## make signoff of 1b779bb

`make signoff TOP_THREADS=7 JOBS=7` ran in the clean clone of the last
`make signoff` (run top-r21), moved forward to 1b779bb (run top-r23, 00:53
to 02:36 UTC on seven cores). The bank's stages and the top's stages up to
the second round were reused by their content stamps, and the top's third
round and final stage were built in that clone from 1b779bb's files. It
ended with

    make signoff: failed: signoff-targets signoff-flat

| Step | Result |
|---|---|
| Bank sign-off | SIGNOFF PASS, the views of bank-s14 byte for byte (setup +5.1 ps, hold +8.1 ps) |
| Top sign-off | SIGNOFF OPEN: 29 items pass, slack open on its pending row, -0.6 ps at SS from `rd0_ready` into `u_bank4` (top-r22's database, figure for figure) |
| Design targets | fail on the bank's memory clock lead (13.5 to 48.5 ps at SS); every other item passes at both levels, the top's M6 tracks at 675 of 1,991 |
| Flat timing | setup -38.1 ps at SS in `func` and `bist` (132 endpoints into the banks, `rd0_ready` the worst); bank to top +16.3 ps; hold +19.1 ps at SS, +8.4 ps at FF; `shift` passes |
| Four-state reset check | pass, 8 control outputs known in every one of 100 cycles |
| Scan shift | pass, bank 10 chains over 390 shifts, top 88 chains over 496 shifts |
| Scan capture | pass, 88 chains agree over 26,023 bits after 64 cycles with `scan_en` low |

Top-r24 then changed the second round (ready leg repeaters, c864c7f) and
passed the top's sign-off on the views as written, with flat timing at
-31.2 ps. Top-r25 (fa37d0d) times the top by the bank's derated views, and
top-r26 (2294dd3) takes the short buffer chains out of the ready trunks;
top-r26 passes the top's sign-off as above, and its flat timing misses only
on the top's own input paths (-18.1 ps). Both ran in work trees from
top-r24's databases.

## Release 1.0

Release 1.0 is commit 07688c8. `make signoff` ran once from a clean clone of
it with an empty `build/` (run top-r18, 07:20 to 11:18 UTC on eight cores)
and ended with

    make signoff: failed: signoff-top signoff-targets signoff-flat

| Step | Result |
|---|---|
| Bank sign-off | SIGNOFF PASS, the views of bank-s13 byte for byte (setup +7.6 ps, hold +7.9 ps at FF, IR drop 0.27%) |
| Top sign-off | SIGNOFF FAIL: setup -59.9 ps at SS (5 endpoints, `wr_layer[0]` into the read ports), outputs -7.4 ps (3), hold -5.1 ps at SS (2, `wr_data[892]`), one M3 spacing marker in the routing check (VSS beside a scan enable pin at (338.84, 10.28) um); LVS, DRC, IR drop (VDD 1.26%, VSS 1.52%), clocks (port skew 41.4 ps at SS), electrical and the function checks pass |
| Design targets | fail on the bank's memory clock lead (31.0 to 53.4 ps at SS) and the top's M6 tracks (650 of 1,991); every other item passes |
| Flat timing | setup -86.2 ps at SS in `func` and `bist` (`wr_layer[0]`; top to bank -52.4 ps at a scan-in link); hold +11.1 ps; FF and `shift` pass |
| Four-state reset check | pass, 8 control outputs known in each of 100 cycles |
| Scan shift | pass, bank 10 chains over 390 shifts, top 88 chains over 496 shifts |

`make views` then wrote the hand-off views of both levels from those
databases and checked them: the bank's views are the ones that the top was
signed off with, the top's GDS holds the eight banks, and all 18 SDC files
of each level load in a plain OpenSTA session with the worst slacks of the
sign-off. Since not every level passes, `signoff run --release` was not
run. The flow after the release (from 652ca99) changes the read ports'
row compare, the return trackers' acceptance select, the second repair
round, the third round and the bank's M6 bands, and its best run, top-r24
on bank-s14, is the one in the table below.

## Targets and measured results

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Write throughput | 140 GB/s | 140.8 GB/s | bench `+test=workload` in the sign-off runs of release 1.0 and top-r20d |
| Read throughput | 280 GB/s | 281.6 GB/s | bench `+test=workload`, as above |
| Read latency | 7 cycles or fewer | 6 (worst seen), 7 reachable (a read in the cycle after its row's last word) | bench `+test=latency`, as above |
| Credit latency | 5 cycles or fewer | 4 (worst seen), 5 reachable (a release in the cycle after its row's last word) | bench `+test=latency`, as above |
| BIST of all 32 memories | 12,000 cycles or fewer | 5,147 | bench `+test=bist`, as above |
| Mutants caught | 85% of 30, 70% of 20 | bank 100% and 100%, top 100% and 100% (30 of 30 and 20 of 20; 29 of 30 and 19 of 20 before the bench run `credit_pairs`) | top-r30 r6's and bank-s19's sign-offs on 4e5d067; top-r30's sign-off after its fourth round |
| Coverage | 90% lines and branches | bank 98.9% lines, 98.8% branches; top passes | bank-s17, `make ci` on 93a887d (top-r20d: 99.0% and 98.7%) |
| Bank setup slack, SS, `func` and `bist` | 0 | +2.4 ps (`rd0_ready` into `u_buffer0.shown[1]`), outputs +7.6 ps (bank-s18: +3.6 ps; bank-s17: -0.95 ps) | bank-s19, whole sign-off with `--record`; bank-s18 (10b5df4) in a work tree; bank-s17 (93a887d) |
| Bank hold slack, all corners | 0 | +8.0 ps | bank-s19, as above |
| Bank routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | bank-s19, as above |
| Bank clock tree | slew 60 ps, port registers within 45 ps of the mean | port skew 40.8 ps; skew 76.5 ps at SS; clock pin slew 57.2 ps at TT | bank-s19, whole sign-off (bank-s17: 41.9 ps and 78.4 ps) |
| Bank memory clock lead | 0 to 30 ps | 16.1 to 39.1 ps at SS, 9.6 to 32.2 ps at FF | design targets check on bank-s19; bank-s18 16.0 to 39.2 ps, bank-s17 15.7 to 39.2 ps, bank-s14 13.5 to 48.5 ps, bank-s16 -5.3 to 57.9 ps |
| Bank static IR drop | 0.8% | 0.26% | bank-s19, whole sign-off |
| Bank utilization | 54% at RTL freeze | 53.5% routed, outline 118.8 x 127.44 um | bank-s19, whole sign-off |
| Bank placed setup slack, ideal clock | about -45 ps | -15.9 ps | bank-p5 (0168859) |
| Top placed setup slack, ideal clock | about -45 ps | +0.1 ps after repair | top-r13 (6d87637) |
| Top setup slack after the clock tree | 0 | -87.9 ps (TNS -20,891 ps); hold -24.8 ps at SS before repair on routes | top-r19 (08b7921), whose tree, route and ECO top-r20d and top-r21 keep |
| Top global route | no overflow | 0, setup -51.9 ps on its estimate | top-r19 (08b7921) |
| Top detailed route | no violations | 0 after the fifth round's route (four passes) and in the routing check | top-r30 r6, whole sign-off |
| Top setup and hold slack, sign-off | 0 | setup +2.3 ps at SS (`u_write_stage.head_row_index[6]` into `u_scoreboard.g_slot[7].consumers[0]`), outputs +9.6 ps (`wr_ready`); hold +9.7 ps at SS, +5.8 ps at FF (`rq0_valid` into `u_read_port0.head_early`), on the bank's derated views (top-r30 after its fourth round: -16.1 ps; top-r26: +1.1 ps) | top-r30 r6 (4e5d067), whole sign-off; top-r30; top-r26 (2294dd3) |
| Top port skew | 45 ps | 40.1 ps at SS, 23.0 ps at TT, 21.5 ps at FF (top-r30 after its fourth round: 50.5 ps at SS) | top-r30 r6, whole sign-off |
| Top DRC and LVS | clean | DRC passes (258 rules), LVS passes (0 shorts, 0 of 37,985 nets open) | top-r30 r6, whole sign-off |
| Flat timing, top and eight banks | 0 | setup -42.6 ps at SS in `func` and `bist` (112 endpoints, 92 from `rd1_ready` into `u_bank7`); bank to top +27.4 ps; hold +20.9 ps at SS, +8.0 ps at FF; `shift` passes (top-r26: -18.1 ps) | top-r30 r6 with bank-s19 (`FLAT_RUN=r30r6`); top-r26 |
| SLVT share | 28% of cells at most | bank 6.7% (bank-s19), top 8.0% (top-r30 r6, 2,762 of 34,563) | design targets check on bank-s19 and top-r30 r6 |
| M6 tracks left free over each bank | a third | 33.9% (675 of 1,991) | design targets check on top-r30 r6 with bank-s19 |
| Scan chains | 400 flops at most | bank 285, top 396 | bank-s7, top-r1 |
| Top static IR drop | 2.2% | VDD 1.26%, VSS 1.54% | top-r30 r6, whole sign-off |
| Placed cells | about 191,000 | 167,235 leaf cells in flat timing of top-r30 r6 (8 banks and the top, top 34,563 with its hold delay cells) | top-r30 r6, `make flat-timing` |

Figures of the memories rest on the kit's abstract, typical-only SRAM model
and are estimates. `runs/runs.rst` lists every run and its record.

## Building and testing

The project needs these installed tools: the sign-off command `signoff`
(the project's sign-off, which judges every level), OpenROAD-flow-scripts with
its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog,
KLayout's Python module (`$PYTHON_EXE`) for the layout pictures, and `rumur`
for the protocol models.

The test command is

    make ci

It runs the function checks of both levels (bench, mutants and coverage at
the top), the bank through global placement with the flow's own checks and
their bad inputs, the floorplan check, and the early sign-off of both levels.
It took 26 minutes on seven cores in a clean clone of 93a887d, most of it the
top's mutants.

Other targets:

| Target | Work |
|---|---|
| `make model` | Murphi models of the row protocol and the issue pipeline (outside CI) |
| `make bank-final bank-views` | bank partition to GDS and its timing views |
| `make top-place`, `top-cts`, `top-grt` | top level through placement, clock tree and global route |
| `make top-final` | top level to GDS through its ECO, the second repair round, the third round's threshold swaps, the fourth round's hold delay cells and the fifth round's port register delays, crossing wire repeaters, hold cell bypasses, swaps and sizes (global route stops above 1,000 of overflow) |
| `make signoff` | every level to GDS, each level's sign-off run, then the own checks on the final databases |
| `make reset-xcheck`, `flat-timing`, `design-targets` | the project's own checks |
| `make scan-sim-bank`, `scan-sim-top` | scan shift simulation through every chain |
| `make scan-capture-top` | scan capture simulation, which backs the setup false path from `scan_in` in `func` and `bist` |

`build/` holds every result. It is never committed, and every result can be
made again from the committed files.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the specification: organization, pipeline, floorplan, clocking, power |
| `doc/interface.rst` | ports, registers and the outcome of every request |
| `doc/partition.rst` | bank ports and the issue pipeline cycle by cycle |
| `doc/port_budgets.rst` | the bank's port budgets |
| `doc/floorplan_bank.rst`, `doc/floorplan_top.rst`, `doc/backend_bank.rst` | physical design of both levels |
| `doc/pin_order.rst` | the die's bus pin order for the compute array |
| `doc/scan_bist.rst`, `doc/scan_chains.rst` | scan and BIST connection |
| `doc/integration.rst` | integration notes |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/models.rst` | the Murphi models and what they found |
| `doc/own_checks.rst` | checks that the sign-off command does not make |

## Open items

- Top-r30 r6 passes its sign-off with small margins: setup +2.3 ps at SS
  (the scoreboard's `consumers[0]` registers behind the broadcast of
  `u_write_stage.head_row_index[6]`, whose cells are all SLVT now) and hold
  +5.8 ps at FF. The fifth round's estimate before its route read +5.1 ps,
  and its route then put one untouched wire 5.9 fF longer (-12.2 ps), which
  the sixth round swapped back to +8.0 ps; a later change can move these
  paths by as much.
- The second round's port skew step reads a register's late clock arrival
  against the mean of midway arrivals, so it found no early register where
  the sign-off reads 50.5 ps, and it sets and then unsets the case analysis
  on `scan_en` and `test_mode`, which leaves both pins free for the rest of
  that round. The fifth round measures as the sign-off does and delayed the
  two registers it found. The second round keeps its step, because a change
  to it rebuilds rounds two to six.
- The fifth round repeats code of the earlier rounds: the second round's
  set of port registers, the shape of the third round's ranked swap loop
  (for sizes) and the fourth round's pass over failing endpoints; the sixth
  round repeats the fifth's hold reading at a cell's pins. Moving them into
  one shared file changes the inputs of rounds two to six, so it waits for
  the next run of the top from its ECO.
- The second round's route on top-r30 ended its eight passes with 413
  violations, 115 of them in the west strip; the fourth round routed their
  nets again with up to 30 passes, to none. The second round took a trial
  delay cell out again at a shared input until 8182830, and that removal,
  by the odb or by the resizer, left the timer's levels out of step
  (STA-2300) on top-r30; the round now decides before it inserts. The top's
  global route needed 28 of the 60 congestion iterations that the stage
  allows (top-r29: 34), since the placed top starts with about 4,100 of
  overflow, two thirds of it on M2 and M3 in the west strip (read on
  top-r28 and top-r29).
- Synthesis merges the write head's entry, row index and layer registers
  of the top into one set of flops, so the write command to the banks
  shares its register with the consumer mask select (top-r28's worst path
  at placement and after the clock tree). A synthesis hook that keeps the
  three registers apart took that path away in a probe (top-r29p), but its
  global route read worse on the north read data wires, and it is not in
  the flow (see the runs record).
- `make signoff` from a clean checkout has not been run on this RTL. The
  synthesized netlists now name their sources from the checkout's root, so
  a clone at another path should rebuild the same bank; that has not been
  shown by two clones yet.
- The credit latency bound of 5 cycles holds while the consumer masks stay
  unchanged. After a mask change while rows are resident, a row freed ahead
  of an older resident row of its layer is counted only with that row, so
  its credit latency has no bound (design review M2). Counting it at once
  is the deadlock that the slot-order count removes.
- An edge that follows the assertion of `rst_n` by less than the run
  flop's clear and one gate can still take a transfer, which the reset then
  drops (design review M3). The delay has not been measured on a layout,
  and no test covers the case.
- Restoring a consumer mask while rows of its layer are resident sets
  `err_order` on legal traffic, because the consumer's first release after
  the restore is not of the slot after its previous release. The protocol
  model shows it, the specification does not yet say how `err_order`
  treats the skipped rows, and the model only empties a mask.
- The top's own timing model for the hand-off leaves out the top's 5% on
  its own input paths in its check arcs. Since c523657 it is written with
  the test controls released, and top-r30's models have setup and hold
  arcs on `scan_en` and `test_mode`; no model written before that change
  was read for them.
  See the integration notes.
- The bank's own bench does not model arbitration, so the release wait's
  pointer rules are exercised in the bank only through the top's bench.
- Flat timing of top-r30 r6 with bank-s19 (`FLAT_RUN=r30r6`) misses setup
  at SS in `func` and `bist` by -42.6 ps on 112 endpoints, 92 of them from
  `rd1_ready` into `u_bank7`'s return buffer over the north leg of the
  ready trunk, timed against the port reference that flat timing finds
  among all registers, the banks' included. Bank to top passes (+27.4 ps),
  hold passes (+20.9 ps at SS, +8.0 ps at FF), and FF and `shift` pass.
  Top-r30 after its fourth round read -43.7 ps, top-r28 with bank-s17
  -14.0 ps.
- Memory clocks lead their drivers beyond the plan's 0 to 30 ps (bank-s19:
  16.1 to 39.1 ps at SS, 9.6 to 32.2 ps at FF). Each memory has its own
  clock chain, chosen on the finished tree, but the routed chains come out
  faster than the tree stage estimates.
- One bank mutant survived in earlier runs (a memory enable held high while
  idle). The idle reads that it causes reach no register and no port, so no
  bench that drives the bank's ports can see it.

## RTL freeze

The RTL was frozen at commit 0168859, on which every run from bank-p5 to
bank-s13 and from top-r1 to top-r16 was made, and release 1.0 carries it.
From there on an RTL change needs a reason from a report, a review finding
or a failing test. Two changes followed. 652ca99 restructures the read
ports' compare against the incoming write (review table C4), because
top-r16's sign-off put the paths from `wr_layer` at -68.0 ps. 2ba144a
passes the return trackers' choice by the acceptance through the kept
AND-OR selects that rdN_ready already used, because top-r17c's synthesis had
put a half adder of 111 ps behind `rq0_valid` on its worst path. The bank's
RTL is unchanged, top-r17 to top-r17d are built on 652ca99, and top-r19 to
top-r21 on 2ba144a.

The bank's measured area at the freeze (sign-off of run bank-s9) is 5,617.9
um2 of memories and 2,460 um2 of standard cells and taps. For 54% the core
must hold 14,960 um2, which at the bank's width gives an outline of 118.8 x
127.44 um (core 118.8 x 126.9 um, 53.6%). Bank-s12b is built on it and
reads 53.5% routed. Runs up to bank-s11 and top-r6 used the first outline
of 118.8 x 118.8 um.
