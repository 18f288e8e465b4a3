..  ---------------------------------------------------------------
..  integration.rst   Magpie-PDR chip-level integration notes
..  ---------------------------------------------------------------

============================
Magpie-PDR integration notes
============================

1. Block
========

``magpie_pdr`` is a flat hardened block in IHP SG13G2, 2,430.72 x 1,629.18 um
(3.960 mm2), with 15 SRAM macros inside. It sits between the TCP segment
classifier, which abuts its west edge, and the capture store manager, which
is across the die to the east. Its ports and behaviour are given in the
Magpie-PDR interface datasheet, and its design in the Magpie-PDR design
plan. Signals and supplies inside the block use Metal1 to TopMetal1. On
TopMetal2 the block carries only fill, outside the lanes that it keeps free
for the chip's trunks (section 4.1).

Figures in these notes name the run that made them. The outline, pins and
supply pads have been fixed since the RTL freeze and do not change.

2. Clocks
=========

The chip supplies the two clocks in the next table. ``reg_clk`` is divided
from ``clk`` outside the block, with each rising edge of ``reg_clk`` on a
rising edge of ``clk``. Both clocks run whenever either reset is applied or
released.

===========  ===========  =========================================================
Port         Period       Source
===========  ===========  =========================================================
``clk``      7.27 ns      chip core clock, 137.5 MHz
``reg_clk``  14.54 ns     ``clk`` divided by two at chip level
both         40 ns        tester clock in scan shift (25 MHz)
===========  ===========  =========================================================

The block times every transfer between ``clk`` and ``reg_clk`` as a
synchronous path, with no synchronizer between them. The skew between the rising
edges at the ``clk`` and ``reg_clk`` ports must therefore stay within 0.1 ns
at every corner and in every mode, counting the divider and both trees of the
chip. In the functional and BIST modes the block's constraints add the
0.1 ns to the setup and hold uncertainty of every path between the two
clocks, since a source latency on a generated clock would replace the latency
measured through the tree. In shift, where ``reg_clk`` is a clock of its own,
they apply it as a source latency of -0.1 to +0.1 ns. The bound is not checked
inside the block and must be checked at chip level.

The chip's tree must balance to the block's insertion delay, which the next
table gives from the ``clk`` and ``reg_clk`` ports to the register clock
pins (release 1.4, run signoff-22, extracted parasitics, func). Each pin
counts midway between its early and late arrival. The minimum of ``clk`` is
at the registers behind no clock gate, among them the enable registers of
the root clock gates, which are clocked ahead of the gates.

=======  =====================================  =====================================
Corner   ``clk`` min / mean / max (ns)          ``reg_clk`` min / mean / max (ns)
=======  =====================================  =====================================
slow     0.558 / 2.705 / 3.293                  2.350 / 2.474 / 2.622
typical  0.367 / 1.713 / 2.111                  1.476 / 1.556 / 1.645
fast     0.255 / 1.146 / 1.460                  1.003 / 1.056 / 1.100
=======  =====================================  =====================================

Of the mean at slow, 0.736 ns is the trunk from the ``clk`` port to the
root clock gates, 0.372 ns the gates and their head buffers, 0.563 ns
the branch balance, 0.311 ns the inner gates and their feed buffers, and
0.723 ns the leaf trees. Release 1.3 (run signoff-21) gave ``clk`` 0.559 /
2.707 / 3.301 ns and ``reg_clk`` 2.364 / 2.500 / 2.624 ns at slow, and
release 1.2 (run signoff-13) ``clk`` 1.199 / 4.119 / 4.705 ns; a chip tree
balanced to release 1.2's figures must be balanced again to these.

3. Resets
=========

Both resets are active low and may be asserted and released at any time.
Each is synchronized inside the block on its own clock, for assertion as well
as release, so the chip needs no synchronizer. Each must be held for at least
the length in the next table, which covers a missed first edge, the two
synchronizer stages and one edge of margin.

=============  ======================  =========  ===========================================
Reset          Minimum length          In ns      Domain
=============  ======================  =========  ===========================================
``rst_n``      4 ``clk`` cycles        29.1       core: pipeline, FIFO, counters, BIST
``reg_rst_n``  4 ``reg_clk`` cycles    58.2       registers: AXI4-Lite slave, configuration
=============  ======================  =========  ===========================================

A reset of one domain alone is allowed, and its effect is given in the
interface datasheet (section 3.2). After ``rst_n`` the block keeps
``s_axis_tready`` low until its initialization sweep ends. In ``test_mode``
each reset port drives the block's flops directly, so the tester must hold
both resets high during shift.

4. Supply
=========

The block has one supply rail pair, VDD and VSS. Its only supply pins are
30 x 30 um TopMetal1 pads, one for each rail at five tap sites. The next
table gives their lower left corners in the block's coordinates. The chip's
TopMetal2 trunks cross the block over these sites and connect down to each
pad.

=========  ========  ==================  ==================  ============
Tap site   Edge      VDD x (um)          VSS x (um)          y (um)
=========  ========  ==================  ==================  ============
north_1    north     390.12              430.63              1,599.18
north_2    north     1,200.36            1,240.87            1,599.18
north_3    north     2,010.60            2,051.11            1,599.18
south_1    south     795.24              835.75              0.00
south_2    south     1,605.48            1,645.99            0.00
=========  ========  ==================  ==================  ============

The block's own static drop is held to 1.6% of the supply per rail at its
full-load power, measured from these pads, which is 2% at 1.25 times that
power. Full load is the one-beat phase of the workload run: minimum-size
segments over all 256 streams with both digests on. The drop in the chip's
trunks up to the pads adds to it, so the chip's budget must allow for both.
The next table gives the power figures at the typical corner and the drop
that the block takes of the budget.

=================================  ======================  ==========================================
Item                               Value                   Source
=================================  ======================  ==========================================
Full-load power                    78.4 mW                 sign-off's power check, run signoff-34
Static IR drop at that power       1.04% (12.4 mV)         sign-off's IR check, run signoff-34
Current a tap site at 1.25 times   about 16.3 mA           full-load power over five sites at 1.2 V
Idle power                         4.6% of full load       own power check, run signoff-34
BIST power                         about 72 mW (estimate)  kit energies, see below
=================================  ======================  ==========================================

BIST power is an estimate and has not been measured. March C- makes ten
accesses of each word, half of them writes, one a cycle on every macro at
137.5 MHz. At the kit's typical energies the macros then draw about 69 mW,
1.3 times their draw under the workload (design plan, section 7.1), and the
collars and the controller add a few mW. This lies below 1.25 times the
full-load power, on which the grid's drop limit is set.

4.1 TopMetal2 lanes
-------------------

The block keeps one lane on TopMetal2 free for the chip's trunks over each
tap site. A lane spans the block's full height (y = 0 to 1,629.18 um) and
runs from 10 um west of the site's VDD pad to 10 um east of its VSS pad, so
each is 90.51 um wide. The lanes are listed in the next table in the block's
coordinates. The flow reads them from its lane list, ``flow/trunk_lanes.txt``.

=========  ============  ============  ===============
Lane       x min (um)    x max (um)    Tap site
=========  ============  ============  ===============
north_1    380.12        470.63        north, 1/6
south_1    785.24        875.75        south, 1/3
north_2    1,190.36      1,280.87      north, 1/2
south_2    1,595.48      1,685.99      south, 2/3
north_3    2,000.60      2,091.11      north, 5/6
=========  ============  ============  ===============

No signal or supply shape of the block is on TopMetal2. Outside the lanes
the block carries TopMetal2 fill (134/22) in 5 x 10 um rectangles 3.05 um apart,
which stays 5 um from every lane edge. The 5 um is the kit's TM2.bR spacing
(5 um between TopMetal2 lines where one is wider than 5 um and they run side
by side for over 50 um), so a trunk of any width may fill its lane up to the
lane's edges. It also covers TM2Fil.c (3 um from fill to TopMetal2). The
chip must keep all of its TopMetal2 over the block inside the lanes, and
connect to the pads from there.

The fill alone gives the block 36.5% TopMetal2 density against the kit's
25% minimum (TM2.c), with no trunk counted. This figure comes from the fill
of runs signoff-13, signoff-19, signoff-21 and signoff-22, which give the same.

5. Pins
=======

The signal pins are placed by interface as in the next table, in the
block's coordinates. Each pin is 0.72 um deep at the block's edge, and the
LEF gives every pin's exact place.

===================================================  =====  =========  ====================================
Ports                                                Side   Layer      Place (um)
===================================================  =====  =========  ====================================
``s_axis_tvalid``, ``s_axis_tuser[130:0]``,          west   Metal3     y = 727.0 to 899.2, in the logic
``s_axis_tready``, ``s_axis_tlast``,                                   band
``s_axis_tkeep[7:0]``, ``s_axis_tdata[63:0]``
``m_axis_tdata[127:0]``, ``m_axis_tvalid``,          east   Metal3     y = 362.5 to 865.6
``m_axis_tready``
``scan_out[7:0]``, ``scan_in[7:0]``                  south  Metal2     x = 805.0 to 819.4, west column
                                                                       channel
``clk``, ``test_mode``, ``scan_en``, ``rst_n``,      south  Metal2     x = 889.4 to 894.2, west column
``reg_rst_n``, ``reg_clk``                                             channel
``s_axil_*``, ``irq``                                south  Metal2,    x = 1,618.1 to 1,707.4, east column
                                                            Metal4     channel (13 read-data pins on
                                                                       Metal4)
===================================================  =====  =========  ====================================

6. Hand-off views
=================

The block is handed over with the views in the next table. ``make handoff``
builds them from the routed and filled database (``final.odb``) and the GDS
of the project's flow, and then reads each back with the tool that consumes
it. The target fails on any error of a build or a read-back. The figures in
this section come from ``make handoff`` on the database of run signoff-22,
the run of release 1.4, which built every view and read each back, and all
nine model comparisons pass (largest difference 0.433 ns). Figures that
come from an earlier run name it.

==============  ===============================  ===========================================  ==========================================
View            Files                            Source                                       Read back by
==============  ===============================  ===========================================  ==========================================
GDS             ``magpie_pdr.gds``               the filled GDS that sign-off read            KLayout
LEF             ``magpie_pdr.lef``               ``write_abstract_lef``, then antenna data    OpenROAD (``read_lef`` and a placed top
                                                 and the TopMetal2 obstruction                in DEF)
Liberty         ``magpie_pdr_MODE_CORNER.lib``,  ``write_timing_model``, one session for      OpenSTA, in a top with the port budgets
                and the same under ``early/``    each mode and corner; the early copy
                                                 moves the clock-to-output tables
SDC             ``magpie_pdr_MODE_CORNER.sdc``   written in the same session as the Liberty   OpenSTA, in the same top
Netlist         ``magpie_pdr.v``,                ``write_verilog``                            OpenROAD (``link_design``) and Yosys
                ``magpie_pdr_physical.v``,                                                    (``hierarchy -check``)
                ``magpie_pdr_lvs.v``
SPEF            ``magpie_pdr_CORNER.spef``       OpenRCX on the final database                OpenSTA (``read_spef``)
Spare-cell map  ``magpie_pdr_spares.txt``        the database's ``spare_NN_ROLE`` cells       a parser of the table
==============  ===============================  ===========================================  ==========================================

MODE is func, mbist or shift, and CORNER is slow (slow_1p08V_125C), typ
(typ_1p20V_25C) or fast (fast_1p32V_m40C, with the SRAMs' fast_1p32V_m55C
views).

6.1 Layout and abstract
-----------------------

The GDS is the flow's own ``final.gds``. The kit's standard cell and SRAM
layouts are merged into it when the DEF is streamed out, so the chip
references no cell by name alone. KLayout finds a single top cell, 15 SRAMs
(13 RM_IHPSG13_2P_256x32 and 2 RM_IHPSG13_1P_256x64) with layout, and no
empty cell among those that the top places. Eight empty cells lie inside the
kit's SRAM layouts, where the kit ships them so. The read-back lists every
layer and datatype with its shape count.

The abstract is 2,430.72 x 1,629.18 um and holds 465 signal pins on Metal2
to Metal4 and the two supply pins, each with five 30 x 30 um TopMetal1 pads
at the tap sites of section 4. Metal1 to TopMetal1 are obstructed over the
whole block. TopMetal2 is obstructed outside the five trunk lanes, because
the block's TopMetal2 fill occupies the rest. The chip's TopMetal2 may
therefore run only inside the lanes.

Every signal pin carries ANTENNAGATEAREA and ANTENNADIFFAREA. The gate area
is the sum over the input pins on the pin's net inside the block, and the
diffusion area the sum over the output and antenna-diode pins on that net,
both from the kit's LEF values in the routed database. The 27 inputs that
nothing inside reads (for example ``s_axil_araddr[1:0]``) have a gate area
of 0. OpenROAD reads the abstract, finds its size, pins, pads, obstructions
and antenna data as stated here, and places it in a test top whose DEF it
writes and reads again.

6.2 Timing models and constraints
---------------------------------

Each Liberty file is written in a session with its own corner and mode
alone, because with several corners loaded the fast view takes the slow
corner's clock to output and would hide hold failures at the top. The
session reads the SPEF of its corner and a copy of the block's constraints
without ``set_driving_cell``, since the driving cell of the clock port would
otherwise be counted into every arc. It also removes the clocks' source
latency, which the chip's constraints set again at the top. With it, the
shift views counted the 0.1 ns lead and trail of ``reg_clk`` twice, and on
signoff-21's database the shift model at fast read a hold of -0.014 ns at
``scan_out[4]``, where the block reads +0.133 ns. OpenSTA's model writer sets the
derates, port delays and port loads of the constraints aside while it
measures, so the models hold delays without the block's 5% derates, and the
chip's own derates apply to their arcs.

The writer gives each output one clock-to-output table, taken from the
latest path to it, which a hold check at the top would read as the
earliest. Each session therefore also writes an early model,
``early/magpie_pdr_MODE_CORNER.lib`` (library
``magpie_pdr_MODE_CORNER_early``): the same file, with each output's
clock-to-output tables moved by the earliest arrival at that output less
the latest, rise and fall apart, both measured in the session as the writer
measures (no derates, port loads or input delays). The chip reads the late
model for max analysis and the early one for min analysis
(``read_liberty -max`` and ``read_liberty -min``). The session's listing
``logs/liberty_MODE_CORNER_early.txt`` gives each move. ``s_axis_tready``
moves most, by 1.66 ns (rise) and 1.90 ns (fall) at slow on signoff-13's
database, since its shortest path is much shorter than its longest; every
other output moves by 0.09 ns or less there.

The mbist models are written like the others, and they give the same arc
at every port as the func models, because the BIST enable selects only the
macros' ports inside the block. Sign-off's own port slacks of the two modes
are equal too. The chip may therefore time mbist from either model.

The SDC of each mode and corner holds the block's clocks at its pins, their
uncertainty, the case analysis of ``test_mode`` and ``scan_en`` (and in
shift of both resets, which the tester holds high), the port budgets and the
reset bounds. The block's budgets count from the clock at
the register nearest its mean arrival, which OpenSTA takes late on max paths
and early on min paths. The SDC states both arrivals and adds them to every
input and output delay, so that each delay counts from the clock at the
block's pin. The chip's own latency to that pin adds to them. It sets
propagated clocks, since OpenSTA leaves out the model's internal clock tree
delay for an ideal clock.

The models are checked in OpenSTA in a top that holds the model alone, with
its ports wired to the block's pins, the SDC of that mode and corner, and
the drivers and loads of the specification. The clock ports are left ideal
at the pins. Each port's worst setup and hold slack is compared with that
of the flat block, timed on sign-off's parasitics with the committed
constraints. The check fails when a port is timed on one side only, when
a slack differs by more than 0.6 ns, or when the model reads a slack below
zero where the block does not. The next table gives the difference,
model minus block, over every timed port apart from the resets.

==========  ==============================  ========================================
View        Setup, ns                       Hold, ns
==========  ==============================  ========================================
func slow   +0.11 to +0.43                  +0.10 to +0.23 (``scan_in[3]``)
func typ    +0.08 to +0.26                  +0.07 to +0.14
func fast   +0.06 to +0.16                  +0.06 to +0.10
shift slow  +0.11 to +0.43                  +0.10 to +0.23
shift typ   +0.08 to +0.26                  +0.07 to +0.14
shift fast  +0.06 to +0.16                  +0.06 to +0.10
==========  ==============================  ========================================

The figures are those of signoff-22's database, release 1.4. The mbist
views give the figures of func, and since the models no longer hold the
source latency of ``reg_clk`` the shift views give them too. All nine
comparisons pass: no port differs by more than 0.6 ns, the largest being
0.43 ns in setup at ``s_axil_araddr[3]`` (slow), and no model reads a
slack below zero. The model is optimistic at every port, so the top must
keep the block's own hold margin at the ports, not the model's. In shift
at fast the block reads +0.035 ns at ``s_axil_wdata[4]`` and the model
+0.100 ns. On signoff-13's database, before the source latency was
removed, the shift views were pessimistic at some ports by up to 0.10 ns
(``scan_out[4]``). With the late model alone for min analysis, as in
release 1.0, the hold of ``s_axis_tready`` was 2.08 ns optimistic at slow
(signoff-06's database), and the early model removes that. Two causes of
the differences that remain are known.

- Setup and hold constraints are scalars, taken at the ideal input slew of
  the session, so the slew of the specification's ``sg13g2_buf_4`` into a
  loaded input is not counted (the 0.43 ns on ``s_axil_araddr[3]``).
- The block's own figures count the derate between the late reference
  register and the early capturing register, which the model's single
  clock tree delay does not carry.

In func and mbist the resets carry a bound of 7.27 ns without clock latency,
which no model arc can hold. They are compared but held to no limit. In
shift the tester holds them high, and the shift constraints set them
constant, so no shift view times them.

6.3 Netlists and parasitics
---------------------------

The next table lists the three netlists and what each holds.

=========================  ================  ===========================================
File                       Instances         Content
=========================  ================  ===========================================
``magpie_pdr.v``           46,388            logic, scan, clock tree, ties and spares
``magpie_pdr_physical.v``  173,427           the above with 127,039 fill, decap and
                                             antenna-diode cells (IHP needs no taps)
``magpie_pdr_lvs.v``       173,427           the above with VDD and VSS pins on the
                                             block and on every cell, for LVS at chip
                                             level
=========================  ================  ===========================================

OpenROAD links each against the kit's LEFs, and Yosys against cell stubs
made from the same LEFs, with equal instance counts. The netlist without
physical cells is the one that the gate-level checks simulate.

The SPEF is extracted by OpenRCX with the platform's rules and the kit's
via resistances, in the way that sign-off extracts. The slow and fast files
scale the capacitance of the typical extraction by 1.12 and 0.88 in their
headers, as sign-off's parasitics do, and keep the same resistance. For
signoff-03 the three files were those of sign-off, byte for byte apart from
the date; that comparison was not made again for signoff-13. OpenSTA reads each onto the physical netlist, and every driver of
a loaded net has parasitics. The 1,584 drivers without parasitics have no
load (unread ports and unused outputs such as those of the spare cells).

6.4 Spare cells
---------------

Each spare group holds three gates, a mux, two scan flops and three tie
cells. Every spare input is tied, the flops' RESET_B high and every other
input low. The map gives one line for each cell with its group, the box
around the group, its master, its place and the tie of each input, so that a
metal-only change can be scripted from it. Groups are found by their names
(``spare_NN_ROLE``), not by their places. Each group stands in two rows of
about 27 um, and every standard cell lies within 200 um of the farthest
gate, mux or flop of a whole group. Release 1.7 (run signoff-34) has 79
groups of 711 cells, and its farthest cell lies 176.1 um from a whole group
by that measure (the layout check). The map's header gives each cell's
distance to the nearest group's box instead, which is shorter and is not
judged.

Each line also gives the cell's state, free or used. A gate or flop is used
once an input leaves its tie cell or its output drives a load, as after an
ECO, and its input_ties then list only the inputs still tied. A second
header line gives the reach of the free cells: the farthest distance from a
standard cell to a group that still holds a free cell of each kind (nand,
nor, inverter, mux, flop), and the number of cell and kind pairs beyond
200 um, each listed at the end of the map.

7. Scan
=======

Every flop is a scan flop on one of 8 chains between ``scan_in[7:0]`` and
``scan_out[7:0]``. The chains are stitched by placement and hold 1,024 or
1,025 flops (8,193 in all, run signoff-13), within the bound of 1,100 flops of
the design plan. Two lockup latches (``scan_lockup_*``) sit where a chain
passes from ``reg_clk`` to ``clk`` flops. The macros are not scanned, and
their capture registers are. The chain list with every flop in order is
written by the flow beside the database.

Shift runs at 25 MHz (40 ns) on both clocks with all 8 chains at once, so a
pattern loads in 41.0 us. The ports in each mode must be driven as in the
next table.

========  =============  ===========  ==================================================
Mode      ``test_mode``  ``scan_en``  Notes
========  =============  ===========  ==================================================
func      0              0            functional use
mbist     0              0            BIST through AXI4-Lite (section 8)
shift     1              1            clocks at 40 ns, resets held high by the tester
capture   1              0            one clock edge between loads, at 40 ns
========  =============  ===========  ==================================================

``test_mode`` is static in each mode. It routes both reset ports around
their synchronizers, so the tester controls the flops' resets directly and
must hold both high while shifting. ``scan_en`` opens every clock gate. In
func and mbist the scan ports carry half of the core period each way (3.6
ns), since the first and last flop of each chain are timed there although
the chains are idle.

8. Memory BIST
==============

The 15 macros are tested at speed by March C- through the registers in the
next table (interface datasheet, section 7.3).

===========  ======  ==========================================================
Register     Offset  Use
===========  ======  ==========================================================
BIST_CTRL    0x020   bit 0 START, bit 1 INJECT, bits 7:4 INJECT_MACRO
BIST_DONE    0x024   one bit a macro, set at the end of a run
BIST_FAIL    0x028   one bit a macro, set for a macro whose compare failed
STATUS       0x00C   bit 0 CORE_READY, bit 1 BIST_BUSY
IRQ_STATUS   0x010   bit 0 BIST_DONE, write 1 to clear
===========  ======  ==========================================================

A run is started by writing START. Admission stops after the segment in
progress, the pipeline drains, and the run takes all 15 macros at once.
BIST_DONE and BIST_FAIL answer SLVERR during the 256-cycle sweep that starts
with IRQ_STATUS.BIST_DONE. Read them once STATUS.CORE_READY is 1: BIST_DONE
must then read 0x7FFF and BIST_FAIL 0, and every stream and task is invalid.
INJECT with INJECT_MACRO makes that macro alone fail, which checks the path
to BIST_FAIL. The bench case ``test=mbist`` runs this
procedure with no fault and with a fault on each macro in turn, on the RTL
and on the final netlist (run signoff-13, passes).

9. Timing at the top
====================

The block's budgets count from the mean clock arrival at its registers. The
top must meet the budgets in the next table with the block's Liberty, at the
slow corner for setup and at the slow and fast corners for hold.

============================  ==========  ============================  =================================
Ports                         Clock       Outside the block             Reason
============================  ==========  ============================  =================================
``s_axis_*`` inputs           clk         2.9 ns                        classifier abuts the west edge
``s_axis_tready``             clk         3.6 ns                        back to the classifier
``m_axis_*``                  clk         2.9 ns in, 3.6 ns out         store manager across the die
``s_axil_*``, ``irq``         reg_clk     6.5 ns each way               control on the south edge
every port in shift           40 ns       12 ns                         tester
============================  ==========  ============================  =================================

The top must also time the following.

- The skew between the ``clk`` and ``reg_clk`` ports (section 2).
- The chip's clock tree to the block's ports, allowing for the insertion
  delay that the block's Liberty gives.

In func and mbist the resets are asynchronous to the block and need only
their minimum lengths, and ``test_mode`` is static.

The abstract carries antenna gate and diffusion areas for every signal pin
(section 6.1), so the chip's router can judge the nets that cross the
block's edge.

10. Release 1.5
===============

Release 1.5 is a metal-only ECO of release 1.4 (the ECO plan). It reuses
release 1.4's base layers and the masks of Via4, Metal5, TopVia1 and
TopMetal1, and differs from it on Metal1 to Metal4 and Via1 to Via3 only.
Its outline, pins, pin order, clock tree, placement and supply grid are
release 1.4's, so its abstract, the pin positions and the supply pads are
unchanged, and a top built for release 1.4 takes release 1.5 in place.

The one functional change is that the vendor-specific opcodes no longer set
the OPCODE descriptor flag or count in OPCODE_ERRORS (interface datasheet,
section 5.3). No register or port is added, so software cannot tell the two
releases apart by a register read. The scan chains and their order are
those of release 1.4, since the patch uses only combinational spare gates.

Net names stay those of release 1.4. The net
``u_pdu_parser.descriptor_flags[7]`` now carries the flag before the
vendor-opcode term, and ``eco_opcode_flag`` the flag that the descriptor
register takes. The five spare gates used are marked ``used`` in the
spare-cell map (section 6.4).

``make handoff-eco`` builds release 1.5's views in ``build/eco/handoff`` the
same way, and in run signoff-23 all nine model comparisons pass (largest
difference 0.433 ns, as for release 1.4). The abstract's 467 pins and its
obstructions equal release 1.4's, listed in another order. Each Liberty
view also lists VDD and VSS as input pins of zero capacitance, because the
ECO's database, read from its spliced DEF, does not mark the supply
terminals special, and its cell area attribute reads 3,645,486.75 um2
against 3,647,851 um2. Timing table values differ from release 1.4's by
at most 0.13 ps. A top that reads release 1.5's Liberty should leave the
two supply pins unconnected in its timing netlist or drop them from the
view.

11. Release 1.6
===============

Release 1.6 (commit d99d976, run signoff-33) is a full rebuild of release
1.5 for lower power and area. It keeps the outline, the pins and their
places, the supply pads and the macro placement, and its hand-off abstract equals release 1.5's pin by pin
(``make compare-abstract`` on signoff-33's hand-off against release
1.5's: 467 pins with 475 shapes, the same size and obstructions), so a top built for release 1.5 takes it in place once
the top's timing is run again on its views. Its function is release 1.5's,
with two changes in the memory traffic that software cannot see: ``ctx7``
takes no functional access, and a sequence word is written back only when
its segment set it (design plan, section 4.1). The figures of sections 2 to
9 name the runs of releases 1.4 and 1.5 that made them; release 1.6's are
these:

- workload power 66.44 mW against 72.38 mW, the average of the whole
  workload run;
- mean ``clk`` insertion delay at slow 2.707 ns (release 1.5: 2.705 ns),
  1.712 ns at typical and 1.144 ns at fast, and mean ``reg_clk`` 2.435,
  1.535 and 1.044 ns (``make insertion-delay`` on signoff-33);
- port skew 0.235 ns for ``clk`` and 0.213 ns for ``reg_clk`` at slow;
- setup +0.014 ns and hold +0.050 ns inside the block, against +0.073 and
  +0.035 ns in release 1.5, so the block leaves less setup margin at its
  ports' registers than before;
- the nine model comparisons of ``make handoff``, all passed, the largest
  difference 0.440 ns at ``s_axil_araddr[3]`` (signoff-33).

The scan chains keep their ports, hold 1,025 flops each and one 1,026 (the
eight new registers of the sequence writes), and their order follows the
clock leaves. The spare groups are new, since the base layers are: 54
groups with 486 cells. Measured to the farthest gate, mux or flop of a
whole group, 17 buffers at the south edge lie beyond 200 um (230.3 um at
most, on a rebuild of its flow to detailed routing). At full load release
1.6 draws 77.1 mW at typical (own power check, run signoff-33), about
16.1 mA a tap site at 1.25 times that power.

12. Release 1.7
===============

Release 1.7 (commit 48f4871, run signoff-34) is a full rebuild of release
1.6 with four function faults mended, and it is the release to integrate.
It keeps the outline, the pins and their places, the supply pads and the
macro placement, from the same floorplan, pin and constraint scripts, so a
top built for release 1.6 is expected to take it in place once the top's
timing is run again on its views. Its abstract was not compared with
release 1.6's, whose hand-off was not rebuilt. Its function differs from release 1.6's
in four rules of the interface datasheet: a connection to itself keeps one
tag entry (section 4.2), an Asynchronous Message advances StatSN and a
closed command window flags every command (section 5.4), and a core reset
during a BIST run keeps the guard cycles at the macros (section 7.3). No
register or port changes. Its figures are these:

- full-load power 78.4 mW and static drop 1.04% (section 4);
- mean ``clk`` insertion delay 2.757 ns at slow, 1.745 ns at typical and
  1.167 ns at fast, and mean ``reg_clk`` 2.480, 1.554 and 1.050 ns
  (sign-off's clock arrival figures);
- port skew 0.436 ns for ``clk`` at slow, with no port register beyond
  300 ps of the clock mean;
- setup +0.002 ns and hold +0.037 ns inside the block, against +0.014 and
  +0.050 ns in release 1.6, so the block leaves less margin at its ports'
  registers than before;
- the model comparisons of ``make handoff``, all passed, the largest
  difference 0.491 ns at ``s_axil_araddr[3]`` (shift, slow, setup).

The scan chains keep their ports and hold 1,025 flops each, 8,200 in all,
in an order that follows the clock leaves. The spare groups are new: 79
groups of 711 cells (section 6.4, ``build/handoff/magpie_pdr_spares.txt``).
