============
Verification
============

The decoder is verified against a bit-exact Python model (``model/``), which
implements the specification's arithmetic, schedule, message rule (D = 5),
forwarding and early stop. The model writes the bench vectors into
``tests/cases/`` (``make cases``), and ``model/test_model.py`` holds the model
to the review cases and to every committed vector file.

Testbench
=========

``tb/nbldpc_tb.sv`` drives only the ports and compares every north word,
``dec_last`` and ``dec_status`` with the model's vectors. It was written from
the specification, not from the RTL. In every run it also checks that
``east_*`` repeats ``west_*`` one cycle later, that ``dec_valid`` and
``dec_idle`` are low during a core reset, that data holds under
back-pressure, and that ``irq`` matches ``IRQ_STATUS & IRQ_ENABLE``.

==================  ==========================================================
run                 what it shows
==================  ==========================================================
``workload``        thirteen frames back to back at full ingress rate;
                    ``FIGURE iteration_cycles`` (1,152) and ``frame_cycles``
``gaps``            gaps in ``west_valid``, other tags interleaved, a frame
                    for another tag, loads paced slower than pass 0 (R1)
``backpressure``    random and long ``dec_ready`` stalls, a frame dropped as
                    busy during a stalled read-out
``cap``             iteration cap 2, 8, 0 and 31, frames that do not
                    converge, ``LAST`` and ``FRAMES``
``stops``           stops in each decision-word slot and in block column 0,
                    discarded columns whose new decision differs (R2)
``back_to_back``    frames after converged and capped frames (R3)
``ingress``         stray bursts, restart, busy drop, counter saturation (R9)
``core_reset``      core reset alone during load, decode and read-out, one
                    cycle and long, first frame as soon as ``dec_idle`` rises
                    with a non-default cap (R5, S2, S3)
``fab_reset``       fabric reset alone with ``irq`` pending, one cycle and
                    long, a transfer in the first cycle after it (R4, R5, R6)
``registers``       reset values, access types, unused addresses, AHB-Lite
                    idle and busy transfers
``test_mode``       the tester's direct core reset in test mode
``link``            resets of either domain at many phases behind
                    configuration and status transfers, one with the core
                    clock slower than the fabric clock (S3)
==================  ==========================================================

All twelve runs pass on the RTL in about 3.5 s of simulation.

Unit benches
------------

``make unit`` runs the lane and check-update benches against 5,000 model
vectors each at ``CANDIDATES`` 3, 4 and 5 (random, traced from a decode, and
edge cases), and the periphery benches: the ingress table, the intrinsic sort
against all 65,536 inputs, the output packing under back-pressure, and the
link with each reset alone at odd and even transfer counts over several clock
ratios. ``tb/unit/pipeline_tb.sv`` decodes every bench frame through the top
and measures the read-to-write latency at the bank pins (``make latency``);
it reaches inside the design and is not part of the sign-off bench.

Mutants
=======

The sign-off command's mutation check (run at commit ``0d33998``) catches 26
of 30 mutants drawn over all modules (85% needed) and 18 of 20 in control
logic (70% needed). The survivors below change no port behaviour that we
could find:

=====================================  ========================================
mutant                                 why no port shows it
=====================================  ========================================
``config_send`` ignores the fabric     the configuration register reloads while
end's hold                             the fabric end is held, but its request
                                       is low then, and the value it can show
                                       is the reset value that the
                                       specification requires anyway
lane 1 clock gate always open          only power changes; lane outputs are
                                       used only under the router's valid flags
bank 5 write clock inverted            the write lands mid-cycle with the same
                                       address and data; the one read that
                                       could see it is replaced by the
                                       router's own copy of the result
reset value of a lane C4 register      masked by its valid flag
snapshot ``resend`` stuck at 1         repeats values the fabric already holds;
                                       only latency changes
decision buffer ``odd_capture``        the memory output it loads changes only
inverted                               on a read of that memory, so the word
                                       held at the next use is the same; this
                                       rests on the macro holding its output
                                       through writes
=====================================  ========================================

26 of 30 is exactly the bar, so another draw may fail it.

Own checks
==========

===================  =========================================================
check                what it does
===================  =========================================================
``reset-x``          four-state simulation of the RTL from unknown flops and
                     memories; no control output may be unknown after both
                     resets, or after each alone
``scan-flush``       traces the eight chains of a netlist and shifts a pattern
                     through each, at the traced length
``latency``          read-to-write latency at the bank pins over four frames
``vt-share``         SLVT share of the placed cells
``check-floorplan``  outline, utilization, keep-outs, pin sides, east and
                     west pin offsets, the four macro groups, their
                     orientation and pin edges, scan chains, routing layers
``check-macro-       router pin access on every macro pin, and a via stack
access``             to the grid for every macro supply pin
``clock-report``     insertion delay and skew of each clock at SS over every
                     register and macro clock pin, on the sign-off's
                     parasitics
``flat-timing``      every east-west path of the pair, flat and through the
                     views, at SS and FF in both modes; setup and hold met,
                     and agreement within 10 ps
===================  =========================================================

Each is seen to fail on a broken input by a test in ``tests/``.

Known weaknesses
================

* A symbol outside a column's four-entry intrinsic list can never be
  chosen (see the specification), so some frames that a larger list would
  correct end as not converged.
* The model's stop frames that discard changed decisions are planted
  frames; no random channel frame among about 2,500 showed the property.
* ``reset-x`` does not run a full decode and read-out, and does not check
  ``dec_data`` or the east data.
* ``scan-flush`` checks the shift function with zero delays, not shift
  timing, and does not simulate capture mode.
* The link-reset handshake's survivor-catching case needs a core clock slower
  than the fabric clock; the specification states no frequency ratio.
* The gate-level runs of the bench are those of the sign-off's gate
  simulation (runs r07 to r09), on the synthesized and the final netlist.
* The pair's bench (``tb/nbldpc_pair_tb.sv``) sends two frames, one to each
  copy, with back-pressure, register traffic and each reset alone. It covers
  the pair's connections; the decoding core's coverage comes from the
  block's own bench, as ``[[coverage.exclude]]`` in the pair's configuration
  says.
