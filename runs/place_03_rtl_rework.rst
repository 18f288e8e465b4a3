..  ---------------------------------------------------------------
..  place_03_rtl_rework.rst   Placement after the PA2 rework
..  ---------------------------------------------------------------

======================================
Run place-03: parser rework, 4 entries
======================================

1. Run
======

``make place`` (8 threads) on the RTL of commit 2636f07, with
``WB_ENTRIES`` at 4 and the flow of run place-02 (commit e749b45).

2. Result
=========

The slack by unit before and after the rework is given in the next table
(slow corner, ideal clocks, after the repair stage).

===================  ====================  ====================
Unit                 place-02 WNS / TNS    place-03 WNS / TNS
===================  ====================  ====================
All, func            -1.657 / -344 ns      -0.069 / -0.164 ns
All, mbist           -1.657 / -344 ns      -0.030 / -0.067 ns
u_pdu_parser         -1.66 / -309 ns       -0.030 / -0.067 ns
u_task_tracker       -0.53 / -27 ns        -0.069 / -0.097 ns
u_context_loop       -0.83 / -8 ns         0
u_stream_lookup      -0.19 / -0.65 ns      0
===================  ====================  ====================

The design came to 28,599 cells without buffers and ties, and 8,058 flops,
of which 98.8% lie behind a clock gate. The worst path ran from
``seg_ingress.line[0]`` through the PA1 task-slot prediction to the task
macro's ``A_ADDR``.

3. Diagnosis and fix
====================

Storing the header position in the context made byte capture a compare;
resyncing at PA1 took ``p2_resync`` out of the PA2 state select; per-field
actions removed the StatSN park file and most of the header capture. The
result met the 5% bound of -0.36 ns. The cell count was 11% under the
planned 32,000, so ``WB_ENTRIES`` was raised to 6 (run place-04).
