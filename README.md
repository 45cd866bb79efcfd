# Chippewa-FTB

Chippewa-FTB is the fused-layer tile buffer of an edge-vision NPU. It holds the
intermediate feature-map rows of up to four fused convolution layers, so that
they never leave the chip, and returns each row's halo-shifted words to the
compute array. In every cycle it takes one 1,024-bit word write and returns two
word reads, and it returns per-layer row credits to the layer sequencer. It is
built in ASAP7 at 1.1 GHz (909 ps) as eight instances of one hardened bank
partition (`ftb_bank`, four 256x128 SRAMs each, 32 in all) around a top level
(`ftb_top`), with memory BIST and scan.

<img src="runs/pictures/bank_final_s2.png" width="300" alt="routed bank partition">

The routed bank partition (run bank-s2): the four memories in two facing pairs
along the north edge, the return buffers and crossbar in the south part, clock
gates in red.

**Status: not signed off.** No level has reached SIGNOFF PASS. The open items
are listed below and in `signoff/pending`.

## Targets and measured results

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Write throughput | 140 GB/s | 140.8 GB/s | bench `+test=workload`, f14fb16 |
| Read throughput | 280 GB/s | 281.6 GB/s | bench `+test=workload`, f14fb16 |
| Read latency | 7 cycles or fewer | 6 (worst seen) | bench `+test=latency`, f14fb16 |
| Credit latency | 5 cycles or fewer | 4 (worst seen) | bench `+test=latency`, f14fb16 |
| BIST of all 32 memories | 12,000 cycles or fewer | 5,146 | bench `+test=bist`, f14fb16 |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, control passes | top function check, f14fb16 |
| Coverage | 90% lines and branches | 98.9% lines, 98.7% branches | bank-s2 |
| Bank setup slack, SS, `func` and `bist` | 0 | -165 ps (`rdN_ready` to clock gate enables) | bank-s4 |
| Bank hold slack, FF | 0 | +8.9 ps | bank-s4 |
| Bank routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | bank-s4 |
| Bank clock tree | slew 60 ps at TT | skew 48 ps, latency 262 ps, slew 46 ps | bank-s4 |
| Bank utilization | 54% at RTL freeze | 57.4% routed, 54.3% from synthesis | bank-s4 |
| Bank placed setup slack, ideal clock | about -45 ps | -28.9 ps | bank-p2 |
| Top placed setup slack, ideal clock | about -45 ps | -30 ps in top-p2, -73 ps in top-p3 (BIST status path) | top-p2, top-p3 |
| SLVT share | 28% of cells at most | 1.8% bank, 7.3% top | bank-s2, top-p2 |
| Scan chains | 400 flops at most | bank 285, top 389 | placed databases, stitched copies |
| Static IR drop | 0.8% bank, 2.2% top | 0.74% bank, top not run | bank-s4 |
| Placed cells | about 191,000 | about 155,800 (8 x 16,524 bank + 23,581 top) | bank-s4, top-p2 |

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
| `make top-place` | top level through detailed placement |
| `make signoff` | every level through sign-off |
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

- Setup at the bank's `rdN_ready` clock gate enables after the clock tree
  (-165 ps at SS in bank-s4): the gates are clocked about 98 ps before the
  mean register arrival, their gating setup is 83 ps, and the bank keeps
  167 ps of the cycle for this input. It needs the ready's select moved from
  the gate enables to the registers' data, or a new port budget.
- The top's latest placement (top-p3) misses by 73 ps on the banks' BIST
  status into the BIST controller, an RTL path to register first.
- The top level is placed only. Its clock tree, routing and sign-off, flat
  timing across the top and all eight banks, and static IR drop are not run.
- The top's `clk` chains hold 389 flops, under the limit of 400 but without
  the planned 15% spare.
