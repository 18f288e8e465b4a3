..  ---------------------------------------------------------------
..  runs.rst   Table of flow runs
..  ---------------------------------------------------------------

====================
Magpie-PDR run table
====================

Each flow run that decided something is listed in the next table, with its
record beside this file. Slack is setup at the slow corner in func, after the
last stage reached; hold, overflow and DRC are given where the run reached the
stage that measures them. Area is the standard-cell area without macros,
and cells the standard-cell count without fill, decap and diodes (after
repair where the run repaired, else from synthesis).

==============  =========  ================  ==========  ==========  ============  ==========  =========  =============  ==========
Run             Commit     Stage reached     WNS (ns)    TNS (ns)    Hold (ns)     Overflow    DRC        Area (um2)     Cells
==============  =========  ================  ==========  ==========  ============  ==========  =========  =============  ==========
place-01        f0e5f19    detailed place    -19.090     -27,607     not run       not run     not run    708,978        35,025
synth-01        e749b45    synthesis         -           -           -             -           -          -              -
place-02        e749b45    timing repair     -1.657      -344.4      not run       not run     not run    933,897        44,620
route-01        a1bb4aa    global route      -2.59       -809        -0.07 fast    0           not run    not kept       not kept
place-03        2636f07    timing repair     -0.069      -0.164      not run       not run     not run    not kept       not kept
place-04        c8a484e    timing repair     -0.752      -86.2       not run       not run     not run    854,889        not kept
place-05        476f6c1    timing repair     0.000       0           not run       not run     not run    843,017        36,094
route-02        476f6c1    global route      -0.919      -115.5      -0.131 fast   0           not run    not kept       not kept
place-06        2addb89    timing repair     -0.017      -0.017      not run       not run     not run    797,115        35,208
route-03        e0e0f72    global route      -3.180      -99.0       -0.133 fast   0           not run    not kept       not kept
route-04        9354a32    global route      -0.559      -6.3        not reached   not run     not run    not kept       not kept
scan-01         82edcba    scan chains       -           -           -             -           -          -              -
signoff-01      82edcba    sign-off          -1.711      -25.18      -0.099 fast   0           not run    not kept       46,629
signoff-02      6d62364    sign-off          -0.379      -1.443      -0.019 fast   0           30         998,873        47,370
signoff-03      e088acf    sign-off          -0.424      -18.31      -0.146 slow   0           30         1,005,230      47,553
signoff-04      e8593d9    sign-off          -0.563      -72.73      met           0           2          978,299        46,190
scan-02         46e0e39    post_cts          -0.308      not kept    not run       not run     not run    not kept       45,770
cts-02          46e0e39    global route      -0.283      not kept    -0.086 fast   not kept    not run    not kept       not kept
buffers-01      46e0e39    global route      -3.079      -244.2      -0.477 fast   86          not run    not kept       not kept
eco-01          2f7994c    ECO               -0.275      -8.81       0.000         -           not run    not kept       not kept
fill-01         2f7994c    DRC               -           -           -             -           0          -              -
route-05        9b7f635    global route      -0.934      -11.02      -0.111 slow   0           not run    not kept       not kept
eco-02          92ea588    ECO (stopped)     -           -           -             -           70 router  not kept       not kept
eco-03          8e9c4e9    ECO, one round    -0.551      -3.04       -0.012 fast   -           0 router   not kept       not kept
signoff-05      92ea588    ECO (stopped)     -0.209 GR   -6.13 GR    -0.120 fast   0           28 router  not kept       not kept
signoff-06      4552538    sign-off          -0.980      -5.93       met           0           3          981,053        46,388
signoff-07      4552538    sign-off          -0.980      -5.93       met           0           3          981,053        46,388
route-06        49ba74b    global route      -0.232      -1.14       -0.023 fast   0           not run    not kept       not kept
eco-04          a4e889b    ECO (stopped)     -0.435      -11.27      -0.178 slow   -           0 router   not kept       not kept
signoff-09      10e0219    sign-off          -0.001      -0.001      met           0           0          985,958        46,649
signoff-10      10a6ce4    sign-off          0.067       0           0.013         0           0          987,250        46,650
signoff-11      8401771    sign-off          0.062       0           0.052         0           0          982,933        46,404
route-07        eaf2faf    global route      -0.334      -1.25       -0.060 fast   0           not run    not kept       not kept
eco-05          eaf2faf    ECO (stopped)     -0.169      -0.31       -0.008 fast   -           0 router   not kept       not kept
signoff-12      eaf2faf    ECO (stopped)     -0.169      -0.31       -0.008 fast   0           crash      not kept       not kept
signoff-12      2d04bcb    sign-off          0.144       0           0.052         0           0          990,622        46,743
route-08        2f15eef    global route      not read    not read    not run       not read    not run    not kept       not kept
signoff-13      2f15eef    sign-off          0.112       0           0.045         0           0          990,595        46,740
route-09        not kept   global route      -0.502      -58.2       -0.152 fast   0           not run    not kept       not kept
eco-06          not kept   ECO (stopped)     -0.112      -3.41       0.000         0           0 router   not kept       not kept
route-10        not kept   clock tree        not read    not read    not read      not run     not run    not kept       not kept
route-11        not kept   clock tree        not read    not read    not read      not run     not run    not kept       not kept
route-12        not kept   global route      -0.164      -1.06       0.000         0           not run    not kept       not kept
route-13        8c034fe    clock tree        not read    not read    not read      not run     not run    not kept       not kept
signoff-14      8c034fe    ECO (stopped)     -0.485      -45.4       0.000         0           0 router   not kept       not kept
signoff-15      a69e49f    global route      not read    not read    not read      stopped     not run    not kept       not kept
eco-07          not kept   detailed route    -           -           -             -           1 router   not kept       not kept
eco-08          not kept   ECO (stopped)     -0.619      -49.0       -0.045 fast   -           108        not kept       not kept
eco-09          not kept   ECO (stopped)     -0.485      -45.6       0.000         -           0 router   not kept       not kept
signoff-16      6e1a19a    global route      -0.617      -48.4       -0.041 slow   0           not run    not kept       not kept
signoff-17      eea2ed8    sign-off          -0.021      -0.028      0.055         0           0          955,040        44,679
close-01        07b3c1a    closing stage     -0.125      -0.613      0.000         -           0          not kept       not kept
close-02        8d4c135    closing stage     -0.093      -0.333      0.000         -           0          not kept       not kept
close-03        f963723    closing stage     0.000       0.000       0.000         -           0          not kept       not kept
signoff-18      8d4c135    sign-off          0.069       0.000       0.055         0           0          955,712        44,692
signoff-19      52acaab    sign-off          0.242       0.000       0.055         0           0          956,236        44,708
close-04        d89c772    closing stage     0.000       0.000       0.000         -           0          not kept       not kept
signoff-20      629fed0    sign-off (stop)   not read    not read    not read      0           not read   not kept       not kept
signoff-21      d89c772    sign-off          0.163       0.000       0.050         0           0          955,975        44,699
gr-01           b3c91a4    global route      -0.220      not read    not read      not read    not run    not kept       not kept
timing-21       652e2b8    sign-off timing   -0.008      -0.008      0.028         -           -          955,975        44,699
gr-02           652e2b8    global route      -0.227      not read    not read      not read    not run    not kept       not kept
signoff-22      7a7fad6    sign-off          0.073       0.000       0.035         0           0          956,510        44,718
timing-22       d89c772    sign-off timing   0.251       0.000       0.056         -           -          956,510        44,718
gr-03           7a7fad6    ECO round 0       -0.692      -26.162     -0.129 fast   0           0          not kept       not kept
eco-10          none       sign-off (ECO)    0.073       0.000       0.035         -           4 M2.b     956,510        44,718
eco-11          none       sign-off routing  -           -           -             -           0 router   956,510        44,718
signoff-23      722d2eb    sign-off          0.073       0.000       0.035         0           0          956,510        44,718
signoff-23 ECO  722d2eb    sign-off          0.073       0.000       0.035         -           0          956,510        44,718
s1              none       synthesis         -           -           -             -           -          same netlist   28,679
s2              none       synthesis         -           -           -             -           -          +7,640         29,834
d1              none       tree              -0.031      -0.057      shift 0.000   -           -          920,855        42,295
d2              none       tree              -0.074      -0.384      shift 0.000   -           -          912,943        43,110
d3              none       tree              -0.058      -0.146      shift 0.000   -           -          920,750        42,563
d4              none       tree              -0.039      -0.063      shift 0.000   -           -          926,589        42,339
d5              none       tree              -0.111      -0.578      shift 0.000   -           -          911,306        42,668
e1              none       tree              -0.071      -0.173      shift 0.000   -           -          922,232        42,495
e2              none       spares            -           -           -             -           -          -              -
r1              none       tree              -0.221      -1.217      shift 0.000   -           -          929,227        43,146
f1              none       global route      -0.350      -5.112      -0.138 fast   0           not run    906,015        43,108
f2              none       global route      -0.413      -2.521      -0.048 fast   0           not run    910,462        42,954
signoff-24      d6ef0c3    global route      -0.533      -11.188     -0.103 fast   0           not run    not kept       not kept
signoff-25      c7b79f5    global route      -0.225      -2.935      -0.145 fast   0           not run    not kept       not kept
signoff-26      a1ed6c7    closing round 4   -0.335      -1.823      0.049 fast    0           0 router   925,295 ECO    44,832
signoff-27      3d7eafc    detailed route    -0.307      -26.086     -0.002 fast   0           not run    903,686        43,536
signoff-28      9606f58    global route      -           -           -             -           not run    -              -
signoff-29      4afc412    sign-off          -0.005      -0.005      0.049         0           0          918,934        43,454
g1              none       tree              -           -           -             -           -          -              -
g2              none       global route      -0.421      -5.043      -0.090 fast   0           not run    not kept       not kept
signoff-30      8ec7eec    ECO, round 3      -0.327      -3.566      -0.019 fast   0           0 router   not kept       not kept
signoff-31      46d6439    sign-off          -0.005      -0.005      0.050         0           0          918,959        43,447
signoff-32      da9919e    sign-off          0.014       0.000       0.050         0           0          919,208        43,450
signoff-33      d99d976    sign-off          0.014       0.000       0.050         0           0          919,208        43,450
rebuild-16      1a1573b    closing stage     -0.031      -0.031      0.048 fast    0           0 router   not kept       not kept
s3              none       synthesis         -           -           -             -           -          -              28,580
t1              none       global route      -0.295      -2.988      -0.047 fast   0           not run    not kept       not kept
e3              none       spares            -           -           -             -           -          -              -
signoff-34      48f4871    sign-off          0.002       0.000       0.037         0           0          923,228        43,490
==============  =========  ================  ==========  ==========  ============  ==========  =========  =============  ==========

place-01 and place-02 ran on working copies of the RTL taken between
commits, as their records say; route-01 ran on the database of place-02.
route-04 ran the place-06 RTL with the flow of the working copy between
9354a32 and 82edcba. From signoff-01 on, slack, hold and DRC are the sign-off
command's, on extracted parasitics; signoff-01 was stopped before its DRC.
signoff-02 ran 6d62364 with the shift-mode hold stage of e088acf and without
its parser fix. Its WNS is the recovery slack, and its TNS adds setup and
recovery. The 30 DRC markers of both runs are density markers.

scan-02, cts-02, buffers-01, eco-01 and fill-01 ran on working copies in
scratch folders, from databases of signoff-03, before the commit named,
which holds what they decided. Their slack is from the flow's own reports
(placement or global-route parasitics, and for eco-01 the stage's own
extraction with both corners loaded), not from sign-off. fill-01's DRC is
sign-off's, on the filled GDS of signoff-03's routing. signoff-04 ran the
flow of the commits named in its record, in one build folder, and its DRC
count holds the 2 Via4 markers that the ECO stage's routes left.

eco-02 and eco-03 ran the ECO stage alone on signoff-04's routed database
in scratch folders (record ``eco_02_route_bound.rst``); eco-03 ran the ECO
stage of 8e9c4e9 with one round instead of two. Their figures are the
stage's own extraction with both corners loaded, and their DRC column is
the router's own count. signoff-05 was started empty on 92ea588 and stopped
in the second re-route of its ECO stage's first round, once eco-02 had
shown that re-route to add violations; its slack is the global-route
stage's, which signoff-06 repeated exactly.

signoff-06 was started empty on 8e9c4e9 and resumed on 4552538 from its
ECO stage (record ``signoff_06_07_release.rst``); signoff-07 ran ``make
signoff`` from an empty build folder in a clean clone of 4552538 and built
the same layout. Their DRC count holds the 3 TopMetal1 spacings.

route-06, eco-04 and signoff-09 to signoff-11 are in record
``signoff_09_11_ports_tracks.rst``. route-06 ran the global-route stage
alone on signoff-08's placement with TopMetal1 tracks at 3.28 um; its
figures are the stage's own. eco-04 ran the ECO stage alone on
signoff-08's routed database, at 4 threads, with three successive
corrections of the stage; its figures are the stage's own extraction after
the first round of the a4e889b run, with both corners loaded, and it
stopped in the second round. signoff-09 started empty on 3b49965 and
rebuilt its ECO stage on 10e0219. signoff-10 rebuilt the ECO stage on
signoff-09's routed database, and signoff-11 rebuilt global route and what
follows on signoff-09's database before global route.

route-07, eco-05 and both signoff-12 runs are in record
``signoff_12_clock_trim.rst``. route-07 and eco-05 ran post-tree repair,
global route, detailed route and the ECO stage on signoff-11's database
after the tree; eco-05 was stopped in its second round, and its figures are
the stage's own extraction after the first round. The first signoff-12, on
eaf2faf from an empty folder, stopped with a segmentation fault in the
detailed route of the ECO stage's second round, after the same first round.
The second ran ``make signoff`` from an empty build folder in a clean clone
of 2d04bcb.

route-08 and signoff-13 are in record ``signoff_13_macro_antenna.rst``.
route-08 was a global-route experiment on signoff-12's database after the
hold stage, with the global-route stage's settings of 2f15eef and a scratch
script that was not committed; it measured clock detours only, and its
slack and overflow were not read. signoff-13 ran ``make
signoff`` from an empty build folder in a clean clone of 2f15eef.
route-09, in the same record, ran global route on signoff-13's database
after the hold stage with the clock nets on Metal4 to TopMetal1; its slack
is before repair. That change was committed only on a side branch, which
the repository does not keep, so neither run has a commit here; the same
setting is on main in ``flow/layers.tcl``, where every stage reads it.
eco-06 ran the change from global route onward on a copy of signoff-13's build
folder and was stopped after the ECO stage's round 2, whose own extraction
gives its figures.

route-10 to route-13 are in record ``route_10_13_clock_tree.rst``. They ran
the stages from the clock tree on, by hand, on a copy of signoff-13's
placement, to rebuild the tree for the clock layers. route-10 and route-11
were stopped in global route and route-12 in detailed routing; route-13 ran
the clock tree stage alone at the committed settings.

signoff-14 is in record ``signoff_14_port_registers.rst``. It ran ``make
signoff`` from an empty build folder in a clean clone of 8c034fe and was
stopped after the ECO stage's round 1, whose own extraction gives its
figures.

signoff-15 is in record ``signoff_15_congestion.rst``. It ran ``make
signoff`` from an empty build folder in a clean clone of a69e49f and stopped
in the global-route stage.

eco-07 to eco-09 are in record ``eco_07_09_held_route.rst``. They tried ECO
rounds that route only the changed nets, with every other net held, on
signoff-13's and signoff-14's routed databases, in scratch clones; the
change was not kept.

signoff-16 is in record ``signoff_16_reroute.rst``. It ran ``make
signoff`` from an empty build folder in a clean clone of 6e1a19a and stopped
in the global-route stage; its slack is that after design repair.

signoff-17 is in record ``signoff_17_release_candidate.rst``. It ran ``make
signoff`` from an empty build folder in a clean clone of eea2ed8, then ``make
insertion-delay``; its verdict is SIGNOFF FAIL on setup and clock slew.

close-01 to close-03 are in record ``close_01_03_closing_stage.rst``. They
ran the closing stage by hand on signoff-17's ECO database, in scratch
folders; their slack is on the stage's own extraction, whose report gives
no positive slack.

signoff-18 and signoff-19 are in record ``signoff_18_19_release.rst``.
Both ran ``make signoff`` from an empty build folder in a clean clone, side
by side. signoff-18 (8d4c135) failed sign-off only on its two stale pending
rows. signoff-19 was cloned at f963723 and moved to 52acaab, which changes
only ``signoff/pending`` and two records, during its closing stage; its
verdict on 52acaab is SIGNOFF PASS, and it was the first run of release
1.3.

close-04, signoff-20 and signoff-21 are in record
``signoff_20_21_release.rst``. close-04 ran the closing stage's new decap
step by hand on signoff-19's closing database, with its decap and fill
taken out and the stage's rounds set to none, in a scratch folder. signoff-20 and signoff-21 ran ``make
signoff`` from an empty build folder in clean clones, side by side.
signoff-20 repeated signoff-19's stages exactly and was stopped in
sign-off. signoff-21 gave SIGNOFF PASS, and it is release 1.3.

gr-01 is in the same record. It repaired slew and capacitance after the
global-route stage's last full route and routed the block in full again,
in a scratch clone with the change uncommitted, and was stopped during
the global-route stage; its slack is on the global-route estimate.

timing-21, gr-02, signoff-22, timing-22 and gr-03 are in record
``signoff_22_release.rst``. timing-21 timed signoff-21's final database
with the sign-off configuration of 652e2b8, which reads the kit's views,
into a folder of its own, and timing-22 signoff-22's final database with
release 1.3's configuration, which reads the platform's views. gr-02 ran the global-route stage's new driver
sizing, uncommitted, on signoff-21's global-route database after one more
full route, and was stopped at global route; its slack is on the
global-route estimate. signoff-22 ran ``make signoff`` from an empty build
folder in a clean clone, gave SIGNOFF PASS on the kit's views, and is
release 1.4. gr-03 ran the global-route stage with the sizing in up to
three passes, uncommitted then, on signoff-22's clock-tree database in a
scratch clone, through detailed routing to the ECO stage's first
extraction, where its slack is read.
That change was committed as aad2503 and taken out of the flow again for
the metal-only ECO, and it is kept as ``gr_03_three_pass_sizing.diff``.

eco-10, eco-11 and signoff-23 are in record ``signoff_23_eco_release.rst``.

s1 to f2 are the lever trials of release 1.6, in record
``signoff_24_release.rst`` and the design plan, section 11.2. Each ran in a
scratch copy of release 1.5's sources (55f5a4f) with its lever applied, at
four threads, from signoff-23's databases up to the stage that the lever
changes, so their commits are none. s1 and s2 compare synthesis scripts
(s2's area is the difference at synthesis). The tree rows give slack and area
on the placement estimate after shift-mode hold repair, where shift hold is
0.000 in every one; e2 ran only to the spares stage and changed only the
ties. f1 and f2 ran on to the end of the global-route stage, whose rows give
the last estimate, and their cells count from ``scripts/cell_classes.tcl``,
diodes included.

signoff-24 to signoff-28 are the first full runs of release 1.6, each
from an empty build folder in a clean clone, in the same record. signoff-24
and signoff-25 stopped at the end of the global-route stage, whose clock
detour check found a branch-balance delay net 502 and 451.6 um beyond its
pins; their databases were not written, so their rows give the stage's last
estimate. signoff-24's commit names a power recovery at placement that it
did not hold. signoff-26 was stopped in its closing stage, whose fourth
round still read -0.335 ns; its area is that of its ECO stage's database.
signoff-27 was stopped in detailed routing, and signoff-28 in global
routing, once signoff-26 showed that their clock tree could not close.
signoff-29 reached sign-off, which failed on setup and the port skew.

g1 and g2 are trials of the rule that takes clock tree buffers out of the
stack gaps (design plan, section 10.4), in scratch worktrees of d7e12cb
with the rule uncommitted, from signoff-29's databases: the
timing-repair stage ran again with the recovery fix of aa86e15, then the
clock stage with the rule. g1 moved every tree buffer with most of its
sinks outside its gap (23 of 2,212) and was read on the placement estimate
after the clock stage, where two reg_clk port registers came 0.362 ns after
their clock's mean; it was stopped in global routing. g2 moved only
buffers with all sinks beyond one end of the gap (8 of 2,212), had no late
port register on the placement estimate, and ran at four threads to the
end of the global-route stage, whose figures equal those of signoff-30 at
eight. signoff-30 ran that rule in full from an empty build folder and was
stopped in its ECO stage after three rounds, with 29 port registers still
beyond 300 ps of the clock mean (worst +0.498 ns), from which the branch
drive rule of 46d6439 came.

signoff-31 to signoff-33 are in record ``signoff_33_release.rst``.
signoff-31 failed sign-off on setup alone, and its own power check stopped
in OpenSTA's VCD reader. signoff-32 gave SIGNOFF PASS, and its own power
check stopped in the same way; its ``signoff run --release`` and ``make
handoff`` were stopped once signoff-33, with the check's fix, was under
way. signoff-33 is release 1.6's run.
eco-10 ran the metal-only ECO's stage and its sign-off configuration on
signoff-22's final database in the working build, with the scripts
uncommitted; its DRC column counts the Metal2 spacing errors of the kit's
deck, and it also failed sign-off's routing and parasitics checks. eco-11
reran the held route with the two fixes and sign-off's routing and
parasitics checks only. signoff-23 rebuilt release 1.4 in a clean clone from
an empty build folder (its stages ran at e7fd1b4, and ``make signoff`` at
722d2eb found them up to date), built the ECO on its final database and
signed off both configurations side by side. Its row for release 1.4 equals
signoff-22's, and its ECO row is release 1.5.
rebuild-16 rebuilt release 1.6's flow to measure the spare reach of its
layout by groups; it was stopped in the closing stage once its routed
database had been read, and its WNS is that of its ECO stage's last round.
s3, t1 and e3 are trials of the mended RTL and of the new spares stage.
signoff-34 is release 1.7's run; the four are in record
``signoff_34_release.rst``.
