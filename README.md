# Chippewa-FTB

Chippewa-FTB is the fused-layer tile buffer of an edge-vision NPU. It holds the
intermediate feature-map rows of up to four fused convolution layers, so that
they never leave the chip, and returns each row's halo-shifted words to the
compute array. In every cycle it takes one 1,024-bit word write and returns two
word reads, and it returns per-layer row credits to the layer sequencer. It is
built in ASAP7 at 1.1 GHz (909 ps) as eight instances of one hardened bank
partition (`ftb_bank`, four 256x128 SRAMs each, 32 in all) around a top level
(`ftb_top`), with memory BIST and scan.

<img src="runs/pictures/top_final_r17c.png" width="400" alt="routed top level">

The routed top level (run top-r17c): the eight banks in two rows of four, the
top's logic in the west strip, the center channel and the strips along the
south and north edges.

**Status: the bank partition is signed off, the top is not. Release 1.0
(commit 07688c8) is made, and it is not signed off.** The bank, built on the
outline set at the RTL freeze, gives SIGNOFF PASS (bank-s13: setup +7.6 ps,
hold +7.9 ps), and `make signoff` rebuilt it byte for byte from a clean
checkout. The top runs to GDS through its ECO and a second repair round on
the ECO's own extracted routes, and passes LVS, DRC in the windows read, IR
drop, slew, port skew and the function checks. Its best database (top-r17c,
on the flow of 1fe9602) is open on setup alone: -64.5 ps at SS on the
request valids into the return trackers, and -1.3 ps at one read data
output. Hold passes at every corner and in every mode. The open items
stand in `signoff/pending` and below.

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
row compare and the second repair round, and its best run, top-r17c, is
the one in the table below.

## Targets and measured results

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Write throughput | 140 GB/s | 140.8 GB/s | bench `+test=workload` in the sign-off runs of release 1.0 and top-r17c |
| Read throughput | 280 GB/s | 281.6 GB/s | bench `+test=workload`, as above |
| Read latency | 7 cycles or fewer | 6 (worst seen) | bench `+test=latency`, as above |
| Credit latency | 5 cycles or fewer | 4 (worst seen) | bench `+test=latency`, as above |
| BIST of all 32 memories | 12,000 cycles or fewer | 5,147 | bench `+test=bist`, as above |
| Mutants caught | 85% of 30, 70% of 20 | bank 100% and 95% (one survivor, an idle memory enable), top 100% and 100% | sign-off runs of release 1.0 (top-r18, 07688c8); top also top-r17c (1fe9602) |
| Coverage | 90% lines and branches | bank 98.9% lines, 98.8% branches; top 99.0% and 98.8% | release 1.0 (top-r18) |
| Bank setup slack, SS, `func` and `bist` | 0 | +7.6 ps | bank-s13, reproduced by the clean `make signoff` of 93ed53b and of release 1.0 |
| Bank hold slack, all corners | 0 | +7.9 ps (FF) | bank-s13, as above |
| Bank routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | bank-s13, as above |
| Bank clock tree | slew 60 ps, port registers within 45 ps of the mean | port skew 41.1 ps; skew 53.3 ps, latency 268.6 ps at SS, slew 41.0 ps | bank-s13, as above |
| Bank memory clock lead | 0 to 30 ps | 31.0 to 53.4 ps at SS, 17.1 to 40.1 ps at FF | design targets check on bank-s13 (95e01ee); bank-s12b read up to 140.0 ps |
| Bank static IR drop | 0.8% | 0.27% | bank-s13, as above |
| Bank utilization | 54% at RTL freeze | 53.6% routed, outline 118.8 x 127.44 um | bank-s13, as above |
| Bank placed setup slack, ideal clock | about -45 ps | -15.9 ps | bank-p5 (0168859) |
| Top placed setup slack, ideal clock | about -45 ps | +0.1 ps after repair | top-r13 (6d87637) |
| Top setup slack after the clock tree | 0 | -92.1 ps (TNS -22,343 ps); hold +4.2 ps at SS, +8.9 ps at FF | top-r13 (6d87637) |
| Top global route | no overflow | 0, setup -70.2 ps on its estimate (M7 at its whole capacity; top-r11 read 30 and -285.9 ps) | top-r13 (6d87637); top-r12 (4b74689) 0, -71.0 ps |
| Top detailed route | no violations | 0 after the route stage, the ECO and the second round, 0 in the routing check (release 1.0: 1, an M3 spacing marker beside a grid via stack) | top-r17c (1fe9602); top-r18 (07688c8) |
| Top setup and hold slack, sign-off | 0 | setup -64.5 ps at SS (26 endpoints, `rq0_valid` into the return tracker), -1.3 ps at one output, +80.2 ps at TT; hold +19.0 ps at SS, +22.9 ps at TT, +13.2 ps at FF (release 1.0: setup -59.9 ps, hold -5.1 ps at SS) | top-r17c (1fe9602), whole sign-off; top-r18 (07688c8) |
| Top port skew | 45 ps | 31.5 ps at SS, 18.3 ps at TT, 22.8 ps at FF | top-r17c, as above |
| Top DRC and LVS | clean | DRC passes in the windows read; LVS passes | top-r17c and top-r18, whole sign-off |
| Flat timing, top and eight banks | 0 | setup -87.0 ps at SS in `func` and `bist` (top to bank -37.8 ps, bank to top +13.2 ps); hold +20.5 ps at SS; FF and `shift` pass | top-r17c with bank-s13, `make flat-timing` |
| SLVT share | 28% of cells at most | bank 3.7%, top 3.7% | design targets check in release 1.0's `make signoff` |
| M6 tracks left free over each bank | a third | 32.6% (650 of 1,991), set by the bank's M6 bands | design targets check on top-r16 and in release 1.0 |
| Scan chains | 400 flops at most | bank 285, top 396 | bank-s7, top-r1 |
| Top static IR drop | 2.2% | VDD 1.26%, VSS 1.55% (release 1.0: 1.26% and 1.52%) | top-r17c with the bank's own run in place; top-r18 |
| Placed cells | about 191,000 | 163,411 leaf cells in flat timing of release 1.0 (8 banks and the top); top 29,771 there, 32,991 in top-r17c after its hold delay cells | release 1.0's `make signoff`; top-r17c |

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
It takes about 12 minutes on four threads.

Other targets:

| Target | Work |
|---|---|
| `make model` | Murphi models of the row protocol and the issue pipeline (outside CI) |
| `make bank-final bank-views` | bank partition to GDS and its timing views |
| `make top-place`, `top-cts`, `top-grt` | top level through placement, clock tree and global route |
| `make top-final` | top level to GDS through its ECO and the second repair round (global route stops above 1,000 of overflow) |
| `make signoff` | every level to GDS, each level's sign-off run, then the own checks on the final databases |
| `make reset-xcheck`, `flat-timing`, `design-targets` | the project's own checks |
| `make scan-sim-bank`, `scan-sim-top` | scan shift simulation through every chain |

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

- Top setup at SS (top-r17c): 26 endpoints miss by up to 64.5 ps, all on
  the request valids (`rq0_valid`, `rq1_valid`) into the return trackers
  and the read ports' head registers. Each path passes hold buffers from
  the tree stage and the second round on fan-out that it shares with the
  hold paths, then a half adder (HAxp5, about 110 ps). The port delays
  count from a reference register whose late and early arrivals differ by
  the 5% derate on some 600 ps of tree, so these inputs need hold delay and
  have little setup slack to give it. One read data output misses by
  1.3 ps.
- The paths from `wr_layer` that limited every run up to top-r16 (-68.0
  ps) read +14.4 ps since the read ports compare with every layer's write
  slot (652ca99). Release 1.0 predates that change.
- The top's figures move by some 30 ps from run to run with the route. The
  clean `make signoff` of release 1.0 read setup -59.9 ps and hold -5.1 ps
  on the same flow that gave top-r16 -68.0 and -15.3 ps.
- Flat timing of top-r17c: setup -87.0 ps at SS in `func` and `bist`. The
  worst paths are the top's own request valids, about 22 ps worse than in
  the top's sign-off, because the banks' registers stand 14 to 41 ps after
  the top's own and flat timing counts the port delays from the mean of all
  of them. Into the banks the worst is `rd1_ready` into `u_bank4` (-37.8
  ps). Hold and the fast corner pass, and so does `shift`.
- M6 over the banks: 650 of 1,991 tracks are left free (32.6%) against a
  third. The bank's six free M6 bands hold 33.4% of its height but only
  about 650 whole tracks, so the fix lies in the bank's grid.
- Memory clocks lead their drivers by 31.0 to 53.4 ps at SS and 17.1 to
  40.1 ps at FF against the plan's 0 to 30 ps (bank-s13, which signs off).
  Each memory has its own clock chain, chosen on the finished tree, but the
  routed chains come out about 20 ps faster than the tree stage estimates.
- One bank mutant survives (a memory enable held high while idle). The
  idle reads that it causes reach no register and no port, so no bench
  that drives the bank's ports can see it.
- `make signoff` has not run on the flow after release 1.0 (652ca99 and
  later). Top-r17c was built from synthesis on that RTL and its second round
  ran twice on one ECO database, so a clean run of the current flow may
  differ from it by the route noise above.

## RTL freeze

The RTL was frozen at commit 0168859, on which every run from bank-p5 to
bank-s13 and from top-r1 to top-r16 was made, and release 1.0 carries it.
From there on an RTL change needs a reason from a report, a review finding
or a failing test. One change followed: 652ca99 restructures the read
ports' compare against the incoming write (review table C4), because
top-r16's sign-off put the paths from `wr_layer` at -68.0 ps. The bank's
RTL is unchanged, and top-r17 and later are built on 652ca99.

The bank's measured area at the freeze (sign-off of run bank-s9) is 5,617.9
um2 of memories and 2,460 um2 of standard cells and taps. For 54% the core
must hold 14,960 um2, which at the bank's width gives an outline of 118.8 x
127.44 um (core 118.8 x 126.9 um, 53.6%). Bank-s12b is built on it and
reads 53.5% routed. Runs up to bank-s11 and top-r6 used the first outline
of 118.8 x 118.8 um.
