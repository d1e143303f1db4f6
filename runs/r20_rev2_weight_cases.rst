=====================================
r20: revision 2's weight cases
=====================================

Run r18 left the syndrome weight of revision 2 thinly tested. Its cases gave
only the weights 0, 2, 24, 66 and 266, so bits 0, 2, 5 and 7 of
``LAST[24:16]`` were never 1. No frame had weight 288 or hit a cap of 31
iterations, and restarts and busy drops were checked only behind converged
frames. A weight taken live from the count passed four of the twelve runs.

We added 26 frames, written by the model into ``tests/cases/rev2_weight``
(``make cases-rev2-weight``), beside the released vectors:

* 15 frames with ``max_iterations`` 0 whose decisions are solved for a
  chosen syndrome: weights 0 (converged), 1, 2, 3, 6, 7, 8, 14, 15, 16, 85,
  170, 255, 256 and 288, the last with every check unsatisfied.
* 11 capped frames: two at 31 iterations (weights 125 and 4), one at 8
  (weight 1), one at 2 (weight 2), and seven at 1 (weights 3, 6, 7, 8, 14,
  15 and 16).

Every bit of ``LAST[24:16]`` is 1 in some frame and 0 in another. The
manifest also gives the model's near-miss event of each frame for the
thresholds 0, 1, 7 and 15, and ``NAME.near_miss.hex`` gives it for every
threshold, for revision 3. ``make cases`` and ``make cases-rev2`` still
write every released vector byte for byte, and ``make check-cases`` now
compares the new folder too.

A test patch (``eco/nbldpc_rev2_weight/tb.patch``) on top of revision 2's
patched testbench adds four runs: ``weight_bits``, ``weight_cap``,
``weight_restart`` and ``weight_busy``. The last two put restarts (in the
second cycle, in place of the last word, a burst of starts) and busy drops
(one during a stalled read-out) right behind capped frames of nonzero
weight, one of each behind a frame capped at 31 iterations. Each run checks
every field of ``LAST`` and the frame's outcome against the model on every
frame. The released runs give the same logs under the patch as under
revision 2's testbench, apart from the lines that load the new cases.

Results
=======

Revision 2 as released passes every new case, so the cases found no fault
of release 1.2.

===========================  ==================  ========================
command                      result              wall time
===========================  ==================  ========================
``make rev2-weight-bench``   4 passed, 0 failed  116 s build, 6.8 s runs
``make rev2-weight-gate``    4 passed, 0 failed  458 s build, 904 s runs
``make check-cases``         PASS, 197 files     30 s
===========================  ==================  ========================

The gate-level run reads revision 2's routed netlist
(``build/nbldpc_rev2/finish/final.v``) with the kit's cell models, from one
random start state (seed 1), with three threads. Its logs equal the RTL's;
``weight_cap``, for example, reads out 13 frames in 114,215 core cycles at
both levels.

The new runs were seen to fail on faults made by hand in copies, each of
which the released runs miss or nearly miss:

============================================  =================  ==================
fault                                         released runs      new runs
============================================  =================  ==================
weight bit 5 stuck at 0 (RTL)                 12 of 12 pass      4 of 4 fail
weight bits 0 and 2 swapped (RTL)             12 of 12 pass      4 of 4 fail
weight cleared by a busy drop (RTL)           12 of 12 pass      ``weight_busy``
weight cleared by a restart (RTL)             11 of 12 pass      ``weight_restart``
weight taken live from the count (RTL)        4 of 12 pass       4 of 4 fail
``ahb_hrdata[21]`` buffer tied low (gates)    ``workload`` and   ``weight_bits``,
                                              ``cap`` pass       ``weight_busy``
============================================  =================  ==================

Not checked
===========

* The gate-level run is two-state with one random start state, and the
  cells' timing is ignored, so it checks function only. No four-state run
  at gate level was made.
* The frames with ``max_iterations`` 0 use hard inputs of magnitude 7
  throughout. They exercise the syndrome count and the read path, not the
  decoder's arithmetic.
* After a restart or a drop, ``LAST`` is compared once, about 150 core
  cycles later, rather than at the snapshot's own cycle.
* The runs stay outside the sign-off and the landing gate, and the
  testbench of revision 2 as released does not read the new cases.
