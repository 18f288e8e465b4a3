..  ---------------------------------------------------------------
..  signoff_20_21_release.rst   Decap laid once, release 1.3 rerun
..  ---------------------------------------------------------------

======================================================
Runs signoff-20 and signoff-21: release 1.3 from empty
======================================================

1. Runs
=======

Both runs ran ``make signoff`` from an empty build folder in a clean clone
of one commit, at 8 threads for the flow and 8 jobs for sign-off, side by
side on the same machine. Neither clone was changed while it ran.

==========  ==========  ============================================================
Run         Commit      How it ran
==========  ==========  ============================================================
signoff-20  629fed0     The flow of signoff-19. Stopped during sign-off once
                        signoff-21 had passed. Its routed database is byte for
                        byte that of signoff-19, and its ECO and closing stage
                        reports give the same rows.
signoff-21  d89c772     Decap and fill taken out once and laid once after the
                        closing stage's last round, and the func constraints
                        read on the first extraction (section 2). Then ``make
                        insertion-delay``, ``make clock-report``, ``make
                        handoff`` and ``signoff run --release`` on its build.
==========  ==========  ============================================================

Before signoff-21, the decap step of the closing stage was tried alone
(trial close-04): signoff-19's closing database with its 128,987 decap and
fill cells taken out went through the new step at 4 threads. It laid
128,987 cells again, the router cleared the 79 violations beside them to
0, no antenna net was left, and setup, hold and the register clock slew
(107.7 ps) read as before on the next extraction.

2. Causes and changes
=====================

Each round of the ECO and closing stages took out the 129,000 decap and
fill cells and laid them again. Its detailed route then found pin access
for every one of them (1.5 to 2 minutes) and cleared 340 to 3,900
violations beside them, so a round cost 990 to 1,372 s however few nets it
changed (round 3 of signoff-19's ECO stage rerouted 8 nets in 1,372 s).
The cells are now taken out once, before the first editing round, and laid
once after the closing stage's last round, with one more detailed route
and extraction.

The port budgets count from the clock register nearest the mean arrival,
which the SDC picks when it is read. Both stages read it before their
first extraction. On signoff-19's final database with sign-off's slow
parasitics, the SDC read before the parasitics picked a ``clk`` register
at 3.282 ns against sign-off's at 2.844 ns:

==================================  ==============  ==============
Port paths, signoff-19, slow (ns)   SDC read first  SPEF read first
==================================  ==============  ==============
Worst setup from an input           -0.118          +0.320
Worst setup to an output            +0.809          +0.371
Worst hold to an output             +0.070          +0.466
==================================  ==============  ==============

Both stages now read the func constraints on their first extraction, and
later rounds keep the register picked there.

The ECO stage's round-0 slack of -1.420 ns is a recovery path, not the
clock. The reset branch buffer ``place15073`` (``sg13g2_buf_1``) drives
559 fF at a 3.5 ns slew on the first extraction. The worst ``clk`` path
(-1.33 ns) starts at a read-data register of ``g_macro[3]`` that drives 392
fF. On the global-route estimate of signoff-19's last global route, the
same reset net carried 318 fF, already over its 300 fF limit, one of 4
capacitance and 6 slew misses on that estimate. The global-route stage
repairs before its last full route and not after it, and the extraction
read that net at 1.76 times the estimate. The ECO stage's first round
repairs these nets.

3. Verdicts
===========

signoff-21 gave SIGNOFF PASS with 29 checks passed (frozen, rebuilt,
levels, faults and record do not apply), and every own check passed, so
``make signoff`` ended without an error. Setup is +0.163 ns in func and
mbist at slow, hold +0.050 ns (shift, fast), and the clock slew 104.4 ps at
typical. ``make handoff`` and ``signoff run --release`` ran on the same
build after it, side by side. ``make handoff`` built every view and read
each back ("handoff: every view built and read back"), and the nine
timing-model comparisons pass with no port over 0.6 ns; the largest
difference is 0.442 ns. ``signoff run --release`` gave SIGNOFF PASS with
30 checks passed (frozen, rebuilt, levels and faults do not apply; its
record check passed 19 of 19 items against ``runs/signoff.csv``). The
spare map of the final database was read back with 54 groups and no cell
beyond 200 um.

signoff-20 had repeated signoff-19 through the closing stage (section 1)
and was in sign-off's layout checks when it was stopped.

4. Sign-off figures
===================

==================================  ================  ================  ================
Figure (slow unless named)          signoff-13 (1.2)  signoff-19        signoff-21
==================================  ================  ================  ================
Verdict                             SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
Setup, func and mbist (ns)          +0.112            +0.242            +0.163
Hold, worst mode and corner (ns)    +0.045 (shift)    +0.055 (shift)    +0.050 (shift)
Hold, func at fast (ns)             +0.071            +0.065            +0.056
Clock slew at typical (ps)          124.8             107.4             104.4
Port skew, clk (ns)                 0.228             0.241             0.237
Mean clk arrival (ns)               4.119             2.709             2.709
Placed cells                        46,740            44,708            44,699
Cell area (um2)                     990,595           956,236           955,975
Workload power (mW)                 75.68             71.84             71.84
Clock group of that power (mW)      25.66             22.09             22.08
IR drop                             1.03%             0.96%             0.96%
DRC, LVS, antenna, routing          clean             clean             clean
==================================  ================  ================  ================

5. Clock figures
================

From ``make insertion-delay`` and ``make clock-report`` on signoff-21's
sign-off parasitics, each register midway between its early and late
arrival. The clock power comes from the clock report's workload run at
the typical corner.

==========================================  ======================  ======================
Figure                                      signoff-19              signoff-21
==========================================  ======================  ======================
clk min / mean / max, slow (ns)             0.559 / 2.707 / 3.300   0.559 / 2.707 / 3.301
clk min / mean / max, typical (ns)          0.367 / 1.715 / 2.130   0.368 / 1.715 / 2.130
clk min / mean / max, fast (ns)             0.256 / 1.148 / 1.476   0.256 / 1.148 / 1.477
reg_clk mean, slow / typ / fast (ns)        2.486 / 1.564 / 1.061   2.500 / 1.573 / 1.071
Clock cells (area, um2)                     3,881 (75,423)          3,881 (75,423)
Clock group, workload run, typical (mW)     23.1 of 85.3            23.1 of 85.3
Macro clock lead (ns)                       0.681 to 0.779          0.680 to 0.778
Port registers beyond 300 ps                0 (-0.240)              0 (-0.236)
Clock nets over 100 um beyond their pins    24, none on the trunk   23
Idle power / gated share                    4.5% / 97.5%            4.5% / 97.5%
==========================================  ======================  ======================

The clock report now gives the closing stage's buffer (``clk_close_0``)
a row of its own, where signoff-19's counted it under "other names".

6. Stages on the routed block
=============================

===================================  ==========  ==========  ==========
Figure                               signoff-13  signoff-19  signoff-21
===================================  ==========  ==========  ==========
ECO round-0 setup, own extraction    -0.619      -1.420      -1.420
ECO last round setup                 -0.056      -0.183      -0.222
ECO rounds (editing)                 5 (3)       5 (3)       6 (3)
ECO stage time (s)                   3,045       4,826       2,211
ECO round time (s)                   not kept    990-1,372   303-413
Closing stage rounds (editing)       -           4 (3)       5 (3)
Closing stage last setup             -           0.000       -0.008
Closing stage time (s)               -           2,753       2,177
Decap step of the closing stage (s)  -           -           549
All stages, synthesis to fill (min)  not kept    182         135
===================================  ==========  ==========  ==========

A round of the ECO stage now takes 303 to 413 s, against 990 to 1,372 s
in signoff-19, and the stage 2,211 s, 73% of signoff-13's 3,045 s. The
aim of half of that (1,522 s) is not met, since the stage ran one round
more, with a diode alone. Setup on the stages' own extraction reads the
kit's Liberty, 0.16 ns slower than sign-off's views on signoff-17's worst
path. signoff-19 ran beside another run, and signoff-21 beside signoff-20,
so the times are longer than a run alone would take.

7. Trial gr-01: repair after the last full route
================================================

gr-01 tried the cause of section 2 at global route, in a scratch clone of
b3c91a4 on signoff-21's clock-tree database, at 8 threads. After the
stage's last full route it repaired slew and capacitance on the global
routes with the stage's 25% margins and routed the block in full again,
twice at most. On the estimate with the BIST enable free, the misses moved
rather than went:

======================================  =====  ===========  ==========
After                                   Slew   Capacitance  Setup (ns)
======================================  =====  ===========  ==========
Last full route of the stage            9      2            -0.222
Repair (40 buffers), full route again   1      4            -0.220
======================================  =====  ===========  ==========

The second full route put three register outputs at 340 to 350 fF that
the first had left under the limit (``wb_sequence[9]_reg``,
``g_macro[9]`` read data bits 8 and 2). The trial was stopped in its
second repair's full route and was not routed in detail, so its round-0
slack was not measured. A repair that converges needs the repaired nets
routed alone, which the incremental router refused with overflow in
signoff-15 and left without routes in signoff-16 (records
``signoff_15_congestion.rst`` and ``signoff_16_reroute.rst``). The flow was
not changed.

8. What failed, was left out or stays weak
==========================================

- The ECO stage's round-0 slack is still -1.420 ns on its own extraction
  (aim -0.2 ns), for the causes in section 2; trial gr-01 (section 7) did
  not remove them. Its time is 2,211 s (aim 1,522 s).
- Setup at sign-off is 0.079 ns less than signoff-19's and hold 0.005 ns
  less. Both stay above release 1.2's.
- signoff-20 was stopped in sign-off and has no verdict.
- The stages' own timing reads the kit's Liberty and sign-off the flow
  platform's older copy (record ``close_01_03_closing_stage.rst``,
  section 3).
- The detour bound is checked at global route only, so a clock net that
  the closing stage adds or reroutes has no bound (review finding R50).
