..  ---------------------------------------------------------------
..  signoff_18_19_release.rst   The closing stage through sign-off
..  ---------------------------------------------------------------

======================================================
Runs signoff-18 and signoff-19: release 1.3 candidates
======================================================

1. Runs
=======

Both runs ran ``make signoff`` from an empty build folder in a clean clone,
at 8 threads for the flow and 8 jobs for sign-off, side by side on the same
machine, and then ``make insertion-delay``, ``make clock-report``, ``make
handoff`` and ``signoff run --release``.

==========  ==========  ============================================================
Run         Commit      How it ran
==========  ==========  ============================================================
signoff-18  8d4c135     The closing stage with one path an endpoint, 40 drivers
                        and two editing rounds. ``signoff run --release`` was
                        stopped: the commit still held the two pending rows of
                        signoff-17 (section 2).
signoff-19  f963723,    The closing stage with eight paths an endpoint, 60
            52acaab     drivers and three editing rounds. The clone was made at
                        f963723; during its closing stage it was moved to
                        52acaab, which differs from f963723 only in
                        ``signoff/pending`` (emptied) and two run records, so
                        every stage ran from the files of 52acaab, and sign-off
                        judged 52acaab.
==========  ==========  ============================================================

Up to the ECO stage both runs repeated signoff-17 exactly: the detailed-route
database of signoff-18 is byte for byte that of signoff-17, and the ECO
stage's report gives the same rows (round 0 at -1.420 ns, last round at
-0.183 ns on its own extraction). The ECO stage's procedures moved to
``flow/eco_common.tcl`` in 07b3c1a without a change in its rows.

2. Verdicts
===========

signoff-18 gave SIGNOFF FAIL with 27 checks passed: slack and clocks failed
only on their pending rows, under which nothing failed any more ("remove
the row"). Setup was +0.069 ns and the clock slew 107.4 ps. ``make signoff``
then ended with an error, as its new exit rule wants (commit 07b3c1a); its
last line read "sign-off command exit missing", since the shell's exit on
error left the background group before it wrote the command's status
(mended in a later commit, section 6).

signoff-19: SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels, faults and
record do not apply), and every own check passed, so ``make signoff``
ended without an error ("sign-off command exit 0, own checks on the GDS 0,
on the parasitics 0"). Setup is +0.242 ns in func and mbist at slow, hold
+0.055 ns (shift, fast), the clock slew 107.4 ps at typical.
``make handoff`` and ``signoff run --release`` ran on the same build after
it, side by side. ``make handoff`` built every view and read each back
("handoff: every view built and read back"), and the nine timing-model
comparisons (three modes at three corners, setup and hold) pass with no
port over 0.6 ns; the largest difference is 0.442 ns. ``signoff run
--release`` gave SIGNOFF PASS with 30 checks passed (frozen, rebuilt,
levels and faults do not apply; its record check passed 19 of 19 items
against ``runs/signoff.csv``).

3. Sign-off figures
===================

==================================  ================  ================  ================  ================
Figure (slow unless named)          signoff-13 (1.2)  signoff-17        signoff-18        signoff-19
==================================  ================  ================  ================  ================
Verdict                             SIGNOFF PASS      SIGNOFF FAIL      FAIL (2 rows)     SIGNOFF PASS
Setup, func and mbist (ns)          +0.112            -0.021            +0.069            +0.242
Hold, worst mode and corner (ns)    +0.045 (shift)    +0.055 (shift)    +0.055 (shift)    +0.055 (shift)
Hold, func at fast (ns)             +0.071            +0.068            +0.065            +0.065
Clock slew at typical (ps)          124.8             160.7             107.4             107.4
Port skew, clk (ns)                 0.228             0.218             0.241             0.241
Mean clk arrival (ns)               4.119             2.710             2.708             2.709
Placed cells                        46,740            44,679            44,692            44,708
Cell area (um2)                     990,595           955,040           955,712           956,236
Workload power (mW)                 75.68             71.94             71.84             71.84
Clock group of that power (mW)      25.66             22.21             22.08             22.09
IR drop                             1.03%             0.96%             0.96%             0.96%
DRC, LVS, antenna, routing          clean             clean             clean             clean
==================================  ================  ================  ================  ================

4. Clock figures
================

From ``make insertion-delay`` and ``make clock-report`` on the sign-off
parasitics, each register midway between its early and late arrival; the
clock power comes from the clock report's workload run at the typical
corner (an own power run, not sign-off's figure above).

==========================================  ======================  ======================  ======================
Figure                                      signoff-13              signoff-18              signoff-19
==========================================  ======================  ======================  ======================
clk min / mean / max, slow (ns)             1.199 / 4.119 / 4.705   0.559 / 2.707 / 3.300   0.559 / 2.707 / 3.300
clk min / mean / max, typical (ns)          0.801 / 2.609 / 2.988   0.367 / 1.715 / 2.128   0.367 / 1.715 / 2.130
clk min / mean / max, fast (ns)             0.570 / 1.757 / 2.007   0.256 / 1.148 / 1.476   0.256 / 1.148 / 1.476
reg_clk mean, slow / typ / fast (ns)        3.769 / 2.365 / 1.602   2.486 / 1.564 / 1.061   2.486 / 1.564 / 1.061
Clock cells (area, um2)                     4,810 (91,455)          3,881 (75,423)          3,881 (75,423)
Buffers / dummy-load inverters              not split               3,158 / 537             3,158 / 537
Delay cells / clock gates / lockups         not split               74 / 110 / 2            74 / 110 / 2
Branch balance cells (area, um2)            661 (8,827)             530 (6,971)             530 (6,971)
Clock group, workload run, typical (mW)     27.0 of 89.4            23.1 of 85.3            23.1 of 85.3
Macro clock lead (ns)                       0.661 to 0.793          0.681 to 0.779          0.681 to 0.779
Port registers beyond 300 ps                0 (-0.219)              0 (-0.240)              0 (-0.240)
Clock nets over 100 um beyond their pins    36                      24, none on the trunk   24, none on the trunk
Idle power / gated share                    5.2% / 97.5%            4.5% / 97.5%            4.5% / 97.5%
==========================================  ======================  ======================  ======================

The mean at slow is 2.707 ns, under the release's target of 3.0 ns. The
leaf trees and branch balance now take 0.73 and 0.56 ns of it on average
(1.20 and 0.88 ns in signoff-13).

5. Stages on the routed block
=============================

===================================  ==========  ==========  ==========  ==========
Figure                               signoff-13  signoff-17  signoff-18  signoff-19
===================================  ==========  ==========  ==========  ==========
ECO round-0 setup, own extraction    -0.619      -1.420      -1.420      -1.420
ECO last round setup                 -0.056      -0.183      -0.183      -0.183
ECO rounds (editing)                 5 (3)       5 (3)       5 (3)       5 (3)
ECO stage time (s)                   3,045       3,875       4,510       4,826
Closing stage rounds (editing)       -           -           3 (2)       4 (3)
Closing stage last setup             -           -           -0.093      0.000
Closing stage time (s)               -           -           1,835       2,753
===================================  ==========  ==========  ==========  ==========

Setup on the stages' own extraction reads the kit's Liberty, 0.16 ns slower
than sign-off's views on the worst path of signoff-17 (record
``close_01_03_closing_stage.rst``, section 3). signoff-18 and signoff-19 ran
side by side and beside a trial, so their stage times are longer than a run
alone would take.

6. What failed, was left out or stays weak
==========================================

- A run from an empty build folder started at 52acaab itself was not made;
  signoff-19's clone was moved from f963723 to 52acaab during its closing
  stage (section 1).
- The ECO stage's aims were not reached: round 0 starts at -1.420 ns on
  its own extraction (aim -0.2 ns), every round lays the decap and fill
  cells again, and the stage took 3,875 s alone in signoff-17 and 4,826 s
  here beside another run (aim 1,522 s). The global-route stage's last full
  route is not followed by a repair (setup -0.577 ns after it in
  signoff-17). The closing stage adds 1,835 to 2,753 s.
- The flow's own timing reads the kit's Liberty and sign-off the flow
  platform's older copy (record ``close_01_03_closing_stage.rst``,
  section 3); the stages' own setup figures are therefore about 0.16 ns
  below sign-off's on the worst path.
- The port budgets' reference register is chosen when the SDC is read,
  which the ECO and closing stages do before their extraction; not traced.
- ``make clock-report`` counts the closing stage's clock buffer under
  "other names"; the class has no row of its own.
- The branch balance still holds 530 clock cells (0.56 ns of the mean),
  and 629 cells of the tree builder are dummy loads (537 inverters).
- ``flow/close.tcl`` repeats the ECO stage's session set-up and the
  legalize, decap and reroute part of its round (about 60 lines), and its
  buffer insertion repeats that of the drive repair; the ``duplicates``
  tool lists them. They were left as run for release 1.3, since a shared
  procedure would change the flow after its run of record.
- In signoff-18 ``make signoff`` printed "sign-off command exit missing"
  when the command failed: with the shell's exit on error, the background
  group ended before it wrote the status. The target still failed, as it
  should. The group now records the status through ``&& rc=0 || rc=$?``;
  in a shell with the same options the old form printed "missing" and the
  new one 1 for a failing command.
