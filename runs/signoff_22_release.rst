..  ---------------------------------------------------------------
..  signoff_22_release.rst   Release 1.4 on the kit's current library
..  ---------------------------------------------------------------

===========================================================
Run signoff-22: release 1.4 on the kit's current library
===========================================================

1. Runs
=======

Release 1.3 (signoff-21) was signed off on the flow platform's copy of the
standard-cell Liberty (revision 0.1.3), while synthesis, the flow's own
timing, the ECO and closing stages and the hand-off views read the kit's
(revision 0.1.4). The runs in the next table moved sign-off onto the kit's
views and closed timing on them.

==========  =======  ============================================================
Run         Commit   How it ran
==========  =======  ============================================================
timing-21   652e2b8  signoff-21's final database (d89c772) with this commit's
                     sign-off configuration, timed by ``signoff run --only
                     timing`` into a folder of its own, then ``--only
                     macros,lvs,power,ir,drc`` on the same database.
gr-02       none     The global-route stage's new driver sizing, uncommitted, run
                     alone on signoff-21's global-route database after one more
                     full route, at 8 threads. Stopped at global route.
signoff-22  7a7fad6  ``make signoff`` from an empty build folder in a clean
                     clone, at 8 threads for the flow and 8 jobs for sign-off,
                     then ``make insertion-delay``, ``make clock-report``, ``make
                     handoff`` and ``signoff run --release`` on its build.
                     Release 1.4.
timing-22   d89c772  signoff-22's final database with release 1.3's sign-off
                     configuration (the platform's Liberty), timed by
                     ``signoff run --only timing`` into a folder of its own.
gr-03       none     signoff-22's clock-tree databases with the sizing run in up
                     to three passes (section 5), uncommitted then, at 4 threads,
                     through the ECO stage's first extraction.
==========  =======  ============================================================

2. One set of views
===================

The sign-off configuration now lists the three corners with the kit's
standard-cell Liberty files and both SRAMs with the kit's LEF, GDS, Liberty
and Verilog, so that sign-off reads the files that the flow reads. The
locked limits are unchanged. Sign-off's timing scripts name the Liberty
files that each corner read; the revision lines are those of the files
named. For the func mode:

====================  ==============================================  ==============================================
Corner                signoff-21 (release 1.3)                        signoff-22 (release 1.4)
====================  ==============================================  ==============================================
slow_1p08V_125C       platform ``sg13g2_stdcell``, 0.1.3              kit ``sg13g2_stdcell``, 0.1.4
typ_1p20V_25C         platform ``sg13g2_stdcell``, 0.1.3              kit ``sg13g2_stdcell``, 0.1.4
fast_1p32V_m40C       platform ``sg13g2_stdcell``, 0.1.3              kit ``sg13g2_stdcell``, 0.1.4
1-port SRAM           platform copy, 1.0.4                            kit, 1.0.4
2-port SRAM           kit, 1.0.0                                      kit, 1.0.0
====================  ==============================================  ==============================================

The platform's and the kit's 1-port SRAM views differ only in how one
capacitance limit is written (``"6.4e-14"`` against ``0.064``), and their
LEFs are equal. ``runs/signoff_22_excerpts.txt`` lists every file with its
revision line, written by ``scripts/run_excerpts``.

3. Starting point: release 1.3 on the new views
===============================================

timing-21 timed signoff-21's final database on the new views. Setup in
func and mbist at slow fell from +0.163 to -0.008 ns on one endpoint
(``g_macro[5]`` read data bit 19 to ``u_pdu_parser.p2_data[47]``), the
same figure as the closing stage's own last reading (-0.008 ns), so the
flow's timing and sign-off's now agree. Hold fell by 0.02 to 0.03 ns at
every corner. The layout checks passed on the new views (macros, LVS,
DRC, IR drop), and the workload power read 72.37 mW against 71.84 mW.

The next table gives setup and hold by mode and corner, on both library
revisions for both databases: signoff-21 on the views it was signed off
on and on the kit's views (timing-21), and signoff-22 on the platform's
older views (timing-22, the sign-off configuration of d89c772 on
signoff-22's final database) and on the kit's views. mbist reads as func
at every corner but fast hold (+0.066, +0.045, +0.067 and +0.046 ns).
signoff-22's database reads 0.18 ns more setup on the older views
(0.16 ns on signoff-17's worst path).

=====================  ==========  =========  =========  ==========
Mode, corner, check    signoff-21  timing-21  timing-22  signoff-22
                       (0.1.3)     (0.1.4)    (0.1.3)    (0.1.4)
=====================  ==========  =========  =========  ==========
func, slow, setup      +0.163      -0.008     +0.251     +0.073
func, slow, hold       +0.146      +0.114     +0.176     +0.134
func, typical, setup   +1.879      +1.792     +1.851     +1.765
func, typical, hold    +0.100      +0.068     +0.101     +0.074
func, fast, setup      +2.689      +2.656     +2.688     +2.656
func, fast, hold       +0.056      +0.034     +0.068     +0.046
shift, slow, setup     +18.040     +18.003    +18.044    +18.006
shift, slow, hold      +0.146      +0.115     +0.176     +0.134
shift, typical, setup  +18.670     +18.642    +18.669    +18.641
shift, typical, hold   +0.100      +0.068     +0.101     +0.074
shift, fast, setup     +19.010     +18.985    +19.015    +18.990
shift, fast, hold      +0.050      +0.028     +0.056     +0.035
=====================  ==========  =========  =========  ==========

4. Worst paths by class
=======================

The classes below come from an OpenSTA session on signoff-21's final
database with timing-21's parasitics and the committed constraints, the
worst path of each class and the number of endpoints under +0.3 ns.

=============================  =============  ===========  ========================================================
Class                          Worst (ns)     Under 0.3    Worst path
=============================  =============  ===========  ========================================================
SRAM read, context loop        -0.008 setup   128          ``g_macro[5]`` ``rd_data[19]`` to ``p2_data[47]``
Register to register           +0.091 setup   33           ``u_seg_ingress.in_user[65]`` to ``lk1_index[4]``
Ports                          +0.202 setup   2            ``m_axis_tready`` to a clock gate enable
Macro inputs, fast             +0.035 hold    5,098        ``wb_context[150]`` to ``g_macro[4]`` ``B_DIN[22]``
Ports in shift, fast           +0.028 hold    102          ``s_axil_wdata[4]`` to ``u_reg_bank.w_data[4]``
=============================  =============  ===========  ========================================================

The read paths of the context loop bind. Their launching registers sit in
the gaps between stacked macros, where the plan puts the capture registers
of the outer macros, and their data leaves through the gap and a column
channel. The worst register (``sg13g2_sdfrbpq_2``) drives 262 fF at a
0.84 ns slew, and its clock-to-output takes 0.93 ns of the path. Section 5
gives the cause and the fix at global route. The closing stage mends what
is left on the extraction, and it now edits for up to five rounds and
stops once a round gains less than 5 ps (signoff-21's three editing rounds
ended at -0.008 ns with the worst path unedited). Hold at the macro inputs
in func at fast now triggers the closing stage's hold repair below
+0.03 ns. The port hold in shift was not changed (section 9).

5. Slew and capacitance left by the global-route stage
======================================================

The ECO stage's first extraction of signoff-21 read 26 slew and 18
capacitance misses and -1.420 ns. The nets were traced through three
estimates and the routes:

- The stage's last full route had taken 10 of the 18 capacitance misses,
  among them the six largest (382 to 560 fF), far from where its first
  route put them. Against the guides of the first route, 46 nets ended
  more than 100 um beyond their box (12 beyond 500 um, up to 786 um).
  Against the last route's guides, which the detailed router follows, no
  net went beyond 5 um. The other 8 misses lay 3 to 18% over the limit.
- ``net15073`` (the reset branch of ``place15073``, ``sg13g2_buf_1``) read
  108 fF on placement, 210 fF on a fresh route, 318 fF on the last route's
  estimate and 560 fF extracted. Its wires ran 2,761 um, 2,137 um of them
  on Metal5, along the gap of ``g_macro[10]`` and round the stack through
  the column channel at x = 1,650 um, against a pin box of 452 um.
- On nets over 150 fF, extraction read 1.16 times the last route's
  estimate at the median and 1.98 times at the 99th percentile (the slow
  corner's 1.12 of sign-off included). A margin sized on placement or
  on the first route cannot cover nets that the last route moves.

The two earlier attempts repaired with buffers: at the ECO stage on the
extraction (the flow since release 1.1) and at global route followed by
another full route (trial gr-01, which moved the misses to other nets).
The third keeps every route. After the last full route, each driver
whose load on that route's estimate exceeds half of its cell's limit at
the slow corner is swapped for the smallest cell of its family within that
margin (else the largest), and a net with a pin over its slew limit gets
at least the next size. Only the swapped cells are legalized, and only
their nets are routed again, by the incremental router.

The next table gives the misses on the last route's estimate (slew and
capacitance, func at slow), setup on that estimate at the stage's end, and
the ECO stage's first extraction. signoff-21's stage did not count its
misses; reloading its routes gave 4 nets over their capacitance limit.

==========  ==============  ================  ===========  ============  =============
Run         After the last  After sizing      Setup on     ECO round 0   Round 0
            repair                            estimate     setup (ns)    slews / caps
==========  ==============  ================  ===========  ============  =============
signoff-21  not counted     no sizing         -0.577       -1.420        26 / 18
gr-02       17 / 9          0 / 0             -0.227       not routed    -
signoff-22  8 / 4           4 / 2             -0.377       -1.764        20 / 6
gr-03       8 / 4           4 / 0, 3 passes   -0.377       -0.692        9 / 0
==========  ==============  ================  ===========  ============  =============

gr-02 routed signoff-21's global-route database once more in full before
sizing, so its routes and misses differ from the stage's. In signoff-22
the sizing swapped 144 drivers (most ``sg13g2_sdfrbpq_1`` to ``_2`` and
``sg13g2_buf_1`` to larger buffers), and the worst ``clk`` path at round
0 read -0.681 ns against -1.33 ns in signoff-21. The round's worst path
was again the reset recovery through ``place15073``: the read-data
registers on its branch had been swapped, the incremental route took the
branch round the stack once more, and the two nets it left over their
capacitance limit (``place15061`` and ``place15073``, 350 and 320 fF on
the estimate) were not sized again. gr-03 sized again on each new
estimate, up to three passes (2, 1 and then 0 capacitance misses, 176
drivers). Its round 0 read -0.692 ns on the read path from ``g_macro[3]``
read data bit 4 to ``u_pdu_parser.p2_start[19]``, and the reset recovery
+0.567 ns. The four slew misses left in both runs are the ``B_MEN``,
``B_WEN`` and ``B_ADDR`` pins of two context macros, at the end of about
280 fF of wire from an ``sg13g2_buf_16``. Sizing does not mend a slew set
by the wire. The ECO stage's drive repair takes such nets in its first
round (in signoff-22, 8 nets: 4 buffers beside their drivers and 4 drivers
sized up).

The aim of -0.2 ns at round 0 with no miss left by the global-route stage
is not met. Its best figure is gr-03's -0.692 ns with 4 slew misses and
no capacitance miss, and the cause left is the read path itself, which
reads -0.377 ns on the last route's estimate and 0.3 ns worse once
extracted. The release run has the single pass (-1.764 ns). The passes of
gr-03 are in the flow after release 1.4, and no full run has used them.

6. ECO and closing stages
=========================

Each round's worst setup on the stage's own extraction and its time
follow. The closing stage's report rows give no positive slack, so its
later rounds are given by the slack of the first path that the round
edited.

========================  =====================  ==================
Round                     signoff-21             signoff-22
========================  =====================  ==================
ECO round 0               -1.420, 413 s          -1.764, 415 s
ECO round 1               -0.327, 361 s          -0.387, 332 s
ECO round 2               -0.274, 387 s          -0.212, 374 s
ECO round 3               -0.222, diodes, 303 s  -0.191, extraction
ECO round 4               -0.222, diodes, 320 s  none
ECO round 5               -0.222, extraction     none
ECO stage                 2,211 s                1,383 s
Closing round 0           -0.222, 323 s          -0.191, 393 s
Closing round 1           -0.168, 289 s          -0.137, 311 s
Closing round 2           -0.019, 310 s          +0.002, 270 s
Closing round 3           -0.008, diodes, 314 s  +0.018, 278 s
Closing round 4           -0.008, extraction     +0.068, 271 s
Closing round 5           none                   extraction
Decap and fill            549 s                  514 s
Closing stage             2,177 s                2,446 s
ECO and closing together  4,388 s                3,829 s
Synthesis to fill         135 min                125 min
========================  =====================  ==================

The ECO stage's two diode rounds went to the closing stage, whose rounds
place diodes too; it left 5 antenna nets, which the closing stage's first
round cleared. The closing stage edited in five rounds: 41 buffers beside
drivers and 36 sized up, 77 drivers in all. The aim of a faster pair of
stages than signoff-21's 4,388 s is met (3,829 s). signoff-21 ran beside
signoff-20, and signoff-22 beside trial gr-03 (4 threads, from its global
route to its first extraction) and timing-21's 3-job layout run, so
neither time is that of a run alone. R50's check found 10
clock nets that the closing stage added or rerouted, none more than
19.6 um beyond its pins' box.

7. Verdicts
===========

signoff-22 gave SIGNOFF PASS with 29 checks passed (frozen, rebuilt,
levels, faults and record do not apply) on the kit's views at every
corner, and every own check passed, so ``make signoff`` ended without an
error. Setup is +0.073 ns in func and mbist at slow (``u_seg_ingress``
``in_user[65]`` to ``u_stream_lookup.lk1_index[4]``; the read paths of the
context loop follow at +0.087 ns), and hold +0.035 ns (shift, fast, at
``s_axil_wdata[4]``). Both aims, +0.05 and +0.03 ns, are met.
``make handoff`` and ``signoff run --release`` ran on the same build after
it, side by side. ``make handoff`` built every view and read each back
("handoff: every view built and read back"); the nine timing-model
comparisons pass with no port over 0.6 ns and no model slack below zero,
and the largest difference is 0.433 ns. ``signoff run --release`` gave
SIGNOFF PASS with 30 checks passed (frozen, rebuilt, levels and faults do
not apply; its record check passed 19 of 19 items against
``runs/signoff.csv``). ``make signoff`` took 181 minutes from the clone to
its end, 125 of them in the stages.

8. Figures
==========

The next tables give sign-off's figures, the cells by class
(``scripts/cell_classes.tcl`` on each final database) and the clock
figures of ``make insertion-delay`` and ``make clock-report``. timing-21
shares signoff-21's database, so its cells and clock cells are those of
signoff-21.

==================================  ================  ================  ================
Figure (slow unless named)          signoff-21        timing-21         signoff-22
                                    (0.1.3)           (0.1.4)           (0.1.4)
==================================  ================  ================  ================
Verdict                             SIGNOFF PASS      slack fails       SIGNOFF PASS
Setup, func and mbist (ns)          +0.163            -0.008            +0.073
Hold, worst mode and corner (ns)    +0.050 (shift)    +0.028 (shift)    +0.035 (shift)
Clock slew at typical (ps)          104.4             104.7             108.7
Port skew, clk / reg_clk (ns)       0.237 / 0.136     0.236 / 0.136     0.236 / 0.124
Workload power (mW)                 71.84             72.37             72.38
Clock group of that power (mW)      22.08             22.36             22.37
IR drop                             0.96%             0.97%             0.97%
DRC, LVS, antenna, routing          clean             DRC, LVS clean    clean
==================================  ================  ================  ================

The workload power and drop of timing-21 come from its ``--only
macros,lvs,power,ir,drc`` run.

========================  ====================  ====================
Class, cells (um2)        signoff-21            signoff-22
========================  ====================  ====================
Synthesized logic         28,521 (738,500.7)    28,521 (738,696.7)
Setup repair              168 (1,357.2)         168 (1,357.2)
Electrical repair         6,670 (71,833.9)      6,661 (71,817.6)
Hold buffers              1,474 (24,069.8)      1,471 (24,020.8)
Scan enable tree          1,188 (17,244.1)      1,188 (17,244.1)
BIST broadcast tree       318 (5,087.6)         318 (5,087.6)
Clock tree                3,769 (71,971.8)      3,769 (71,971.8)
Tie cells                 1,663 (12,069.4)      1,663 (12,069.4)
Spares                    486 (10,875.5)        486 (10,875.5)
Diodes                    410 (2,231.7)         428 (2,329.7)
Lockups                   4 (72.6)              4 (72.6)
Closing drive buffers     28 (660.4)            41 (967.1)
All but fill and macros   44,699 (955,974.7)    44,718 (956,509.9)
========================  ====================  ====================

The registers that the global-route stage swapped keep their names, so
their 196 um2 counts under synthesized logic.

==========================================  ======================  ======================
Clock figure                                signoff-21              signoff-22
==========================================  ======================  ======================
clk min / mean / max, slow (ns)             0.559 / 2.707 / 3.301   0.558 / 2.705 / 3.293
clk min / mean / max, typical (ns)          0.368 / 1.715 / 2.130   0.367 / 1.713 / 2.111
clk min / mean / max, fast (ns)             0.256 / 1.148 / 1.477   0.255 / 1.146 / 1.460
reg_clk mean, slow / typ / fast (ns)        2.500 / 1.573 / 1.071   2.474 / 1.556 / 1.056
Clock cells (area, um2)                     3,881 (75,423)          3,881 (75,423)
Clock group, workload run, typical (mW)     23.1 of 85.3            23.1 of 85.3
Macro clock lead (ns)                       0.680 to 0.778          0.706 to 0.794
Port registers beyond 300 ps                0 (-0.236)              0 (-0.236)
Clock nets over 100 um, global route        24                      24
Idle power / gated share                    4.5% / 97.5%            4.5% / 97.5%
==========================================  ======================  ======================

The clock report now measures detours with the global-route stage's own
procedure, which counts port pins in the pins' box; on signoff-22 it
counts 22 nets over 100 um among 3,252 guided (23 of 3,251 before on
signoff-21's database).

The model comparison of ``make handoff`` gave, for the shift views at
fast where release 1.3 read a negative hold:

===========================  ==================  ==================
Shift at fast, hold (ns)     signoff-21          signoff-22
===========================  ==================  ==================
Block, worst port            +0.028              +0.035
Model, worst port            -0.014              +0.100
``scan_out[4]`` block/model  +0.133 / -0.014     not the worst
Largest difference           0.147               0.095
Largest of the nine views    0.442 (setup)       0.433 (setup)
===========================  ==================  ==================

The -0.014 ns was the source latency of ``reg_clk`` in shift (-0.1 ns
early, +0.1 ns late) counted twice. The model session read it from the
block's constraints, so the early model's offset took the full 0.2 ns
spread (-0.225 ns in shift against -0.025 ns in func) and the port budgets
of the chip constraints held it. The chip constraints then set it again at
the top. The late clock-to-output tables, the scalar hold constraints and
the clock-tree delay stored in the model are the same in func and shift,
and the input slews of the two sides agree within 0.4 ps. The session now
removes the source latency before it writes, and the shift views give
func's figures. The comparison also fails now on a port whose model slack
is below zero where the block's is not; it fails on signoff-21's shift
views at fast (``scan_out[4]`` and ``s_axil_wdata[4]``) and passes on
signoff-22's. The chip constraints of each view are kept among the
hand-off views; before, make deleted them as intermediate files once the
comparisons had read them.

9. What failed, was left out or stays weak
==========================================

- The ECO stage's round 0 reads -1.764 ns in signoff-22 (aim -0.2 ns),
  on the reset branch that the incremental route after sizing took round a
  stack again. Its best figure is gr-03's -0.692 ns, on the read path of
  the context loop, with 4 slew misses left at SRAM control pins. gr-03's
  passes are in the flow after release 1.4 and were not run in full, so
  its sign-off figures are unknown.
- Hold in shift at fast is +0.035 ns at ``s_axil_wdata[4]``. The stages
  after the clock tree read func only, and no step repairs shift hold on
  the extraction.
- The closing stage's rows print setup as 0 once it is positive, so
  section 6 gives its later rounds by the first path each round edited.
- gr-02 and gr-03 ran with their changes uncommitted, and gr-03 from
  signoff-22's clock-tree database, not from an empty folder.
- The worst-path classes of section 4 come from a session of the flow's
  own (OpenSTA with timing-21's parasitics); sign-off's reports give only
  the worst paths of each group.
- The hand-off models read hold 0.05 to 0.10 ns more optimistic than the
  block at most ports (section 8).
- Workload power rose by 0.54 mW from release 1.3, all of it from the
  library: release 1.3's database reads 72.37 mW on the new views.
