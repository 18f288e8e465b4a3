..  ---------------------------------------------------------------
..  signoff_34_release.rst   Release 1.7, four function faults mended
..  ---------------------------------------------------------------

==================================================================
Run signoff-34: release 1.7, four function faults mended, released
==================================================================

1. Runs
=======

Release 1.7 is release 1.6 with four function faults mended in the RTL, the
spare reach measured to whole groups and the IR drop judged at full-load
power. The runs of the next table led to it. rebuild-16 and t1 ran at 8 and
4 threads; signoff-34 began in a clean clone with an empty build folder and
ran ``make signoff`` uninterrupted, at 8 threads for the flow and 8 jobs
for sign-off.

============  =======  ==============================================================
Run           Commit   How it ended
============  =======  ==============================================================
rebuild-16    1a1573b  Release 1.6's flow rebuilt from an empty build folder, to
                       measure the spare reach on its layout. Stopped in the
                       closing stage; its ECO stage's round 0 (-0.714 ns) equals
                       signoff-33's.
s3            none     Synthesis of the mended RTL with each of the four changes
                       taken back in turn, to find what grew the netlist.
t1            none     The mended RTL through global routing at 4 threads, with
                       release 1.6's spares stage.
e3            none     The new spares stage on rebuild-16's placement, to the
                       detailed placement.
signoff-34    48f4871  The release run: ``make signoff``, then ``make handoff``
                       and ``signoff run --release`` side by side, ``make
                       insertion-delay``, ``make clock-report``, ``make
                       power-classes`` and ``make check-scan-enable``.
============  =======  ==============================================================

2. Verdict
==========

signoff-34's ``make signoff`` gave SIGNOFF PASS with 28 checks, and every
own check passed (the own-check rows are empty). The clone had no copy of
the specification's lock beside it, so the lock check did not apply there;
``signoff lock`` in the working tree passes. Its verdict lines:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  antenna      1 of 1 items passed, 74 s
   PASS  placement    3 of 3 items passed, 77 s
   PASS  crossings    5 of 5 items passed, 134 s
   PASS  bench        16 of 16 items passed, 294 s
   PASS  parasitics   3 of 3 items passed, 341 s
   PASS  electrical   28 of 28 items passed, 342 s
   PASS  corners      15 of 15 items passed, 342 s
   PASS  slack        57 of 57 items passed, 343 s
   PASS  grid         7 of 7 items passed, 355 s
   PASS  equiv        6 of 6 items passed, 543 s
   PASS  lvs          11 of 11 items passed, 834 s
   PASS  routing      6 of 6 items passed, 1028 s
   PASS  coverage     3 of 3 items passed, 1084 s
   PASS  exceptions   3 of 3 items passed, 1135 s
   PASS  constrained  26 of 26 items passed, 1135 s
   PASS  clocks       24 of 24 items passed, 1135 s
   PASS  sdc          30 of 30 items passed, 1136 s
   PASS  power        4 of 4 items passed, 1166 s
   PASS  macros       11 of 11 items passed, 1247 s
   PASS  gatesim      24 of 24 items passed, 1332 s
   PASS  ir           2 of 2 items passed, 1417 s
   PASS  rtl          7 of 7 items passed, 1469 s
   PASS  mutants      2 of 2 items passed, 1534 s
   PASS  drc          3 of 3 items passed, 2278 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS magpie_pdr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``make handoff`` on the same build built every view and read each back,
with all 18 model comparisons passing (largest difference 0.491 ns, at
``s_axil_araddr[3]``). A copy of the specification's lock was then put
beside the clone, and ``signoff run --release`` gave SIGNOFF PASS with 30
checks, the lock check included and the record check passing 21 of 21
figures of ``runs/signoff.csv``. The excerpts are in
``signoff_34_excerpts.txt`` (``scripts/run_excerpts``).

3. Causes and changes
=====================

Fault 1, a connection to itself. ``stream_lookup`` set the orientation to 0
for equal endpoints whatever the direction, so ``o ^ d`` differed between
the two directions and each evicted the other. Equal endpoints now take
``~d``, as the interface datasheet states (section 4.2).

Fault 2, the Asynchronous Message. ``pdu_parser``'s opcode decode put 0x32
with the PDUs that carry StatSN, so a conforming command after it was
flagged SEQ. It now advances StatSN.

Fault 3, the closed window. The window compare read MaxCmdSN = ExpCmdSN - 1
as a window of 2^32 - 1. A closed-window term now flags every command. With
``max_cmd_sn + 1 == exp_cmd_sn`` written as an adder, synthesis grew by 679
cells and 3,848 um2. Run s3 took each change back in turn: without the
window change the netlist was 4,848 um2 smaller, and the other three moved
it by 2,500 to 3,400 um2 each in either direction, which is ABC's spread
rather than their logic. The compare is therefore bitwise: the two words
differ in a run of low bits in which MaxCmdSN holds ones below its top bit.
It agrees with the adder on every pair of 8-bit words and on 2.1 million
random 32-bit pairs, and synthesis then gives 28,580 cells and 616,560
um2, 29 cells and 352 um2 below release 1.6.

Fault 4, a core reset during BIST. The reset cleared ``mem_hold`` and the
BIST enable on one edge, and the sweep that the reset starts wrote on the
next, while the march access of the edge before was still sampled with the
enable high. The reset now clears the march access at once, the enable,
which has no reset of its own and follows the state, falls on the next
edge, and ``mem_hold``, which the reset sets, keeps every functional access
off until the first edge after the reset. The sweep after a core reset
thus lasts 257 cycles.

Spare reach. ``check_layout.tcl`` had joined spare cells within 20 um into
clusters and measured each cell to the nearest cluster, so a lone tie cell
counted as a group. It now measures to the farthest gate, mux or flop of
each whole group by name. On rebuild-16's routed database:

.. code-block:: text

   spare groups 54 named, 54 whole, spare cells 486 of 42808 (1.14%, 0.5 to 2.0% wanted)
   widest group 54.3 um corner to corner
   farthest cell from a whole spare group 230.3 um (hold25189), 17 cells beyond 200 um
   spare_distance      17 cells lie beyond 200 um of a whole spare group, farthest 230.3 um (hold25189)

The 17 are port and hold buffers at the south edge near x = 810 um, added
after the spares stage in bins that held no cell when it ran, so it never
had to reach them. The spares stage now reaches every 20 um bin of the core
outside the macros from the bin's farthest corner, by a reach cut by half
the group's longer row and 5 um for legalization, stands each group in two
rows of 26.9 and 26.4 um instead of one of 53 um, and drops the grid groups
that the added ones leave without a bin of their own. On rebuild-16's
placement (e3) that gave 79 groups (63 on the grid, 20 added, 4 dropped)
and a farthest cell of 176.8 um after detailed placement. A first try at
10 um bins gave 89 groups, and a grid at the full reach 85.

IR drop. Sign-off's power had been the average of the whole workload run,
with its bring-up, drains and four-beat phase, so the drop limit, which the
specification sets at the full-load power, was judged at about 1.08 times
less. The bench prints the bounds of its one-beat phase (segments 500 to
2,500 of 3,000, all 256 streams with both digests), and sign-off's
``[power]`` window takes them.

4. Timing
=========

The mended RTL placed and routed with less margin than release 1.6's. The
global-route stage ended at -0.525 ns (rebuild-16: -0.162 ns), on paths
from the context loop's read capture of ``g_macro[3]`` to
``u_pdu_parser.p2_start``, where the capture flop drove 264 fF and
``makeBufferedNet`` failed on its net in the ECO stage. The ECO stage
ended at -0.295 ns and the closing stage edited on for five rounds:

.. code-block:: text

   round, func            slow setup        tns   slow hold        tns   fast setup        tns   fast hold        tns   slews     worst    caps     worst  antenna
   round 0                    -0.295     -2.667        0.066      0.000        2.583      0.000        0.039      0.000       0     0.582       0     298.3        3
   round 1                    -0.117     -1.234        0.073      0.000        2.584      0.000        0.037      0.000       0     0.582       0     297.6        0
   round 2                    -0.112     -1.201        0.073      0.000        2.584      0.000        0.039      0.000       0     0.582       0     297.6        0
   round 3                    -0.073     -0.577        0.073      0.000        2.584      0.000        0.037      0.000       0     0.582       0     297.6        1
   round 4                    -0.033     -0.126        0.071      0.000        2.584      0.000        0.037      0.000       0     0.582       0     297.6        1
   round 5                     0.002      0.000        0.071      0.000        2.584      0.000        0.037      0.000       0     0.582       0     297.6        1
   round 6                     0.002      0.000        0.071      0.000        2.584      0.000        0.037      0.000       0     0.582       0     297.6        0

``round 0: u_context_loop.g_macro[3].u_sram.rd_data[2]_reg/Q (sg13g2_sdfrbpq_2) drives 310.1 fF on a path at -0.295 ns``
was the first of the closing stage's notes. Sign-off read setup +0.001709
ns at slow in func and mbist, and hold +0.037339 ns at fast.

5. Figures
==========

The next table gives signoff-34's figures beside release 1.6's.

=====================================  ====================  ====================
Figure                                 signoff-33            signoff-34
=====================================  ====================  ====================
Setup, slow (ns)                       +0.014                +0.002
Hold, fast (ns)                        +0.050                +0.037
Port skew, clk (ns)                    0.235                 0.436
Sign-off power (mW)                    66.44 (whole run)     78.43 (full load)
Static IR drop                         0.90%                 1.04%
Cell area (um2)                        919,208               923,228
Placed cells                           43,450                43,490
Spare groups, cells                    54, 486               79, 711
Flops behind clock gates               97.5%                 96.9%
Clock slew, typical (ps)               123.6                 130.7
Flow stages (min)                      98                    125
=====================================  ====================  ====================

The flow's stages took 125 minutes, 44 of them in the closing stage's six
rounds and 24 in the global-route stage; a CI run and bench runs shared
the machine for the first 20 minutes.

6. Not run or unchecked
=======================

- The main bench cannot reach the macro pins, so only the probe bench
  judges the guard cycles of fault 4.
- ``flow/spare_map.py`` still gives the distance to the nearest group's box
  in the map's header, which is not judged.
- The stream-protocol model does not model Asynchronous Messages; the bench
  checks that rule.
- ``make check-scan-enable``, outside sign-off, finds the hold from
  ``scan_en`` missed by 0.537 ns at fast
  (``u_context_loop.g_macro[3].u_sram.rd_data[8]_reg/SCE``); no mode of the
  specification times that path.
- Release 1.7's hand-off abstract was not compared with release 1.6's,
  whose hand-off was not rebuilt.
- ``duplicates`` finds two pairs of similar runs of lines: the preambles of
  the Asynchronous Message and closed-window cases of the sequence run, and
  the model's two closed-window rules.
