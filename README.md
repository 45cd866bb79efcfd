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
sign-off run (run bank-s12b, on whose views every top run of this record
is built). Bank-s13, which gives each memory its own clock chain, passes
too (setup +7.6 ps, hold +7.9 ps) and is the bank that the flow now builds.
The top runs to GDS through its ECO. Its latest whole sign-off run, DRC included (top-r8),
passes port skew and is open on setup, hold, slew, VSS drop, routing, DRC
and LVS. Detailed routing no longer fails around the request registers:
top-r8's route stage left 45 violations at the banks' edges, where top-r7
left 14,479 in that square. The misses that top-r8's sign-off found were
read and fixed in the flow after the run, and those fixes are not yet
signed off. The open items, and the bank's memory clock lead, stand in
`signoff/pending` and below. The RTL is frozen (see the end of this file).

## Targets and measured results

| Item | Target | Measured | Run, commit |
|---|---|---|---|
| Write throughput | 140 GB/s | 140.8 GB/s | bench `+test=workload`, bank-s12b (be3bb1c) |
| Read throughput | 280 GB/s | 281.6 GB/s | bench `+test=workload`, bank-s12b (be3bb1c) |
| Read latency | 7 cycles or fewer | 6 (worst seen) | bench `+test=latency`, bank-s12b (be3bb1c) |
| Credit latency | 5 cycles or fewer | 4 (worst seen) | bench `+test=latency`, bank-s12b (be3bb1c) |
| BIST of all 32 memories | 12,000 cycles or fewer | 5,147 | bench `+test=bist`, bank-s12b (be3bb1c) |
| Mutants caught | 85% of 30, 70% of 20 | bank 100% and 95% (one survivor, an idle memory enable), top 100% and 100% | bank bench alone (9febe28), top-r8 sign-off |
| Coverage | 90% lines and branches | 98.9% lines, 98.8% branches | bank-s12b (be3bb1c) |
| Bank setup slack, SS, `func` and `bist` | 0 | +3.8 ps | bank-s12b (be3bb1c) |
| Bank hold slack, all corners | 0 | +7.1 ps | bank-s12b (be3bb1c) |
| Bank routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | bank-s12b (be3bb1c) |
| Bank clock tree | slew 60 ps, port registers within 45 ps of the mean | port skew 42.1 ps; skew 56.4 ps, latency 280.4 ps at SS | bank-s12b (be3bb1c) |
| Bank memory clock lead | 0 to 30 ps | 31.0 to 53.4 ps at SS, 17.1 to 40.1 ps at FF | design targets check on bank-s13 (95e01ee); bank-s12b read up to 140.0 ps |
| Bank static IR drop | 0.8% | 0.27% | bank-s12b (be3bb1c) |
| Bank utilization | 54% at RTL freeze | 53.5% routed, outline 118.8 x 127.44 um | bank-s12b (be3bb1c) |
| Bank placed setup slack, ideal clock | about -45 ps | -15.9 ps | bank-p5 (0168859) |
| Top placed setup slack, ideal clock | about -45 ps | -44.2 ps after repair | top-r6 (0655d07); top-r8 places at density 0.45 |
| Top setup slack after the clock tree | 0 | -151.0 ps (TNS -12,264 ps); hold -32.0 ps at SS, -6.8 ps at FF | top-r8 (76af32c) |
| Top global route | no overflow | 91 of overflow with half of M2 and M3 held for pin access (top-r7 read 1,046 on that model); setup -331.7 ps on its estimate | top-r8 (76af32c); top-r10 (491e4bd) 35, -248.6 ps |
| Top detailed route | no violations | 45 after the route stage, all at banks' edges (top-r7: 14,479 at the request registers); 238 after the ECO, 412 in the routing check | top-r8 (76af32c); top-r10 (491e4bd) 32 after the route stage |
| Top setup and hold slack, sign-off | 0 | setup -152.7 ps at SS (120 endpoints, ready into a north bank), -51.9 ps at outputs; hold -2.2 ps at TT, -0.7 ps at FF | top-r8 (76af32c), whole sign-off |
| Top port skew | 45 ps | 36.2 ps | top-r8, as above |
| Top DRC and LVS | clean | DRC 10 markers in 2 rules in the windows read; 27 LVS shorts | top-r8, as above |
| Flat timing, top and eight banks | 0 | `func` and `bist` at SS: setup -189.0 ps top to bank (ready into a north bank), -38.9 ps bank to top; FF and `shift` pass; hold met everywhere (+3.4 ps at FF) | top-r8 with bank-s12b, `make flat-timing`, one mode a run |
| SLVT share | 28% of cells at most | bank 4.3%, top 5.7% | design targets check on bank-s12b and top-r8 |
| M6 tracks left free over each bank | a third | 32.6% over `u_bank0`, the others more | design targets check on top-r8 |
| Scan chains | 400 flops at most | bank 285, top 396 | bank-s7, top-r1 |
| Top static IR drop | 2.2% | VDD 1.26%, VSS 50.6% (south edge rail left without most of its via stacks, since fixed) | top-r8, as above; top-r6 VSS 2.47% |
| Placed cells | about 191,000 | 162,194 (8 x 16,696 bank + 28,626 top) | bank-s12b and top-r8 sign-offs |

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

- Top sign-off. The fixes made after top-r8's sign-off are not yet signed
  off: pins that leave the edge rows' via stacks in place (VSS drop 50.6%
  in top-r8), ready branches that leave the trunk to the north banks alone
  (-152.7 ps), slew buffers halfway along long wires (74 slew pins),
  drivers resized only where the wire needs it (346 M7 shorts after the
  ECO's route), and M7 straps clear of the banks' clock pins. Top-r10 has
  all but the pins. Its route stage leaves 32 violations, and a partial
  sign-off of its GDS meets hold in every mode and corner and port skew,
  with setup -124.1 ps on a write data input and -39.2 ps at the read data
  outputs. Its ECO still resized 550 north read data drivers, and the
  routing check reads 662 violations, 612 of them M7 shorts on their nets,
  so the drivers' size must be set in the floorplan. Top-r11 has every fix
  and its route stage leaves 256 violations, 173 of them M5 spacing between
  the pins' wires and the via stacks of the edge rails, which the shorter
  pins now leave in place. See `runs/top_backend.rst`.
- Top routing at the banks' edges: the route stage still leaves shorts on
  M6 beside the banks' M6 supply straps at `u_bank2`'s east edge and with
  the obstruction at `u_bank4`'s west edge (top-r8, top-r10), and the
  routing check, DRC and LVS follow from them.
- Read data outputs of the north banks miss by 51.9 ps at SS (top-r8). The
  wire of about 50 fF over the south bank sets their timing, not the driver
  (300 ps at its far end behind a BUFx6f, 265 ps behind a BUFx12f).
- M6 over `u_bank0`: 32.6% of its tracks are left free against a third
  (top-r8).
- Flat timing of top-r8 with bank-s12b: setup -189.0 ps at SS into the
  banks in `func` and `bist`, on `rd0_ready` through the same branch buffer
  as above, and -38.9 ps bank to top. FF and `shift` pass, and hold is met
  in every mode and corner.
- Memory clocks lead their drivers by 31.0 to 53.4 ps at SS and 17.1 to
  40.1 ps at FF against the plan's 0 to 30 ps (bank-s13, which signs off).
  Each memory has its own clock chain, chosen on the finished tree, but the
  routed chains come out about 20 ps faster than the tree stage estimates.
  The top runs of this record are built on bank-s12b's views, and the top
  is yet to be rebuilt on bank-s13's.
- One bank mutant survives (a memory enable held high while idle), since
  the idle reads that it causes reach no register and no port.

## RTL freeze

The RTL is frozen at commit 0168859, its last change, on which every run
since bank-p5 was made (bank-s7 to bank-s12b, top-r1 to top-r10). From here
on an RTL change needs a reason from a report, a review finding or a
failing test.

The bank's measured area at the freeze (sign-off of run bank-s9) is 5,617.9
um2 of memories and 2,460 um2 of standard cells and taps. For 54% the core
must hold 14,960 um2, which at the bank's width gives an outline of 118.8 x
127.44 um (core 118.8 x 126.9 um, 53.6%). Bank-s12b is built on it and
reads 53.5% routed. Runs up to bank-s11 and top-r6 used the first outline
of 118.8 x 118.8 um.
