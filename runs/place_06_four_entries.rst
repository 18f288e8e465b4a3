..  ---------------------------------------------------------------
..  place_06_four_entries.rst   Placement at four entries
..  ---------------------------------------------------------------

======================================
Run place-06: back to four entries
======================================

1. Run
======

``make place`` (8 threads) and ``signoff run --only
lock,design,bench,coverage,mutants`` on commit 2addb89, with ``WB_ENTRIES``
at 4 and the one-hot state select of place-05.

2. Cause
========

At 6 entries two mutants survived every bench case, among them the new cases
that carry each part of a stream's state through the write-back window: one
changed the pick of buffer entry 4, the other took entry 4's first word from
a sixth entry that does not exist. Working the admission rule through shows
why: at a spacing of 2 cycles no more than four entries are ever held
(Magpie-PDR design plan, section 4.2), so entries 5 and 6 never hold a
stream. Setting the parameter to 6 to come near 32,000 cells added cells
that serve no function, so the parameter went back to 4 and the planned size
was corrected to 28,600 cells.

3. Result
=========

The figures at 4 entries are given in the next table.

=================================  ==============================================
Figure                             Value
=================================  ==============================================
Synthesized cells (no buffers)     28,582, 612,017 um2
Die                                2,428.80 x 1,629.18 um (core 2,408.64 x 1,606.50)
Utilization at floorplan           53.0%
After repair                       35,208 cells (6,624 buffers), 797,115 um2, 57.8%
Flops, behind a clock gate         8,144, 98.8%
Setup WNS / TNS, func              -0.017 / -0.017 ns, 1 end point
Setup WNS / TNS, mbist             -0.017 / -0.017 ns, 1 end point
Bench                              12 of 12 runs pass
Coverage                           99.76% of lines, 99.40% of branches
Mutants                            27 of 30 (all), 18 of 20 (control)
=================================  ==============================================

The one failing end point is ``u_pdu_parser.body_q[344]``, started by
``u_pdu_parser.p2_restart``; the next are +0.05 ns and better. The result is
within the 5% bound of -0.36 ns. The picture ``place.png`` beside this
record is of this placement.

4. Not checked
==============

Ideal clocks, no hold, no routing. The clock tree and global route of
route-02 have not been run again at 4 entries.
