..  ---------------------------------------------------------------
..  place_04_six_entries.rst   Placement at WB_ENTRIES 6
..  ---------------------------------------------------------------

====================================
Run place-04: six write-back entries
====================================

1. Run
======

Synthesis alone was run at each allowed value of ``WB_ENTRIES`` (scratch
runs of ``flow/synth.tcl`` with a parameter override), then ``make place`` at
6 on commit c8a484e.

2. Result
=========

The cell counts without buffers and ties are listed in the next table.

==========  =======  ==========
WB_ENTRIES  Cells    Area (um2)
==========  =======  ==========
3           28,646   594,000
4           28,599   614,000
5           29,471   637,000
6           30,351   660,000
==========  =======  ==========

At 6 entries the placed setup slack after repair was -0.752 ns in func
(TNS -86.2 ns, 189 end points) and mbist (TNS -86.0 ns). The worst path::

    u_context_loop.pa1_mode[0]_reg/Q   0.386
    place15699/X (sg13g2_buf_16)       0.545
    ...  (fanout tree, 7 buffers)      2.085
    ...  (state select and start logic)
    u_pdu_parser.p2_start[8]_reg/D     7.441
    -0.752   slack (VIOLATED)

3. Diagnosis and fix
====================

The PA1 state select chooses among six entries, the macros, the initial
state and the parser's own state, and its select register drives every bit
of the 352-bit state: 1.7 ns of the path is that register's fanout tree. The
select registers are duplicated by slice and the select is precomputed at
CX2 (run place-05).
