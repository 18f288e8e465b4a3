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
project's own checks. Release 1.7 (commit 48f4871, run signoff-34), a full
rebuild of release 1.6 with four function faults mended, is the signed-off
release: one `make signoff` from an empty build folder gave SIGNOFF PASS
with every own check passing. Its spare reach and IR drop are judged as the
requirements state them, to whole spare groups and at full-load power
(section Release 1.7). The open-items list, `tb/pending`, is the
specification's and is empty. Releases 1.6 (commit d99d976, run
signoff-33), 1.5 (commit 722d2eb, run signoff-23), 1.4 (commit 7a7fad6, run
signoff-22), 1.3 (commit d89c772) and 1.2 (commit 2f15eef) stay buildable
from their commits. The run records are in `runs/`.

## Release

### Release 1.7

Release 1.7 is commit 48f4871, run signoff-34: a full rebuild of release
1.6 with release 1.6's pins, outline and macro placement. Four function
faults are mended, each with a testbench case that fails on release 1.6
(`tb/README.rst`), and the reference model, the stream-protocol model and
the interface datasheet state the corrected rules:

- a connection whose source equals its destination keeps one tag entry for
  both directions (interface datasheet, section 4.2);
- an Asynchronous Message (0x32) advances StatSN (section 5.4);
- a closed command window, MaxCmdSN + 1 equal to ExpCmdSN, flags every
  command SEQ (section 5.4);
- a core reset during a BIST run keeps the guard cycle on each side of the
  change of the macros' BIST enables (section 7.3).

Two sign-off figures are judged as the requirements state them:

- **Spare reach:** `scripts/check_layout.tcl` measures each cell to the
  farthest gate, mux or flop of the nearest whole group, found by name, and
  fails beyond 200 um. The spares stage reaches every 20 um bin of the core
  outside the macros from its farthest corner and stands each group in two
  rows, so release 1.7 has 79 groups of 711 cells (1.63% of 43,490), the
  farthest cell 176.1 um away. Release 1.6's flow, rebuilt to detailed
  routing and measured the same way, has 54 groups and 17 port and hold
  buffers beyond 200 um at the south edge (farthest 230.3 um).
- **IR drop:** sign-off's power window is the one-beat phase of the
  workload run (minimum-size segments over all 256 streams with both
  digests), which the bench bounds with the figures `full_load_from_ns`
  and `full_load_to_ns`. The drop is 1.04% (12.4 mV) at that power of
  78.43 mW, against the specification's 1.6%. Release 1.6's 66.44 mW was
  the average of the whole workload run and is not comparable.

![Routed block, signoff-34](runs/route_signoff_34.png)

signoff-34 ran `make signoff` from an empty build folder in a clean clone
of 48f4871, uninterrupted, at 8 threads for the flow and 8 jobs for
sign-off. Its verdict is SIGNOFF PASS with 28 checks passed (lock, frozen,
rebuilt, levels, faults and record do not apply; the clone had no copy of
the specification's lock beside it), and every own check passed.
`make handoff` on the same build built every view and read each back, and
all 18 model comparisons (nine views, setup and hold) passed, the largest
difference 0.491 ns at `s_axil_araddr[3]`. `signoff run --release` on the
same build, with a copy of the specification's lock beside the clone, gave
SIGNOFF PASS with 30 checks passed, the lock included, its record check
passing 21 of 21 figures of `runs/signoff.csv`, which the run's `--record`
had written. The next table gives release 1.7's figures beside release
1.6's.

| Figure | Release 1.6 (signoff-33) | Release 1.7 (signoff-34) |
|---|---|---|
| Verdict | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 28 checks |
| Setup, func and mbist at slow (ns) | +0.014 | +0.002 |
| Hold, worst mode and corner (ns) | +0.050 (shift, fast) | +0.037 (func and mbist, fast) |
| Port skew, clk at slow (ns) | 0.235 | 0.436 (0 of 446 port registers beyond 300 ps of the mean) |
| Sign-off power (mW) | 66.44, whole workload run | 78.43, full load |
| Clock group, macros, sequential, combinational (mW) | 20.33, 18.25, 19.99, 7.87 | 21.04, 29.47, 20.84, 7.08 |
| Static IR drop | 0.90% at 66.44 mW | 1.04% (12.4 mV) at 78.43 mW |
| Cell area (um2) | 919,208 | 923,228 |
| Placed cells | 43,450 | 43,490 |
| Synthesized logic, cells | 28,609 | 28,580 |
| Spare groups by name, cells | 54, 486 (farthest cell 230.3 um on a rebuild) | 79, 711 (farthest cell 176.1 um) |
| Flops behind clock gates | 97.5% of 8,309 | 96.9% of 8,358 |
| Clock slew at typical (ps) | 123.6 | 130.7 |
| Mean clk insertion at slow (ns) | 2.707 | 2.757 |
| ECO stage, round 0 (ns) | -0.714 | -1.050 |
| Synthesis to filled GDS at 8 threads | 98 min | 125 min |

Known weaknesses of release 1.7, none of them a failed check:

- Setup is +0.002 ns. The closing stage took it from -0.295 ns over five
  rounds; the worst paths run from the context loop's read capture of
  `g_macro[3]` (310 fF on an `sg13g2_sdfrbpq_2`) to `u_pdu_parser.p2_start`.
- The sign-off port skew of `clk` is 0.436 ns against the specification's
  0.5 ns, up from 0.235 ns.
- Only the probe bench sees the guard cycles around a core reset during
  BIST, since the main bench may not reach the macro pins.
- `scan_en` is timed by no mode of the specification (design plan, section
  11.3), and `make check-scan-enable` finds its hold against the tester's
  0 ns budget missed by 0.537 ns at fast (release 1.6: 0.491 ns), at
  `u_context_loop.g_macro[3].u_sram.rd_data[8]_reg/SCE`.
- Sign-off's macro power is lower than the count of accesses at the kit's
  energies (design plan, section 11.1), so the macro figures are estimates.
- The 79 spare groups cost about 5,000 um2 more than release 1.6's 54.

The metal-only ECO scripts in `eco/` and the ECO's sign-off configuration
stay in the tree, outside `make signoff` and CI. They run at commit 722d2eb,
on release 1.4's final database (ECO plan, section 6).

### Release 1.6

Release 1.6 is commit d99d976, run signoff-33: a full rebuild of release
1.5, new base layers included, with release 1.5's function, pins, outline
and macro placement. Release 1.5's change is in the sources (commit
7c753b3), and the testbench, reference model and bench runs are release
1.5's, so `signoff lock` passes with release 1.5's testbench from that
commit on. The CI step that applied the ECO patch to a copy was retired
with the fold, because the patch no longer applies to the sources. The
metal-only ECO scripts in `eco/` stay as the block's ECO flow; they last
ran in signoff-23, on release 1.4's database (ECO plan, section 6).

The design plan, section 11, gives the power breakdown of release 1.5 that
the levers come from, each lever's trial with its measured gain, the two
RTL changes with their reasons and the levers left out, and the design
review, section 8, the review of that plan (R65 to R81). Release 1.6 takes
these levers (record `runs/signoff_29_release.rst`):

- the tree builder's leaves at `sg13g2_buf_4` under its `sg13g2_buf_8`
  levels, without dummy loads;
- the scan chains reordered so that the flops of one clock leaf follow each
  other, which took most hold buffers off the scan-data pins;
- ties shared by up to eight loads within 150 um, scan-enable leaves at
  `sg13g2_buf_1` and their branches at `sg13g2_buf_2`, and port buffers and
  BIST broadcast leaves at `sg13g2_buf_2`;
- a power recovery at placement that sizes down cells on paths with more
  than 0.3 ns of slack, with the kit's delay cells left out of its choices,
  and the three-pass driver sizing of trial gr-03 in the global-route stage;
- in the RTL, `ctx7`, which holds only spare context bits, left to BIST, and
  a sequence word written back only when its segment set it or started from
  the initial state.

The best run before, signoff-29, failed setup by 0.005 ns and the port
skew of 14 port registers. Four changes followed, each from a run's
reports (record `runs/signoff_33_release.rst`, section 3):

- tree buffers that the builder leaves in a gap between stacked macros,
  with all their sinks beyond one end of it, move to the middle of their
  sinks (8ec7eec; design plan, section 10.4);
- a branch's drive buffer left in such a gap with its delay cells over the
  macro moves beside them, so that it drives the net round the stack
  (46d6439);
- the closing stage edits on while setup is negative, up to its five
  editing rounds (da9919e);
- the own power check reads its dumps without the bench's real variables,
  whose identifiers OpenSTA's VCD reader can mistake for time stamps
  (d99d976).

![Routed block, signoff-33](runs/route_signoff_33.png)

signoff-33 ran `make signoff` from an empty build folder in a clean clone
of d99d976, uninterrupted, at 8 threads for the flow and 8 jobs for
sign-off. Its verdict is SIGNOFF PASS with 29 checks passed
(frozen, rebuilt, levels, faults and record do not apply), and every own
check passed: TopMetal2, the strict antenna deck, scan shift, the
four-state check, memory BIST on the final netlist, the layout check (spare
groups, decap, port registers, macro clock lead) and the power check (gated
share and idle). `make handoff` on the same build built every view, read
each back, and passed all nine model comparisons (largest difference 0.440
ns, at `s_axil_araddr[3]`), and its abstract equals release 1.5's pin by
pin (`make compare-abstract`: 467 pins with 475 shapes, the same size and
obstructions), so the chip takes release 1.6 in place. `signoff run --release` on the same build gave SIGNOFF PASS with 30 checks
passed (frozen, rebuilt, levels and faults do not apply), its record check
passing 19 of 19 figures of `runs/signoff.csv`, which the run's `--record`
had written.
signoff-32 (da9919e), whose flow is the same, gave the same databases
and sign-off figures; its own power check stopped in OpenSTA's VCD reader,
which d99d976 works round (record, sections 3 and 9).

The next table gives release 1.6's figures beside release 1.5's, with the
targets of this release.

| Figure | Release 1.5 (signoff-23) | Release 1.6 (signoff-33) | Target |
|---|---|---|---|
| Verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS |
| Setup, func and mbist at slow (ns) | +0.073 | +0.014 | bar >= 0, aim +0.05 |
| Hold, worst mode and corner (ns) | +0.035 (shift, fast) | +0.050 (shift, fast) | bar >= 0, aim +0.03 |
| Port skew, clk at slow (ns) | 0.236 | 0.235 | at most 0.5 |
| Workload power (mW) | 72.38 | 66.44 | bar 69.48, aim 65.1 |
| Clock group (mW) | 22.37 | 20.33 | aim 18.0 |
| Macros (mW) | 21.51 | 18.25 | - |
| Sequential (mW) | 20.06 | 19.99 | - |
| Combinational (mW) | 8.44 | 7.87 | - |
| Cell area (um2) | 956,510 | 919,208 | bar 918,250, aim 880,000 |
| Placed cells | 44,718 | 43,450 | - |
| Synthesized logic, cells (um2) | 28,521 (738,697) | 28,609 (739,230) | - |
| Electrical repair, cells (um2) | 6,661 (71,818) | 6,763 (64,709) | - |
| Clock tree, cells (um2) | 3,769 (71,972) | 3,161 (61,750) | - |
| Hold buffers, cells (um2) | 1,471 (24,021) | 1,023 (16,705) | - |
| Scan-enable tree, cells (um2) | 1,188 (17,244) | 1,189 (9,038) | - |
| Tie cells, cells (um2) | 1,663 (12,069) | 1,294 (9,391) | - |
| Spares, cells (um2) | 486 (10,876) | 486 (10,876) | - |
| BIST broadcast tree, cells (um2) | 318 (5,088) | 318 (3,048) | - |
| Mean clk insertion at slow (ns) | 2.705 | 2.707 | reported |
| Clock slew at typical (ps) | 108.7 | 123.6 | at most 150 |
| Static IR drop | 0.97% | 0.90% (10.8 mV) | at most 1.6% |
| Idle against workload (own check) | 4.5% | 4.3% (3.30 of 77.1 mW) | at most 15% |
| Flops behind clock gates | 97.5% of 8,301 | 97.5% of 8,309 | at least 90% |
| Macro clock lead (ns) | 0.706 to 0.794 | 0.690 to 0.789 | 0.65 to 0.85 |
| Spare groups | farthest cell 196.9 um | 83 groups, 486 cells (1.12%), farthest cell 196.9 um | within 200 um, about 1% |
| ECO stage, round 0 (ns) | -1.764 (release 1.4's database) | -0.714 | aim -0.5 |
| Synthesis to filled GDS at 8 threads | 125 min (release 1.4, signoff-22) | 98 min | aim 125 min |

Every release bar is met but the area bar. The bar and the aims that were
missed, and the aims that were met, stand as follows:

| Bar or aim | Result (run) |
|---|---|
| Cell area at most 918,250 um2 | missed by 958 um2 (0.10%), 919,208 um2 (signoff-33) |
| Workload power at most 65.1 mW | missed, 66.44 mW (signoff-33) |
| Clock group at most 18.0 mW | missed, 20.33 mW (signoff-33) |
| Cell area at most 880,000 um2 | missed, 919,208 um2 (signoff-33) |
| Setup at least +0.05 ns, hold at least +0.03 ns | hold met (+0.050 ns), setup missed (+0.014 ns) (signoff-33) |
| ECO stage's round 0 at least -0.5 ns | missed, -0.714 ns (release 1.4: -1.764 ns) (signoff-33) |
| Synthesis to filled GDS within 125 minutes at 8 threads | met, 98 minutes (signoff-33) |

The area bar is listed as missed after three attempts and more: signoff-26
with the whole tree at `sg13g2_buf_4` (925,295 um2 after its ECO stage, its
closing stage stopped at -0.335 ns), signoff-27 with a second power
recovery in the global-route stage (stopped in detailed routing, its setup
diverging), signoff-29 (918,934 um2) and signoff-33 (919,208 um2). What
limits it is the clock tree: the all-`sg13g2_buf_4` tree that saves about
10,000 um2 more spreads by up to 0.4 ns inside a gate's tree on extracted
parasitics, which costs setup on the lookup's hash path and hold buffers at
the scan-data pins. The closing stage's three more rounds, which took setup
from -0.005 to +0.014 ns, added 249 um2 against signoff-31, whose closing
stage had stopped at -0.005 ns.

Known weaknesses of release 1.6, none of them a failed check:

- Setup is +0.014 ns, short of the +0.05 ns margin of releases 1.4 and 1.5.
  The worst path ends at `u_pdu_parser.p2_data[34]_reg`, the endpoint that
  failed by 0.005 ns in signoff-31 on a path from the ingress's line
  registers, launched 0.46 ns after the clock mean.
- `scan_en` is timed by no mode of the specification, and `make
  check-scan-enable` finds its hold against the tester's 0 ns budget missed
  by 0.491 ns at fast (release 1.5: 0.667 ns) (design plan, section 11.3).
- Sign-off's macro power is lower than the count of accesses at the kit's
  energies (design plan, section 11.1), so the macro figures are estimates.
- The tree rules of 8ec7eec and 46d6439 judge geometry only: clock nets
  from the stack gaps still route round the stacks (25 over 100 um at
  global route, each allowed by the detour list), and the placement
  estimate on which the branch balance works does not see those detours.
- The own power check leaves the bench's real variables out of the dump
  that it reads; a net of the netlist that Verilator traced as a real would
  go unannotated, and the check's 95% annotation bound would then catch it.

### Release 1.5

Release 1.5 is commit 722d2eb, run signoff-23, a metal-only ECO of release
1.4. Its one functional change is that the vendor-specific opcodes (0x1C to
0x1E from the initiator, 0x3C to 0x3E from the target) are described without
the OPCODE flag and no longer count in OPCODE_ERRORS (interface datasheet,
section 5.3). It is made in five spare gates on Metal1 to Metal4 and Via1 to
Via3 of release 1.4's final database, so the base layers and the masks of
Via4, Metal5, TopVia1 and TopMetal1 are release 1.4's. The ECO plan
(`doc/eco.rst`) gives the patch, the gates, the spares and the routes, and
record `runs/signoff_23_eco_release.rst` the run.

![Routed ECO, the five spare gates used framed](runs/route_eco.png)

- **Masks changed:** Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4,
  drawn shapes and the fill of Metal2 to Metal4. `scripts/compare_masks`
  found the other 31 of the 41 layer and datatype pairs of the two filled
  GDS files equal, fill and labels included.
- **Spares used:** `spare_29_nand`, `spare_29_mux` and `spare_29_nor` of
  group 29, and `spare_21_nand` and `spare_21_mux` of group 21. No cell was
  added, removed, moved or resized, and 13 nets were rerouted, each a net of
  the patch or a gate tie net of group 29 or 21 (sign-off's frozen figure).
- **Spare reach after the ECO:** every standard cell still lies within 200
  um of a spare group (farthest 196.9 um), but with the used gates taken
  out, 1,840 instances lie beyond 200 um of a group that still holds a free
  nand and a free mux (the farthest 290.6 um), and 785 of them beyond one
  with a free nor. Every instance keeps a free inverter and flop within
  200 um. The instances are listed in
  `runs/signoff_23_spares_beyond.txt`.

signoff-23 ran in a clean clone whose build folder began empty. `make
signoff` at e7fd1b4 built release 1.4's stages at 8 threads and was stopped
as its sign-off began. `make signoff` at 722d2eb then found every stage of
release 1.4 up to date, since their inputs are equal in content, built the
ECO (9 minutes at 4 threads, to the filled GDS), and ran release 1.4's and
the ECO's sign-off, 8 and 6 jobs, with their own checks side by side. Both
gave SIGNOFF PASS: release 1.4 with 29 checks passed and the ECO with 30,
frozen included, and every own check of both passed. `make handoff`, `make
handoff-eco` and `signoff run --release` for both configurations followed on
the same build. Both hand-offs built every view and read each back, with
all nine model comparisons passing on each (largest difference 0.433 ns,
no model slack below zero), and `signoff run --release` gave SIGNOFF PASS for release 1.4 (30
checks) and for the ECO (31 checks), each with its record check passing
19 of 19 figures of `runs/signoff.csv`. The ECO's abstract
equals release 1.4's pin by pin (section 10 of the integration notes lists
the differences of its other views). Release 1.4's rebuilt synthesized netlist,
final database and DEF are byte for byte signoff-22's, and its figures
equal signoff-22's.

The next table gives release 1.5's figures beside release 1.4's.

| Figure | Release 1.4 (signoff-22) | Release 1.4 rebuilt (signoff-23) | Release 1.5 (signoff-23) |
|---|---|---|---|
| Verdict | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (frozen included) |
| Setup, func and mbist at slow (ns) | +0.073 | +0.073 | +0.073 |
| Hold, worst mode and corner (ns) | +0.035 (shift, fast) | +0.035 | +0.035 (shift, fast) |
| Hold, func at fast (ns) | +0.046 | +0.046 | +0.046 |
| Worst setup / hold through the patch (ns) | - | +5.938 / +0.129 to the flag register | +4.371 (slow) / +0.330 (fast) |
| Cells added, removed, moved, resized | - | - | 0, 0, 0, 0 |
| Nets rerouted | - | - | 13 |
| Workload power (mW) | 72.38 | 72.38 | 72.38 |
| Cell area (um2) | 956,510 | 956,510 | 956,510 |
| Wire length (um) | 4,243,750 | 4,243,750 | 4,245,520 |
| Synthesized cells | 28,523 | 28,523 | 28,664 (patched RTL) |

The release bars are met. The aims stand as follows.

| Aim | Result (run) |
|---|---|
| Setup at least +0.05 ns and hold at least +0.03 ns | met, +0.073 ns and +0.035 ns (signoff-23, ECO) |
| Worst setup through the patch's cells at least +0.5 ns at slow | met, +4.371 ns (signoff-23, `make eco-timing`) |
| At most 40 nets rerouted, each a net of the patch or a tie net of a used spare | met, 13 (signoff-23) |
| ECO stage under 30 minutes at 8 threads | met at 4 threads, 544 s from release 1.4's final database to the filled GDS (signoff-23, beside release 1.4's sign-off) |

Known weaknesses of release 1.5, none of them a failed check:

- After the ECO, 1,840 instances around groups 29 and 21 lie beyond 200 um
  of a group with a free nand2 and mux2 (up to 290.6 um), and 785 beyond a
  free nor2, so a later ECO there must take longer wires or other kinds.
- The held route ends with two router violations that the splice accepts,
  both the joint of opcode[0]'s branch with its own held wire at the
  driver. Sign-off's routing, DRC and LVS checks pass on the merged layout.
- The ECO's database is read from the spliced DEF, so it carries no
  dont_touch marks and no routing guides, and its Liberty views list VDD and
  VSS as pins of zero capacitance, since the DEF does not mark the supply
  terminals special.
- Release 1.4's weaknesses below stand for release 1.5 too.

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

Sizing the drivers in up to three passes, since the incremental route of
the sized cells' nets took two reset branches round a stack again in
signoff-22, reached -0.692 ns with no capacitance miss at the ECO stage's
first extraction (trial gr-03, from signoff-22's clock-tree database). It is
not in the flow: the flow's stage scripts are release 1.4's, so that make
rebuilds release 1.4's database for its metal-only ECO. The change is kept
as `runs/gr_03_three_pass_sizing.diff`, for a later release that is not
metal-only.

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
- The three-pass sizing of trial gr-03 has had no full run, and waits for a
  release that is not metal-only (`runs/gr_03_three_pass_sizing.diff`).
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

Release 1.7 is the signed-off release. Every figure below comes from its
run, signoff-34 on commit 48f4871: sign-off's figures are those of the
`signoff` command on the routed and filled layout, on the kit's views at
every corner, and are in `runs/signoff.csv` (rows `magpie_pdr`, written by
that run's `--record`). The own checks ran on the same database, GDS and
hand-off netlist. Release 1.6's figures, from signoff-33, are in the
Release section.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock setup, func and mbist, slow corner, 5% OCV | 7.27 ns, slack >= 0 | met, worst +0.002 ns (to `u_pdu_parser.p2_start`, from the context loop's read capture) | signoff-34 |
| Hold, every mode, slow / typical / fast | slack >= 0 | met, worst +0.037 ns (func and mbist at fast; shift +0.037 ns) | signoff-34 |
| Scan shift at 25 MHz | slack >= 0 | met, worst setup 17.847 ns | signoff-34 |
| Crossings, constraints, SDC, exceptions | clean | pass, with the scan ports at the locked budget of 3.6 ns | signoff-34 |
| Clock slew | 150 ps at typical | 130.7 ps worst | signoff-34 |
| Port skew | 0.5 ns in func and mbist, 1.2 ns in shift | 0.436 ns | signoff-34 |
| Slew, capacitance, fanout | Liberty limits, macro load tables | no pin over (28 of 28 items); every switching port buffered | signoff-34 |
| Standard cells | about 32,000 (limit 64,000) | 28,580 from synthesis, buffers and ties aside; 43,490 placed with tree, repair, ties, spares, port buffers and scan enable tree | signoff-34 |
| Utilization, start / routed | 53%, 3:2 | 53.0% / 61.0% | signoff-34 |
| Outline | die at most 3,960,100 um2 | 3,960,080 um2 (2,430.72 x 1,629.18 um) | signoff-34 |
| Beat rate | one beat a cycle | beat_cycles_x1000 = 1000 | signoff-34 |
| Segment rate | every 2 cycles at 4 or more entries | segment_cycles_x1000 = 2000 at 4 entries | signoff-34 |
| Bench, RTL and gate level | all runs pass | all 12 bench runs; 24 of 24 gate-level runs on files.synth and the final netlist | signoff-34 |
| Line and branch coverage | at least 90% | 99.8% and 99.4% by the main bench, which binds at a release (99.92% and 99.61% with the probe bench) | signoff-34 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30 and 18 of 20 by the main bench, which binds at a release; 29 of 30 and 20 of 20 with the probe bench | signoff-34 |
| Equivalence, final netlist to synthesis | proved | passes | signoff-34 |
| Final netlist against RTL | proved | passes (30,051 compare points, 71 of them by 20,000 random cycles with no difference) | signoff-34 |
| Full-load power, static IR drop | drop at most 1.6% at full load | 78.43 mW, 1.04% (12.4 mV) | signoff-34 |
| Idle against full-load power | at most 15% | 4.6% (3.54 of 77.1 mW at typical, 2,000-cycle windows, extracted parasitics) | own check, signoff-34 |
| Flops behind clock gates | at least 90% | 96.9% of 8,358 (spares and lockups counted) | own check, signoff-34 |
| DRC with density | clean, no waiver | clean: 0 violations | signoff-34 |
| Routing, LVS | clean | clean: 0 opens, shorts or rule violations; LVS passes | signoff-34 |
| Antennas | clean | 0 nets; kit deck with diodes per layer passes | signoff-34 |
| TopMetal2 | fill only, outside the trunk lanes, TM2.bR | passes | own check, signoff-34 |
| Scan chains | 8 chains of at most 1,100 flops, lockups | 8 of 1,025 flops; shift simulation passes | own check, signoff-34 |
| Spare groups | within 200 um, about 1% of cells | 79 whole groups of 711 cells (1.63%), farthest cell 176.1 um from the farthest gate, mux or flop of a group | own check, signoff-34 |
| Decap | every free site after spares | 100% of the sites a decap cell fits (97.5% of the free area) | own check, signoff-34 |
| Macro clock lead (review R11) | 0.65 to 0.85 ns at slow | 0.712 to 0.811 ns over 56 pins | own check, signoff-34 |
| Port registers' clock arrival | within 300 ps of the mean | 0 of 446 beyond, farthest +0.279 ns | own check, signoff-34 |
| Clock insertion delay at slow | reported for the chip | clk mean 2.757 ns, reg_clk mean 2.480 ns | signoff-34 |
| Control outputs after reset, four-state | never unknown | none unknown, RTL and final netlist | own check, signoff-34 |
| Memory BIST on the final netlist | passes | passes, 15 macros with no fault and with a fault on each, and the core resets during a run | own check, signoff-34 |
| Hand-off abstract against release 1.6 | pin by pin equal, or differences listed | not run: release 1.6's hand-off was not rebuilt on this machine; the floorplan, pin and constraint scripts are release 1.6's | - |

This block has one level, so flat timing across a hierarchy does not apply.

## Own checks

The `signoff` command does not measure the targets in the next table, so the
project's own scripts do. Each fails on a bad result and when it cannot run,
prints a row for the open-items list (`tb/pending`) under its own key, and was seen to fail
once on a bad input (its usage text says how).

| Script | Checks |
|---|---|
| `scripts/scan_shift` | a pattern shifted through all 8 chains of the final netlist (Icarus) |
| `scripts/xcheck` | no control output unknown after reset, four-state (Icarus), on the RTL and the final netlist |
| `scripts/bist_final` | the mbist bench case on the final netlist, all 15 macros with no fault and with a fault on each (Verilator) |
| `scripts/check_tm2.py` | no net on TopMetal2, no fill in or within 5 um of a trunk lane, and the kit's TM2.bR rule on the filled GDS |
| `scripts/check_antenna_strict` | the kit's antenna deck with diodes counted layer by layer (ratio up to 220 may stand) |
| `scripts/check_layout.tcl` | spare groups by name (share of the cells, and every cell within 200 um of the farthest gate, mux or flop of a whole group; seen to fail on a rebuild of release 1.6's layout), decap in the free sites, utilization, clock arrival of port registers, macro clock lead |
| `scripts/check_power` | share of flops behind clock gates, and idle against full-load power (read from a copy of each dump without the bench's real variables, whose identifiers OpenSTA's VCD reader can take for time stamps) |
| `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, macro orientation, supply pads, chain trace and chain-length bound, routing layers (in CI) |
| `scripts/check_clock_detours.py` | every clock net whose global routes reach more than 100 um beyond its pins' box is allowed, with a reason, by `flow/clock_detours.txt`, and no trunk net is (in the global-route stage, and in the closing stage for the clock nets that it adds or reroutes) |
| `scripts/check_index.py` | no signed index that depends on a signal in a bit, element or part select of the elaborated RTL (Yosys read_slang, in CI) |
| `scripts/compare_masks` | the ECO's filled GDS against release 1.4's, mask by mask: every layer and datatype other than Metal1 to Metal4 and Via1 to Via3 XORs empty, fill included, and the changed shapes of those seven are listed (run by the ECO's sign-off) |
| `scripts/compare_abstracts.py` | two abstract LEF views, pin by pin: size, class, obstructions, and each pin's direction, use and shapes in any order (`make compare-abstract ABSTRACT_REFERENCE=...`, after `make handoff`; seen to fail on a supply pad 1 um taller) |
| `scripts/check_scan_enable.tcl` | the scan-enable tree with its case lifted and the tester's budget on `scan_en`: slew, setup at slow and hold at fast (`make check-scan-enable`, outside sign-off, since no mode of the specification times it; seen to fail with `MAX_SLEW=0.5`) |

`make handoff` reads every view back with the tool that consumes it
(`scripts/readback_*`) and compares the port slacks of each timing model with
the block's (`scripts/check_model.tcl`, `scripts/compare_slacks`, which
fails on a difference over 0.6 ns and on a model slack below zero where the
block's is not). `scripts/run_excerpts` writes a run's report excerpts for
`runs/`, and `scripts/eco_excerpts` those of its metal-only ECO.
`scripts/eco_timing.tcl` gives the worst setup and hold paths into the
descriptor's OPCODE flag register, where every path of the ECO's patch
ends, at one corner and mode.
`scripts/cell_classes.tcl` counts the cells of a database by class, and
`scripts/power_classes` sums sign-off's per-instance workload power by those
classes (`make power-classes`). `scripts/trial_power.tcl` gives the workload
power of a trial database before routing, from a sign-off run's pin
activity, deriving the activity of new buffers from their drivers; the
lever trials of release 1.6 were judged with it.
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
| `doc/eco.rst` | The metal-only ECO flow and release 1.5: patch, gates, spare cells, routes and checks |
| `tb/README.rst` | Testbench runs and what each covers |
| `model/README.rst` | Murphi models of the context loop and the stream protocol |
| `runs/runs.rst` | Table of flow runs, with a record of each run that decided something |

## Tools

The project needs the installed tools of the `chip` machine: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Magic, Netgen,
the IHP SG13G2 kit under `$PDK_ROOT`, and `signoff`, which is the project's
sign-off command and is not part of this repository. `make model` also needs
Debian's `rumur`, and a metal-only ECO's patched copy needs GNU `patch`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff` lock, design, bench, coverage and mutant checks, the signed-index lint check, the flow through detailed placement with its constraint, macro, supply, floorplan and chain checks, and `signoff --early` on the placed database |
| `make signoff` | Everything from synthesis to the filled GDS, with the ECO stage and the closing stage on the routed block, then `signoff run` in every mode and corner with `--record`, with the own checks that read only the GDS or the netlist beside it and those that read its parasitics after it; it fails when the `signoff` command or an own check fails (outside CI; in signoff-34, from an empty folder, the stages took 125 minutes at 8 threads, 18 of them in the ECO stage and 44 in the closing stage, and sign-off and the own checks about 46 more) |
| `make insertion-delay` | The clock insertion delay of `clk` and `reg_clk` at each corner on the signed-off parasitics (after `make signoff`) |
| `make clock-report` | The clock insertion by tree segment at each corner, the macro leads, the clock cells by class, the detoured clock nets and the clock power of the workload run (after `make signoff`) |
| `make macro-antenna` | Writes `flow/macro_antenna.txt` again from the kit's SRAM layouts and antenna deck (about 30 s) |
| `make gds` | The flow to `build/flow/final.gds` |
| `make eco-gds ECO_PATCH=...` | A metal-only ECO of the final database with the patch given, to `build/eco/final.gds` (the flow of `doc/eco.rst`; it last ran in signoff-23, for release 1.5 on release 1.4's database) |
| `make signoff-eco`, `make handoff-eco` | That ECO's sign-off run with its own checks, and its hand-off views |
| `make power-classes` | Sign-off's workload power and the cell area by cell class of the final database (after `make signoff`) |
| `make check-scan-enable` | The scan-enable tree timed with its case lifted (after `make signoff`) |
| `make compare-abstract ABSTRACT_REFERENCE=...` | The hand-off abstract against another release's, pin by pin (after `make handoff`) |
| `make handoff` | GDS, LEF with antenna data, Liberty (late and early) and SDC for each mode and corner, netlists, SPEF for each corner and the spare-cell map in `build/handoff`, each read back; every view and read-back is attempted even when one fails (after `make signoff`, whose parasitics the model check reads) |
| `make bench` | The twelve testbench runs through `signoff` |
| `make place` | Synthesis through detailed placement and timing repair, with placed timing reports |
| `make model` | Both Murphi models (outside CI, about 17 minutes) |

`build/` holds every generated file and is never committed.
