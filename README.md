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
project's own checks. The block is signed off at release 1.4, on the kit's
standard-cell Liberty (revision 0.1.4) and the kit's SRAM views at every
corner: the run of record, signoff-22, built commit 7a7fad6 from an empty
build folder and gave SIGNOFF PASS with 29 checks passed, and every own
check passed, so `make signoff` ended without an error. `signoff/pending`
is empty. Releases 1.3 (commit d89c772, run signoff-21) and 1.2 (commit
2f15eef, run signoff-13) stay buildable from their commits. The run
records are in `runs/`.

## Release

Release 1.4 is commit 7a7fad6, run signoff-22. Sign-off now reads the
files that synthesis, the flow's own timing, the ECO and closing stages and
the hand-off views read: the kit's standard-cell Liberty, revision 0.1.4,
at the slow, typical and fast corners, and the kit's LEF, GDS, Liberty and
Verilog of both SRAMs (`signoff/magpie_pdr.toml`, corners and macros).
Release 1.3 was signed off on the flow platform's copy of the Liberty,
revision 0.1.3. The run cloned 7a7fad6 into an empty build folder and ran
`make signoff` at 8 threads for the flow and 8 jobs for sign-off, then
`make insertion-delay`, `make clock-report`, `make handoff` and `signoff
run --release` on the same build. Its verdict is SIGNOFF PASS (29 checks
passed; frozen, rebuilt, levels, faults and record do not apply), and
every own check passes. `make handoff` on the same build built every view, read each back, and
passed all nine timing-model comparisons (largest difference 0.433 ns, no
model slack below zero), and `signoff run --release` on that build gave
SIGNOFF PASS with 30 checks passed (its record check compared the 19
figures of `runs/signoff.csv`). Record
`runs/signoff_22_release.rst` gives the figures, the causes and the
changes, and `runs/signoff_22_excerpts.txt` quotes the Liberty files and
revision lines that sign-off read at each corner.

The next table gives release 1.4's figures beside release 1.3's, and
beside release 1.3's database timed on the new views (run timing-21).

| Figure | Release 1.3 (signoff-21), Liberty 0.1.3 | signoff-21's database on 0.1.4 (timing-21) | Release 1.4 (signoff-22), Liberty 0.1.4 |
|---|---|---|---|
| Verdict | SIGNOFF PASS | slack fails, -0.008 ns | SIGNOFF PASS |
| Setup, func and mbist at slow (ns) | +0.163 | -0.008 | +0.073 |
| Hold, worst mode and corner (ns) | +0.050 (shift, fast) | +0.028 (shift, fast) | +0.035 (shift, fast) |
| Hold, func at fast (ns) | +0.056 | +0.034 | +0.046 |
| Clock slew at typical (ps) | 104.4 | 104.7 | 108.7 |
| Port skew, clk at slow (ns) | 0.237 | 0.236 | 0.236 |
| Mean clk insertion, slow (ns) | 2.707 | 2.707 | 2.705 |
| Clock cells (area, um2) | 3,881 (75,423) | same database | 3,881 (75,423) |
| Clock group, workload run at typical (mW) | 23.1 of 85.3 | not run | 23.1 of 85.3 |
| Placed cells | 44,699 | same database | 44,718 |
| Cell area (um2) | 955,975 | same database | 956,510 |
| Workload power, sign-off (mW) | 71.84 | 72.37 | 72.38 |
| Clock group of that power (mW) | 22.08 | 22.36 | 22.37 |
| Static IR drop | 0.96% | 0.97% | 0.97% |
| Macro clock lead (ns) | 0.680 to 0.778 | not run | 0.706 to 0.794 |
| Port registers beyond 300 ps | 0 (-0.236) | not run | 0 (-0.236) |

Timed on the platform's older views with release 1.3's configuration
(run timing-22), release 1.4's database reads setup +0.251 ns and hold
+0.056 ns.

The release bars are met: sign-off on the kit's revision 0.1.4 views at
every corner, setup and hold not negative in every mode at every corner,
and every own check of release 1.3 passing. The aims stand as follows.

| Aim | Result (run) |
|---|---|
| Setup at least +0.05 ns on the new views | met, +0.073 ns (signoff-22) |
| Hold at least +0.03 ns on the new views | met, +0.035 ns (signoff-22) |
| ECO round 0 at -0.2 ns or better, no slew or capacitance miss left by the global-route stage | not met: -1.764 ns with 4 slew and 2 capacitance misses left (signoff-22); best -0.692 ns with 4 slew misses and none of capacitance (trial gr-03) |
| ECO and closing stages faster than signoff-21's 4,388 s | met, 1,383 s and 2,446 s, 3,829 s together (signoff-22) |

Three changes closed timing on the new views. The global-route stage sizes
every driver that its last full route loads beyond half of its limit,
keeping the routes: the route's congestion passes had taken nets far round
the context stacks, and those nets held the largest capacitance misses of
the ECO stage's first extraction. The closing stage edits for up to five rounds
and stops when a round gains less than 5 ps, and it repairs hold where
func at fast reads less than +0.03 ns. The ECO stage leaves its
diode-only rounds to the closing stage. The closing stage also holds the
clock nets that it adds or reroutes to the detour bound of the global-route
stage (review finding R50; 10 nets in signoff-22, none over 19.6 um). The
hand-off models are written without the clocks' source latency, which the
chip's constraints set again at the top (section 6.2 of the integration
notes).

The flow after release 1.4 sizes the drivers in up to three passes, since
the incremental route of the sized cells' nets took two reset branches
round a stack again in signoff-22. Trial gr-03 ran that flow from
signoff-22's clock-tree database to the ECO stage's first extraction
(-0.692 ns, no capacitance miss); no full run has used it.

Release 1.3 is commit d89c772, run signoff-21: the clock tree rebuilt for
the layers it is routed on, with a closing stage after the ECO stage, and
both stages laying the decap and fill cells once. Its verdict on the
platform's views was SIGNOFF PASS with 29 checks passed; `make handoff`
passed all nine model comparisons and `signoff run --release` passed with
30 checks. Record `runs/signoff_20_21_release.rst` gives its figures,
`runs/signoff_18_19_release.rst` the first run of that release (signoff-19,
commit 52acaab), and `runs/close_01_03_closing_stage.rst` the closing
stage's trials. Release 1.3 met its own targets: the mean `clk`
insertion at slow under 3.0 ns, fewer clock cells and less clock power than
release 1.2, and setup and hold at least release 1.2's.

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
pass (largest difference 0.51 ns).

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

Known weaknesses of release 1.4, none of them a failed check:

- The ECO stage's round 0 starts at -1.764 ns on its own extraction (aim
  -0.2 ns), on the reset recovery path through `place15073`, whose branch
  the incremental route after sizing took round a stack again. The best
  figure, -0.692 ns in trial gr-03, rests on the read path of the context
  loop, which reads -0.377 ns on the last global route and about 0.3 ns
  worse once extracted. Four slew misses at SRAM control pins, set by the
  wire, stay after the global-route stage.
- The flow at the head of the repository sizes in three passes (trial
  gr-03), which no full run has used; release 1.4 sizes in one.
- Hold in shift at fast is +0.035 ns at the port input `s_axil_wdata[4]`.
  The stages after the clock tree read func only, so no flow step repairs
  shift hold on the extraction.
- The closing stage's rows print setup as 0 once it is positive, so the
  record gives its later rounds by the first path each round edited.
- The timing models read hold 0.05 to 0.10 ns more optimistic than the
  block at most ports in every mode (integration notes, section 6.2).
- Workload power at sign-off is 72.38 mW on the new views, against 71.84
  mW for release 1.3 on the old ones (72.37 mW for release 1.3's database
  on the new views).
- The branch balance still spends 530 clock cells (0.56 ns of the mean at
  slow), and 24 clock nets reach over 100 um beyond their pins at global
  route, each listed with its reason.

Release 1.3's weaknesses are listed in the record of signoff-21, section 8,
and release 1.2's in the record of signoff-13, section 7.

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

Every figure below comes from release 1.4's run, signoff-22, which ran `make
signoff` on commit 7a7fad6 from an empty build folder, as the Release
section says. Its sign-off figures are those of the `signoff` command on the
routed and filled layout, on the kit's views at every corner, and are in
`runs/signoff.csv`. The own checks ran on the same database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock setup, func and mbist, slow corner, 5% OCV | 7.27 ns, slack >= 0 | met, worst 0.073 ns (`u_seg_ingress.in_user[65]` to `u_stream_lookup.lk1_index[4]`); read paths of the context loop from 0.087 ns | signoff-22 |
| Hold, every mode, slow / typical / fast | slack >= 0 | met, worst 0.035 ns (shift, fast, `s_axil_wdata[4]`); 0.046 ns in func at fast | signoff-22 |
| Scan shift at 25 MHz | slack >= 0 | met, worst setup 18.006 ns | signoff-22 |
| Crossings, constraints, SDC, exceptions | clean | pass, with the scan ports at the locked budget of 3.6 ns | signoff-22 |
| Clock slew | 150 ps at typical | 109 ps worst | signoff-22 |
| Port skew | 0.5 ns in func and mbist, 1.2 ns in shift | 0.236 ns (clk) and 0.124 ns (reg_clk) at slow | signoff-22 |
| Slew, capacitance, fanout | Liberty limits, macro load tables | no pin over (worst slew 0.592 ns against 0.595 ns on `B_ADDR[6]` of the context loop's `g_macro[5]`, worst load 284.4 fF against 300 fF); every switching port buffered | signoff-22 |
| Standard cells | about 32,000 (limit 64,000) | 28,523 from synthesis; 44,718 placed with tree, repair, ties, spares, port buffers and scan enable tree | signoff-22 |
| Utilization, start / routed | 53%, 3:2 | 53.0% / 61.8% | signoff-22 |
| Outline | die at most 3,960,100 um2 | 3,960,080 um2 (2,430.72 x 1,629.18 um) | signoff-22 |
| Beat rate | one beat a cycle | beat_cycles_x1000 = 1000 | signoff-22 |
| Segment rate | every 2 cycles at 4 or more entries | segment_cycles_x1000 = 2000 at 4 entries | signoff-22 |
| Bench, RTL and gate level | all runs pass | every bench run on RTL; 24 of 24 on files.synth and the final netlist | signoff-22 |
| Line and branch coverage | at least 90% | 99.8% and 99.4% by the main bench, which binds at a release (99.92% and 99.61% with the probe bench) | signoff-22 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 and 18 of 20 by the main bench, which binds at a release; 29 of 30 and 20 of 20 with the probe bench (survivor: `byte_count != 0` stuck at 1 in the counter update) | signoff-22 |
| Equivalence, final netlist to synthesis | proved | passes | signoff-22 |
| Final netlist against RTL | proved | passes (60 of 29,997 compare points by 20,000 random cycles) | signoff-22 |
| Workload power, static IR drop | drop at most 1.6% | 72.4 mW, 0.97% (11.7 mV) | signoff-22 |
| Idle against full-load power | at most 15% | 4.5% (3.83 of 85.3 mW at typical, 2,000-cycle windows, extracted parasitics) | own check, signoff-22 |
| Flops behind clock gates | at least 90% | 97.5% of 8,301 (spares and lockups counted) | own check, signoff-22 |
| DRC with density | clean, no waiver | clean: 0 violations | signoff-22 |
| Routing, LVS | clean | clean: 0 opens, shorts or rule violations; LVS compares 173,696 instances and 45,537 nets | signoff-22 |
| Antennas | clean | 0 nets; kit deck with diodes per layer: 0 gates over 220, 12 gates between the deck's limit and 220 | signoff-22 |
| TopMetal2 | fill only, outside the trunk lanes, TM2.bR | passes: no net, no fill within 5 um of a lane, 36.5% density | own check, signoff-22 |
| TopMetal1 over the stacks (review R9) | detailed route and IR drop clean | detailed route clean, IR drop within the limit (R9 closed in signoff-04) | signoff-22 |
| Scan chains | 8 chains of at most 1,100 flops, lockups | 7 of 1,024 and 1 of 1,025 flops, 2 lockup latches; shift simulation passes | own check, signoff-22 |
| Spare groups | within 200 um, about 1% of cells | 486 cells (1.09%; the layout check finds 97 clusters within 20 um); farthest cell 198.5 um | own check, signoff-22 |
| Decap | every free site after spares | 100% of the sites a decap cell fits (97.4% of the free area) | own check, signoff-22 |
| Macro clock lead (review R11) | 0.65 to 0.85 ns at slow | 0.706 to 0.794 ns over 56 pins | own check, signoff-22 |
| Port registers' clock arrival | within 300 ps of the mean | 0 of 446 beyond, farthest -0.236 ns | own check, signoff-22 |
| Clock insertion delay at slow | reported for the chip | clk mean 2.705 ns, reg_clk mean 2.474 ns, see section 2 of the integration notes | signoff-22 |
| Control outputs after reset, four-state | never unknown | none unknown, RTL and final netlist | own check, signoff-22 |
| Memory BIST on the final netlist | passes | passes, 15 macros with no fault and with a fault on each | own check, signoff-22 |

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
| `scripts/check_clock_detours.py` | every clock net whose global routes reach more than 100 um beyond its pins' box is allowed, with a reason, by `flow/clock_detours.txt`, and no trunk net is (in the global-route stage, and in the closing stage for the clock nets that it adds or reroutes) |
| `scripts/check_index.py` | no signed index that depends on a signal in a bit, element or part select of the elaborated RTL (Yosys read_slang, in CI) |

`make handoff` reads every view back with the tool that consumes it
(`scripts/readback_*`) and compares the port slacks of each timing model with
the block's (`scripts/check_model.tcl`, `scripts/compare_slacks`, which
fails on a difference over 0.6 ns and on a model slack below zero where the
block's is not). `scripts/run_excerpts` writes a run's report excerpts for
`runs/`.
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
| `make signoff` | Everything from synthesis to the filled GDS, with the ECO stage and the closing stage on the routed block, then `signoff run` in every mode and corner with `--record`, with the own checks that read only the GDS or the netlist beside it and those that read its parasitics after it; it fails when the `signoff` command or an own check fails (outside CI; in signoff-22, from an empty folder beside a 4-thread trial, the stages took 125 minutes at 8 threads, 23 of them in the ECO stage and 41 in the closing stage, and sign-off and the own checks 56 more) |
| `make insertion-delay` | The clock insertion delay of `clk` and `reg_clk` at each corner on the signed-off parasitics (after `make signoff`) |
| `make clock-report` | The clock insertion by tree segment at each corner, the macro leads, the clock cells by class, the detoured clock nets and the clock power of the workload run (after `make signoff`) |
| `make macro-antenna` | Writes `flow/macro_antenna.txt` again from the kit's SRAM layouts and antenna deck (about 30 s) |
| `make gds` | The flow to `build/flow/final.gds` |
| `make handoff` | GDS, LEF with antenna data, Liberty (late and early) and SDC for each mode and corner, netlists, SPEF for each corner and the spare-cell map in `build/handoff`, each read back; every view and read-back is attempted even when one fails (after `make signoff`, whose parasitics the model check reads) |
| `make bench` | The twelve testbench runs through `signoff` |
| `make place` | Synthesis through detailed placement and timing repair, with placed timing reports |
| `make model` | Both Murphi models (outside CI, about 17 minutes) |

`build/` holds every generated file and is never committed.
