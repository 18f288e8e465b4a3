..  ---------------------------------------------------------------
..  route_05_rebuffer_strings.rst   Rebuffer strings after repair on the routes
..  ---------------------------------------------------------------

================================================
Run route-05: rebuffer strings on the routes
================================================

1. Run
======

The global-route stage of signoff-04, from its ``shift_hold`` database, in a
scratch folder at 4 threads, with a step after setup repair that takes out
every string of four or more rebuffer cells in series. The stage's own
slack lines are on global-route parasitics with both corners loaded.

2. Findings
===========

signoff-04's global route ended at -1.309 ns of setup in func, after -0.885
ns at the end of setup repair. On the routed database, extracted by the ECO
stage, one scan hop (``u_seg_ingress.in_user[64]_reg`` to
``in_user[80]_reg/SCD``) ran through 60 ``rebuffer`` cells in series, 7.1
ns of delay, and failed by 0.81 ns. The cells were made by setup repair on
the global routes (46 rebuffer cells after the tree, 257 after global
route). ``signoff help closing`` reports the same behaviour of
``repair_timing``.

3. Result
=========

Four strings of 100 cells were taken out. The next table gives the stage's
lines (ns).

=========================  ==========  =========  ==========  ==========
Step                       Slow setup  TNS        Slow hold   Fast hold
=========================  ==========  =========  ==========  ==========
setup repair               -0.885      -8.07      -0.330      -0.264
strings taken out          -0.919      -8.11      -0.330      -0.264
after hold repair and      -0.934      -11.02     -0.111      -0.104
diodes (route-05)
same point, signoff-04     -1.309      -10.97     -0.012      -0.067
=========================  ==========  =========  ==========  ==========

The step is in the global-route stage from the commit after e8593d9, which
signoff-04 did not run. The run stopped at global route, so its effect on
the extracted layout is not known. Hold after the diodes came out 0.1 ns
worse than in signoff-04, which the later hold repairs have to cover.
