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

The interface specification bounds the lag of the status registers, the
configuration transfer and the link's return after a reset (sections
Registers and Resets). The bench holds only the bound for the case with no
status change pending: the ``ingress`` run holds ``irq`` to at most two core
cycles and four fabric cycles (11.9 ns) after the edge that takes a stray
word, and the RTL takes at most 10.6 ns. No run asserts the other bounds.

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

Landing gate
============

``make ci`` is the landing gate, and ``.ci/run`` calls it on every landing.
It ends with a line ``N passed, M failed``. The checks run in nine lanes
side by side (``scripts/ci.sh``). Each lane runs its checks in order where
one needs another's output or both write one folder, and a lane that stops
before its end counts as a failed step.

* The block: the sign-off command's lock comparison, the model tests, a
  fresh write of the bench vectors compared byte for byte with the
  committed ones (with its failing cases), the unit benches, the sign-off
  command's lock, design, bench, coverage and mutants checks, the flow
  through placement, equivalence of the placed netlist with the RTL, the
  early sign-off on the placed DEF, the floorplan and scan check, the macro
  access check (each with its failing cases), the SLVT share and the
  latency measurement, and the pin match and pin load checks on the
  committed views.
* The pair: the lock, design and bench checks, its placement from the
  committed views and its early sign-off.
* The 1.2 GHz grade: its lock and design checks, pin match and pin load on
  its committed views, and its pair's lock and design checks, placement and
  early sign-off.
* Revision 2: its patched sources, its lock, design and bench checks (the
  patched testbench on the patched RTL), its weight frames in RTL
  (``make rev2-weight-bench``), the spare check's failing cases, the exit
  checks on its views, and its pair's lock and design checks, placement and
  early sign-off.
* Revision 3: the same on its own patches and views, and four of its
  sixteen hand-made faults, each of which must fail the patched bench (the
  compare off by one, the converged frame not excluded, the enable ignored,
  the write-1 clear lost). ``make rev3-faults`` runs all sixteen.
* The strip derivative: its sources, its lock, design and bench checks, the
  wrapper bench and its two faults, its flow through placement, the strip's
  floorplan check on that placement and the early sign-off on it.

The grade's and the revisions' ECOs need the block's routed database and
sign-off, which take longer than the gate allows, and run in
``make signoff``.

Results of the block
====================

The block's figures come from the flow at commit ``d1b1017`` (run r12) and
from the views, pair and own checks of run r13, unless a row names another
run. The clean checkouts of the release commits gave the same figures (runs
r14, r17, r19 and r23). Slack, power and drop rest on the SRAMs'
typical-only views and are estimates. The figures of the other designs are
in their own sections below.

==============================  ==========================  ==============================================  ==============
target                          specification               measured                                        run
==============================  ==========================  ==============================================  ==============
core clock                      1.0625 GHz at SS, 0.63 V,   +45.6 ps setup (SS), +12.6 ps hold (FF), both   r12
                                100 C                       modes, all corners met
throughput                      1,152 cycles an iteration,  1,152 (``FIGURE iteration_cycles``)             r12, bench
                                no stall                                                                    ``workload``
frame                           --                          2,454 cycles for a one-iteration frame          r12, bench
                                                            (``FIGURE frame_cycles``)                       ``workload``
read-to-write latency           at most 9 cycles            7 cycles at the bank pins                       ``make
                                                                                                            latency``
cells                           about 48,000                45,067 synthesized, 53,639 placed and routed    r12
candidates                      3 to 5                      5                                               r01
outline                         about 4:1, long side        3.1:1, die 283.4 x 91.5 um (25,939 um2, goal    r12, open
                                east-west, 54%              at most 26,400), 54% at floorplan, 56.4% final
SLVT share                      at most 28%                 0% (``scripts/vt_share.py`` on the placed       r12
                                                            layout)
routing layers                  signals M1 to M7, grid M8   as set; 0 markers in the sign-off's routing     r12, r18
                                and M9                      check, which leaves supply-to-supply spacing
                                                            to the DRC; the router's own check leaves 207
                                                            M9 spacing markers between the VDD and VSS
                                                            straps (open, see Known weaknesses)
static IR drop                  2% in the block, 1% at the  1.68% VDD, 1.65% VSS in the block; the pair's   r12, r13
                                pair                        from the same 25 um bump array
insertion delay, skew           350 ps, 80 ps at SS         ``core_clk`` 254 ps, 30 ps; ``fab_clk`` 110     r12
                                                            ps, 5 ps (``make clock-report``)
DRC                             clean on three window       clean: default, ``--seed 2``, ``--seed 3``      r12
                                draws
power                           --                          84.9 mW at the workload (61.5 mW macros)        r12
pins match                      exit criteria               68 pairs match in offset, order, layer and      r13
                                                            shape (``make check-lef-pins``)
timing models                   exit criteria: within 10    every east-west path met by 125 ps or more;     r13
                                ps of flat timing, setup    largest difference 0.6 ps (``make
                                and hold met at SS and FF   flat-timing``)
clock insertion in the views    exit criteria               views within 0.06 ps of the clock report at     r13
                                                            SS, TT and FF (``make check-insertion``)
west pin load                   east outputs timed with at  1.17 fF at most, against 4 fF (``make           r13
                                least the west pin          check-pin-load``)
                                capacitance
mutants                         85% overall, 70% control    27 of 30, 20 of 20                              r12
coverage                        --                          99.7% of lines, 99.5% of branches               r12
pair                            both levels signed off      block SIGNOFF PASS; pair SIGNOFF OPEN on two    r12, r13
                                                            ``tool:`` rows
==============================  ==========================  ==============================================  ==============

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

* The sign-off's DRC deck runs on a sample of the block's windows. Three
  draws were run on the final block (default, ``--seed 2`` and
  ``--seed 3``), all clean. The pair's draw found two faults of the block's
  grid that the block's own draws had missed (run r12). The release run r23
  repeated only the default draw of the block, the grade and revision 2.
* The drop analysis treats each copy in the pair as one node tied to its
  pins, so the pair's figure is the drop through the pair's own straps and
  bands.
* The drop is 1.68% against 2%, on estimated macro power, and most of it is
  in the hookup of one bank.
* The own clock report and the views use different constraints at the
  clock port (a driving cell in the functional SDC, none in the view SDC),
  so their insertion delays differ by about 16 ps. Each is compared like
  with like.
* The M9 supply spacing of releases 1.0 and 1.1 is open. Their 1.0 um VDD
  and VSS straps stand 0.35 um apart, where the technology LEF's table asks
  1.0 um, so the router leaves 207 markers in the block and 1,242 in each
  pair (run r18). Revision 2 mends them with 0.85 um straps. The sign-off's
  DRC deck flags these gaps as M9.S.8, the revision's 0.5 um gaps too, and
  the sign-off reports that rule among the stock markers without judging
  it, so the sign-off of all three passes with them. The item is not in
  ``signoff/pending``, because no check of the sign-off fails on it.
* The kit's flop and clock-gate models keep their state in primitives that
  the simulator turns into blocking assignments, so two flops in series on
  one clock can race. With them, revision 3's synthesized netlist failed
  every gate-level run, and ``make rev3-bench-gate`` builds its sequential
  cells from their Liberty functions instead (run r22). Revision 2's
  gate-level weight bench and the scan flush of every design still use the
  kit's models. A race there shows as a failure (a chain one flop short, a
  word off by a cycle), so their passes stand, but another netlist can fail
  them for this reason alone. They were not run with other models.
* KLayout ends a script with status 0 when it calls ``sys.exit`` with a
  message, so the GDS merges' own failures passed silently until the
  grade's pair showed it. They now print and fail.

1.2 GHz grade
=============

The grade ``nbldpc_g1200`` runs release 1.0's RTL and testbench, which
stand in the specification's lock, and changes no logic, which the
sign-off's ``frozen`` and ``equiv`` checks of the grade hold against the
released layout and the synthesized netlist. Its figures come from the ECO
of commit ``17bdd3a`` and its sign-off (run r15), and from the grade's
views, pair and exit checks (run r16). The clean checkouts of the release
commits ``27be417`` and ``8cc8f92`` gave the same figures (runs r17 and
r19). Slack, power and drop are estimates, as above.

==============================  ==========================  ==============================================  ==============
target                          for the grade               measured                                        run
==============================  ==========================  ==============================================  ==============
core clock                      833 ps (1.2 GHz) at SS,     +8.3 ps setup (SS), +13.0 ps hold (FF), both    r15
                                0.63 V, 100 C; ``fab_clk``  modes; goal ``period_ns`` at most 0.833 met
                                400 MHz, shift 100 MHz
port budgets                    330 ps east and west (+60   all met; north outputs +44.0 ps with 323 ps     r15
                                ps kept for abutment), 420  inside
                                ps north, 1.25 ns AHB-Lite
frozen                          logic, ports, pins, pin     0 changes; 244 cells added, 0 removed, 2,270    r15
                                order and outline of        resized, 0 moved, 4,051 nets rerouted
                                release 1.0
insertion delay, skew           350 ps, 80 ps at SS         ``core_clk`` 253.8 ps, 30.1 ps; ``fab_clk``     r15
                                                            109.9 ps, 4.9 ps (``make grade-clock-report``)
SLVT share                      at most 28%                 2,083 of 53,883 cells, 3.87%                    r15
                                                            (``scripts/vt_share.py`` on the final layout)
static IR drop                  2% in the block, with the   1.87% VDD, 1.83% VSS; the macro estimates were  r15
                                locked macro estimates      not scaled with the clock
DRC                             clean on three window       clean: default, ``--seed 2``, ``--seed 3``      r15
                                draws
power                           --                          94.1 mW at the workload at 1.2 GHz (67.5 mW     r15
                                                            macros)
views, pin match, pin load      as the block's              views in ``views/nbldpc_g1200/``; 68 pairs      r16
                                                            match; 1.17 fF at most against 4 fF
flat timing                     within 10 ps of the views,  every east-west path met by 139 ps or more;     r16
                                setup and hold met at SS    largest difference 0.7 ps (``make
                                and FF                      grade-flat-timing``)
clock insertion in the views    within 1 ps of the clock    within 1 ps at SS, TT and FF (``make            r16
                                report                      grade-check-insertion``)
pair                            signed off                  SIGNOFF OPEN on the same two ``tool:`` rows as  r16
                                                            the block's pair
==============================  ==========================  ==============================================  ==============

Weaknesses of the grade
-----------------------

* The flow's own extraction reads the released layout's setup miss at
  833 ps 34 ps smaller, and its hold at FF 29 ps worse, than the sign-off's
  parasitics (run r15). The grade's ECO therefore times on the sign-off's
  parasitics of the released layout, and ``make grade-eco`` needs the
  block's sign-off first (it checks the layout's hash in that run's
  report). The block's own flow still repairs on its own extraction, with a
  25 ps margin.
* The grade's setup slack at SS is +8.3 ps, on the input sort's paths from
  the forwarding register. The ECO aimed at 10 ps on the released
  parasitics, and the nets it rerouted carry estimates until sign-off.
* The sign-off's frozen check counts 4,051 rerouted nets, where the ECO
  took the wires off 456, because the router redraws neighbours' wires as
  it goes.
* The grade's pair's power was first recorded (r16) from a run in which no
  run of the grade had judged its GDS, so the copies' power was left out
  (0.10 mW for 188.3 mW). Only the record check of the release run (r17)
  showed it.
* The grade's make once set a variable (``FILL_CELLS``) that the block's
  own stages hash, and so rebuilt the block's routing. Rebuilt with the
  block's settings, the block's database had its released hash again (run
  r16). ``make check-released-stamps`` now compares every released stage's
  input stamp, under the make of each derived design, with
  ``signoff/released_stamps.txt``. Its test re-creates the ``FILL_CELLS``
  fault and fails on it. Both need the built stages, so they run in
  ``make signoff`` and not in the landing gate.
* The grade's and the revisions' ECO stages hash the block's sign-off
  parasitics, which carry the date of each sign-off run, so these stages
  run again after every sign-off of the block, and the released-stamp check
  compares those files without their date line. Until run r19 the check
  hashed them whole and failed on the grade's ECO stage at every clean
  rebuild. The grade's database still came out byte for byte as released.
* The grade's and revision 2's ECO scripts repeat the legalization,
  rerouting and report steps of the block's repair round (``flow/eco.tcl``),
  because the block's scripts stay as released. They do not share these
  steps with each other either, because a shared file would change the
  input stamp of the grade's released ECO stage, and whether the grade's
  database would then come out with its released hash was not tried. A
  change to one is not made in the others.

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

Layout and sign-off
-------------------

Revision 2's layout figures come from the ECO flow of commit ``32df935``
and the configuration of ``bc09095`` (run r18). The clean checkout of the
release commit ``8cc8f92`` gave the same figures (run r19), the pair's with
the figures recorded then. Slack, power and drop are estimates, as above.

=====================================  ==========================  ==============================================  =========
target                                 for the revision            measured                                        run
=====================================  ==========================  ==============================================  =========
function                               ``LAST[24:16]`` the         the patched testbench checks both against the   r18
                                       frame's syndrome weight,    model on every frame, 16 of 16 in the
                                       ``ID[15:8]`` 0x02, all      sign-off's bench check; 24 of 24 at gate
                                       else as 1.0                 level; ``equiv`` proves the netlist against
                                                                   the patched RTL's synthesis and ``rtl``
                                                                   against the patched RTL
core clock                             941 ps at SS, both modes    +45.65 ps setup (SS), +6.93 ps hold (FF)        r18
frozen                                 ports, pins, pin order,     0 changes; 636 cells added (change 108, spares  r18
                                       outline, placement and      528, repair 0), 0 removed, 0 resized, 0 moved,
                                       clock tree of 1.0           272 nets rerouted
spare cells                            about 1%, no logic cell     528 in 44 groups, 0.98% of 53,747 logic cells,  r18
                                       farther than about 25 um    17.53 um at most, 47.47 um2, about 37 nW
                                       from a group                leakage at TT (``make rev-check-spares``)
insertion delay, skew                  350 ps, 80 ps at SS         ``core_clk`` 253.8 ps, 30.1 ps; ``fab_clk``     r18
                                                                   110.3 ps, 3.9 ps (``make rev-clock-report``)
SLVT share                             at most 28%                 0%                                              r18
static IR drop                         2% with the locked macro    1.61% VDD, 1.655% VSS                           r18
                                       estimates
DRC                                    clean on three window       clean: default, ``--seed 2``, ``--seed 3``      r18
                                       draws
M9 grid                                the technology LEF's        straps 0.85 um wide at the released centres,    r18
                                       spacing between the         0.5 um apart; 0 router markers on M8, V8 and
                                       supplies                    M9
power                                  --                          84.97 mW at the workload                        r18
scan, reset                            every chain at its new      8 chains shift, the fabric chain at 108 flops;  r18
                                       length; four-state reset    ``reset-x`` 3 passed
mutants, coverage                      as the block's              27 of 30, 20 of 20 control; 99.7% of lines,     r18
                                                                   99.5% of branches
views, pin match, pin load, insertion  as the block's              views in ``views/nbldpc_rev2/``; 68 pairs       r18
                                                                   match; 1.169 fF at least on every east output;
                                                                   within 1 ps of the clock report
flat timing                            within 10 ps of the views,  every east-west path met, setup by 343.9 ps,    r18
                                       setup and hold met at SS    hold by 125.4 ps or more; largest difference
                                       and FF                      0.6 ps (``make rev-flat-timing``)
pair                                   signed off                  SIGNOFF OPEN on the same two ``tool:`` rows as  r18, r19
                                                                   the other pairs: -166 ps on 218 of 286 outputs
                                                                   at SS; 118 of 188 hold endpoints by up to 215
                                                                   ps; 170.0 mW for both copies
=====================================  ==========================  ==============================================  =========

Weight frames
-------------

Run r20 added 26 generated frames (``tests/cases/rev2_weight/``,
``make cases-rev2-weight``) in which every bit of ``LAST[24:16]`` is 1 and
0, with weight 288, caps of 1 to 31 iterations, and restarts and busy drops
behind capped frames. Revision 2 as released passes them in RTL and at gate
level (``make rev2-weight-bench``, ``make rev2-weight-gate``, 4 passed each),
so they found no fault of release 1.2. They were seen to fail on six
hand-made faults that the released runs miss or nearly miss. The RTL runs
are part of the landing gate, and the gate-level runs stay outside it and
outside the sign-off.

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

* The sign-off's runs give only the weights 0, 2, 24, 66 and 266, so bits
  0, 2, 5 and 7 of ``LAST[24:16]`` are never 1 in them. A weight of 288 and
  a frame capped at 31 iterations are not run there. The 26 weight frames
  of run r20 run outside the sign-off, in RTL in the landing gate and at
  gate level only in ``make rev2-weight-gate``. The gate-level run is
  two-state from one random start state, with the cells' timing ignored,
  and after a restart or a drop ``LAST`` is compared once, about 150 core
  cycles later.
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
* The three surviving mutants are of the same kind and place as release
  1.0's, and their port-by-port comparison was not repeated on the
  revision.
* The spare flops' clock and scan pins are tied low like their other
  inputs, so they are on no clock and no chain. A change that uses one must
  cut its tie and reach a clock leaf and a chain in metal.
* 703 rail stacks at the edge of an M9 strap have one V8 cut where they had
  two. The drop stays within the limit (1.655%, run r18).
* The split of the 636 added cells by purpose is the ECO's own count, and
  the sign-off counts only the total. The sign-off counts 272 nets rerouted
  where the ECO took the wires off 41. The spares' leakage is a sum from the
  library's tables, not a sign-off figure.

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

Layout and sign-off
-------------------

Revision 3's layout figures come from the layout of commit ``d3b35fa`` and
its sign-off (run r22). The clean checkout of the release commit
``9cdd0a0`` gave the same figures (run r23). Slack, power and drop are
estimates, as above.

==============================  ==========================  ==================================================  =========
target                          for the revision            measured                                            run
==============================  ==========================  ==================================================  =========
sign-off                        SIGNOFF PASS with           PASS, 29 checks                                     r22
                                ``[frozen]``
function                        the near-miss event,        the patched testbench checks them against the       r21, r22
                                ``CONFIG[19:16]`` and       model after every frame, 12 of 12 sign-off runs
                                ``ID`` 0x03, all else as    (the near-miss runs as phases of ``registers``);
                                revision 2                  ``equiv`` and ``rtl`` prove the netlist against
                                                            the patched RTL; 16 hand-made faults each caught
                                                            (``make rev3-faults``)
frozen                          base layers, ports, pins,   0 changes but the six spare flops, now clock        r22
                                pin order, outline,         sinks; 0 cells added, removed, resized or moved;
                                placement and clock tree    114 nets rerouted; V7, M8, V8 and M9 kept, M1 to
                                of revision 2, and every    M7 and V1 to V6 changed
                                layer the change does not
                                need
core clock                      941 ps at SS, both modes    +45.6 ps setup (SS), +6.8 ps hold (FF)              r22
slew                            the block's limits          43.4 ps clock slew (limit 60 ps at TT); no pin      r22
                                                            over 0.32 ns at SS
insertion delay, skew           350 ps, 80 ps at SS         ``core_clk`` 257.6 ps, 29.9 ps; ``fab_clk`` 122.9   r22
                                                            ps, 15.4 ps (revision 2: 110.3 ps, 3.9 ps)
spare cells                     change on spares only       63 used (6 flops, 6 buffers, 13 inverters, 10       r22
                                                            NAND2, 10 NOR2, 7 AO22, 7 AOI21, 4 OAI21) in
                                                            groups 5_0 to 7_1 and 6_2, 421 of 484 left; a free
                                                            spare of each kind within 52.1 um of every logic
                                                            cell (``make rev3-check-spares``)
longest new wire                --                          132.4 um, the fabric chain's scan enable to the     r22
                                                            six flops
scan, reset                     every chain at its new      8 chains shift, the fabric chain at 114 flops;      r22
                                length; four-state reset    ``reset-x`` 3 passed
SLVT share                      at most 28%                 0%                                                  r22
static IR drop                  2% with the locked macro    1.655% on the worst rail                            r22
                                estimates
DRC                             clean on three window       clean: default, ``--seed 2``, ``--seed 3``          r22
                                draws
power                           --                          84.99 mW at the workload                            r22
views, pair                     LEF and Liberty at SS, TT   views in ``views/nbldpc_rev3/``; the pair OPEN on   r22
                                and FF; the pair signed     the two ``tool:`` rows only (-173 ps at
                                off; flat timing within 10  ``dec0_idle`` at SS, hold misses of up to 218 ps
                                ps                          from the pair inputs); flat timing of the 136
                                                            east-west paths met at SS and FF in both modes,
                                                            within 0.6 ps of the views; ``check-lef-pins``,
                                                            ``check-insertion`` and ``check-pin-load`` pass
==============================  ==========================  ==================================================  =========

The threshold and the enable sit behind the control register's clock gate
in the RTL. In the layout their five spare flops hang on leaves of the
``fab_clk`` tree, as the status flop does, and their D logic holds the value
between writes. The gate could not drive them within both the clock slew
and the skew limits (run r21's two layouts: 90.2 ps of slew at TT wired
directly, 103.1 ps of skew through spare buffers; run r22). ``equiv`` and
``rtl`` prove the netlist against the RTL.

Weaknesses of the revision's verification
-----------------------------------------

* Dropping only the ``LAST[8]`` term or only the nonzero term from the
  event changes nothing at the ports, since a converged frame always has
  weight 0 (design review N3). Such a fault cannot be caught and was seen
  to survive all runs.
* Seven faults are caught only inside the ``registers`` run, where a first
  failure hides the phases after it.
* The fabric resets drive random write data, and none holds
  ``ahb_hwdata`` at all ones through the reset (design review N10).
* The ECO left revision 2's AND of ``ID[8]`` without a load, because
  ``ID[8]`` goes back to release 1.0's read term and no cell may be
  removed.
* The threshold's and the enable's flops are clocked from tree leaves in
  the layout but behind the control register's clock gate in the RTL, so
  the layout's structure differs from the RTL's there. ``equiv`` and
  ``rtl`` prove the two equal at every edge.
* The routing stage accepts overlaps and dead ends where new branches meet
  old metal in the router's wiring check, and rests on the sign-off's
  routing and LVS checks, which pass, for the connections.
* The sign-off's mutation and coverage checks pass on the patched RTL (run
  r23), but their counts were not recorded for the revision.

Strip derivative
================

The strip derivative ``nbldpc_strip`` runs revision 3's patched testbench
with ``ID`` 0x04 (``strip/tb.patch``) and an own model of the 256x64 macro
(``strip/tb/fakeram_256x64.v``), which writes a whole word, puts the old word
on the output and leaves the output unknown after an edge with the macro
disabled, as the released models do. Its figures come from the layout of
commit ``b1cb21c`` and its sign-off (run r25). Slack, power and drop are
estimates, as above.

Wrapper bench
-------------

``make strip-wrapper-bench`` drives the intrinsic memory's wrapper with two
instances of the model in the four-state simulator. It writes a different
pattern into each half at all 256 addresses, reads both back, checks slot 1,
which spans the split, and issues a write followed by a read of one word in
consecutive cycles, the order the design uses (a load write, then pass 0's
read). It ends with ``PASS intrinsic_ram_tb: 8458 checks``.
``make strip-wrapper-faults`` applies each fault of ``strip/faults`` to a
copy and requires the bench to fail:

==========================  ============================
fault                       checks that fail
==========================  ============================
halves swapped              7,424 of 8,458
high half's write dropped   3,840 of 8,458
==========================  ============================

Layout and sign-off
-------------------

==============================  ==========================  ==================================================  =========
target                          for the strip               measured                                            run
==============================  ==========================  ==================================================  =========
sign-off                        SIGNOFF PASS with the       PASS, 28 checks                                     r25
                                strip's limits
function                        revision 3's, ``ID`` 0x04   16 of 16 bench runs; 15 of 15 on the routed         r25
                                                            netlist with Liberty-function cell models
                                                            (``make strip-bench-gate``)
outline                         3.8 to 4.2, at most 26,400  3.92:1, 319.68 x 81.54 um, 26,067 um2; 53.8% at     r25
                                um2, 54% at the floorplan   the floorplan (``make strip-check-floorplan``)
core clock                      941 ps at SS, both modes    +31.7 ps setup (SS), +13.1 ps hold (FF)             r25
insertion delay, skew           350 ps, 80 ps at SS         ``core_clk`` 286.4 ps, 37.5 ps; ``fab_clk`` 129.4   r25
                                                            ps, 5.3 ps
SLVT share                      at most 28%                 0%                                                  r25
read-to-write latency           at most 9 cycles            7 cycles (``make strip-latency``)                   r25
static IR drop                  2% with the locked macro    1.89% on the worst rail                             r25
                                estimates
DRC                             clean on three window       clean: default, ``--seed 2``, ``--seed 3``          r25
                                draws
router markers                  0 on M8, V8 and M9          0 (``make strip-router-markers``)                   r25
macro access                    every pin and rail          2,360 signal pins, 880 rail shapes                  r25
spare cells                     about 1%, each kind within  456 in 38 groups (0.81%), within 18.4 um            r25
                                about 25 um
scan, reset                     every chain shifts;         8 chains with the kit's and with Liberty-function   r25
                                four-state reset            models (7 of 865 flops, the fabric chain of 114);
                                                            ``reset-x`` 3 passed
mutants, coverage               85% overall, 70% control    27 of 30, 20 of 20; 99.7% of lines, 99.5% of        r25
                                                            branches
power                           --                          106.4 mW at the workload, 81.6 mW in the macros     r25
                                                            (block 84.9 and 61.5 mW)
views, flat timing, exit        views at SS, TT and FF;     views in ``views/nbldpc_strip/``; 136 east-west     r25
checks                          within 10 ps                paths met at SS and FF in both modes, within 1.1
                                                            ps; ``check-lef-pins``, ``check-insertion`` and
                                                            ``check-pin-load`` pass
==============================  ==========================  ==================================================  =========

Scan flush with Liberty-function models
---------------------------------------

``make scan-flush-liberty`` runs the scan flush with the sequential cells'
models written from their Liberty functions, the models of the gate-level
benches, in place of the kit's. It ran once on every released design's
routed netlist and on the strip's (run r25):

=========================  ======  ========================  ================  ===============
netlist                    result  chains 0 to 6             chain 7           spares off
=========================  ======  ========================  ================  ===============
``nbldpc``                 pass    862 or 863 flops          99 flops          none
``nbldpc_g1200``           pass    as the block              99 flops          none
``nbldpc_rev2``            pass    chain 4 of 881            108 flops         44
``nbldpc_rev3``            pass    chain 4 of 881            114 flops         38
``nbldpc_strip``           pass    865 flops each            114 flops         38
=========================  ======  ========================  ================  ===============

The chain lengths and the shifted patterns are those of the runs with the
kit's models, so the Liberty-function models found no fault that the kit's
models hide. A copy of the block's netlist with one flop's scan enable tied
low failed (520 of 992 bits wrong on chain 3).

Weaknesses of the strip's verification
--------------------------------------

* The drop analysis counts each half-width macro at the requirements'
  2.0 mW estimate. The kit's Liberty view gives each 3.0 mW at the workload
  (24.2 mW for the eight, run r25), so the drop at the Liberty figure was
  not measured (design review S1).
* The 256x64 model is the project's own; the kit ships no behavioural
  model of the macro.
* The wrapper bench cannot see an address mapping applied alike to reads and
  writes (for instance the high half's address bit 0 inverted), which no
  test at the ports can see either.
* The three mutants that survive are those of releases 1.0, 2 and 3, at the
  same places. Why they change no port was worked out on release 1.0 only.
* The routed netlist's bench runs one seed, as revision 3's does.
* The grid's M8 gap fill was seen to leave two minimum-step markers in the
  ``staggered`` arrangement of run r24, which the strip does not use.
* The block's pin-side M8 joints have the same geometry as the strip's that
  broke M8.S.4 and M8.S.5. The block's three draws found none, but its
  unsampled windows were not checked.
* The strip's placement misses the 5% placed-timing bar of its floorplan
  trials (run r24); only the signed-off slack shows the timing met.
* The review of the strip's specification was run after its first routed
  layout, not before it.
