..  ---------------------------------------------------------------
..  route_01_first_tree.rst   First clock tree and global route
..  ---------------------------------------------------------------

==========================================
Run route-01: first clock tree and route
==========================================

1. Run
======

The clock tree, post-tree repair and global route scripts of commit a1bb4aa
ran once, by hand, on the repaired placement of run
place-02 (an older RTL than the current one). It was a trial of the scripts,
not a result for the design.

2. Result
=========

The stage figures at the slow corner are listed in the next table. Fast-corner
setup was met throughout.

===============================  ========  =======================  ==========  ==========
Stage                            Time      Setup WNS / TNS (ns)     Hold slow   Hold fast
===============================  ========  =======================  ==========  ==========
Clock tree, func                 63 s      -1.84 / -592             -0.21       -0.12
Repair and placement, func       172 s     -2.07 / -544             0           0
Repair and placement, mbist                -2.07 / -540             0           0
Global route, func               140 s     -2.59 / -809             -0.07       -0.08
===============================  ========  =======================  ==========  ==========

Register clock arrivals at the slow corner ran from 3.53 to 4.09 ns (mean
3.81 ns), and all 15 macros were clocked 0.69 to 0.80 ns ahead of the register
mean. Hold repair added 559 buffers. Global route ended with no overflow on
any layer, at 46% use of Metal2, 50% of Metal3 and 10% of TopMetal1.

3. Findings
===========

- 402 of 453 TopMetal1 guides lay over a macro, on 356 nets: the outer
  macros' buses crossed the stacks on TopMetal1, which finding R9 forbids.
  The global router counts enough tracks there, so only detailed routing
  would fail. Routing blockages on TopMetal1 over the stacks, with the
  capture registers placed in the 60 um gaps, are the next change.
- Synthesis had merged the six root gate enable registers into one. The
  register process now carries a keep attribute.
- ``constraints/bist_enable.sdc`` finds the BIST enable register by tracing
  from the macros' BIST_EN pins, and fails when the SDC is read a second
  time in one session, because the first reading's case analysis hides the
  register. The scripts lift the case analysis before reading it again.
- reg_clk was balanced to clk with about 2.7 ns of delay cells, which is
  unshared delay under on-chip variation.

4. Not checked
==============

Detailed routing, the clock-pin slew at the typical corner, and any check on
the current RTL.
