..  ---------------------------------------------------------------
..  synth_01_clock_gates.rst   Register clock gates in synthesis
..  ---------------------------------------------------------------

=========================================
Run synth-01: register-level clock gates
=========================================

1. Run
======

The synthesis of run place-02 reported 19 clock gates, 6 of them the root
gates of the RTL, and 88.8% of the flops behind a gate. The 768 flops of the
statistics counters were ungated although each counter has an enable.

2. Diagnosis
============

``flow/synth.tcl`` ran Yosys's ``clockgate`` after ``synth -run :fine``,
while the flops were still coarse ``$adffe`` cells. A two-register test
module showed that the pass leaves coarse cells alone and gates the same
registers once they are fine-grained (``$_DFFE_PN0P_``), with or without
an asynchronous reset.

3. Fix and result
=================

``clockgate`` now follows the whole generic synthesis (commit e749b45). The
next synthesis of the same RTL inferred 112 gates, and the placed design of
run place-05 has 114 gates in use with 98.8% of its 8,811 flops behind a
gate, against the 90% target.
