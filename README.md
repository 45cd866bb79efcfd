# Chippewa-FTB

Chippewa-FTB is the fused-layer tile buffer of an edge-vision NPU. It holds the
intermediate feature-map rows of up to four fused convolution layers, so that
they never leave the chip, and returns each row's halo-shifted words to the
compute array. In every cycle it takes one 1,024-bit word write and returns two
word reads, and it returns per-layer row credits to the layer sequencer. It is
built in ASAP7 at 1.1 GHz (909 ps) as eight instances of one hardened bank
partition (`ftb_bank`, four 256x128 SRAMs each, 32 in all) around a top level
(`ftb_top`), with memory BIST and scan.

<img src="runs/pictures/bank_final_s8.png" width="300" alt="routed bank partition">

The routed bank partition (run bank-s8): the four memories in two facing
pairs along the north edge, the return buffers and crossbar in the south
part, clock gates in red.

**Status: not signed off.** No level has reached SIGNOFF PASS. The bank has
reached GDS and a whole sign-off run with its slack open. The top has reached
its clock tree and a global route that still overflows by 335. The open items are
listed below and in `signoff/pending`. The RTL is not frozen yet.

## Targets and measured results

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Write throughput | 140 GB/s | 140.8 GB/s | bench `+test=workload`, bank-s8 (3830f78) |
| Read throughput | 280 GB/s | 281.6 GB/s | bench `+test=workload`, bank-s8 (3830f78) |
| Read latency | 7 cycles or fewer | 6 (worst seen) | bench `+test=latency`, bank-s8 (3830f78) |
| Credit latency | 5 cycles or fewer | 4 (worst seen) | bench `+test=latency`, bank-s8 (3830f78) |
| BIST of all 32 memories | 12,000 cycles or fewer | 5,147 | bench `+test=bist`, bank-s8 (3830f78) |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% and 85% | bank-s8 (3830f78) |
| Coverage | 90% lines and branches | 98.9% lines, 98.8% branches | bank-s7 (a99e59d); the check passed again in bank-s8 |
| Bank setup slack, SS, `func` and `bist` | 0 | -37.2 ps (`rdN_ready` to the return buffers' shown pointers, 68 endpoints) | bank-s8 (3830f78) |
| Bank hold slack, all corners | 0 | -3.6 ps (one scan input to its first flop) | bank-s8 (3830f78) |
| Bank routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | bank-s8 (3830f78) |
| Bank clock tree | slew 60 ps | skew 38 ps, latency 329 ps, slew 42 ps | bank-s8 (3830f78) |
| Bank memory clock lead | 0 to 30 ps | 32 to 112 ps at SS over the drivers, never late | bank-s7 (a99e59d), clock tree stage log |
| Bank static IR drop | 0.8% | 0.30% | bank-s8 (3830f78) |
| Bank utilization | 54% at RTL freeze | 57.4% routed | bank-s7 (a99e59d) |
| Bank placed setup slack, ideal clock | about -45 ps | -15.9 ps | bank-p5 (0168859) |
| Top placed setup slack, ideal clock | about -45 ps | -32.9 ps (`wr_ready`) | top-r2 (a41b317) |
| Top setup slack after the clock tree | 0 | -107.8 ps; hold -56.0 ps at SS, -20.4 ps at FF | top-r2 (a41b317) |
| Top global route | no overflow | 335 after 30 passes | top-r2 (a41b317) |
| SLVT share | 28% of cells at most | top 3.3% after its tree (the bank was not counted in this pass) | top-r2 (a41b317) |
| Scan chains | 400 flops at most | bank 285, top 396 | bank-s7, top-r1 |
| Top static IR drop | 2.2% | not run | |
| Placed cells | about 191,000 | about 165,400 (8 x 17,266 bank + 27,319 top after its tree) | bank-s8, top-r2 |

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
| `make top-final` | top level to GDS (the global route stage stops while it overflows) |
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

- Bank setup, -37.2 ps at SS on `rdN_ready` into the return buffers' shown
  pointers (68 endpoints, run bank-s8). The ready path is 106 ps with no
  hold buffer on it, but the tree clocks those registers 65 ps ahead of the
  mean register arrival that the port delay counts from.
- Bank hold, -3.6 ps at FF on one scan input into its first flop (bank-s8).
- Memory clocks lead their drivers by 32 to 112 ps at SS, against the plan's
  30 ps, because the drivers alone spread over about 53 ps. They are never
  later than a driver.
- The top's global route keeps 335 of overflow after 30 passes (37,914 in
  top-r1), all within 60 um of the request registers' anchor in the west
  strip (run top-r2). Detailed routing, GDS, flat timing, the top's static
  drop and its sign-off are not run.
- The top's clock tree clocks its port registers up to 74 ps from the mean
  arrival. The return trackers' registers, at 618 to 704 ps against a mean
  of 629 ps, miss setup by 73 ps and hold by 44 ps (top-r2).
- The RTL freeze is not declared, because the top has not been routed.
