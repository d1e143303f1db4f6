==========================================
r21: revision 3, metal-only ECO on spares
==========================================

Revision 3 ``nbldpc_rev3`` adds the near-miss interrupt to revision 2
(specification, section Revision 3). It is made on revision 2's released
routed database with revision 2's spare cells alone: no cell is added,
removed, moved or resized, fill included, and only wires and vias change.
This run records the first layout and its first sign-off, which fails on
slew. The revision is not signed off.

Netlist edit
============

``make rev3-eco`` (``flow/nbldpc_rev3/eco.tcl``) finds the registers and
nets of revision 2 by their RTL names, cuts the inputs of 72 spares from
their groups' tie nets and connects them into the change. The groups
nearest the register block are taken first, and a local search on a
drive-weighted wire length then moves roles between them::

    eco: groups used 6_0, 7_0, 6_1, 5_0, 7_1, 5_1, 6_2, by distance from the register block at (169.3, 8.4) um
    eco: cost of the change's wiring 15236 at the first choice, 4387 after 5 passes of moves
    eco: fabric chain from scan_in[7] cut between u_ahb.stray_words\[3\]$_SDFF_PP0_ and u_ahb.u_link_reset.held$_SDFF_PP1_, detour 172.0 um, 108 flops before and 114 after

========  ====  ==============================================
spare     used  roles
========  ====  ==============================================
SDFHx1    6     status, threshold 0 to 3, enable
BUFx2     15    4 write-data buffers, 2 fan-out buffers, 9 hold
INVx1     13    the flops' QN back to true, read terms
NAND2xp5  10    comparison, event, clear
NOR2xp33  10    comparison, weight tests, event
AO22x1    7     next state of the six flops, read term of bit 3
AOI21xp5  7     comparison, event, read terms of bits 16 to 19
OAI21xp5  4     comparison, enable, ``irq``
========  ====  ==============================================

The 72 spares come from the groups 6_0 (11), 6_1 (11), 7_0 (11), 7_1 (10),
5_0 (9), 5_1 (7) and 6_2 (5), and one hold buffer each from 4_0, 4_1, 5_2,
7_2, 8_0, 8_1, 8_2 and 9_0. 412 of the 484 spares (tie cells aside) are
left. The six flops keep their spare names. The five of the threshold and
the enable hang on the control register's clock-gate output
(``u_ahb.u_control_gate``), and the status flop on a leaf of the fabric
clock's tree beside ``irq_status``. The flops have only QN, so each stores
the RTL register's value and an inverter or the next gate takes the
complement. ``ID[8]`` goes back to release 1.0's read term, so revision 2's
AND of that bit is left without a load.

Five new sinks on the gate's net make the control register's clock about
17 ps later at FF, so nine spare buffers went in ahead of endpoints whose
hold the estimates put within 10 ps (seven on released registers of the
control register and the interrupt enable, two on new flops).

The sign-off's ``equiv`` (against the patched RTL's synthesis) and ``rtl``
(against the patched RTL) pass on the edited netlist with nothing
undecided; 297 of ``rtl``'s compare points rest on random runs, all in the
core's datapath, as in revision 2 (296).

Routing
=======

``make rev3-route`` routes only the 137 nets whose pins changed: 30 lost a
pin, 35 only gained pins, and 72 are new. Every other net keeps its wires
and vias as revision 2 has them: the routing session holds them as fixed
shapes, and the new wiring is spliced into the edited database. A net that
lost a pin keeps its wire but for the pieces that served the lost pin.
``scripts/def_wiring_changes.py`` compares the result with revision 2's DEF
and fails if a frozen layer, a cell, a special net or a fill shape
differs::

    layer    removed     added   nets
    M1           165       233    137
    M2           480       828    137
    M3           212       890    132
    M4            37      1612    121
    M5            45      3028    110
    M6            27      1769     89
    M7             6       622     63
    signal nets with changed wiring or pins: 137
    components changed, added or removed: 0
    fill shapes changed: 0
    layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The masks of M1 to M7 and V1 to V6 change, and V7, M8, V8 and M9 stay as
released. M1 changes because every new pin connection takes a V1 via, whose
M1 enclosure lies on M1, and the cut ties leave M1 pieces behind. Held to
M2 to M4, the router left two markers among the four used spares of group
5_1 on each of three seeds; on M2 to M7 it closes at no cost in masks. ``ahb_hwdata[19:16]`` had no load in revision 2
and have their pins on M5 (bits 16 and 18) and M7 (bits 17 and 19), so
their new wires come down through V6 to V4 in any case. The longest new
wire is 134.5 um, the branch added to the control register's gated clock
net, measured as the centre-line length of the wire that the router added
(for a net that kept its old wire, the branch alone). The technology LEF
has no antenna rules, so the sign-off's antenna check does not apply, and
the router's own antenna check reports none.

First sign-off
==============

``signoff run signoff/nbldpc_rev3.toml -j 8`` on that layout::

    design      fail   bench/runs: 15 runs (at most 12)
    clocks      fail   slew/func/TT 90.22 ps (at most 60), spare_5_0_SDFHx1_0/CLK; 13 of 6180 pins over
    electrical  fail   slew/func/SS 24 pins over; worst spare_4_1_BUFx2_0/A 0.3705 ns (at most 0.32),
                       hold35093/Y 0.3692 ns (at most 0.32)
    record      error  runs/signoff.csv has no row for nbldpc_rev3

Every other check passed, ``frozen`` among them with ``base_layers`` and the
four frozen layers kept::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 137
    setup +45.6 ps (SS, functional), hold +2.5 ps (FF), IR drop 1.61% VDD and 1.655% VSS, 84.99 mW, DRC 0

The run count is fixed: the near-miss runs are now phases of the
``registers`` run, so the sign-off has twelve runs again, and the 16
hand-made faults are each still caught by those twelve. The two slew
misses come from the edit's choice of drivers:

* The five flops on the control register's gate have no buffer between the
  gate and their clock pins, over up to 134 um of new wire.
* The 24 pins over the limit lie on three nets. ``u_ahb.read_phase``'s
  flop (QN, 20 loads) gained a 58.6 um branch to a spare NOR2 (0.361 ns).
  The released hold buffer ``hold35093`` now drives a spare hold buffer
  79 um away in group 4_1 (0.371 ns). A spare NOR2 drives 30 um of
  ``eco3_net_below_2`` (0.333 ns). The routed lengths are within 3 to 10%
  of the pins' half-perimeter, so the routing cannot recover them.

A local clock buffer from a spare BUFx2 and shorter, stronger drivers are
the fix. They are not built in this run, and the three items stand in
``signoff/pending``. The hold slack of +2.5 ps at FF, on ``ahb_hwdata[19]``
into the threshold's spare flop, is thin (revision 2: +6.9 ps), and the fix
must keep it positive.

DRC was clean on three window draws: the default draw, ``--only drc --seed
2`` and ``--seed 3``, each with its own ``--out``. The SLVT share is 0%
(``scripts/vt_share.py`` on the final DEF). The full sign-off took 29
minutes at 8 threads, each DRC draw about 10.5 minutes, and
``make rev3-route`` about 3 minutes, of which 23 s are routing.

Second attempt, not kept
========================

A second edit gave the five flops of the control register their clock
through three spare BUFx2 as a small local tree, moved ``select_config``
off ``u_ahb.read_phase``'s far side, limited the hold repair to the
endpoints whose input nets the ECO touches, and let it use an inverter pair
of a near group. It was built in a folder of its own and judged with
``--only parasitics,electrical,clocks,slack,equiv,frozen,routing``:

===================================  =====================  =====================
figure                               first layout           second attempt
===================================  =====================  =====================
slew at SS (limit 0.32 ns)           24 pins over, 0.371    0 over, 0.301
clock slew at TT (limit 60 ps)       13 pins over, 90.2 ps  0 over, 51.8 ps
setup at SS                          +45.6 ps               +45.6 ps
hold at FF                           +2.5 ps                +3.8 ps
``fab_clk`` skew (clock report, SS)  53.3 ps                103.1 ps
nets rerouted                        137                    126
===================================  =====================  =====================

The slew misses are gone, but the five flops now get their clock about
90 ps after the fabric clock's mean arrival at SS, which breaks the 80 ps
skew target, and the frozen check counts the three clock buffers as
changes of the clock tree, which the configuration does not yet except.
``rtl`` and DRC were not run on it. The attempt is not committed. A tree
of two buffers with a shorter gate net, which gave 43 ps of clock slew in
a trial, is the next step.

Preview of the views and the pair
=================================

The revision's views, pair and own checks were run once on a copy of the
first layout and its sign-off parasitics, to prove their make rules; the
views are not committed, since that layout does not pass:

* scan flush: 8 chains shift, the fabric chain at 114 flops, the 38 unused
  spare flops off every chain; the rule also fails if any of the six used
  flops is off the chain
* four-state reset simulation: 3 of 3 orders pass
* clock report at SS: ``core_clk`` 255.2 ps insertion and 29.9 ps skew
  (revision 2: 253.8 and 30.1), ``fab_clk`` 161.2 ps and 53.3 ps (revision
  2: 110.3 and 3.9), the latest sink ``spare_5_0_SDFHx1_0/CLK``
* flat timing at SS and FF in both modes: every east-west path met, hold
  between the copies at least 127.6 ps at FF, within 0.7 ps of the views
* the pair's sign-off: slack open on the same two ``tool:`` rows as revision
  2's pair, -179 ps at ``dec0_idle`` at SS on 218 of 286 outputs, and 123 or
  124 of 196 hold endpoints by up to 218 ps at SS and 147 ps at FF; the
  eight new endpoints are ``ahb_hwdata[19:16]`` of each copy
* the pair's bench passes with ``ID[15:8]`` 0x03 in both copies

The clock report's option for spare flops now takes several patterns, so
that the 38 unused spares are left out and the six used ones are counted.

Not run
=======

On a layout that passes: the views and the hand-off set, the pair's
sign-off, the exit checks, ``make rev3-bench-gate``, the spread of the
spares left, and the release.
