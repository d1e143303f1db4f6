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
``ingress``         stray bursts, restart, busy drop, counter saturation (R9),
                    interrupt latency of a stray word with the status link
                    idle, at 24 phases of the two clocks
``core_reset``      core reset alone during load, decode and read-out, one
                    cycle and long, first frame as soon as ``dec_idle`` rises
                    with a non-default cap (R5, S2, S3)
``fab_reset``       fabric reset alone with ``irq`` pending, one cycle and
                    long, a transfer in the first cycle after it (R4, R5, R6),
                    fabric resets cutting a transfer of ``CONFIG`` with the
                    core clock at 21.3 ns, each followed by a restart
``registers``       reset values, access types, unused addresses, AHB-Lite
                    idle and busy transfers
``test_mode``       the tester's direct core reset in test mode
``link``            resets of either domain at many phases behind
                    configuration and status transfers, one with the core
                    clock slower than the fabric clock (S3)
==================  ==========================================================

All twelve runs pass on the RTL in about 2.8 s of simulation (run r12).

The interface specification gives the lag of the status registers only as a
few fabric cycles. The ``ingress`` run holds ``irq`` to at most two core
cycles and four fabric cycles (11.9 ns) after the edge that takes a stray
word, when no status change is pending. The RTL takes at most 10.6 ns.

Memory models
-------------

``tb/models`` holds the simulation models of the two macros, which the bench,
the sign-off's gate-level runs and ``reset-x`` use. They follow the macros'
own views rather than a convenient hold:

* ``fakeram_256x128``: a write replaces the whole word and puts the old word
  of its address on ``rd_out``, as the kit's Verilog model does (its OR of the
  new word into the old one aside). An edge with ``ce_in`` low leaves
  ``rd_out`` unknown. The Liberty view drives ``rd_out`` from every rising
  edge of ``clk`` with no enable.
* ``fakeregfile_64x64``: the kit's Verilog model has the pins of a
  single-port macro and does not match the Liberty view, so the model follows
  the Liberty view, in which ``rdata_out`` is driven from every rising edge of
  ``rclk``. An edge with ``ren_in`` low leaves it unknown. A read of the word
  written at the same edge returns the old word, which the router never uses.

With these models the twelve runs pass in the four-state simulator, and in
the two-state one with unknowns set to zeros, to ones and to random values.
No part of the design uses a macro output after a write or a disabled edge.

Unit benches
------------

``make unit`` runs the lane and check-update benches against 5,000 model
vectors each at ``CANDIDATES`` 3, 4 and 5 (random, traced from a decode, and
edge cases), and the periphery benches: the ingress table with a forwarding
register in front of the stage as in the top, the intrinsic sort against all
65,536 inputs, the output packing under back-pressure, and the link with each
reset alone at odd and even transfer counts over several clock ratios. ``tb/unit/pipeline_tb.sv`` decodes every bench frame through the top
and measures the read-to-write latency at the bank pins (``make latency``);
it reaches inside the design and is not part of the sign-off bench.

Mutants
=======

The sign-off command's mutation check (run r12) catches 27 of 30 mutants drawn over all modules (85% needed) and
20 of 20 in control logic (70% needed). The draw is that of run r09, which
caught 26 and 18. Three of the r09 survivors are now caught:

=====================================  ==============  =======================================
mutant                                 caught by       test
=====================================  ==============  =======================================
``config_send`` ignores the fabric     ``fab_reset``   a restart behind a fabric reset that
end's hold                                             cuts a transfer of ``CONFIG``
snapshot ``resend`` stuck at 1         ``ingress``     interrupt latency with the status link
                                                       idle
decision buffer ``odd_capture``        ``registers``   the memory models above
inverted
=====================================  ==============  =======================================

* ``config_send`` ignoring the hold reloads the held configuration while the
  fabric end is held. A fabric reset that cuts a transfer then lets the core
  take the register's reset value, or a value written after the reset, before
  the link reset reaches it. The ``fab_reset`` run writes ``CONFIG`` with the
  cap of ``cap2`` twice, cuts the second transfer with a one-cycle fabric
  reset 0 to 15 fabric cycles behind the write (core clock 21.3 ns), writes
  ``CONFIG`` with 0 in the first cycle after the reset, and restarts a load at
  once. The configuration sent after the link reset cannot have arrived, so
  the restarted frame must decode with the cap of ``cap2``. The mutant fails
  at the second of the six reset positions.
* ``resend`` stuck at 1 sends snapshots back to back, so an event waits for a
  transfer that carries nothing new. The mutant takes 12.0 to 21.8 ns to
  raise ``irq`` after a stray word, against the bound of 11.9 ns.
* ``odd_capture`` inverted takes slots 1 and 2 of a word from the memory
  output two cycles after the read. The earlier model held its output, so the
  word was the same. With the models above the output is then unknown or the
  old word of a write, and the first read-out word is wrong.

The three survivors change no port behaviour:

=====================================  ========================================
mutant                                 why no port shows it
=====================================  ========================================
lane 1 clock gate test enable stuck    the gate closes only when no valid
at 1                                   column is in C2 to C6, and every lane
                                       output is used under its valid flag,
                                       which is low and stays low in those
                                       cycles with the gate open as well
bank 5 write clock inverted            the write lands at the falling edge
                                       with the same address, data and enable,
                                       which come from registers. Only the
                                       read at the next rising edge sees it
                                       earlier, and the router replaces that
                                       read with its delayed copy of the same
                                       result
reset value of a lane C4 register      the lane gate opens with the first
                                       column in C2, and that edge overwrites
                                       the register two cycles before the
                                       column reaches C4. Until then it feeds
                                       only data whose valid flag is low
=====================================  ========================================

To check these, each mutant was built into a copy of the RTL (the write
clock inverted at all six banks and the reset value changed in both lanes,
which covers the drawn ones) and all twelve runs were repeated with every
output port compared against the RTL in every core and fabric cycle. No port
differed. The sign-off's proof ran out of time on the first and the third,
and stops at the macro pin on the second. Its gate-level runs take no
mutants, and with zero delays a falling-edge write would pass them too, so a
write-clock fault of this kind is left to static timing.

Own checks
==========

======================  =========================================================
check                   what it does
======================  =========================================================
``reset-x``             four-state simulation of the RTL from unknown flops and
                        memories; no control output may be unknown after both
                        resets, or after each alone
``scan-flush``          traces the eight chains of a netlist and shifts a pattern
                        through each, at the traced length
``latency``             read-to-write latency at the bank pins over four frames
``vt-share``            SLVT share of the placed cells
``check-floorplan``     outline, utilization, keep-outs, pin sides, east and west
                        pin offsets, the four macro groups, their orientation and
                        pin edges, scan chains, routing layers
``check-macro-access``  router pin access on every macro pin, and a via stack to
                        the grid for every shape of every macro supply pin
``clock-report``        insertion delay and skew of each clock at SS, TT and FF
                        over every register and macro clock pin, on the sign-
                        off's parasitics
``check-insertion``     the views' clock tree arcs against the clock report at
                        each corner, within 1 ps, and the limits of 350 ps and 80
                        ps at SS
``check-lef-pins``      every ``east_`` pin of the released abstract against its
                        ``west_`` twin: offset, order, layer and shape
``check-pin-load``      the load on the east outputs in every block SDC against
                        the largest west pin capacitance of the slow view
``flat-timing``         every east-west path of the pair, flat and through the
                        views, at SS and FF in both modes; setup and hold met,
                        and agreement within 10 ps
``check_signed_off``    a layout against the hash that a sign-off report lists
                        for it, before a later stage reads that run's
                        parasitics (the grade's ECO and clock report)
``failing_classes``     the failing paths of a layout summed by stage of the
                        design; a register of no stage fails
======================  =========================================================

The grade runs the same checks on its own database and views (``make
grade-clock-report``, ``grade-check-insertion``, ``grade-check-lef-pins``,
``grade-check-pin-load``, ``grade-flat-timing``, and ``scan-flush`` and
``vt-share`` on its final netlist and DEF). The testbench and the RTL are
those of release 1.0 and stand in the specification's lock; the grade
changes no logic, which the sign-off's ``frozen`` and ``equiv`` checks of the
grade hold against the released layout and the synthesized netlist.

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
  simulation (runs r07 to r12), on the synthesized and the final netlist.
* The pair's bench (``tb/nbldpc_pair_tb.sv``) sends two frames, one to each
  copy, with back-pressure, register traffic and each reset alone. It covers
  the pair's connections; the decoding core's coverage comes from the
  block's own bench, as ``[[coverage.exclude]]`` in the pair's configuration
  says.

Revision 2
==========

The revision's testbench is the released one with ``eco/nbldpc_rev2/tb.patch``
applied, which make copies with the patched RTL into ``build/nbldpc_rev2/``
(``make rev-sources``). The released testbench stays as it is. The patch
keeps the stimulus of every run and adds these checks:

* ``ID[15:8]`` must read 0x02 at every read of ``ID``, the register checks
  and the first-cycle reads after a fabric reset included.
* Each case's syndrome weight is read from
  ``tests/cases/rev2/CASE.weight.hex`` with its other vectors. A missing or
  unreadable file, more than one line, a weight over 288, or a weight that
  disagrees with the case (0 for a converged case, more than 0 for any
  other) fails the run.
* The testbench's model of ``LAST`` takes the weight with the frame's
  outcome. A core reset sets all three fields to 0, where the released
  testbench stopped checking ``LAST`` after a core reset. A fabric reset
  leaves the model as it is, because the snapshot sent after the link reset
  brings the figure back.
* Every register check compares the whole of ``LAST``, and the poll in
  ``link`` accepts only the three fields of a frame that was read out.
* A background reader reads ``LAST`` after every frame, core reset and
  fabric reset, once both clocks have run 40 cycles since the change. It
  uses only bus cycles that no other step drives, draws no random numbers
  and delays no command. A change that is not compared before the next one,
  or before the end of the run, fails the run.
* The 18 fabric resets that had no transfer of their own in their first
  cycle now read ``LAST`` there, which must be 0. After every fabric reset
  ``LAST`` must be compared again once the snapshot has been sent again.

``make cases-rev2`` writes the weight of every bench case from the model
into ``tests/cases/rev2/``, with a manifest of the cases, their caps,
outcomes and weights. The files are generated and say so. The model tests
(``make model-test``, in the landing gate) hold the weight to the count of
unsatisfied checks of the decisions read out for every case and for five
random frames, to the initial decisions with ``max_iterations`` 0, to the
stored decisions after a stop that discards changed decisions, and to the
last pass at the cap. They also compare the committed files with the model
and see the weight reader and the weight check fail on bad input.

Results
-------

Every figure here is from run r18.

============================================  ===============================
check                                         result
============================================  ===============================
patched testbench on the patched RTL          12 of 12 runs pass;
                                              ``iteration_cycles`` 1,152 and
                                              ``frame_cycles`` 2,454, as in
                                              release 1.0
patched testbench on the revision against     the same accepts, first and
the released testbench on release 1.0         last word cycles, resets, total
                                              core cycles and ``FIGURE``
                                              lines in every run
patched testbench on the released RTL         all 12 runs fail, nine first on
                                              ``ID`` and three on the weight
sign-off bench check                          16 of 16
sign-off gate-level simulation                24 of 24
sign-off equivalence and RTL checks           pass, against the patched RTL
sign-off crossing check                       pass, with
                                              ``u_link.cross_status_last_weight``
                                              declared ``qualified``
``reset-x`` on the patched RTL                3 passed
``scan-flush`` on the revision's final        all eight chains, the fabric
netlist                                       chain at 108 flops; the 44
                                              spare flops skipped by name
                                              (``spare_*``)
============================================  ===============================

Each new check was seen to fail on a test copy of the patched RTL or the
testbench:

============================================  ===============================
test copy                                     runs that fail
============================================  ===============================
weight kept through a fabric reset            ``fab_reset``
weight kept through a core reset              ``core_reset``, ``test_mode``,
                                              ``link``
weight taken live from the count rather than  8 of 12 (it passes
from the frame                                ``backpressure``, ``cap``,
                                              ``stops``, ``test_mode``)
bad weight files                              the run that loads one, at load
background reader turned off                  10 of 12, with ``LAST was
                                              never compared after ...``
============================================  ===============================

The cases of the weight are met in these runs:

============================================  ===============================
case                                          runs
============================================  ===============================
converged frame, weight 0                     all twelve
capped frame, nonzero weight                  ``workload`` (``fail`` 24,
                                              ``cap2`` 2), ``cap``,
                                              ``back_to_back``,
                                              ``core_reset``, ``fab_reset``,
                                              ``registers``, ``test_mode``
``max_iterations`` 0                          ``workload``, ``cap``
                                              (``zero_iter`` 66,
                                              ``zero_llr`` 266), ``link``
core reset between frames, ``LAST`` 0 until   ``core_reset`` (6, after
the next frame ends                           weights 2 and 0),
                                              ``test_mode`` (2), ``link``
                                              (6), and the opening reset of
                                              every run
fabric reset, ``LAST`` 0 in the first cycle   ``fab_reset`` (2), ``link``
                                              (16)
fabric reset, figure back after the resend    ``fab_reset`` (12, six with
                                              weight 2), ``link`` (15,
                                              weight 0)
============================================  ===============================

Without the background reader, the released testbench compared ``LAST``
after every frame only in ``back_to_back`` and ``registers``.

The revision's first full sign-off (run r18) passed every check but two.
``frozen`` counted the 44 spare flops as registers added to the clock tree,
until its exceptions named ``spare_*``, and ``record`` had no row of the
revision yet. The second run, with ``--record``, gave SIGNOFF PASS on all 29
checks (run r18).

Mutants of the revision
-----------------------

The sign-off's mutation check on the patched RTL passes with three
survivors (run r18). They are faults of the same kind and place as release
1.0's three survivors, each named by the net on the mutated pin:

=====================================================  =======================
survivor of the revision                               release 1.0's survivor
=====================================================  =======================
``u_ahb.u_control_gate.test_enable`` stuck at 1 at     lane 1 clock gate test
``SE`` of ``u_lane1_clock_gate``                       enable stuck at 1
``u_link.u_link_reset.u_echo_sync.clk`` inverted at    bank 5 write clock
``wclk`` of ``u_check_bank5``                          inverted
bit 20 of a constant in the reset of                   reset value of a lane
``u_lane1.c4_reliabilities_b``                         C4 register
=====================================================  =======================

The arguments above rest only on the lanes, their clock gates, the banks and
the router, which the patch does not change, so they hold for the revision
as reasoning. The port-by-port comparison of these mutants against the RTL
was run on release 1.0 with the released testbench and has not been repeated
on the revision.

Weaknesses of the revision's verification
-----------------------------------------

* The cases give only the weights 0, 2, 24, 66 and 266, so bits 0, 2, 5 and
  7 of ``LAST[24:16]`` are never 1 in any run. A weight of 288 and a frame
  capped at 31 iterations are not run.
* Restarts and busy drops are checked only behind converged frames, so a
  weight cleared by either would still read 0 (design review V12).
* The 40 cycles after which the background reader reads ``LAST`` are taken
  from the released register check, not derived from the lag of the status
  registers.
* The read of ``LAST`` in the first cycle after a fabric reset expects 0,
  which a slave that ignored the transfer would also return.
* The 18 fabric resets that now read ``LAST`` in their first cycle no longer
  leave that cycle idle, as they did in the released testbench.
* The fabric bus traffic differs slightly from release 1.0's runs: the
  extra reads of ``LAST``, and ``ahb_hready`` left high in the cycle after
  each of them.
* A weight taken live from the count passes four of the twelve runs.
* No make target runs the revision's testbench outside the sign-off.
  ``signoff run signoff/nbldpc_rev2.toml --only bench`` does, and the landing
  gate runs it with the lock and design checks.

Revision 3
==========

The testbench of revision 3 is revision 2's with ``eco/nbldpc_rev3/tb.patch``
applied on top (``make rev3-sources``). Its model of the register block
takes the near-miss event from the model's weight and outcome of each frame,
and the patch adds these checks:

* ``CONFIG[19:16]``, ``IRQ_STATUS[3]``, ``IRQ_ENABLE[3]``, ``irq`` and
  ``ID[15:8]`` (0x03) are compared with the model after every frame of
  every run, and at every register check.
* Three phases of the ``registers`` run exercise the event, each from a
  reset: ``near_miss`` (thresholds 0, 1, 2, 7 and 15, with
  weights under, at and over each, converged frames and ``max_iterations``
  0), ``near_miss_collide`` (the event and its clearing write in the same
  cycle, the enable into ``irq``) and ``near_miss_resets`` (fabric and core
  resets with the bit set and clear, reads while the snapshot is stale).
  The sign-off therefore keeps its twelve runs, and ``make rev3-bench`` also
  runs the three phases alone.

Hand-made faults
----------------

``make rev3-faults`` applies each patch of ``eco/nbldpc_rev3/faults/`` to a
copy of the patched RTL and runs the twelve sign-off runs on it. Every fault
is caught (run r21):

==========================  ==================================================
fault                       runs that fail
==========================  ==================================================
``threshold_plus_one``      ``registers`` (``near_miss``)
``compare_strict``          ``core_reset``, ``registers`` (``near_miss``)
``converged_not_excluded``  ``core_reset``, ``registers`` (``near_miss``),
                            ``link``
``enable_ignored``          ``core_reset``, ``fab_reset``, ``registers``
                            (``near_miss_collide``)
``clear_lost``              ``registers`` (``near_miss``)
``clear_any_write``         ``core_reset``, ``registers``
                            (``near_miss_collide``)
``clear_before_event``      ``registers`` (``near_miss_collide``)
``threshold_zero_fires``    all twelve
``threshold_bypass``        ``registers`` (``near_miss_collide``)
``threshold_not_reset``     ``fab_reset``, ``registers``
                            (``near_miss_resets``), ``link``
``weight_high_ignored``     ``registers`` (``near_miss``), ``link``
``iterations_required``     ``registers`` (``near_miss``)
``judged_on_last_change``   ``registers`` (``near_miss``)
``judged_registered``       ``registers`` (``near_miss_collide``)
``snapshot_late``           ``core_reset``, ``fab_reset``, ``registers``
                            (``near_miss``)
``status_link_reset``       ``core_reset``, ``registers``
                            (``near_miss_resets``)
==========================  ==================================================

Results
-------

==========================================  ==================================
check                                       result
==========================================  ==================================
patched testbench on the patched RTL        12 of 12 sign-off runs, and the
                                            three phases alone (run r21)
sign-off bench, gate-level simulation,      16 of 16, 24 of 24, pass against
equivalence and RTL checks                  the patched RTL (run r22)
patched testbench on the routed netlist     15 of 15 with cell models from
(``make rev3-bench-gate``)                  Liberty; a netlist with one spare
                                            input moved fails 5 (run r22)
``reset-x`` on the patched RTL              3 passed (run r22)
``rev3-scan-flush`` on the final netlist    all eight chains, the fabric chain
                                            at 114 flops with the six spare
                                            flops of the change (run r22)
==========================================  ==================================

Weaknesses of the revision's verification
-----------------------------------------

* Dropping only one of the two terms that exclude a converged frame cannot
  be seen at the ports, since a converged frame always has weight 0 (design
  review N3).
* Seven faults are caught only inside the ``registers`` run, where a first
  failure hides the phases after it.
* The fabric resets drive random write data, and none holds
  ``ahb_hwdata`` at all ones through the reset (design review N10).
