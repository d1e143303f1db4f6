=============================================
r22: revision 3 signed off, flops on the tree
=============================================

Run r21 left revision 3 ``nbldpc_rev3`` failing its sign-off on two slew
limits. This run changes how the ECO clocks the change's flops and drives
its longer nets, routes it again on revision 2's database, and signs it off.
No cell is added, removed, moved or resized, and only wires and vias change,
as in run r21.

Causes
======

Two trials of run r21 bound the clocking of the five flops of the threshold
and the enable. The control register's clock gate (an ICGx4) drives
``CONFIG[4:0]`` and ``IRQ_ENABLE[2:0]`` within 2 um of it, and the nearest
five spare flops stand 4 to 54 um away (one flop a group, groups about 25 um
apart):

* wired to the gate directly, the gate's net carries 25 fF of new wire with
  3.9 kOhm, and the flops' clock pins see 90.2 ps of slew at TT against
  60 ps;
* behind three spare BUFx2, the gate's net still carries 21 fF, which makes
  the gate 23 ps slower for its own registers, and each BUFx2 adds 58 ps at
  SS, so the farthest flop is clocked at 214.0 ps against the fabric tree's
  earliest register at 110.9 ps (skew 103.1 ps against 80 ps).

At SS a spare BUFx2 (RVT) takes at least 47 ps even unloaded, and the gate's
own registers arrive at 114 ps, so a buffered branch lands within the skew
limit only with a short gate net and a light buffer, which the spacing of
the groups rules out for the fifth flop. The gate therefore cannot serve the
five flops within both limits.

The flops need no gate to hold their value. Their D logic has the reset and
hold terms in any case, since SDFHx1 has no reset pin, so each flop takes 0
in the fabric reset, its bus bit on a write of its own register, and its
own value otherwise, at every edge. The gate opens only for the reset or a
write, so at every edge where it would pass a clock the D logic gives what
the gated flop would take, and at every other edge it gives the flop's own
value. The RTL keeps them behind the gate, and ``equiv`` and ``rtl`` prove
the netlist against it.

Changes
=======

``flow/nbldpc_rev3/eco.tcl``:

* Each of the six flops takes the ``fab_clk`` leaf whose buffer stands
  nearest it (BUFx12f leaves with 3 to 10 loads): the status flop one of
  the leaves of ``IRQ_STATUS[2:0]``, the five others any leaf but the one
  that feeds the control register's gate. The gate's net is left as
  released.
* The fabric scan chain's detour now ends on the spare flop nearest the
  flop behind the cut. In a trial the enable flop, last on the detour, drove
  115 um of QN wire back to the cut and reached 0.383 ns at SS.
* The drive-weighted wire model counts 60 um for a flop's QN (was 150 in
  run r21), leaving room for the scan link that the stitch adds after the
  choice, and 24 um for a NOR2xp33 (was 40), after one drove 34 um of routed
  wire to 0.333 ns at SS in a trial. Every reach is about 30% shorter than
  in run r21, from the estimates of the trials against the routed layout.
* The hold repair takes a spare buffer or an inverter pair of the nearest
  group, and only ahead of an endpoint whose input net the ECO changed.
  None was needed: the flops on the tree are clocked with the registers they
  talk to, and the estimates give +11.0 ps of hold on the new paths at FF.

``flow/nbldpc_rev3/route.mk`` and ``route.tcl``:

* The routing stage runs on 4 threads, pinned, since the router's result
  depends on the count.
* ``eco_net_snapshot_qn_7`` (``LAST``'s weight bit 7, which gains a load of
  the change) is routed whole. Its branch from the old wire starts on M2
  beside the D wire of bit 8, and every one of four seeds left an
  end-of-line spacing marker between the two.
* A wire that reaches a pin's metal from two pieces, which meet nowhere
  else, counts as one part. Four seeds had stopped the stage on
  ``eco3_net_threshold_0``, whose two pieces met only in a pin.

Result
======

``make rev3-eco``::

    eco: fabric chain from scan_in[7] cut between u_ahb.last_weight\[7\]$_SDFF_PP0_ and u_ahb.last_weight\[8\]$_SDFF_PP0_, detour 145.1 um, 108 flops before and 114 after
    eco: spares used 63, SDFHx1 6, NOR2xp33 10, NAND2xp5 10, OAI21xp5 4, AOI21xp5 7, AO22x1 7, INVx1 13, BUFx2 6
    eco: spares used by group: 5_0 11, 5_1 7, 6_0 11, 6_1 10, 6_2 3, 7_0 11, 7_1 10
    eco: spares left 421 of 484, tie cells aside; hold buffers 0
    eco: nets changed 114: 15 lost a pin, 36 gained pins, 63 new
    eco: flop clocks: status clknet_leaf_3_fab_clk, threshold_0 clknet_leaf_5_fab_clk, threshold_1 clknet_leaf_3_fab_clk, threshold_2 clknet_leaf_2_fab_clk, threshold_3 clknet_leaf_5_fab_clk, enable clknet_leaf_3_fab_clk

``make rev3-route`` routed the 114 changed nets on M2 to M7 in 12 s with no
marker left. Against revision 2's DEF::

    layer    removed     added   nets
    M1           152       210    113
    M2           434       743    114
    M3           206       827    112
    M4            52      1377    106
    M5            51      2374     97
    M6            27      1353     75
    M7             6       472     49
    signal nets with changed wiring or pins: 114
    components changed, added or removed: 0
    fill shapes changed: 0
    layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The masks of M1 to M7 and V1 to V6 change, for the reasons of run r21, and
V7, M8, V8 and M9 are revision 2's. The longest new wire is 132.4 um, the
branch that the fabric chain's scan enable (``net5445``) gains to the six
flops.

========================  ===============  ==================
figure                    run r21          this run
========================  ===============  ==================
spares used               72               63
hold buffers              9                0
nets rerouted             137              114
clock slew at TT          90.2 ps          43.4 ps
pins over 0.32 ns at SS   24               0
setup at SS               +45.6 ps         +45.6 ps
hold at FF                +2.5 ps          +6.8 ps
``fab_clk`` skew at SS    53.3 ps          15.4 ps
longest new wire          134.5 um         132.4 um
========================  ===============  ==================

Sign-off
========

``signoff run signoff/nbldpc_rev3.toml -j 8 --record`` on that layout gave
SIGNOFF PASS, with ``frozen`` keeping ``base_layers``, ports, pins, pin
order, outline, placement and the clock tree of revision 2 (the six flops
excepted), and the layers V7, M8, V8 and M9::

    SIGNOFF PASS nbldpc_rev3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 114
    setup +45.6 ps (SS, functional), hold +6.8 ps (FF), clock slew 43.4 ps, IR drop 1.655%, 84.99 mW, DRC 0

``equiv`` and ``rtl`` prove the netlist against the patched RTL with its
flops behind the control gate. The figures are in ``runs/signoff.csv``. The
worst hold, +6.8 ps at FF, is revision 2's own (+6.9 ps in run r18); the
new paths hold by at least 19.2 ps at FF on the routing stage's extraction.
The full run took 40 minutes at 8 threads on a loaded machine.

Own checks on the same layout:

* DRC on two more window draws, ``--only drc --seed 2`` and ``--seed 3``,
  each with its own ``--out``: clean.
* ``make rev3-clock-report`` at SS: ``core_clk`` 257.6 ps insertion and
  29.9 ps skew, ``fab_clk`` 122.9 ps and 15.4 ps (revision 2: 110.3 ps and
  3.9 ps). The latest ``fab_clk`` sink is ``spare_5_1_SDFHx1_0/CLK``, the
  enable flop, the earliest ``u_ahb.frames[13]`` at 107.5 ps.
* SLVT share 0% (``scripts/vt_share.py``).
* ``make rev3-scan-flush``: 8 chains shift, the fabric chain at 114 flops
  with the six flops of the change, the 38 unused spare flops off every
  chain. ``make rev3-reset-x``: 3 of 3 orders pass.
* ``make rev3-check-spares``: the 63 listed spares are connected with a
  loaded output, the 421 others still tied. The spares left, tie cells
  aside, are 75 INVx1, 38 BUFx2, 78 NAND2xp5, 78 NOR2xp33, 37 AOI21xp5,
  40 OAI21xp5, 37 AO22x1 and 38 SDFHx1. Every logic cell has a free spare
  of each kind within 52.1 um, against 17.5 um to the nearest whole group
  in revision 2; the farthest stand around the register block, whose
  groups 5_0 to 7_1 the change used.

Views, pair and exit checks
===========================

``make rev3-views`` wrote the LEF abstract and the Liberty views at SS, TT
and FF from the signed-off database and its sign-off parasitics, each corner
in a session of its own, and ``make rev3-release-views`` copied them into
``views/nbldpc_rev3/``. On those views:

* ``make rev3-pair`` built the revision's pair to GDS, and its sign-off
  (``signoff run signoff/nbldpc_rev3_pair.toml --record``) ends SIGNOFF
  OPEN on the two ``tool:`` rows alone, as the other pairs do: -172.7 ps at
  ``dec0_idle`` at SS on 218 of 286 outputs, and 125 or 126 of 196 hold
  endpoints, every one reached from a pair input, by up to 217.7 ps at SS
  and 146.8 ps at FF in both modes; its figures are in ``runs/signoff.csv``
* ``make rev3-flat-timing``: every one of the 136 east-west paths on 68 pins
  met at SS and FF in both modes, hold between the copies at least 125.0 ps
  at FF, within 0.6 ps of the views (at most 10 ps)
* ``make rev3-check-insertion``: the views' clock arcs agree with the layout
  within 1.0 ps at each of six clock and corner pairs
* ``make rev3-check-lef-pins``: the 68 east pins match their west twins;
  ``make rev3-check-pin-load``: every east output is loaded with at least
  1.169 fF in the four constraint files
* ``make rev3-handoff`` built the revision's hand-off set in
  ``build/nbldpc_rev3/handoff/``

The pair's first sign-off failed ``levels``, which took the revision's
partial DRC draw in ``build/signoff`` for the revision's run on that GDS.
The draws now write their reports into ``build/drc_draws/``. A second run
lacked the pair's recorded figures, and the third, with ``--record``, is the
one above.

Not run
=======

``make signoff`` on a clean checkout and the release bars, so the revision
is not released.

Gate-level bench
================

``make rev3-bench-gate`` runs the revision's patched bench on its routed
netlist (the 12 sign-off runs and the three near-miss runs alone, 3
threads). In run r21 it failed every run on the synthesized netlist. The
cause is in the cell models: the kit's sequential cells and clock gates
keep their state in primitives that the simulator compiles into blocking
assignments inside the clocked code, so of two flops in series on one
clock the second can take the first's new value on the same edge. On the
synthesized netlist ``u_output.return_phase`` took the new value of
``u_output.address`` behind ``u_output_clock_gate``, so read 0 went to
buffer slot 1 and the first north word of a frame was wrong. Whether a
path races depends on the simulator's ordering for each netlist.

``flow/nbldpc_rev3/gate_models.py`` now builds the sequential cells of
every threshold from their Liberty functions, which update on non-blocking
assignments, and gives every clock gate a latch model of its own:

===========================  ==========  ===================
netlist                      models      runs passed
===========================  ==========  ===================
routed (``final.v``)         kit's       15 of 15
synthesized                  kit's       0 of 15
synthesized                  Liberty     15 of 15
routed (``final.v``)         Liberty     15 of 15, 403 s
                                         build and 455 s
one spare input moved        Liberty     10 of 15
===========================  ==========  ===================

The last row is a copy of the routed netlist in which
``spare_7_0_SDFHx1_0`` takes ``threshold_next_1`` on D in place of
``threshold_next_0``. Five runs fail on a read of ``CONFIG[19:16]``, for
example ``register 04 reads 000b0000, expected 000a0000`` in
``registers``. Revision 2's gate-level weight bench and the scan flush
still use the kit's models, and were not run again with the new ones.
