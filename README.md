# nbldpc: GF(16) LDPC soft decoder macro

`nbldpc` is a column-layered soft-decision decoder for a quasi-cyclic LDPC
code over GF(16) (2,304 symbols, 8,064 information bits), hardened as an
arrayable ASAP7 macro for 1.0625 GHz. Four copies abut east to west in the
controller's strip. Each copy takes the frames tagged with its strap from a
shared 64-bit ingress bus, decodes two columns per cycle against a
syndrome-based check node with five candidates, stops early when every check
is satisfied, and returns the 126 information words on its north edge. Ten
SRAM macros hold the check states and the intrinsic lists.

![final layout](doc/layout.png)

The picture is the final layout (run r12): intrinsic memories upright at the
west and east ends with a column of rows for the port buffers outside them,
check banks at mid-width of both long edges, logic between them, clock tree
wires shown.

**Status: release 1.3, not signed off as a whole.** The block passes its
whole sign-off at 1.0625 GHz (SIGNOFF PASS, runs r12, r14, r17, r19 and
r23, also with the release bars). So do its 1.2 GHz grade `nbldpc_g1200`,
made by a timing ECO on the released layout (runs r15, r17, r19 and r23),
revision 2 `nbldpc_rev2`, which adds the last frame's syndrome weight to
`LAST` by a functional ECO on the same layout, with spare cells and the M9
grid mended (runs r18, r19 and r23), and revision 3 `nbldpc_rev3`, which
adds a near-miss interrupt by a metal-only ECO on revision 2's spare cells,
with revision 2's base layers and grid layers frozen (runs r22 and r23). The two-copy level of each reaches GDS, and each pair's
sign-off ends OPEN on two `tool:` rows only: the sign-off command counts a
pair's port budgets from the pair's clock port rather than from the copies'
registers. The flat timing of every east-west path passes at SS and FF in
both modes for all four, within 0.7 ps of the views. The outline is 3.1:1
against the specification's 4:1 (design review I1, runs r10 and r11), and
the M9 supply straps of releases 1.0 and 1.1 stand closer than the
technology LEF asks (run r18).

Revision 2's syndrome weight also passes 26 new frames of chosen weight, in
RTL and at gate level (run r20), so they found no fault of release 1.2.

## Targets and results

Figures come from the flow at commit `d1b1017` (block, run r12) and from
the views, pair and own checks of run r13, unless a row names another run;
the clean checkouts of the release commits gave the same figures (runs r14,
r17 and r19).
Slack, power and drop rest on the SRAMs' typical-only views and are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0625 GHz at SS, 0.63 V, 100 C | +45.6 ps setup (SS), +12.6 ps hold (FF), both modes, all corners met | r12 |
| throughput | 1,152 cycles an iteration, no stall | 1,152 (`FIGURE iteration_cycles`) | r12, bench `test=workload` |
| frame | -- | 2,454 cycles for a one-iteration frame (`FIGURE frame_cycles`) | r12, bench `test=workload` |
| read-to-write latency | at most 9 cycles | 7 cycles at the bank pins | `make latency` |
| cells | about 48,000 | 45,067 synthesized, 53,639 placed and routed | r12 |
| candidates | 3 to 5 | 5 | r01 |
| outline | about 4:1, long side east-west, 54% | 3.1:1, die 283.4 x 91.5 um (25,939 um2, goal at most 26,400), 54% at floorplan, 56.4% final | r12, open |
| SLVT share | at most 28% | 0% | `scripts/vt_share.py` on the placed layout |
| routing layers | signals M1 to M7, grid M8 and M9 | as set; 0 markers in the sign-off's routing check, which leaves supply-to-supply spacing to the DRC; the router's own check leaves 207 M9 spacing markers between the VDD and VSS straps (open, see below) | r12, r18 |
| static IR drop | 2% in the block, 1% at the pair | 1.68% VDD, 1.65% VSS in the block; pair from the same 25 um bump array in r13 | r12, r13 |
| insertion delay, skew | 350 ps, 80 ps at SS | `core_clk` 254 ps, 30 ps; `fab_clk` 110 ps, 5 ps (`make clock-report`) | r12 |
| power | -- | 84.9 mW at the workload (61.5 mW macros) | r12 |
| east and west pins match | exit criterion 1 | 68 pairs match in offset, order, layer and shape (`make check-lef-pins`) | r13 |
| timing models | exit criterion 2: within 10 ps of flat timing, setup and hold met at SS and FF | every east-west path met by 125 ps or more; largest difference 0.6 ps | `make flat-timing`, r13 |
| clock insertion in the views | exit criterion 3 | views within 0.06 ps of the clock report at SS, TT and FF (`make check-insertion`) | r13 |
| west pin load | east outputs timed with at least the west pin capacitance | 1.17 fF at most, against 4 fF (`make check-pin-load`) | r13 |
| mutants | 85% overall, 70% control | 27 of 30, 20 of 20 | r12 |
| coverage | -- | 99.7% of lines, 99.5% of branches | r12 |
| pair | both levels signed off | block SIGNOFF PASS; pair SIGNOFF OPEN on two `tool:` rows | r12, r13 |

## The 1.2 GHz grade `nbldpc_g1200`

The same macro with `core_clk` at 833 ps: same logic, RTL, pins, pin order
and outline, made by `make grade-gds` as a timing ECO on the released routed
database, and signed off with `signoff/nbldpc_g1200.toml`, which includes the
block's limits and a `[frozen]` check against the released layout. Figures
come from the ECO of commit `17bdd3a` and its sign-off (run r15), and from
the grade's views, pair and exit checks (run r16); the clean checkout of the
release commits `27be417` and `8cc8f92` gave the same figures (runs r17
and r19). Slack, power and drop are
estimates, as above.

| target | for the grade | measured | run |
|---|---|---|---|
| core clock | 833 ps (1.2 GHz) at SS, 0.63 V, 100 C; `fab_clk` 400 MHz, shift 100 MHz | +8.3 ps setup (SS), +13.0 ps hold (FF), both modes; goal `period_ns` at most 0.833 met | r15 |
| port budgets | 330 ps east and west (+60 ps kept for abutment), 420 ps north, 1.25 ns AHB-Lite | all met; north outputs +44.0 ps with 323 ps inside | r15 |
| frozen | logic, ports, pins, pin order and outline of release 1.0 | 0 changes; 244 cells added, 0 removed, 2,270 resized, 0 moved, 4,051 nets rerouted | r15 |
| insertion delay, skew | 350 ps, 80 ps at SS | `core_clk` 253.8 ps, 30.1 ps; `fab_clk` 109.9 ps, 4.9 ps (`make grade-clock-report`) | r15 |
| SLVT share | at most 28% | 2,083 of 53,883 cells, 3.87% (`scripts/vt_share.py` on the final layout) | r15 |
| static IR drop | 2% in the block, with the locked macro estimates | 1.87% VDD, 1.83% VSS; the macro estimates were not scaled with the clock | r15 |
| DRC | clean on three window draws | clean: default, `--seed 2`, `--seed 3` | r15 |
| power | -- | 94.1 mW at the workload at 1.2 GHz (67.5 mW macros) | r15 |
| views, pin match, pin load | as the block's | views in `views/nbldpc_g1200/`; 68 pairs match; 1.17 fF at most against 4 fF | r16 |
| flat timing | within 10 ps of the views, setup and hold met at SS and FF | every east-west path met by 139 ps or more; largest difference 0.7 ps (`make grade-flat-timing`) | r16 |
| clock insertion in the views | within 1 ps of the clock report | within 1 ps at SS, TT and FF (`make grade-check-insertion`) | r16 |
| pair | signed off | SIGNOFF OPEN on the same two `tool:` rows as the block's pair | r16 |

## Revision 2 `nbldpc_rev2`

Release 1.0's block with the last frame's syndrome weight in `LAST[24:16]`
and 0x02 in `ID[15:8]` (`doc/plan.rst` and `doc/interface.rst`, sections
Revision 2), at 1.0625 GHz. `make rev-gds` makes it by a functional ECO on
release 1.0's routed database, timed on the parasitics of the block's
sign-off: the RTL and testbench changes are patches in `eco/nbldpc_rev2/`
that make applies to copies under `build/nbldpc_rev2/`, so `rtl/` and `tb/`
stay as released. The same ECO places 528 spare cells for later metal-only
changes and narrows the M9 straps to the technology LEF's spacing. It is
signed off with `signoff/nbldpc_rev2.toml`, which includes the block's
limits unchanged and a `[frozen]` check against the released layout.
Figures come from the ECO flow of commit `32df935` and the configuration of
`bc09095` (run r18); the clean checkout of the release commit `8cc8f92`
gave the same figures (run r19), the pair's with the figures recorded then.
Slack, power and drop are estimates, as above.

![revision 2's cells](doc/layout_rev2.png)

The picture is drawn from the revision's final DEF by `make rev-layout-image`
(`scripts/layout_image_spares.py`; cell outlines only, no wires): the 44
spare groups in red on their 11 by 4 grid, the ECO's 81 gates and 27 new
flops in blue, in two clusters beside the released cells whose logic they
join, and the ten memories in grey.

| target | for the revision | measured | run |
|---|---|---|---|
| function | `LAST[24:16]` the frame's syndrome weight, `ID[15:8]` 0x02, all else as 1.0 | the patched testbench checks both against the model on every frame, 16 of 16 in the sign-off's bench check; 24 of 24 at gate level; `equiv` proves the netlist against the patched RTL's synthesis and `rtl` against the patched RTL | r18 |
| core clock | 941 ps at SS, both modes | +45.65 ps setup (SS), +6.93 ps hold (FF) | r18 |
| frozen | ports, pins, pin order, outline, placement and clock tree of 1.0 | 0 changes; 636 cells added (change 108, spares 528, repair 0), 0 removed, 0 resized, 0 moved, 272 nets rerouted | r18 |
| spare cells | about 1%, no logic cell farther than about 25 um from a group | 528 in 44 groups, 0.98% of 53,747 logic cells, 17.53 um at most, 47.47 um2, about 37 nW leakage at TT (`make rev-check-spares`) | r18 |
| insertion delay, skew | 350 ps, 80 ps at SS | `core_clk` 253.8 ps, 30.1 ps; `fab_clk` 110.3 ps, 3.9 ps (`make rev-clock-report`) | r18 |
| SLVT share | at most 28% | 0% | r18 |
| static IR drop | 2% with the locked macro estimates | 1.61% VDD, 1.655% VSS | r18 |
| DRC | clean on three window draws | clean: default, `--seed 2`, `--seed 3` | r18 |
| M9 grid | the technology LEF's spacing between the supplies | straps 0.85 um wide at the released centres, 0.5 um apart; 0 router markers on M8, V8 and M9 | r18 |
| power | -- | 84.97 mW at the workload | r18 |
| scan, reset | every chain at its new length; four-state reset | 8 chains shift, the fabric chain at 108 flops; `reset-x` 3 passed | r18 |
| mutants, coverage | as the block's | 27 of 30, 20 of 20 control; 99.7% of lines, 99.5% of branches | r18 |
| views, pin match, pin load, insertion | as the block's | views in `views/nbldpc_rev2/`; 68 pairs match; 1.169 fF at least on every east output; within 1 ps of the clock report | r18 |
| flat timing | within 10 ps of the views, setup and hold met at SS and FF | every east-west path met, setup by 343.9 ps, hold by 125.4 ps or more; largest difference 0.6 ps (`make rev-flat-timing`) | r18 |
| pair | signed off | SIGNOFF OPEN on the same two `tool:` rows as the other pairs: -166 ps on 218 of 286 outputs at SS; 118 of 188 hold endpoints by up to 215 ps; 170.0 mW for both copies | r18, r19 |

## Revision 3 `nbldpc_rev3`

Revision 2 with a near-miss interrupt: `CONFIG[19:16]` holds a threshold (0
to 15, reset 0), and `IRQ_STATUS[3]` is set by a frame that did not converge
with a syndrome weight of 1 to the threshold, enabled into `irq` by
`IRQ_ENABLE[3]`; `ID[15:8]` reads 0x03 (`doc/plan.rst` and
`doc/interface.rst`, sections Revision 3). A threshold of 0 never sets the
bit, so the reset value keeps revision 2's behaviour. `make rev3-gds` makes
it by a metal-only ECO on revision 2's routed database: 63 of revision 2's
spare cells are connected into the change, no cell is added, removed, moved
or resized, and only the 114 changed nets are routed while every other wire
stays as released. The RTL and testbench changes are patches in
`eco/nbldpc_rev3/` on top of revision 2's. Figures come from the layout of
commit `d3b35fa` and its sign-off (run r22). Slack, power and drop are
estimates, as above.

![revision 3's spares](doc/layout_rev3.png)

The picture is drawn from the final DEF by `make rev3-layout-image` (cell
outlines only): the 63 spare cells that the change uses in blue, the 465
left in red (tie cells included), the memories in grey.

| target | for the revision | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS with `[frozen]` | PASS, 29 checks | r22 |
| function | the near-miss event, `CONFIG[19:16]` and `ID` 0x03, all else as revision 2 | the patched testbench checks them against the model after every frame, 12 of 12 sign-off runs (the near-miss runs as phases of `registers`); `equiv` and `rtl` prove the netlist against the patched RTL; 16 hand-made faults each caught (`make rev3-faults`) | r21, r22 |
| frozen | base layers, ports, pins, pin order, outline, placement and clock tree of revision 2, and every layer the change does not need | 0 changes but the six spare flops, now clock sinks; 0 cells added, removed, resized or moved; 114 nets rerouted; V7, M8, V8 and M9 kept, M1 to M7 and V1 to V6 changed | r22 |
| core clock | 941 ps at SS, both modes | +45.6 ps setup (SS), +6.8 ps hold (FF) | r22 |
| slew | the block's limits | 43.4 ps clock slew (limit 60 ps at TT); no pin over 0.32 ns at SS | r22 |
| insertion delay, skew | 350 ps, 80 ps at SS | `core_clk` 257.6 ps, 29.9 ps; `fab_clk` 122.9 ps, 15.4 ps (revision 2: 110.3 ps, 3.9 ps) | r22 |
| spare cells | change on spares only | 63 used (6 flops, 6 buffers, 13 inverters, 10 NAND2, 10 NOR2, 7 AO22, 7 AOI21, 4 OAI21) in groups 5_0 to 7_1 and 6_2, 421 of 484 left; a free spare of each kind within 52.1 um of every logic cell (`make rev3-check-spares`) | r22 |
| longest new wire | -- | 132.4 um, the fabric chain's scan enable to the six flops | r22 |
| scan, reset | every chain at its new length; four-state reset | 8 chains shift, the fabric chain at 114 flops; `reset-x` 3 passed | r22 |
| SLVT share | at most 28% | 0% | r22 |
| static IR drop | 2% with the locked macro estimates | 1.655% on the worst rail | r22 |
| DRC | clean on three window draws | clean: default, `--seed 2`, `--seed 3` | r22 |
| power | -- | 84.99 mW at the workload | r22 |
| views, pair | LEF and Liberty at SS, TT and FF; the pair signed off; flat timing within 10 ps | views in `views/nbldpc_rev3/`; the pair OPEN on the two `tool:` rows only (-173 ps at `dec0_idle` at SS, hold misses of up to 218 ps from the pair inputs); flat timing of the 136 east-west paths met at SS and FF in both modes, within 0.6 ps of the views; `check-lef-pins`, `check-insertion` and `check-pin-load` pass | r22 |

The threshold and the enable sit behind the control register's clock gate
in the RTL. In the layout their five spare flops hang on leaves of the
`fab_clk` tree, as the status flop does, and their D logic holds the value
between writes: the gate could not drive them within both the clock slew
and the skew limits (run r21's two layouts, 90.2 ps of slew at TT directly,
103.1 ps of skew through spare buffers; run r22). `equiv` and `rtl` prove
the netlist against the RTL.

## What is closed and what is open

Closed:

* specification, interface, review table (`doc/`), bit-exact model and its
  tests (`model/`), the bench vectors (`tests/cases/`, generated)
* the whole RTL at full size (`rtl/`), the unit benches and the self-checking
  top-level testbench (`tb/`), all passing; both stand in the specification's
  lock as released in 1.0 (`signoff lock`, in the landing gate)
* RTL freeze: the RTL of commit `838a186`. The freeze of `0d33998` was broken
  once, by that commit, because the flat timing of run r09 failed on
  `west_tag`: the input stage now takes its word from the forwarding
  register, so every west pin meets exactly one register, with the same
  cycles at the ports. Any later change to `rtl/` needs a reason from a
  report, a review or a failing test.
* constraints by mode (`constraints/`) and the flow from synthesis to GDS
  (`flow/`): floorplan with port columns, grid with every macro rail tied,
  scan, placement, clock trees, routing, a repair round on extracted wires,
  fill and the GDS merge
* the block's full sign-off in both modes at SS, TT and FF (run r12), with
  its DRC run on three window draws
* the hand-off set (`make handoff`): GDS, LEF abstract and Liberty at SS, TT
  and FF (the last two also committed in `views/`), netlist, SPEF at each
  corner, an SDC per mode and the pin order; integration notes in
  `doc/integration.rst`
* the three exit checks: pin match, flat timing, clock insertion
* the two-copy level `nbldpc_pair` to GDS, with its bench and its drop from
  the bump array
* mutants and coverage in the landing gate; the three survivors are argued
  equivalent in `doc/verification.rst`
* own checks: floorplan and scan targets, router pin access and the hookup of
  every macro rail, insertion delay and skew at each corner, SLVT share,
  read-to-write latency, scan shift through all eight chains, four-state
  reset simulation, pin load, pin match, flat timing
* the 1.2 GHz grade `nbldpc_g1200`: its constraints
  (`constraints/nbldpc_g1200/`), the timing ECO on the released database
  (`flow/nbldpc_g1200/`), its full sign-off at 833 ps with the `[frozen]`
  check (run r15), its views (`views/nbldpc_g1200/`), hand-off set, pair to
  GDS and the three exit checks (run r16)
* revision 2 `nbldpc_rev2`: its specification, model figure and vectors
  (`tests/cases/rev2/`, generated by `make cases-rev2`), review rows V1 to
  V17, the RTL and testbench patches (`eco/nbldpc_rev2/`), the functional
  ECO with spare cells and the M9 grid stage (`flow/nbldpc_rev2/`), its
  full sign-off with the `[frozen]` check (run r18), views
  (`views/nbldpc_rev2/`), hand-off set, pair to GDS and the three exit
  checks (run r18)
* a check that building a derived design leaves every released stage's
  inputs as released (`make check-released-stamps`, in `make signoff`)
* release 1.2: `make signoff` on a clean checkout of the release commit and
  the release bars on each of the six levels (run r19)
* revision 2's weight cases: 26 generated frames (`tests/cases/rev2_weight/`,
  `make cases-rev2-weight`) in which every bit of `LAST[24:16]` is 1 and 0,
  with weight 288, caps of 1 to 31 iterations, and restarts and busy drops
  behind capped frames; revision 2 as released passes them in RTL and at
  gate level (`make rev2-weight-bench`, `make rev2-weight-gate`, run r20),
  so they found no fault of release 1.2
* revision 3's specification, review rows N1 to N16, RTL and testbench
  patches (`eco/nbldpc_rev3/`), the hand-made faults (run r21), and its
  layout, signed off with the `[frozen]` check (SIGNOFF PASS, run r22); its
  clock report, DRC on three draws, scan flush, reset simulation, spare
  check, views (`views/nbldpc_rev3/`), pair, flat timing and exit checks,
  and its patched bench on the routed netlist, 15 of 15 runs (`make
  rev3-bench-gate`, run r22)
* release 1.3: `make signoff` on a clean checkout of the release commit and
  the release bars on each of the eight levels (run r23)

Open (each `tool:` row and the outline are listed in `signoff/pending`):

* the pair's port budgets and the hold of its inputs, which the sign-off
  counts from the pair's clock port (`tool:`), for the pair of each grade
  and of each revision; each copy's own port budgets and the flat timing of
  every east-west path stand in, and the chip needs no delay on these ports
* the outline's aspect (3.1:1 for about 4:1): turned memories have no pin
  access with the kit's memory view (r10), and 4:1 with upright memories
  needs 41.7% utilization and a die over the area goal (r11)
* the M9 supply spacing of releases 1.0 and 1.1: their 1.0 um VDD and VSS
  straps stand 0.35 um apart, where the technology LEF's table asks 1.0 um,
  so the router leaves 207 markers in the block and 1,242 in each pair
  (run r18). The revision mends them with 0.85 um straps. The sign-off's
  DRC deck flags these gaps as M9.S.8, the revision's 0.5 um gaps too, and
  the sign-off reports that rule among the stock markers without judging
  it, so the sign-off of all three passes with them. Not in
  `signoff/pending`, because no check of the sign-off fails on them.

Known weaknesses:

* The sign-off's DRC deck runs on a sample of the block's windows. Three draws
  were run on the final block (default, `--seed 2` and `--seed 3`), all
  clean; the pair's draw found two faults of the block's grid that the
  block's own draws had missed (run r12).
* The drop analysis treats each copy in the pair as one node tied to its
  pins, so the pair's figure is the drop through the pair's own straps and
  bands.
* The drop is 1.68% against 2%, on estimated macro power, and most of it is
  in the hookup of one bank.
* The own clock report and the views use different constraints at the clock
  port (a driving cell in the functional SDC, none in the view SDC), so
  their insertion delays differ by about 16 ps; each is compared like with
  like.
* The flow's own extraction reads the released layout's setup miss at 833 ps
  34 ps smaller, and its hold at FF 29 ps worse, than the sign-off's
  parasitics (run r15). The grade's ECO therefore times on the sign-off's
  parasitics of the released layout, and `make grade-eco` needs the block's
  sign-off first (it checks the layout's hash in that run's report). The
  block's own flow still repairs on its own extraction, with a 25 ps margin.
* The grade's setup slack at SS is +8.3 ps, on the input sort's paths from
  the forwarding register. The ECO aimed at 10 ps on the released
  parasitics; the nets it rerouted carry estimates until sign-off.
* The sign-off's frozen check counts 4,051 rerouted nets, where the ECO took
  the wires off 456: the router redraws neighbours' wires as it goes.
* The grade's pair's power was first recorded (r16) from a run in which no
  run of the grade had judged its GDS, so the copies' power was left out
  (0.10 mW for 188.3 mW). Only the record check of the release run (r17)
  showed it.
* The grade's make once set a variable (`FILL_CELLS`) that the block's own
  stages hash, and so rebuilt the block's routing; rebuilt with the block's
  settings, the block's database had its released hash again (run r16).
  `make check-released-stamps` now compares every released stage's input
  stamp, under the grade's and the revision's make, with
  `signoff/released_stamps.txt`; its test re-creates the `FILL_CELLS` fault
  and fails on it. Both need the built stages, so they run in
  `make signoff` and not in the landing gate.
* The grade's and the revision's ECO stages hash the block's sign-off
  parasitics, which carry the date of each sign-off run, so both stages run
  again after every sign-off of the block, and the released-stamp check
  compares those files without their date line. Until run r19 the check
  hashed them whole and failed on the grade's ECO stage at every clean
  rebuild; the grade's database still came out byte for byte as released.
* The grade's and the revision's ECO scripts repeat the legalization,
  rerouting and report steps of the block's repair round (`flow/eco.tcl`),
  because the block's scripts stay as released. The grade's and the
  revision's scripts do not share these steps either: a shared file would
  change the input stamp of the grade's released ECO stage, and whether the
  grade's database would then come out with its released hash was not
  tried. A change to one is not made in the others.
* Revision 2: the sign-off's runs still give only the weights 0, 2, 24, 66
  and 266. The 26 weight frames of run r20 run outside the sign-off, in
  RTL in the landing gate (`make rev2-weight-bench`) and at gate level only
  in `make rev2-weight-gate`; the gate-level run is two-state from one random start
  state, with the cells' timing ignored, and after a restart or a drop
  `LAST` is compared once, about 150 core cycles later.
* Revision 3: dropping only the `LAST[8]` term or only the nonzero term
  from the event changes nothing at the ports, since a converged frame
  always has weight 0 (review row N3); such a fault cannot be caught and
  was seen to survive all runs.
* Revision 3: seven of the hand-made faults are caught only inside the
  `registers` run, where a first failure hides the later phases. The
  bench has no fabric reset with `ahb_hwdata` held at all ones during the
  reset (review row N10).
* Revision 3: the ECO left revision 2's AND of `ID[8]` without a load,
  because `ID[8]` goes back to release 1.0's read term and no cell may be
  removed.
* Revision 3: the threshold's and the enable's flops are clocked from tree
  leaves in the layout but behind the control register's clock gate in the
  RTL, so the layout's structure differs from the RTL's there; `equiv` and
  `rtl` prove the two equal at every edge.
* The kit's flop and clock-gate models keep their state in primitives that
  the simulator turns into blocking assignments, so two flops in series on
  one clock can race: with them, revision 3's synthesized netlist failed
  every gate-level run. `make rev3-bench-gate` builds its sequential cells
  from their Liberty functions instead (run r22). Revision 2's gate-level
  weight bench and the scan flush of every design still use the kit's
  models. A race there shows as a failure (a chain one flop short, a word
  off by a cycle), so their passes stand, but another netlist can fail
  them for this reason alone; they were not run with other models.
* Revision 3: the routing stage accepts overlaps and dead ends where new
  branches meet old metal in the router's wiring check, and rests on the
  sign-off's routing and LVS checks, which pass, for the connections.
* Revision: the three surviving mutants are of the same kind and place as
  release 1.0's; their port-by-port comparison was not repeated on the
  revision.
* Revision: the spare flops' clock and scan pins are tied low like their
  other inputs, so they are on no clock and no chain; a change that uses
  one must cut its tie and reach a clock leaf and a chain in metal.
* Revision: 703 rail stacks at the edge of an M9 strap have one V8 cut
  where they had two; the drop stays within the limit (1.655%, run r18).
* Revision: the split of the 636 added cells by purpose is the ECO's own
  count; the sign-off counts only the total. The sign-off counts 272 nets
  rerouted where the ECO took the wires off 41. The spares' leakage is a
  sum from the library's tables, not a sign-off figure.
* KLayout ends a script with status 0 when it calls `sys.exit` with a
  message, so the GDS merges' own failures passed silently until the grade's
  pair showed it; they now print and fail.

## Release 1.0

Release 1.0 is commit `9e729cb`. On a clean checkout of it `make signoff`
gave 17 passed, 0 failed in 29 minutes (run r14):

| level | `make signoff` | `signoff run --release` |
|---|---|---|
| `nbldpc` | SIGNOFF PASS, 29 checks, recorded figures matched | SIGNOFF PASS |
| `nbldpc_pair` | SIGNOFF OPEN, 29 checks passed, slack open on two `tool:` rows | SIGNOFF FAIL, 29 checks passed, slack failed on the two open `tool:` rows |

The hand-off set comes from `make handoff` into `build/nbldpc/handoff/`:
`nbldpc.gds`, `nbldpc.lef`, `nbldpc_ss.lib`, `nbldpc_tt.lib`,
`nbldpc_ff.lib`, `nbldpc.v`, `nbldpc_ss.spef`, `nbldpc_tt.spef`,
`nbldpc_ff.spef`, `nbldpc_func.sdc`, `nbldpc_shift.sdc` and
`nbldpc_pins.txt`. The LEF and Liberty files are also committed in `views/`.
`doc/integration.rst` says how to use them.

Open items, from `signoff/pending`:

* `nbldpc_pair:slack:output_setup/*` (`tool:`): the pair's outputs miss
  their budget by up to 163 ps at SS (218 of 286), because the sign-off
  counts it from the pair's clock port.
* `nbldpc_pair:slack:hold/*` (`tool:`): for the same reason, 118 of 188 hold
  endpoints miss, all of them reached from pair inputs, by up to 215 ps at SS
  and 144 ps at FF.
* `outline`: the die is 3.1:1 (283.4 x 91.5 um) against about 4:1.
* The M9 supply straps stand 0.35 um apart, where the technology LEF asks
  1.0 um: 207 router markers in the block, 1,242 in the pair (found in run
  r18; the sign-off does not judge the rule, see Open above). Revision 2
  mends them.

The design is therefore not signed off as a whole. The block's sign-off
passes, the pair stays open on its two `tool:` rows, and the outline stays
open as a deviation from the specification.

## Release 1.1

Release 1.1 is commit `27be417`: release 1.0's block unchanged, and beside
it the 1.2 GHz grade `nbldpc_g1200` with its pair. On a clean checkout of it
`make signoff` gave 30 passed, 0 failed in 1 hour 56 minutes (run r17):

| level | `make signoff` | `signoff run --release` |
|---|---|---|
| `nbldpc` | SIGNOFF PASS, 29 checks, recorded figures matched | SIGNOFF PASS |
| `nbldpc_pair` | SIGNOFF OPEN, 29 checks passed, slack open on two `tool:` rows | SIGNOFF FAIL, 29 checks passed, slack failed on the two open `tool:` rows |
| `nbldpc_g1200` | SIGNOFF PASS, 30 checks with `frozen`, recorded figures matched | SIGNOFF PASS |
| `nbldpc_g1200_pair` | SIGNOFF OPEN, 29 checks passed, slack open on two `tool:` rows | SIGNOFF FAIL, 29 checks passed, slack failed on the two open `tool:` rows |

A first clean checkout, of `f8972d4`, gave the same verdicts but for the
grade's pair, whose record check failed on a power figure recorded in r16
without the copies' power; `27be417` records it again and changes nothing
else. The `--release` runs judged the databases built on that first
checkout, whose inputs have the same hashes, file for file, as those of the
release commit's runs (run r17). Both pairs' `tool:` rows were tried again
with the installed sign-off command (`signoff 1.6d`) and gave the same
figures.

`make handoff` writes both hand-off sets, each from its grade's signed-off
database and sign-off parasitics:

* `build/nbldpc/handoff/` (1.0625 GHz) and `build/nbldpc_g1200/handoff/`
  (1.2 GHz), each with `nbldpc.gds`, `nbldpc.lef`, `nbldpc_ss.lib`,
  `nbldpc_tt.lib`, `nbldpc_ff.lib`, `nbldpc.v`, `nbldpc_ss.spef`,
  `nbldpc_tt.spef`, `nbldpc_ff.spef`, `nbldpc_func.sdc`, `nbldpc_shift.sdc`
  and `nbldpc_pins.txt`;
* the LEF and Liberty files of each are also committed, in `views/` and
  `views/nbldpc_g1200/`. Both grades have the cell name `nbldpc`, the same
  pins, pin order and outline; `doc/integration.rst` (section Grades) says
  which to order.

Open items, from `signoff/pending`:

* `nbldpc_pair:slack:output_setup/*` and `nbldpc_pair:slack:hold/*`
  (`tool:`): -163 ps on 218 of 286 outputs at SS; 118 of 188 hold endpoints,
  by up to 215 ps at SS and 144 ps at FF, all counted from the pair's clock
  port.
* `nbldpc_g1200_pair:slack:output_setup/*` and
  `nbldpc_g1200_pair:slack:hold/*` (`tool:`): the same rule at 833 ps,
  -251 ps on 218 of 286 outputs at SS and -73 ps on 140 at TT; 117 or 118 of
  188 hold endpoints, by up to 208 ps at SS and 136 ps at FF.
* `outline`: the die is 3.1:1 (283.4 x 91.5 um) against about 4:1.
* The M9 supply straps of both grades stand 0.35 um apart, where the
  technology LEF asks 1.0 um: 207 router markers in each block, 1,242 in
  each pair (found in run r18; the sign-off does not judge the rule).
  Revision 2 mends them.

For the `tool:` rows, each copy's own port budgets and the flat timing of
the east-west paths stand in (both pass, run r17). The design is therefore
not signed off as a whole: both grades of the block pass their sign-off,
both pairs stay open on their `tool:` rows, and the outline stays open as a
deviation from the specification.

## Release 1.2

Release 1.2 is commit `8cc8f92`: release 1.0's block and release 1.1's
grade unchanged, and beside them revision 2 `nbldpc_rev2` with its pair. On
a clean checkout of it `make signoff` gave 46 passed, 0 failed in 1 hour 38 minutes (run r19):

| level | `make signoff` | `signoff run --release` |
|---|---|---|
| `nbldpc` | SIGNOFF PASS, 29 checks, recorded figures matched | SIGNOFF PASS |
| `nbldpc_pair` | SIGNOFF OPEN, 29 checks passed, slack open on two `tool:` rows | SIGNOFF FAIL, 29 checks passed, slack failed on the two open `tool:` rows |
| `nbldpc_g1200` | SIGNOFF PASS, 30 checks with `frozen`, recorded figures matched | SIGNOFF PASS |
| `nbldpc_g1200_pair` | SIGNOFF OPEN, 29 checks passed, slack open on two `tool:` rows | SIGNOFF FAIL, 29 checks passed, slack failed on the two open `tool:` rows |
| `nbldpc_rev2` | SIGNOFF PASS, 30 checks with `frozen`, recorded figures matched | SIGNOFF PASS |
| `nbldpc_rev2_pair` | SIGNOFF OPEN, 29 checks passed, slack open on two `tool:` rows | SIGNOFF FAIL, 29 checks passed, slack failed on the two open `tool:` rows |

A first clean checkout, of `b272655`, gave the same verdicts but for two
steps: the revision's pair had no recorded figures yet, which `68fdfa3`
adds, and the released-stamp check failed on the grade's ECO stage, whose
stamp lists the block's sign-off parasitics, which carry the date of each
sign-off run. `8cc8f92` compares those files without their date line; the
grade's ECO still gave its released database byte for byte (run r19). The
`--release` runs judged the databases that `make signoff` built on the
release commit's checkout. All `tool:` rows were tried again with the
installed sign-off command (`signoff 1.6d`) and gave the same figures.

`make handoff` writes the three hand-off sets, each from its design's
signed-off database and sign-off parasitics, into `build/nbldpc/handoff/`
(1.0625 GHz), `build/nbldpc_g1200/handoff/` (1.2 GHz) and
`build/nbldpc_rev2/handoff/` (revision 2, 1.0625 GHz), each with the twelve
files listed under Release 1.1. The LEF and Liberty files of each are also
committed, in `views/`, `views/nbldpc_g1200/` and `views/nbldpc_rev2/`; the
revision's, built again by this run, are byte for byte the committed ones.
All three have the cell name `nbldpc`, the same signal pins, pin order and
outline; the revision's M9 supply pins are 0.85 um wide at the same centres
as the 1.0 um pins of the other two. Firmware tells the revision by
`ID[15:8]`, 0x02 against 0x01; the 1.2 GHz grade keeps release 1.1's
function, so its `LAST[24:16]` reads 0. `doc/integration.rst` (sections
Grades and Revision 2) says which set to order.

Open items, from `signoff/pending`:

* the `tool:` rows of the three pairs, all from the rule that counts a
  pair's port budgets from its clock port: the block's pair -163 ps on 218
  of 286 outputs at SS and 118 of 188 hold endpoints by up to 215 ps; the
  grade's pair -251 ps at SS and -73 ps at TT, 117 or 118 hold endpoints by
  up to 208 ps; the revision's pair -166 ps on 218 outputs at SS and 118
  hold endpoints by up to 215 ps at SS and 145 ps at FF. Each copy's own
  port budgets and the flat timing of the east-west paths stand in (both
  pass, run r19).
* `outline`: the die is 3.1:1 (283.4 x 91.5 um) against about 4:1.

Also open, and not in `signoff/pending` because no sign-off check fails on
it: the M9 supply spacing of the block and the grade (0.35 um where the
technology LEF asks 1.0 um), which the revision mends. The design is
therefore not signed off as a whole: the block, the grade and the revision
pass their sign-off, the three pairs stay open on their `tool:` rows, and
the outline stays open as a deviation from the specification.

## Release 1.3

Release 1.3 is commit `9cdd0a0`: releases 1.0, 1.1 and 1.2 unchanged, and
beside them revision 3 `nbldpc_rev3` with its pair, and revision 2's weight
frames. On a clean checkout of it `make signoff` gave 62 passed, 0 failed in
2 hours 32 minutes (run r23):

| level | `make signoff` | `signoff run --release` |
|---|---|---|
| `nbldpc` | SIGNOFF PASS, 29 checks, recorded figures matched | SIGNOFF PASS |
| `nbldpc_pair` | SIGNOFF OPEN, 29 checks passed, slack open on two `tool:` rows | SIGNOFF FAIL, 29 checks passed, slack failed on the two open `tool:` rows |
| `nbldpc_g1200` | SIGNOFF PASS, 30 checks with `frozen`, recorded figures matched | SIGNOFF PASS |
| `nbldpc_g1200_pair` | SIGNOFF OPEN, 29 checks passed, slack open on two `tool:` rows | SIGNOFF FAIL, 29 checks passed, slack failed on the two open `tool:` rows |
| `nbldpc_rev2` | SIGNOFF PASS, 30 checks with `frozen`, recorded figures matched | SIGNOFF PASS |
| `nbldpc_rev2_pair` | SIGNOFF OPEN, 29 checks passed, slack open on two `tool:` rows | SIGNOFF FAIL, 29 checks passed, slack failed on the two open `tool:` rows |
| `nbldpc_rev3` | SIGNOFF PASS, 30 checks with `frozen`, recorded figures matched | SIGNOFF PASS |
| `nbldpc_rev3_pair` | SIGNOFF OPEN, 29 checks passed, slack open on two `tool:` rows | SIGNOFF FAIL, 29 checks passed, slack failed on the two open `tool:` rows |

Revision 3's figures are those of run r22 (+45.6 ps setup at SS, +6.8 ps
hold at FF, 84.99 mW, DRC clean on three draws); its clock report, scan
flush at 114 flops in the fabric chain, reset simulation, spare check and
exit checks passed again in this run. The released-stamp check passed under
all four designs' makes, so building the revisions left every released
stage of 1.0, 1.1 and 1.2 with its released inputs. A first clean checkout,
of `5d5add8`, failed revision 3's sign-off on design, bench, size, equiv and
rtl, because the patched copies and their synthesis, which the sign-off
reads and the ECO does not, were not made by `make signoff`; `92955eb`
makes them, and `9cdd0a0` adds revision 3's five stages to the
released-stamp record. The `--release` runs judged the databases that
`make signoff` built on the release commit's checkout. All `tool:` rows were
tried again with the installed sign-off command (`signoff 1.6d`) and gave
the same figures.

Revision 2's weight frames (run r20): revision 2 as released passes all 26
in RTL and on its routed netlist, so they found no fault of release 1.2.
They were shown to fail on six hand-made faults that the released runs
miss.

`make handoff` writes the four hand-off sets, each from its design's
signed-off database and sign-off parasitics, into `build/nbldpc/handoff/`,
`build/nbldpc_g1200/handoff/`, `build/nbldpc_rev2/handoff/` and
`build/nbldpc_rev3/handoff/`, each with the twelve files listed under
Release 1.1; their LEF and Liberty files, built again by this run, are byte
for byte those committed in `views/`. Order `nbldpc_rev3` where the
firmware uses the near-miss interrupt: `ID[15:8]` reads 0x03, and the
threshold's reset value of 0 keeps revision 2's behaviour. It has revision
2's cell name, pins, pin order and outline; its masks differ from revision
2's on M1 to M7 and V1 to V6, and its base layers and V7 to M9 are revision
2's. `doc/integration.rst` (section Revision 3) says which set to order.

Open items, from `signoff/pending`:

* the `tool:` rows of the four pairs, all from the rule that counts a
  pair's port budgets from its clock port: the block's pair -163 ps on 218
  of 286 outputs at SS and 118 of 188 hold endpoints by up to 215 ps; the
  grade's pair -251 ps at SS and -73 ps at TT, 117 or 118 hold endpoints by
  up to 208 ps; revision 2's pair -166 ps and 118 hold endpoints by up to
  215 ps; revision 3's pair -173 ps on 218 outputs at SS and 125 or 126 of
  196 hold endpoints by up to 218 ps at SS and 147 ps at FF. Each copy's own
  port budgets and the flat timing of the east-west paths stand in (both
  pass, run r23).
* `outline`: the die is 3.1:1 (283.4 x 91.5 um) against about 4:1.

Also open, and not in `signoff/pending` because no sign-off check fails on
it: the M9 supply spacing of the block and the grade (0.35 um where the
technology LEF asks 1.0 um), which both revisions mend. The design is
therefore not signed off as a whole: the block, the grade and both
revisions pass their sign-off, the four pairs stay open on their `tool:`
rows, and the outline stays open as a deviation from the specification.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Yosys, KLayout, Verilator and
Python 3 with numpy and pytest, and the ASAP7 platform of the installed flow
(`$FLOW_HOME/platforms/asap7`).

The test command is

    make ci

It runs the sign-off command's lock comparison, the model tests, a fresh
write of the bench vectors compared byte for byte with the committed ones
(with its failing cases), the unit
benches, the sign-off command's lock, design, bench, coverage and mutants
checks, the flow through placement,
equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF, the floorplan and scan check, the macro access check (each with
its failing cases), the SLVT share and the latency measurement, the pin
match and pin load checks on the committed views, and for the pair the lock,
design and bench checks, its placement from the committed views and its
early sign-off; for the 1.2 GHz grade, its lock and design checks, pin match
and pin load on its committed views, and its pair's lock and design checks,
placement and early sign-off; for revision 2, its patched sources, its
lock, design and bench checks (the patched testbench on the patched RTL),
its weight frames in RTL (`make rev2-weight-bench`), the spare check's
failing cases, the exit checks on its views, and its pair's lock and design
checks, placement and early sign-off; for revision 3, the same on its own
patches and views, and four of its sixteen hand-made faults, each of which
must fail the patched bench (the compare off by one, the converged frame not
excluded, the enable ignored, the write-1 clear lost; `make rev3-faults`
runs all sixteen). The grade's and the revisions' ECOs
need the block's routed database and sign-off, which take longer than the
gate allows, and run in `make signoff`. The checks run in eight lanes side
by side (`scripts/ci.sh`): each lane runs its checks in order where one
needs another's output or both write one folder, and a lane that stops
before its end counts as a failed step. It ends with a line
`N passed, M failed`.

Other targets:

| target | does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `finish` | one stage each, under `build/nbldpc/` |
| `make views`, `make release-views` | the hand-off views, and their copy into `views/` |
| `make pair`, `make flat-timing` | the two-copy level to GDS, and its flat timing |
| `make signoff` | both levels of both grades and of both revisions, and every check |
| `make grade-start-paths` | the released layout's failing paths at 833 ps, by stage |
| `make grade-eco`, `grade-finish`, `grade-gds` | the 1.2 GHz grade's ECO stages, under `build/nbldpc_g1200/` |
| `make grade-views`, `grade-release-views`, `grade-handoff` | the grade's views, their copy into `views/nbldpc_g1200/`, its hand-off set |
| `make grade-pair`, `grade-flat-timing`, `grade-clock-report` | the grade's pair, its flat timing, its clock report |
| `make grade-check-lef-pins`, `grade-check-pin-load`, `grade-check-insertion` | exit checks on the grade's views |
| `make block-sources`, `grade-sources`, `pair-sources` | bump feed points into the shared sign-off configurations |
| `make bench` | the twelve testbench runs |
| `make reset-x`, `make scan-flush`, `make latency`, `make vt-share` | own checks |
| `make check-floorplan`, `make check-macro-access`, `make clock-report` | own layout checks |
| `make rev-sources`, `rev-synth`, `rev-eco`, `rev-finish`, `rev-grid`, `rev-gds` | revision 2: the patched copies of `rtl/` and `tb/`, the patched RTL's synthesis (the equivalence reference), the ECO, its finish, the M9 grid stage and the GDS, under `build/nbldpc_rev2/` |
| `make rev-views`, `rev-release-views`, `rev-handoff` | the revision's views, their copy into `views/nbldpc_rev2/`, its hand-off set |
| `make rev-pair`, `rev-flat-timing`, `rev-clock-report`, `rev-check-spares` | the revision's pair, its flat timing, its clock report, the spare cells' count and spread |
| `make rev-check-lef-pins`, `rev-check-pin-load`, `rev-check-insertion` | exit checks on the revision's views |
| `make cases-rev2` | the revision's vectors with the syndrome weight of every case |
| `make cases-rev2-weight`, `rev2-weight-bench`, `rev2-weight-gate` | revision 2's weight frames, and revision 2 as released run on them in RTL and on its routed netlist |
| `make rev3-sources`, `rev3-synth`, `rev3-eco`, `rev3-route`, `rev3-finish`, `rev3-gds` | revision 3: the patched copies, the patched RTL's synthesis, the spare-cell edit, the routing of the changed nets, its finish and GDS, under `build/nbldpc_rev3/` |
| `make rev3-bench`, `rev3-faults`, `rev3-bench-gate` | revision 3's patched testbench, its hand-made faults, and the bench on its routed netlist |
| `make rev3-views`, `rev3-release-views`, `rev3-handoff` | revision 3's views, their copy into `views/nbldpc_rev3/`, its hand-off set |
| `make rev3-pair`, `rev3-flat-timing`, `rev3-clock-report`, `rev3-check-spares` | revision 3's pair, its flat timing, its clock report, the spares used and the spread of those left |
| `make rev3-check-lef-pins`, `rev3-check-pin-load`, `rev3-check-insertion`, `rev3-scan-flush`, `rev3-reset-x` | exit checks on revision 3's views, its scan flush and four-state reset |
| `make check-released-stamps` | every released stage's input stamp under each design's make, against `signoff/released_stamps.txt` |
| `make handoff` | the hand-off sets of all four designs, into `build/nbldpc/handoff/`, `build/nbldpc_g1200/handoff/`, `build/nbldpc_rev2/handoff/` and `build/nbldpc_rev3/handoff/` |
| `make check-lef-pins`, `make check-pin-load`, `make check-insertion` | exit checks on the views |
| `make pin-order` | the pin-order file alone |
| `make -f flow/trial/trial.mk outline-trial-...` | the outline trials of r10 and r11 |
| `make cases` | the bench vectors from the model |
| `make check-cases` | a fresh write of the released vectors, revision 2's and its weight frames, compared byte for byte with `tests/cases/` |
| `make model-test`, `make unit` | model tests, unit benches |
| `make signoff-function`, `make signoff-early` | parts of the sign-off |

`make signoff` rebuilds both levels of both grades and of both revisions
from a clean checkout to GDS, runs the sign-off command on each, writes the views, and runs the own
checks, the flat timing, the insertion check and the hand-off with its exit
checks; it ends with a line `N passed, M failed`. Its result on each release commit is in the release notes above.
`build/` is where every result goes; nothing in it is committed.

## Repository

| folder | holds |
|---|---|
| `doc/` | specification (`plan.rst`), interface, review table, integration and verification notes, layout pictures |
| `model/` | bit-exact model, matrix search, vector generators |
| `rtl/` | the RTL, one module per file |
| `eco/` | the revisions' RTL and testbench changes and revision 3's hand-made faults, as patches that make applies to copies |
| `tb/` | testbench, unit benches, own SRAM and clock-gate models |
| `tests/` | generated bench vectors (`cases/`) and tests of the own scripts |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | one script per layout stage and their make rules; the grade's and the revision's ECOs in folders of their own |
| `tools/` | everything that names a tool: make include, synthesis script, equivalence job |
| `scripts/` | own checks, generators and the landing gate |
| `signoff/` | sign-off configurations (block, grade, revision and their pairs, with the shared parts), locked limits, open items, released stage stamps |
| `runs/` | table of runs, their records and the sign-off's recorded figures |
