..  ---------------------------------------------------------------
..  scan_02_hop_bound.rst   Chain order with a hop bound
..  ---------------------------------------------------------------

==========================================
Run scan-02: chain order with a hop bound
==========================================

1. Run
======

``flow/scan_chains.tcl`` and the new ``flow/scan_reorder.tcl`` on the
globally placed database of signoff-03, at 3 threads in a scratch folder,
through the tree and ``post_cts`` with the tree script of commit e4ae914.
Commit 46e0e39 holds the result.

2. Findings
===========

The worst setup path of signoff-03 in func and mbist (-0.424 ns) ended on
``u_seg_ingress.line[0][748]_reg/SCD``. The SCD check does not depend on
``scan_en``, so every hop is timed at the full period. That hop is only
8.8 um long, but its SCD hung at the end of a string of 46 repair buffers
on a heavily loaded Q net. The snake across the macro gaps also made 61
hops over 150 um, up to 736 um, on the final layout.

On the signoff-03 layout and its extracted parasitics at the slow corner,
with ideal clocks, every hop up to 200 um kept at least 3.68 ns of setup
slack and every longer hop at least 1.72 ns. A long hop therefore costs
wire and hold buffers rather than setup.

3. Fix
======

- The flops of each gap form one stretch, entered from the band straight
  across the macros between and left towards the band. No hop runs from
  one gap into another, and no hop may exceed a bound (450 um here, raised
  to 600 um in signoff-04, see below).
- The six root-gate enable registers, which are clocked ahead of the leaf
  trees, are kept off both ends of every chain (review finding R10).
- A second stage after the tree keeps each chain's members, lockups and
  ends, orders the rest again on the legal places, and ties every SCD to
  its predecessor's Q net itself rather than to a repair buffer on it.
- The chain bound of the design plan is now 1,100 flops, a load of 44 us
  at 25 MHz, and the floorplan check traces every chain against it.

4. Result
=========

The next table gives the hop lengths (um, 8,184 hops).

=======================================  ========  ========  ============  ============
Database                                 Longest   99th pct  Over 150 um   Over 450 um
=======================================  ========  ========  ============  ============
signoff-03, global placement             732.5     97.1      51            2
signoff-03, final                        735.6     112.8     61            6
scan-02, stitched                        416.0     98.2      19            0
scan-02, after the tree and reorder      400.7     97.0      19            0
=======================================  ========  ========  ============  ============

At ``post_cts`` no SCD end point fails, against one at -2.26 ns in
signoff-03 at the same stage, and the worst setup is -0.31 ns on a D pin.
The shift simulation passes on a netlist written from the ``post_cts``
database (8 x 1,024 flops, 1,088 cycles). The floorplan check fails as it
should with the bound lowered to 1,000 and with a chain list in which one
flop was moved to the next chain.

In the first placement of the R2T change (signoff-04) an outer gap lay
454 um from the band, and the stage stopped on the 450 um bound. The bound
was raised to 600 um, which the 1.72 ns of slack at up to 736 um allows.
The scan-02 figures were not rerun at 600 um.
