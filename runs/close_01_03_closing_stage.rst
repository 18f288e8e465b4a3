..  ---------------------------------------------------------------
..  close_01_03_closing_stage.rst   Closing stage on signoff-17's ECO database
..  ---------------------------------------------------------------

==================================================================
Runs close-01 to close-03: the closing stage on signoff-17's block
==================================================================

1. Runs
=======

signoff-17 failed sign-off on setup (-0.021 ns at three endpoints) and on the
clock slew of three register clock pins (160.7 ps at typical). These runs
tried the closing stage (``flow/close.tcl``, section 10.5 of the plan) by
hand on signoff-17's ``eco.odb``, each in a scratch folder, with the stage's
script from the commit named. Their figures come from the stage's report
and, where named, from analysis sessions described in section 3.

==========  ========  ===========================================================
Run         Commit    How it ran
==========  ========  ===========================================================
close-01    07b3c1a   The stage's first version at 8 threads. The script was
                      edited while it ran; after its report it stopped with
                      "Ambiguous command name t", which the version of 8d4c135
                      does not give on the same database (section 4)
close-02    8d4c135   As committed for signoff-18, at 8 threads
close-03    f963723   As committed for signoff-19 (eight paths an endpoint, 60
                      drivers and three editing rounds), at 4 threads beside
                      two full runs
==========  ========  ===========================================================

2. What the stage found and did
===============================

Round 0 read signoff-17's ECO database exactly as the ECO stage's last
round had (setup -0.183 ns, TNS -1.208 ns on the stage's own extraction),
and the typical-corner session read 161.7 ps at the three register clock
pins of ``g_macro[10]``, against sign-off's 160.7 ps.

- Nine buffers of the clock tree drove no pin (for instance
  ``clkbuf_4_10__f__18065_``). Their output nets have no load, and the
  three nets that ``make clock-report`` named when it stopped on nine clock
  nets without parasitics in signoff-17 are among them. Round 0 took them
  out.
- The three clock pins moved onto ``clk_close_0``, which legalization put
  7.6 um from their centre. The worst register clock slew at typical went to
  107.7 ps and stayed there.
- All three failing endpoints lay behind ``_21248_`` (``sg13g2_nand3_1``),
  which drives 107.7 fF at a slew of 1.45 ns. The kit has no larger NAND3,
  and the ECO stage's resizer gave up rebuffering it on each pass (RSZ-0075).
  The closing stage put an ``sg13g2_buf_8`` beside it.
- In close-01 the stage skipped the launching registers' outputs, since the
  timer names a register path's startpoint by its output pin. After its
  edits the worst path started at
  ``u_context_loop.g_macro[3].u_sram.rd_data[8]_reg/Q``, which drives 371.8 fF
  over 374 um to ``_21219_``. Commit 8d4c135 judges that pin too.
- In close-01 sizing a buffer up loaded its input net: the capacitance of
  ``u_context_loop.g_macro[10].u_sram.rd_done_reg/Q`` went from 295.3 to
  301.5 fF, one capacitance miss on the stage's extraction. Commit 8d4c135
  sizes up only where the input net carries under 200 fF, and mends a net
  over a limit with the ECO stage's drive repair; close-02 ended with none.

The next table gives the stage's report (setup at the slow corner on the
stage's own extraction, in func).

=====================================  ==========  ==========  ==========
Figure                                 close-01    close-02    close-03
=====================================  ==========  ==========  ==========
Round 0 setup / TNS (ns)               -0.183      -0.183      -0.183
                                       / -1.208    / -1.208    / -1.208
Round 0 drivers buffered / sized up    11 / 29     16 / 24     20 / 30
Round 0 rerouted nets, time            84, 641 s   84, 670 s   104, 1,261 s
Round 1 setup (ns)                     -0.100      -0.093      -0.111
Round 1 drivers buffered / sized up    1 / 4       4 / 6       7 / 6
Round 1 rerouted nets, time            10, 650 s   21, 651 s   27, 1,622 s
Round 2 drivers buffered / sized up    -           -           7 / 6
Round 2 rerouted nets, time            -           -           24, 1,621 s
Last round setup / TNS (ns)            -0.125      -0.093      0.000
                                       / -0.613    / -0.333    / 0.000
Capacitance misses, last round         1           0           0
Antenna nets, last round               0           0           0
Diodes added                           0           1           3
Worst register clock slew, typ (ps)    107.7       107.7       107.7
Stage time                             1,462 s     1,492 s     4,827 s
=====================================  ==========  ==========  ==========

The report gives no positive slack (a worst slack of 0.000 means none
below zero). close-03's rounds took over twice close-02's time, at half
the threads beside two full runs.

3. Sign-off's libraries on the same parasitics
==============================================

On signoff-17's database and sign-off's own SPEF, the flow's sessions read
the worst setup 0.16 ns below sign-off: -0.183 against -0.021 ns on the
same path. The two SPEFs are equal but for their dates. The difference is
the Liberty: the flow reads the kit's standard-cell views
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision 0.1.4),
and sign-off reads the flow platform's copy of them
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3), with its own
copy of the 1-port SRAM's view.

So that a trial could be judged at sign-off's figures without a sign-off
run, an analysis session read the views that sign-off's timing scripts
list, then the database, then the SPEF and then the SDC, one corner at a
time. On signoff-17 it gave the sign-off figures exactly: setup -0.0211 ns
(TNS -0.0278 ns) at slow in func, and hold +0.0552 ns at fast in shift. The
session is not a check of the project and stands in for none; the
sign-off runs of the candidates judge them.

================================  ======================  ======================
Analysis session, last round      close-02 setup / hold   close-03 setup / hold
================================  ======================  ======================
slow, func (ns)                   +0.069 / +0.155         +0.242 / +0.155
slow, mbist (ns)                  +0.069 / +0.155         +0.242 / +0.155
fast, func (ns)                   +2.410 / +0.065         +2.409 / +0.065
fast, shift (ns)                  +19.015 / +0.055        +19.015 / +0.055
================================  ======================  ======================

After close-02 the worst path runs from
``u_context_loop.g_macro[3].u_sram.rd_data[2]_reg`` to
``u_pdu_parser.p2_start[7]_reg`` through ``_21240_``
(``sg13g2_nand3_1``, 87 fF, slew 1.19 ns), the next of the read-data bits
of ``g_macro[3]``: with one path an endpoint, each bit's path came up as the
worst only once the one before it was mended. Commit f963723 therefore takes
up to eight paths an endpoint, 60 drivers a round and three editing rounds
(close-03, signoff-19). After close-03 the worst path in the session runs
from ``u_context_loop.g_macro[0].u_sram.rd_data[31]_reg`` to
``u_pdu_parser.p2_data[47]_reg`` at +0.242 ns, the path class that was
worst in release 1.2 as well.

4. What failed or was not checked
=================================

- close-01 stopped after writing its database and report. The script had
  been edited while it ran, and the error names a command that the file does
  not hold; the cause was not traced further. Its database was not used.
- The reference register of the port constraints (``at_mean_arrival`` in
  the SDC) is chosen when the SDC is read. An analysis session that read the
  SDC before the SPEF chose ``u_context_loop.g_macro[9].u_collar.read_d1_reg``
  (3.29 ns) and read an input path at -0.210 ns that sign-off, which reads
  the SPEF first, does not have. The ECO and closing stages read the SDC
  before their extraction as well; which register they choose was not
  traced.
- close-03 ran at 4 threads, not the 8 of the full runs, so its routes are
  not those of signoff-19.
