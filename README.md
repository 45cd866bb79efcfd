# Chippewa-FTB

Chippewa-FTB is the fused-layer tile buffer of an edge-vision NPU. It holds the
intermediate feature-map rows of up to four fused convolution layers, so that
they never leave the chip, and returns each row's halo-shifted words to the
compute array. In every cycle it takes one 1,024-bit word write and returns two
word reads, and it returns per-layer row credits to the layer sequencer. It is
built in ASAP7 at 1.1 GHz (909 ps) as eight instances of one hardened bank
partition (`ftb_bank`, four 256x128 SRAMs each, 32 in all) around a top level
(`ftb_top`), with memory BIST and scan.

<img src="runs/pictures/bank_final_s9.png" width="300" alt="routed bank partition">

The routed bank partition (run bank-s9): the four memories in two facing
pairs along the north edge, the return buffers and crossbar in the south
part, clock gates in red.

**Status: not signed off.** No level has reached SIGNOFF PASS. The bank has
reached GDS and whole sign-off runs, with its slack and port skew open. The
top has reached GDS on the views of bank-s8 (run top-r3) and a sign-off run
of every check but DRC, with its routing, timing and several other items
open. The open items are listed below and in `signoff/pending`. The RTL is
frozen (see the end of this file).

## Targets and measured results

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Write throughput | 140 GB/s | 140.8 GB/s | bench `+test=workload`, bank-s9 (2f1fa11) |
| Read throughput | 280 GB/s | 281.6 GB/s | bench `+test=workload`, bank-s9 (2f1fa11) |
| Read latency | 7 cycles or fewer | 6 (worst seen) | bench `+test=latency`, bank-s9 (2f1fa11) |
| Credit latency | 5 cycles or fewer | 4 (worst seen) | bench `+test=latency`, bank-s9 (2f1fa11) |
| BIST of all 32 memories | 12,000 cycles or fewer | 5,147 | bench `+test=bist`, bank-s9 (2f1fa11) |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% and 85% | bank-s9 (2f1fa11) |
| Coverage | 90% lines and branches | 98.9% lines, 98.8% branches | bank-s9 (2f1fa11) |
| Bank setup slack, SS, `func` and `bist` | 0 | -27.9 ps (a scan input into its first flop, 12 endpoints); the `rdN_ready` paths meet (-37.2 ps in bank-s8) | bank-s9 (2f1fa11) |
| Bank hold slack, all corners | 0 | +7.2 ps | bank-s9 (2f1fa11) |
| Bank routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | bank-s9 (2f1fa11) |
| Bank clock tree | slew 60 ps, port registers within 45 ps of the mean | skew 68 ps, latency 294 ps, slew 41 ps; port skew 56.4 ps (the ready registers) | bank-s9 (2f1fa11) |
| Bank memory clock lead | 0 to 30 ps | up to 41 to 88 ps at SS, and up to 1.4 ps late at FF | design targets check on bank-s9 (2f1fa11) |
| Bank static IR drop | 0.8% | 0.28% | bank-s9 (2f1fa11) |
| Bank utilization | 54% at RTL freeze | 57.5% routed | bank-s9 (2f1fa11) |
| Bank placed setup slack, ideal clock | about -45 ps | -15.9 ps | bank-p5 (0168859) |
| Top placed setup slack, ideal clock | about -45 ps | -75.9 ps (`scan_out[85]`) | top-r3 (d97cdd0) |
| Top setup slack after the clock tree | 0 | -93.4 ps; hold -24.6 ps at SS, +0.4 ps at FF | top-r3 (d97cdd0) |
| Top global route | no overflow | 318 after 30 passes, at the request registers | top-r3 (d97cdd0) |
| Top detailed route | no violations | 3,891 after seven passes, 3,608 of them at the request registers | top-r3 (f235d40) |
| Top setup and hold slack, sign-off | 0 | -456.6 ps setup at SS (1,390 endpoints), -540.9 ps at outputs, hold -29.3 ps; no ECO | top-r3 (962b63b), sign-off without DRC |
| Flat timing, top and eight banks | 0 | `func` at SS: setup -544.5 ps (top to bank -515.4, bank to top -427.2), hold -29.3 ps | top-r3 with bank-s8, `make flat-timing` |
| SLVT share | 28% of cells at most | bank 6.4%, top 4.1% | design targets check, bank-s9, top-r3 |
| Scan chains | 400 flops at most | bank 285, top 396 | bank-s7, top-r1 |
| Top static IR drop | 2.2% | VSS 2.79%, VDD within | top-r3 (962b63b) |
| Placed cells | about 191,000 | about 165,500 (8 x 17,266 bank + 27,338 top) | bank-s8, top-r3 |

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
| `make top-final` | top level to GDS (global route stops above 1,000 of overflow; the ECO, `make top-eco`, is outside the chain in this pass) |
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

- Top routing. Detailed routing left 3,891 violations (101 shorts in the
  LVS check), 3,608 of them in one 40 um square around the 108 request
  registers, which the floorplan packs around one point of the west strip
  (run top-r3). That logic needs more room while its request-to-ready
  paths stay short.
- Top timing (run top-r3, no ECO): -456.6 ps of setup at SS, -540.9 ps at
  outputs, hold -29.3 ps, and 1,360 pins over the slew limit, mostly on nets
  that the router sent round the request registers. The ECO stage exists
  but is outside the chain to GDS while the route keeps its violations.
  Flat timing across the top and the eight banks gives -544.5 ps in `func`
  at SS.
- Top clock: the top's registers are balanced to the banks' registers at
  about 725 ps of insertion at SS, so the derates cost its port paths about
  70 ps. Port skew is 47.1 ps against 45 ps.
- Top static drop on VSS, 2.79% against 2.2%.
- Top constraints: 70 clock domain crossings have no entry in the sign-off
  configuration, scan paths between `clk` and `pclk` have no bound in
  `func`, and four false paths match nothing. The top's DRC has not been run.
- Bank setup, -27.9 ps at SS on a scan input into its first flop, and the
  ready registers' port skew, 56.4 ps against 45 ps (bank-s9). The
  `rdN_ready` paths now meet setup and hold, but only with their registers
  clocked past the port skew limit, so the ready path must become about
  10 ps shorter.
- Memory clocks lead their drivers by up to 41 to 88 ps at SS against the
  plan's 30 ps, and two are up to 1.4 ps late at FF (bank-s9).
- The bank outline for 54% utilization (below) is not yet built.

## RTL freeze

The RTL is frozen at commit 0168859, its last change, on which every run
since bank-p5 was made (bank-s7 to bank-s9, top-r1 to top-r3). From here
on an RTL change needs a reason from a report, a review finding or a
failing test.

The bank's measured area at the freeze (sign-off of run bank-s9) is 5,617.9
um2 of memories and 2,460 um2 of standard cells and taps, 57.5% of the
current 118.8 x 118.26 um core. For 54% the core must hold 14,960 um2,
which at the same width gives a bank outline of 118.8 x 127.44 um (core
118.8 x 126.9 um, 53.6%). The outline is set at the next build of both
levels. Every run recorded so far uses 118.8 x 118.8 um.

