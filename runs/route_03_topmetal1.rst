..  ---------------------------------------------------------------
..  route_03_topmetal1.rst   TopMetal1 over the macro stacks
..  ---------------------------------------------------------------

==================================================
Run route-03: TopMetal1 over the macro stacks
==================================================

1. Run
======

``make global_route`` (8 threads) on the working copy of commit e0e0f72
(place-06 RTL), in three steps: the committed clock tree and repair with the
new TopMetal1 limit at global route alone, then the gap placement added with
TopMetal1 closed over the macros, then the same placement with a tenth of the
tracks left. The tool lines that set the limit and the gap blockages are
the following.

::

    set_global_routing_region_adjustment {x1 y1 x2 y2} -layer TopMetal1 -adjustment 0.9
    odb::dbBlockage_create $block x1 y1 x2 y2 ; $blockage setSoft

2. Diagnosis
============

The guides of route-02 were sorted by the nets they join. Of the 358 nets
with TopMetal1 over a macro, 175 are of the kinds that the floorplan allows
there and 183 are not, as the next table lists.

==============================  ======  ========  ==========
Nets joining                    Nets    Guides    Allowed
==============================  ======  ========  ==========
The clock                       41      47        yes
The BIST broadcast              75      96        yes
Macro addresses                 59      65        yes
Macro data and enables          50      52        no
Logic only                      132     140       no
The tie-high cell               1       3         no
==============================  ======  ========  ==========

Every one of the 132 logic nets has a cell in a gap, and 32 of them start
at a capture register or a collar flop. The placer filled
the 60 um gaps between stacked macros with band logic (2,083 cells in the
gaps of the place-06 database after the tree, 815 of them buffers), and every net from a
gap to the band crossed the inner macro on TopMetal1.

3. Fix
======

``flow/global_place.tcl`` puts a soft placement blockage over each of the 9
gaps. After global placement the cells of each outer macro's ``g_macro``
scope (capture registers, collar flops), every cell that alone drives one of
its inputs, and the collar's compare logic fed only by those cells are moved
under the macro pins in the gap that the pins face (42 to 150 cells a gap).
Detailed placement spreads them, and buffers may still be legalized into the
gaps (1,166 cells in the gaps after repair, 688 of them buffers).

``flow/global_route.tcl`` lowers the TopMetal1 capacity over every macro
outside a 40 um lane above its clock pins, sorts the nets over a macro by
kind into its report, and reports mbist at global route as well.

4. Result
=========

The figures are given in the next table, beside those of route-02 (place-05
RTL, no limit). Slack is in ns (worst / total), setup at the slow corner and
hold at the slow and fast corners. The last column is the flow as it now
stands.

==========================  ===============  ===============  ===============  ===============
Figure                      route-02         Limit only       Closed, gaps     Tenth, gaps
==========================  ===============  ===============  ===============  ===============
TopMetal1 adjustment        none             1.0              1.0              0.9
Tree, func setup            -1.898 / -112    -1.361 / -85.0   -1.419 / -102.0  -1.419 / -102.0
Tree, func hold             -0.443 / -0.349  -0.459 / -0.289  -0.316 / -0.306  -0.316 / -0.306
Placed, func setup          -0.537 / -30.0   -0.357 / -9.48   -0.297 / -12.51  -0.297 / -12.51
Placed, mbist setup         -0.537 / -29.5   -0.357 / -9.51   -0.297 / -12.54  -0.297 / -12.54
Overflow, total             0                319              570              0
Overflow, M2/M3/M4/M5/TM1   0                9/0/253/4/53     28/2/475/13/52   0
TopMetal1 use               8.96%            4.12%            4.84%            6.75%
TopMetal1 over a macro      403 on 358 nets  202 on 127 nets  215 on 139 nets  239 on 190 nets
Route, func setup           -0.919 / -115.5  -3.016 / -277.7  -4.180 / -313.9  -3.180 / -99.0
Route, func hold            -0.084 / -0.131  -0.667 / -0.447  -0.567 / -0.537  -0.143 / -0.133
Route, mbist setup          not reported     not reported     -4.180 / -309.1  -3.180 / -97.8
Route, mbist hold           not reported     not reported     -0.255 / -0.537  -0.121 / -0.157
==========================  ===============  ===============  ===============  ===============

Hold repair after the tree left zero hold slack at both corners in every
run (956 hold buffers with the gap placement). With TopMetal1 closed, the
TopMetal1 left over the macros is all overflow: FastRoute did not take those
nets round the stacks within 50 iterations and left them over the inner
north macros on Metal4 and TopMetal1, where no capacity is left.

With a tenth of the tracks left, global route passes with no overflow in 239
s. The 190 nets over a macro are 21 clock, 29 BIST broadcast, 8 address, 4
macro data, 2 tie and 126 logic nets. Most of the logic lies over the west
column's inner north macro (``tag0``), which has no channel to its west.
Setup at global route is 3.18 ns short at its worst, against 0.30 ns at
placement, while the total is 99 ns against 115 ns in route-02, so a few
long paths round the stacks fail. Those paths were not traced in this run.
The congestion picture is ``build/flow/congestion.png``.

5. Not checked
==============

Detailed routing, antennas and the shift mode were not run. The congestion
picture was drawn only for the passing route. FastRoute has no layer range
for a single signal net, so the limit applies to the clock, the BIST
broadcast and the addresses as well as to the buses. The tie-high net
(7,638 pins on one cell) was left as it is.
