# Chippewa-FTB

Chippewa-FTB is the fused-layer tile buffer of an edge-vision NPU. It holds the
intermediate feature-map rows of up to four fused convolution layers, so that
they never leave the chip, and returns each row's halo-shifted words to the
compute array. In every cycle it takes one 1,024-bit word write and returns two
word reads, and it returns per-layer row credits to the layer sequencer. It is
built in ASAP7 at 1.1 GHz (909 ps) as eight instances of one hardened bank
partition (`ftb_bank`, four 256x128 SRAMs each, 32 in all) around a top level
(`ftb_top`), with memory BIST and scan.

<img src="runs/pictures/bank_final_s10b.png" width="300" alt="routed bank partition">

The routed bank partition (run bank-s10b): the four memories in two facing
pairs along the north edge, the return buffers and crossbar in the south
part, clock gates in red.

**Status: not signed off.** No level has reached SIGNOFF PASS. The bank's
sign-off is OPEN: every check passes except setup, which the committed flow
misses by 8.1 ps on five aligner paths (run bank-s10f) and the run before its
last stage by 2.3 ps on three registers behind `rdN_ready` (run bank-s10b).
The miss stands on the pending list. The
top has reached GDS on the views of bank-s9 (run top-r4) and a whole sign-off
run, DRC included, of its routed database before the ECO, whose incremental
global route did not finish. Its routing, timing and several other items are
open. The open items are listed below and in `signoff/pending`. The RTL is
frozen (see the end of this file).

## Targets and measured results

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Write throughput | 140 GB/s | 140.8 GB/s | bench `+test=workload`, bank-s10f (58a2c29) |
| Read throughput | 280 GB/s | 281.6 GB/s | bench `+test=workload`, bank-s10f (58a2c29) |
| Read latency | 7 cycles or fewer | 6 (worst seen) | bench `+test=latency`, bank-s10f (58a2c29) |
| Credit latency | 5 cycles or fewer | 4 (worst seen) | bench `+test=latency`, bank-s10f (58a2c29) |
| BIST of all 32 memories | 12,000 cycles or fewer | 5,147 | bench `+test=bist`, bank-s10f (58a2c29) |
| Mutants caught | 85% of 30, 70% of 20 | bank 96.7% and 90%, top 100% and 100% | bank-s10f (58a2c29), top-r4 sign-off |
| Coverage | 90% lines and branches | 98.9% lines, 98.8% branches | bank-s10f (58a2c29) |
| Bank setup slack, SS, `func` and `bist` | 0 | -8.1 ps (5 aligner paths); -2.3 ps (3 ready registers) in bank-s10b | bank-s10f (58a2c29), bank-s10b (4184f53) |
| Bank hold slack, all corners | 0 | +7.4 ps | bank-s10f (58a2c29) |
| Bank routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | bank-s10f (58a2c29) |
| Bank clock tree | slew 60 ps, port registers within 45 ps of the mean | port skew within the limit (42.9 ps in bank-s10b); skew 59 ps, latency 309 ps in bank-s10b | bank-s10f, bank-s10b |
| Bank memory clock lead | 0 to 30 ps | 53 to 85 ps at SS, 35 to 43 ps at FF | design targets check on bank-s10b (4184f53) |
| Bank static IR drop | 0.8% | 0.28% | bank-s10b (4184f53) |
| Bank utilization | 54% at RTL freeze | 57.8% routed | bank-s10b (4184f53) |
| Bank placed setup slack, ideal clock | about -45 ps | -15.9 ps | bank-p5 (0168859) |
| Top placed setup slack, ideal clock | about -45 ps | +0.2 ps after repair | top-r4 (830174a) |
| Top setup slack after the clock tree | 0 | -47.1 ps; hold +3.3 ps at SS, +10.6 ps at FF | top-r4 (3bf996b) |
| Top global route | no overflow | 221 after 30 passes, 197 of it at the request registers | top-r4 (bc1590a) |
| Top detailed route | no violations | 1,342 after nine passes, 1,062 of them at the request registers | top-r4 (bc1590a) |
| Top setup and hold slack, sign-off | 0 | -275.5 ps setup at SS (1,040 endpoints), -481.0 ps at outputs, hold -44.4 ps; shift passes | top-r4 routed database without the ECO, sign-off with DRC |
| Top port skew | 45 ps | 50.6 ps (61 write retiming flops) | top-r4, as above |
| Top DRC and LVS | clean | 1,342 router violations; DRC 144 markers in 5 rules in the windows read; 49 LVS shorts | top-r4, as above |
| Flat timing, top and eight banks | 0 | `func` at SS: setup -544.5 ps (top to bank -515.4, bank to top -427.2), hold -29.3 ps; not run on top-r4 | top-r3 with bank-s8, `make flat-timing` |
| SLVT share | 28% of cells at most | bank 8.9%, top 3.4% | design targets check on bank-s10b; top-r4 route stage |
| Scan chains | 400 flops at most | bank 285, top 396 | bank-s7, top-r1 |
| Top static IR drop | 2.2% | VDD 1.24%, VSS 1.74% | top-r4, as above |
| Placed cells | about 191,000 | about 165,300 (8 x 17,211 bank + 27,619 top) | bank-s10b, top-r4 |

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
| `make top-final` | top level to GDS through its ECO (global route stops above 1,000 of overflow) |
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

- Top routing. Detailed routing left 1,342 violations (49 shorts in the
  LVS check), 1,062 of them in the 40 um square around the 108 request
  registers (run top-r4, 3,891 in top-r3). More room beside the registers
  moved the global route's overflow but not the router's crowding: the
  logic around them needs a density limit over the anchor.
- Top ECO. Its incremental global route of 4,450 nets ran more than two
  hours without finishing (top-r4), so the top has no ECO database, and the
  sign-off ran on the route before it.
- Top timing on that route: -275.5 ps of setup at SS, -481.0 ps at outputs,
  hold -44.4 ps, and 1,262 pins over the slew limit, on nets detoured round
  the request registers. Port skew is 50.6 ps against 45 ps. Flat timing,
  the scan shift simulation and the design targets check were not run on
  top-r4. Flat timing of top-r3 gave -544.5 ps in `func` at SS.
- Top DRC: 144 markers in five rules in the windows that the deck read,
  nearly all at the request registers, and four M6 spacing markers on the
  south edge whose cause was not read.
- Bank setup: the committed flow misses by 8.1 ps on five aligner paths
  after its ready stage routed every net again (bank-s10f). Before that
  stage, bank-s10b missed by 2.3 ps on three ready registers.
- Memory clocks lead their drivers by 53 to 85 ps at SS and 35 to 43 ps at
  FF against the plan's 30 ps (bank-s10b).
- Three bank mutants survive at the top's ports (a check flag's reset
  value, a pass flag kept during a run, and a memory enable while idle).
  Two of them show at the bank's own ports, which no bench drives alone.
- The bank outline for 54% utilization (below) is not yet built, and the
  top was not rebuilt on the committed bank flow.

## RTL freeze

The RTL is frozen at commit 0168859, its last change, on which every run
since bank-p5 was made (bank-s7 to bank-s10f, top-r1 to top-r4). From here
on an RTL change needs a reason from a report, a review finding or a
failing test.

The bank's measured area at the freeze (sign-off of run bank-s9) is 5,617.9
um2 of memories and 2,460 um2 of standard cells and taps, 57.5% of the
current 118.8 x 118.26 um core. For 54% the core must hold 14,960 um2,
which at the same width gives a bank outline of 118.8 x 127.44 um (core
118.8 x 126.9 um, 53.6%). The outline is set at the next build of both
levels. Every run recorded so far uses 118.8 x 118.8 um.

