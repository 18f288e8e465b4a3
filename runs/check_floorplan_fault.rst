..  ---------------------------------------------------------------
..  check_floorplan_fault.rst   Floorplan check on bad databases
..  ---------------------------------------------------------------

=========================================
Floorplan check and flow checks, failing
=========================================

1. Run
======

``scripts/check_floorplan.tcl`` and the checks of ``make ci-flow`` were
each run once on a database or input made bad on purpose, in a scratch
folder, on the flow of commit f0e5f19. Nothing of these inputs is kept.

2. Result
=========

Each bad input and the message that failed the check are listed in the next
table.

==========================================  ==========================================================
Bad input                                   Message (exit 1)
==========================================  ==========================================================
Tag macro 0 turned to R180                  ``is R180, its stack wants R0`` and
                                            ``53 rows or cells in macro keep-outs``
Two macros overlapping                      ``macro placement: ... overlaps ...``
VDD pin of a cell disconnected              ``1 supply pins unconnected``
SDC without ``reg_clk``                     check_setup: ``165 unclocked register/latch pins``
SDC naming a port that does not exist       ``STA-0366 ... not found``, failed by the stage's log check
==========================================  ==========================================================

On the unaltered databases of run place-05 the same check prints
``check_floorplan: pass``.
