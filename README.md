# Magpie-PDR

Magpie-PDR is the iSCSI PDU reassembler and task tracker of an IP-SAN
analyzer's capture chip. It takes in-order TCP payload from four full-duplex
1 GbE taps as a 64-bit AXI4-Stream, finds the iSCSI PDUs in 256 streams,
checks their digests, sequence numbers and tasks, and sends one 128-bit
descriptor for each PDU. It is one flat block, `magpie_pdr`, in IHP SG13G2 at
137.5 MHz, with about 28,600 standard cells from synthesis and 15 SRAM
macros.

![Routed block](runs/route.png)

The block is not signed off. It has been taken through every stage to a
filled GDS, and `make signoff` runs the `signoff` command on it in all three
modes (func, mbist and shift) at every corner. What that run still fails is
listed with its figure in `signoff/pending`, and the run records are in
`runs/`.

## RTL freeze

The RTL is frozen at commit e088acf. A later change to `rtl/` needs a reason
from a report, a review finding or a failing test, and coverage runs in CI.
The outline follows from the synthesized area at the required starting
utilization of 53% (cells and macros over the core) and a 3:2 core, as the
next table gives.

| Item | Value |
|---|---|
| Synthesized cells | 28,475 cells, 615,299 um2 (no buffers or ties) |
| Macros | 15, 1,437,827 um2 |
| Core | 2,410.56 x 1,606.50 um, origin (10.08, 11.34) |
| Die | 2,430.72 x 1,629.18 um, 3.960 mm2 |
| Utilization at floorplan | 53.0% |

The supply pads are 30 x 30 um on TopMetal1 at the tap sites in the next
table (lower left corners, um).

| Rail | North edge (y = 1,599.18) | South edge (y = 0.00) |
|---|---|---|
| VDD | x = 390.12, 1,200.36, 2,010.60 | x = 795.24, 1,605.48 |
| VSS | x = 430.63, 1,240.87, 2,051.11 | x = 835.75, 1,645.99 |

## Targets and results

Every figure below names the run that made it. signoff-03 ran `make
signoff` on the files of commit e088acf from an empty build folder; its
sign-off figures are those of the `signoff` command on the routed and filled
layout, and are in `runs/signoff.csv`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock setup, func, slow corner, 5% OCV | 7.27 ns, slack >= 0 | -0.424 ns, 136 of 18,101 end points (worst a scan hop into SCD) | signoff-03 |
| Core clock setup, mbist | slack >= 0 | -0.424 ns, 119 end points | signoff-03 |
| Hold, func, at slow / typical / fast | slack >= 0 | -0.146 / -0.011 / -0.102 ns (7 / 1 / 16 end points) | signoff-03 |
| Scan shift at 25 MHz, setup / hold | slack >= 0 | +17.43 ns / -0.146 ns | signoff-03 |
| Register clock, crossings, SDC exceptions | clean | crossings, constrained and exceptions pass; sdc fails on the scan ports' budget | signoff-03 |
| Clock slew and port skew | signoff limits | 547 ps clock slew at typical (52 pins); six root-gate enable registers 3.46 ns early in shift | signoff-03 |
| Slew and capacitance | Liberty limits | 55 slew and 62 capacitance pins over at slow | signoff-03 |
| Standard cells | about 32,000 (limit 64,000) | 28,475 from synthesis (planned size corrected to 28,600); 47,553 placed with tree, repair, ties, spares and scan enable tree | signoff-03 |
| Utilization, start / routed | 53%, 3:2 | 53.0% / 63.1% | signoff-03 |
| Beat rate | one beat a cycle | beat_cycles_x1000 = 1000 | signoff-03 |
| Segment rate | every 2 cycles at 4 or more entries | segment_cycles_x1000 = 2000 at 4 entries | signoff-03 |
| Bench, RTL and gate level | all runs pass | 12 of 12 on RTL; 24 of 24 on files.synth and the final netlist | signoff-03 |
| Line and branch coverage | at least 90% | 99.76% and 99.41% | signoff-03 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 and 18 of 20 (90% and 90%) | signoff-03 |
| Equivalence, final netlist to synthesis | proved | passes | signoff-03 |
| Final netlist against RTL | proved | fails on 288 renamed write-back bits | signoff-03 |
| Workload power, static IR drop | drop at most 1.6% | 76.9 mW, 1.04% (12.4 mV) | signoff-03 |
| Idle against full-load power | at most 15% | 4.9% (4.45 of 90.3 mW at typical, 2,000-cycle windows, extracted parasitics) | own check, signoff-03 |
| Flops behind clock gates | at least 90% | 97.2% of 8,328 (spares and lockups counted) | own check, signoff-03 |
| DRC | clean, no waiver | 30 markers, density only: Metal2 to Metal5 at 25.1 to 31.3% against 35%, and TM2.c | signoff-03 |
| LVS, routing, antennas | clean | LVS and router clean; 32 antenna nets | signoff-03 |
| TopMetal2 | none (TM2.bR) | 0 shapes | own check, signoff-03 |
| TopMetal1 over the stacks (review R9) | grid, clock, BIST broadcast, addresses | 215 other nets cross at global route (in signoff-01, 121 of 322 crossing nets were scan nets) | signoff-03 |
| Scan chains | 8 chains of at most 1,000 flops, lockups | 8 of 1,024 flops, 2 lockup latches; shift simulation passes | signoff-03 |
| Spare groups | within 200 um, about 1% of cells | 68 groups, 612 cells (1.6%); 16 cells up to 210.3 um away | own check, signoff-03 |
| Decap | every free site after spares | 100% of the sites a decap cell fits (97.1% of the free area) | own check, signoff-03 |
| Macro clock lead (review R11) | about 0.7 ns | 0.308 to 0.871 ns | own check, signoff-03 |
| Control outputs after reset, four-state | never unknown | none unknown, RTL and final netlist | own check, signoff-03 |

This block has one level, so flat timing across a hierarchy does not apply.

## Own checks

The `signoff` command does not measure the targets in the next table, so the
project's own scripts do. Each fails on a bad result and when it cannot run,
prints a row for `signoff/pending` under its own key, and was seen to fail
once on a bad input (its usage text says how).

| Script | Checks |
|---|---|
| `scripts/scan_shift` | a pattern shifted through all 8 chains of the final netlist (Icarus) |
| `scripts/xcheck` | no control output unknown after reset, four-state (Icarus), on the RTL and the final netlist |
| `scripts/bist_final` | the mbist bench case on the final netlist, all 15 macros with no fault and with a fault on each (Verilator) |
| `scripts/check_tm2.py` | no net on TopMetal2, no fill in or within 5 um of a trunk lane, and the kit's TM2.bR rule on the filled GDS |
| `scripts/check_antenna_strict` | the kit's antenna deck with diodes counted layer by layer (ratio up to 220 may stand) |
| `scripts/check_layout.tcl` | spare groups (count, 200 um reach), decap in the free sites, utilization, clock arrival of port registers, macro clock lead |
| `scripts/check_power` | share of flops behind clock gates, and idle against full-load power |
| `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, macro orientation, supply pads, chain trace and chain-length bound, routing layers (in CI) |
| `scripts/check_index.py` | no signed index that depends on a signal in a bit, element or part select of the elaborated RTL (Yosys read_slang, in CI) |

`make handoff` reads every view back with the tool that consumes it
(`scripts/readback_*`) and compares the port slacks of each timing model with
the block's (`scripts/check_model.tcl`, `scripts/compare_slacks`).
`scripts/cell_classes.tcl` counts the cells of a database by class.

The SDC sets no limit on clock-path slew, so no script checks it.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | Design plan: pipeline, memories, context loop, clocks, floorplan, grid |
| `doc/interface.rst` | Interface datasheet: ports, registers, behaviour to verify against |
| `doc/design_review.rst` | Review findings and the test or run that covers each |
| `doc/integration.rst` | Integration notes and the hand-off views |
| `tb/README.rst` | Testbench runs and what each covers |
| `model/README.rst` | Murphi models of the context loop and the stream protocol |
| `runs/runs.rst` | Table of flow runs, with a record of each run that decided something |

## Tools

The project needs the installed tools of the `chip` machine: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Magic, Netgen,
the IHP SG13G2 kit under `$PDK_ROOT`, and `signoff`, which is the project's
sign-off command and is not part of this repository. `make model` also needs
Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff` lock, design, bench, coverage and mutant checks, the signed-index lint check, the flow through detailed placement with its constraint, macro, supply, floorplan and chain checks, and `signoff --early` on the placed database |
| `make signoff` | Everything from synthesis to the filled GDS, then `signoff run` in every mode and corner with `--record`, then the own checks (outside CI, about 95 minutes at 8 threads) |
| `make gds` | The flow to `build/flow/final.gds` |
| `make handoff` | GDS, LEF with antenna data, Liberty and SDC for each mode and corner, netlists, SPEF for each corner and the spare-cell map in `build/handoff`, each read back (after `make signoff`, whose parasitics the model check reads) |
| `make bench` | The twelve testbench runs through `signoff` |
| `make place` | Synthesis through detailed placement and timing repair, with placed timing reports |
| `make model` | Both Murphi models (outside CI, about 17 minutes) |

`build/` holds every generated file and is never committed.
