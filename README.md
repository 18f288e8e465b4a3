# Magpie-PDR

Magpie-PDR is the iSCSI PDU reassembler and task tracker of an IP-SAN
analyzer's capture chip. It takes in-order TCP payload from four full-duplex
1 GbE taps as a 64-bit AXI4-Stream, finds the iSCSI PDUs in 256 streams,
checks their digests, sequence numbers and tasks, and sends one 128-bit
descriptor for each PDU. It is one flat block, `magpie_pdr`, in IHP SG13G2 at
137.5 MHz, with about 28,600 standard cells from synthesis and 15 SRAM
macros.

![Routed block](runs/route.png)

`make signoff` takes the block from RTL to a filled GDS and runs the `signoff`
command in all three modes (func, mbist and shift) at every corner, with the
project's own checks. The block is signed off at release 1.3: the run of
record, signoff-21, built commit d89c772 from an empty build folder and
gave SIGNOFF PASS with 29 checks passed, and every own check passed, so
`make signoff` ended without an error. `signoff/pending` is empty. Release
1.2 (commit 2f15eef, run signoff-13) stays buildable from its commit. The
run records are in `runs/`.

## Release

Release 1.3 is commit d89c772, run signoff-21: the clock tree rebuilt for
the layers it is routed on, with a closing stage after the ECO stage, and
both stages laying the decap and fill cells once. The run cloned d89c772
into an empty build folder and ran `make signoff` at 8 threads for the flow
and 8 jobs for sign-off, then `make insertion-delay`, `make clock-report`,
`make handoff` and `signoff run --release` on the same build. Its verdict
is SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults and
record do not apply), and every own check passes. `make handoff` on the
same build built every view, read each back, and passed all nine
timing-model comparisons (largest difference 0.442 ns), and `signoff run
--release` on that build gave SIGNOFF PASS with 30 checks passed (its
record check compared the 19 figures of `runs/signoff.csv`). Record `runs/signoff_20_21_release.rst` gives the figures and
the ECO stage's change, `runs/signoff_18_19_release.rst` the first run of
the release (signoff-19, commit 52acaab, SIGNOFF PASS, built from a clone
that was moved from f963723 during its closing stage), and
`runs/close_01_03_closing_stage.rst` the closing stage's trials.

| Figure | Release 1.2 (signoff-13) | Release 1.3 (signoff-21) |
|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF PASS |
| Setup, func and mbist (ns) | +0.112 | +0.163 |
| Hold, worst mode and corner (ns) | +0.045 (shift, fast) | +0.050 (shift, fast) |
| Clock slew at typical (ps) | 124.8 | 104.4 |
| Port skew, clk at slow (ns) | 0.228 | 0.237 |
| Mean clk insertion, slow (ns) | 4.119 | 2.707 |
| Clock cells (area, um2) | 4,810 (91,455) | 3,881 (75,423) |
| Clock group, workload run at typical (mW) | 27.0 of 89.4 | 23.1 of 85.3 |
| Placed cells | 46,740 | 44,699 |
| Cell area (um2) | 990,595 | 955,975 |
| Workload power, sign-off (mW) | 75.68 | 71.84 |
| Clock group of that power (mW) | 25.66 | 22.08 |
| Macro clock lead (ns) | 0.661 to 0.793 | 0.680 to 0.778 |
| Port registers beyond 300 ps | 0 (-0.219) | 0 (-0.236) |

Every target of release 1.3 is met: the mean `clk` insertion at slow is
under 3.0 ns, the clock has fewer cells and draws less power than in
release 1.2, and setup and hold are at least release 1.2's. The table
above gives release 1.3's figures beside release 1.2's; the table of
targets below still gives release 1.2's measurements (signoff-13).

The first candidate of release 1.3 to reach sign-off, signoff-17 (commit
eea2ed8), failed setup by 0.021 ns and the clock slew at three pins; the
closing stage (`flow/close.tcl`) mends both (record
`runs/signoff_17_release_candidate.rst`). signoff-18 (commit 8d4c135, from
an empty build folder) met every limit with setup at +0.069 ns, but its
commit still held the two pending rows, so sign-off failed on them
("nothing fails under the pending row").

Release 1.2 is commit 2f15eef, run signoff-13. The run ran `make signoff` from
an empty build folder in a clean clone of that commit, at 8 threads for the
flow and 8 jobs for sign-off, and then `make insertion-delay` and `make
handoff`. Its verdict is SIGNOFF PASS (29 checks passed; frozen, rebuilt,
levels, faults and record do not apply), and every own check passes: the
strict antenna deck, the port-register window, the macro clock lead, spare
groups and decap, clock gating and idle power, TopMetal2, memory BIST, scan
shift and the four-state check. `make handoff` built every view from the
release database and read each back, and all nine timing-model comparisons
pass (largest difference 0.51 ns). The figures of the table of targets come
from that run; `runs/signoff.csv` holds signoff-21's, which the `signoff`
command wrote with `--record`.

Release 1.2 trims the clock tree on the ECO stage's extraction, so that the
port registers and the macro clock pins meet the plan's windows, buffers the
ports and the large macro outputs before routing, and gives a macro input
pin a diode where the block's wiring and the macro's own wiring together
exceed the kit's antenna ratio. Records `runs/signoff_12_clock_trim.rst` and
`runs/signoff_13_macro_antenna.rst` give the traces, the changes and their
results. An earlier candidate of the release, commit 2d04bcb (run
signoff-12), gave SIGNOFF PASS with the strict antenna deck still open (two
gates at 222.9).

Release 1.1, commit 8401771 (run signoff-11), had the verdict SIGNOFF PASS
with three own rows open (the strict antenna deck, the macro clock lead and
the port-register window), and was built partly from an earlier run's
databases. Release 1.0, commit 4552538 (run signoff-07), had the verdict
SIGNOFF FAIL. Their records are `runs/signoff_09_11_ports_tracks.rst` and
`runs/signoff_06_07_release.rst`.

Known weaknesses of release 1.3, none of them a failed check:

- The ECO stage did not reach all its aims. It lays the decap and fill
  cells once and reroutes only the nets each round changed, and took
  2,211 s in signoff-21 (4,826 s in signoff-19; aim 1,522 s, half of
  signoff-13's). Its round 0 still starts at -1.420 ns on its own
  extraction (aim -0.2 ns; -0.619 in release 1.2). That is a reset
  recovery path through a buffer that the global-route stage left over its
  capacitance limit, since that stage does not repair after its last full
  route. A repair there followed by another full route (trial gr-01)
  moved the misses to other nets instead of clearing them.
- Setup at sign-off is +0.163 ns, 0.079 ns less than signoff-19's, and
  hold +0.050 ns. Both are above release 1.2's.
- The flow's own timing reads the kit's standard-cell Liberty (revision
  0.1.4), and sign-off reads the flow platform's copy (revision 0.1.3): on
  the same parasitics the flow read the worst setup path of signoff-17
  0.16 ns slower than sign-off did. Sign-off's figures are those of the
  older views.
- The branch balance still spends 530 clock cells (0.56 ns of the mean at
  slow), and 24 clock nets reach over 100 um beyond their pins at global
  route, each listed with its reason. A clock net that the closing stage adds or reroutes has
  no detour bound (review finding R50).
- The closing stage (`flow/close.tcl`) adds 2,177 s. A review of its clock
  edits (design review, section 6) changed only the plan's text.

Release 1.2's weaknesses are listed in the record of signoff-13, section 7.

## RTL freeze

The RTL was frozen at commit e088acf. A later change to `rtl/` needs a reason
from a report, a review finding or a failing test, and coverage runs in CI.
Two changes followed: Data-Out DataSN restarts at each R2T (review finding
R22, commit 92fa751), and the write-back entries hold only their stored
fields, so that synthesis keeps the RTL's register names (commit 7ec27f3).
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

The table below is release 1.2's; release 1.3's figures are in the
Release section and in `runs/signoff_18_19_release.rst`. Every figure
below names the run that made it. signoff-13 ran `make
signoff` on commit 2f15eef from an empty build folder, as the Release
section says. Its sign-off figures are those of the `signoff` command on the
routed and filled layout, and are in `runs/signoff.csv`. The own checks ran
on the same database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock setup, func and mbist, slow corner, 5% OCV | 7.27 ns, slack >= 0 | met, worst 0.112 ns (`u_context_loop.g_macro[0].u_sram.rd_data[31]` to `u_pdu_parser.p2_start[14]`); 0.144 ns in signoff-12 | signoff-13 |
| Hold, every mode, slow / typical / fast | slack >= 0 | met, worst 0.045 ns (shift, fast, `s_axil_araddr[4]`); 0.052 ns in signoff-12 | signoff-13 |
| Scan shift at 25 MHz | slack >= 0 | met, worst setup 17.43 ns | signoff-13 |
| Crossings, constraints, SDC, exceptions | clean | pass, with the scan ports at the locked budget of 3.6 ns | signoff-13 |
| Clock slew | 150 ps at typical | 125 ps worst | signoff-13 |
| Port skew | 0.5 ns in func and mbist, 1.2 ns in shift | 0.228 ns (clk) and 0.206 ns (reg_clk) at slow; 0.324 ns in signoff-11 | signoff-13 |
| Slew, capacitance, fanout | Liberty limits, macro load tables | no pin over (worst slew 0.566 ns against 0.595 ns on `B_ADDR[0]` of the context loop's `g_macro[1]`); every switching port buffered | signoff-13 |
| Standard cells | about 32,000 (limit 64,000) | 28,523 from synthesis; 46,740 placed with tree, repair, ties, spares, port buffers and scan enable tree | signoff-13 |
| Utilization, start / routed | 53%, 3:2 | 53.0% / 62.7% | signoff-13 |
| Outline | die at most 3,960,100 um2 | 3,960,080 um2 (2,430.72 x 1,629.18 um) | signoff-13 |
| Beat rate | one beat a cycle | beat_cycles_x1000 = 1000 | signoff-13 |
| Segment rate | every 2 cycles at 4 or more entries | segment_cycles_x1000 = 2000 at 4 entries | signoff-13 |
| Bench, RTL and gate level | all runs pass | every bench run on RTL; 24 of 24 on files.synth and the final netlist | signoff-13 |
| Line and branch coverage | at least 90% | 99.8% and 99.4% by the main bench, which binds at a release (99.92% and 99.61% with the probe bench) | signoff-13 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 and 18 of 20 by the main bench, which binds at a release; 29 of 30 and 20 of 20 with the probe bench (survivor: the counter update of an increment of zero) | signoff-13 |
| Equivalence, final netlist to synthesis | proved | passes | signoff-13 |
| Final netlist against RTL | proved | passes | signoff-13 |
| Workload power, static IR drop | drop at most 1.6% | 75.7 mW, 1.03% (12.4 mV) | signoff-13 |
| Idle against full-load power | at most 15% | 5.2% (4.61 of 89.4 mW at typical, 2,000-cycle windows, extracted parasitics) | own check, signoff-13 |
| Flops behind clock gates | at least 90% | 97.5% of 8,301 (spares and lockups counted) | own check, signoff-13 |
| DRC with density | clean, no waiver | clean: 0 violations | signoff-13 |
| Routing, LVS | clean | clean: 0 opens, shorts or rule violations; LVS compares 173,427 instances and 47,620 nets | signoff-13 |
| Antennas | clean | 0 nets; kit deck with diodes per layer: 0 gates over 220, 4 standard-cell gates from 200 to 200.8 (2 over 220 in signoff-12, worst 222.9) | signoff-13 |
| TopMetal2 | fill only, outside the trunk lanes, TM2.bR | passes: no net, no fill within 5 um of a lane, 36.5% density | own check, signoff-13 |
| TopMetal1 over the stacks (review R9) | detailed route and IR drop clean | detailed route clean, IR drop within the limit (R9 closed in signoff-04) | signoff-13 |
| Scan chains | 8 chains of at most 1,100 flops, lockups | 7 of 1,024 and 1 of 1,025 flops, 2 lockup latches; shift simulation passes | signoff-13 |
| Spare groups | within 200 um, about 1% of cells | 486 cells (1.04%; the layout check finds 97 clusters within 20 um); farthest cell 198.5 um | own check, signoff-13 |
| Decap | every free site after spares | 100% of the sites a decap cell fits (97.1% of the free area) | own check, signoff-13 |
| Macro clock lead (review R11) | 0.65 to 0.85 ns at slow | 0.661 to 0.793 ns over 56 pins (0.504 to 0.805 in signoff-11) | own check, signoff-13 |
| Port registers' clock arrival | within 300 ps of the mean | 0 of 446 beyond, farthest -0.219 ns (49 beyond in signoff-11) | own check, signoff-13 |
| Clock insertion delay at slow | reported for the chip | clk mean 4.119 ns (3.856 in signoff-11), see section 2 of the integration notes | signoff-13 |
| Control outputs after reset, four-state | never unknown | none unknown, RTL and final netlist | own check, signoff-13 |
| Memory BIST on the final netlist | passes | passes, 15 macros with no fault and with a fault on each | own check, signoff-13 |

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
| `scripts/check_clock_detours.py` | every clock net whose global routes reach more than 100 um beyond its pins' box is allowed, with a reason, by `flow/clock_detours.txt`, and no trunk net is (in the global-route stage) |
| `scripts/check_index.py` | no signed index that depends on a signal in a bit, element or part select of the elaborated RTL (Yosys read_slang, in CI) |

`make handoff` reads every view back with the tool that consumes it
(`scripts/readback_*`) and compares the port slacks of each timing model with
the block's (`scripts/check_model.tcl`, `scripts/compare_slacks`).
`scripts/cell_classes.tcl` counts the cells of a database by class,
`scripts/insertion_delay.tcl` gives the clock insertion delay at one corner,
`scripts/clock_report.tcl` splits it by segment of the tree and counts the
clock cells by class with their area and the clock group of the workload
power,
and `scripts/trace_clock.tcl` traces the clock path of the macro clock pins
and port registers farthest from their windows, net by net. `scripts/macro_antenna.py`
writes `flow/macro_antenna.txt`, the antenna ratio that the kit's deck reads
on each SRAM macro's own wiring, by input pin, which the ECO stage adds to
OpenROAD's ratio of the block's wiring; it is a generator, not a check.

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
| `make signoff` | Everything from synthesis to the filled GDS, with the ECO stage and the closing stage on the routed block, then `signoff run` in every mode and corner with `--record`, with the own checks that read only the GDS or the netlist beside it and those that read its parasitics after it; it fails when the `signoff` command or an own check fails (outside CI; in signoff-21, from an empty folder beside another full run, the stages took 135 minutes at 8 threads, 37 of them in the ECO stage and 36 in the closing stage, and sign-off and the own checks 53 more) |
| `make insertion-delay` | The clock insertion delay of `clk` and `reg_clk` at each corner on the signed-off parasitics (after `make signoff`) |
| `make clock-report` | The clock insertion by tree segment at each corner, the macro leads, the clock cells by class, the detoured clock nets and the clock power of the workload run (after `make signoff`) |
| `make macro-antenna` | Writes `flow/macro_antenna.txt` again from the kit's SRAM layouts and antenna deck (about 30 s) |
| `make gds` | The flow to `build/flow/final.gds` |
| `make handoff` | GDS, LEF with antenna data, Liberty (late and early) and SDC for each mode and corner, netlists, SPEF for each corner and the spare-cell map in `build/handoff`, each read back; every view and read-back is attempted even when one fails (after `make signoff`, whose parasitics the model check reads) |
| `make bench` | The twelve testbench runs through `signoff` |
| `make place` | Synthesis through detailed placement and timing repair, with placed timing reports |
| `make model` | Both Murphi models (outside CI, about 17 minutes) |

`build/` holds every generated file and is never committed.
