..  ---------------------------------------------------------------
..  place_01_first_pass.rst   First placement of the full design
..  ---------------------------------------------------------------

====================================
Run place-01: first full placement
====================================

1. Run
======

The first run took the whole RTL through synthesis, floorplan, scan
replacement, power grid, global and detailed placement with ``make place``
(8 threads). The RTL was a working copy taken while the datapath was still
being written, before it was first committed, and the flow was the one of
commit f0e5f19. Placement was not timing driven and no timing repair ran.

2. Result
=========

The run reached detailed placement with a legal placement. The figures are
listed in the next table.

==================================  ========================
Figure                              Value
==================================  ========================
Synthesized cells (no buffers)      35,025, 708,978 um2
Die                                 2,484.96 x 1,666.98 um
Utilization at floorplan            53.0%
Buffers from repair_design          5,491
Worst setup slack, func and mbist   -19.090 ns
Total negative slack, func          -27,607 ns
==================================  ========================

The ten worst end points were all in the parser, from ``p2_first`` to
``body_q``. The worst path had about 55 cell stages, 23 of them
``sg13g2_buf_1`` fanout buffers, of which the following lines are typical::

    fanout2441/X (sg13g2_buf_1)    0.622    1.562 ^
    fanout2419/X (sg13g2_buf_1)    1.050    2.612 ^
    fanout2418/X (sg13g2_buf_1)    0.751    3.363 ^
    ...
    -19.090   slack (VIOLATED)

3. Diagnosis and fix
====================

Two causes add up. repair_design built the fanout trees of the parser's
control registers from the weakest buffer, and nothing resized them, so a
third of the path was buffer delay. The parser's PA2 stage also had about 40
logic levels, twice what 7.27 ns allows at the slow corner. The flow was
changed to timing-driven placement, pre-placement fanout buffering with
stronger buffers and a scripted repair stage (run place-02). The parser was
restructured in the RTL.

4. Not checked
==============

No clock tree, routing or hold analysis; ideal clocks.
