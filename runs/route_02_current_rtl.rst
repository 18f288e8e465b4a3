..  ---------------------------------------------------------------
..  route_02_current_rtl.rst   Clock tree and global route, place-05
..  ---------------------------------------------------------------

=============================================
Run route-02: clock tree and global route
=============================================

1. Run
======

``make global_route`` (8 threads) on the placement of run place-05 (commit
476f6c1): clock tree, repair after the tree at the slow and fast corners, and
global route. The stages are those of commit a1bb4aa and are still in
development; this run is the first on the current RTL.

2. Result
=========

The slack at each step is given in the next table, in ns, for func with
placement parasitics up to the last row, which uses global-route parasitics.

======================  ==============  ==============  ==============
Step                    Slow setup      Slow hold       Fast hold
======================  ==============  ==============  ==============
Tree built              -1.898 / -112   -0.443 / -64    -0.349 / -69
Setup repair            -0.538 / -30    -0.443 / -64    -0.349 / -69
Hold repair, placed     -0.537 / -30    0.000           0.000
mbist, placed           -0.537 / -30    0.000           0.000
Global route            -0.919 / -115   -0.084 / -0.3   -0.131 / -2.8
======================  ==============  ==============  ==============

Register clock arrivals at the slow corner lie between 3.99 and 4.61 ns
after the root-gate branches (mean 4.14 ns); the enable registers beside the
root gates arrive at about 1.0 ns. All 15 macros are clocked 0.70 to 0.82 ns
ahead of the register mean. Global route left no overflow on any layer
(23.3% of all tracks in use), but 403 of 462 TopMetal1 guides lie over a
macro, on 358 nets.

3. Diagnosis and next fixes
===========================

- The 0.6 ns spread of register arrivals, against the ideal clocks of
  place-05, costs the setup slack after the tree; the parser's paths, which
  met with no margin at placement, are the first to fail.
- Global-route parasitics cost another 0.38 ns, so the placement stage needs
  margin before the tree.
- TopMetal1 over the stacks carries the outer macros' buses, which finding
  R9 forbids. Routing blockages on TopMetal1 over the stacks, with the
  capture registers placed in the 60 um gaps, are the next change.

4. Not checked
==============

Detailed routing, antennas, the shift mode and the typical-corner clock slew.
