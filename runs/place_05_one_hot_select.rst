..  ---------------------------------------------------------------
..  place_05_one_hot_select.rst   Placement closed at six entries
..  ---------------------------------------------------------------

==========================================
Run place-05: one-hot state select, closed
==========================================

1. Run
======

``make place`` (8 threads) on the RTL of commit 476f6c1, with ``WB_ENTRIES`` at 6 and the flow of
commit e749b45 with the picture target added. Three runs were made while the
change took shape; each met, with the worst end point between +0.001 and
+0.053 ns. The figures below are those of the last run, on the committed
RTL.

2. Result
=========

The main figures are listed in the next table.

=================================  ==============================================
Figure                             Value
=================================  ==============================================
Synthesized cells (no buffers)     30,076, 655,784 um2
Die                                2,454.24 x 1,644.30 um (core 2,434.08 x 1,621.62)
Utilization at floorplan           53.0%
After repair                       36,094 cells (6,016 buffers), 843,017 um2, 57.8%
Flops, behind a clock gate         8,811, 98.8% (114 gates in use)
Setup WNS / TNS, func              0.000 / 0 ns, no violating end point
Setup WNS / TNS, mbist             0.000 / 0 ns, no violating end point
=================================  ==============================================

Repair stops at zero slack, so the paths show the margin better: the
descriptor path ``u_pdu_parser.body_q[243]`` to ``desc[117]`` at +0.001 ns,
the state select ``u_context_loop.pick_*`` to ``p2_start[76]`` at about
+0.08 ns (the select now settles at 1.08 ns, against 2.59 ns in place-04),
and the PA1 sequence compare from ``u_seg_ingress.line`` at +0.023 ns.

3. Diagnosis and fix
====================

One-hot picks held once for each 32-bit word of the state removed the 1.7 ns
fanout tree of place-04. Synthesis merged the identical copies until the
register process carried a keep attribute. The PA1 sequence end is summed at
CX2, and the initial state is a few fields over a zero word.

``make runs/place.png`` (``flow/picture.py``) wrote ``place.png`` beside this
record from this placement; it now shows that of run place-06.

4. Not checked
==============

Ideal clocks, no hold, no routing. Many parser paths sit just above zero,
so a later run can show a small negative slack.
