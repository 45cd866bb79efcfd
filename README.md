# Chippewa-FTB

Chippewa-FTB is the fused-layer tile buffer of an edge-vision NPU. It holds the
intermediate feature-map rows of up to four fused convolution layers, so that
they never leave the chip, and returns each row's halo-shifted words to the
compute array. In every cycle it takes one 1,024-bit word write and returns two
word reads, and it returns per-layer row credits to the layer sequencer. It is
built in ASAP7 at 1.1 GHz (909 ps) as eight instances of one hardened bank
partition (`ftb_bank`, four 256x128 SRAMs each, 32 in all) around a top level
(`ftb_top`), with memory BIST and scan.

<img src="runs/pictures/bank_final_s12b.png" width="300" alt="routed bank partition">

The routed bank partition (run bank-s12b): the four memories in two facing
pairs along the north edge, the return buffers and crossbar in the south
part, clock gates in red.

**Status: the bank partition is signed off, the top is not.** The bank,
built on the outline set at the RTL freeze, gives SIGNOFF PASS in its whole
sign-off run (run bank-s12b). The top runs to GDS through its ECO. Its
latest whole sign-off run, DRC included, is open on setup, hold, slew,
port skew, VSS drop, routing, DRC and LVS (run top-r6, built on the first
bank outline). The top on the frozen outline (top-r7) has reached detailed
routing, with 14,479 router violations around the request registers. The
open items, and the bank's memory clock lead, stand in `signoff/pending`
and below. The RTL is frozen (see the end of this file).

## Targets and measured results

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Write throughput | 140 GB/s | 140.8 GB/s | bench `+test=workload`, bank-s12b (be3bb1c) |
| Read throughput | 280 GB/s | 281.6 GB/s | bench `+test=workload`, bank-s12b (be3bb1c) |
| Read latency | 7 cycles or fewer | 6 (worst seen) | bench `+test=latency`, bank-s12b (be3bb1c) |
| Credit latency | 5 cycles or fewer | 4 (worst seen) | bench `+test=latency`, bank-s12b (be3bb1c) |
| BIST of all 32 memories | 12,000 cycles or fewer | 5,147 | bench `+test=bist`, bank-s12b (be3bb1c) |
| Mutants caught | 85% of 30, 70% of 20 | bank 96.7% and 90%, top 100% and 100% | bank-s12b (be3bb1c), top-r6 sign-off |
| Coverage | 90% lines and branches | 98.9% lines, 98.8% branches | bank-s12b (be3bb1c) |
| Bank setup slack, SS, `func` and `bist` | 0 | +3.8 ps | bank-s12b (be3bb1c) |
| Bank hold slack, all corners | 0 | +7.1 ps | bank-s12b (be3bb1c) |
| Bank routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | bank-s12b (be3bb1c) |
| Bank clock tree | slew 60 ps, port registers within 45 ps of the mean | port skew 42.1 ps; skew 56.4 ps, latency 280.4 ps at SS | bank-s12b (be3bb1c) |
| Bank memory clock lead | 0 to 30 ps | 36.9 to 140.0 ps at SS, 9.2 to 88.3 ps at FF (memory 0 the worst) | design targets check on bank-s12b (be3bb1c) |
| Bank static IR drop | 0.8% | 0.27% | bank-s12b (be3bb1c) |
| Bank utilization | 54% at RTL freeze | 53.5% routed, outline 118.8 x 127.44 um | bank-s12b (be3bb1c) |
| Bank placed setup slack, ideal clock | about -45 ps | -15.9 ps | bank-p5 (0168859) |
| Top placed setup slack, ideal clock | about -45 ps | -44.2 ps after repair | top-r6 (0655d07) |
| Top setup slack after the clock tree | 0 | -103.2 ps (TNS -28,479 ps); hold -48.6 ps at SS, -12.5 ps at FF | top-r6 (0655d07) |
| Top global route | no overflow | no overflow; setup -85.4 ps on its estimate | top-r6 (0655d07); top-r7 (ce7c45d) also no overflow, -80.8 ps |
| Top detailed route | no violations | 4,387 after the route stage, 3,423 after the ECO (3,510 in the routing check), nearly all at the request registers | top-r6 (0655d07) |
| Top setup and hold slack, sign-off | 0 | setup -173.7 ps at SS (41 endpoints), -139.8 ps at outputs; hold -26.3 ps at SS, -7.6 ps at FF; `shift` removal -96.7 ps on `rst_n` | top-r6 (0655d07), whole sign-off |
| Top port skew | 45 ps | 58.2 ps (2 registers over) | top-r6, as above |
| Top DRC and LVS | clean | DRC 320 markers in 10 rules in the windows read; 78 LVS shorts | top-r6, as above |
| Flat timing, top and eight banks | 0 | `func` at SS: setup -173.7 ps (top to bank -88.1, bank to top -116.1); hold -4.0 ps at SS, -8.1 ps at FF; `shift` hold -74.4 ps at SS | top-r6 with bank-s11, `make flat-timing`, one mode a run |
| SLVT share | 28% of cells at most | bank 4.3%, top 4.2% | design targets check on bank-s12b and top-r6 |
| Scan chains | 400 flops at most | bank 285, top 396 | bank-s7, top-r1 |
| Top static IR drop | 2.2% | VDD 1.28%, VSS 2.47% | top-r6, as above |
| Placed cells | about 191,000 | 163,150 (8 x 16,696 bank + 29,582 top) | bank-s12b and top-r6 sign-offs (top-r6 is built on bank-s11) |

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

- Top routing. Global routing leaves no overflow since top-r6 widened the
  west strip, but detailed routing still leaves 3,423 violations after the
  ECO (3,510 in the routing check, 78 LVS shorts), nearly all in the 40 um
  square around the request registers (top-r6). That square holds no more
  pins than in top-r5, and the cause is not yet found.
- Top timing (top-r6): setup -173.7 ps at SS inside the credit count (a
  full adder driving 17 fF), -139.8 ps at the read data outputs where
  repair put a BUFx2 behind the new north read data drivers, hold -26.3 ps
  on `rd1_ready` into the return tracker, removal -96.7 ps on `rst_n` in
  `shift`, 155 pins over the slew limit,
  port skew 58.2 ps on two configuration registers, and VSS drop 2.47%
  among the read data drivers.
- Flat timing of top-r6 with bank-s11 misses in every mode: setup
  -173.7 ps at SS (top to bank -88.1 ps), hold -8.1 ps at FF into the
  banks, and hold -74.4 ps in `shift`. Every miss across the boundary lies
  in the top's part, so the port budgets stand (see the port budgets).
- Top-r7, on the frozen bank outline, left 14,479 router violations around
  the request registers after its route stage, and must be taken through
  its ECO and signed off on bank-s12b's views.
- Memory clocks lead their drivers by 36.9 to 140.0 ps at SS and 9.2 to
  88.3 ps at FF against the plan's 0 to 30 ps (bank-s12b). The tree stage's
  second pass moved memory 0 far ahead, because every nearer tap clocked
  it after a driver at one corner.
- Three bank mutants survive at the top's ports (a check flag's reset
  value, a pass flag kept during a run, and a memory enable while idle).
  Two of them show at the bank's own ports, which no bench drives alone.

## RTL freeze

The RTL is frozen at commit 0168859, its last change, on which every run
since bank-p5 was made (bank-s7 to bank-s12b, top-r1 to top-r7). From here
on an RTL change needs a reason from a report, a review finding or a
failing test.

The bank's measured area at the freeze (sign-off of run bank-s9) is 5,617.9
um2 of memories and 2,460 um2 of standard cells and taps. For 54% the core
must hold 14,960 um2, which at the bank's width gives an outline of 118.8 x
127.44 um (core 118.8 x 126.9 um, 53.6%). Bank-s12b is built on it and
reads 53.5% routed. Runs up to bank-s11 and top-r6 used the first outline
of 118.8 x 118.8 um.
