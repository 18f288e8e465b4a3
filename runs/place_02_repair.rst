..  ---------------------------------------------------------------
..  place_02_repair.rst   Placement with timing repair
..  ---------------------------------------------------------------

=====================================
Run place-02: timing-driven placement
=====================================

1. Run
======

The flow of commit e749b45 (timing-driven global placement, pre-placement
fanout buffering, a repair stage with a guard against rebuffer chains) ran on
a working copy of the RTL between commits 50514d3 and the per-field rework.
The repair stage runs ``repair_timing -setup`` on the worst 5% of end points
with 30 passes each.

2. Result
=========

The stage figures are given in the next table.

=============================  ==========  ============
Stage                          WNS (ns)    TNS (ns)
=============================  ==========  ============
place-01, no repair            -19.090     -27,607
After global placement         -2.358      -750.5
After repair, func             -1.657      -344.4
After repair, mbist            -1.657      -344.4
=============================  ==========  ============

After repair the design had 44,620 cells, 8,729 of them buffers, and
933,897 um2 of cells, 58.2% of the core with the macros. Of the -344.4 ns,
the parser held -308.8 ns, the task tracker -27.1 ns (worst -0.53 ns), the
context loop -7.9 ns (worst -0.83 ns) and the lookup -0.65 ns. The worst end
points ran from ``u_pdu_parser.p2_resync_reg`` to
``u_pdu_parser.body_q[278]_reg`` and its neighbours.

An uncapped ``repair_timing`` stayed near -1.64 ns for thousands of
iterations, so the cap costs nothing here. Removing rebuffer chains of more
than four buffers took out 25 buffers and lowered the repair's own TNS
estimate from -446.5 to -339.2 ns.

3. Diagnosis and fix
====================

The remaining violations are logic depth in the parser's PA2 stage (region
tracking, header capture and the CRC terms in one cycle), which repair
cannot recover. The parser, task tracker and context loop are reworked in
the RTL without new pipeline stages, because the context loop must return a
segment's state to the next segment of its stream within 7 cycles.

4. Not checked
==============

mbist is reported from the database repaired for func. No clock tree,
routing or hold analysis.
