====
Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% derates, 10% on the macros, which have only a typical
view, so every slack is an estimate. WNS and TNS are setup on ``core_clk``,
hold is the worst hold slack. A dash means the stage was not reached. Runs
r15 and r16 and the grade's rows of r17, r19 and r23 are of the 1.2 GHz grade, with
``core_clk`` at 833 ps; the others are at 941 ps. Runs r18 and the
revision's rows of r19 and r23 are of revision 2, whose cells include 528
spares; r21, r22 and the last row of r23 are of revision 3, which uses 72
and 63 of them.

=====  ====================================  ==========  =======  =======  ======  ========  =====  =========
run    what                                  stage       WNS ps   TNS ps   hold    overflow  DRC    cells
=====  ====================================  ==========  =======  =======  ======  ========  =====  =========
r01    trial synthesis, CANDIDATES 3/4/5     synthesis   --       --       --      --        --     35,652 /
                                                                                                    39,498 /
                                                                                                    44,678
r02    grid pitch and via spacing            grid        --       --       --      --        --     --
r03    first placement, CANDIDATES 5         placement   +14.1    0        +4.2    --        --     49,582
r04    routing of the r03 placement          routing     --       --       --      --        --     49,582
r05    trial, upright memories (not kept)    sign-off    +34.7    0        +6.2    0         44     53,177
r06    upright macros, denser grid           sign-off    +2.9     0        +4.9    0         355    53,189
r07    stack width, east drivers             sign-off    +17.1    0        +13.3   0         0      52,931
r08    port buffers at the pins, pair        sign-off    +28.7    0        +13.7   0         0      53,406
r09    grid clearance at the memories        sign-off    +36.6    0        +11.3   0         0      52,913
r10    turned memories, pins under M5        pin access  --       --       --      --        --     45,302
r11    4:1 outline, upright memories, 41.7%  global      -10.2    -24.5    --      0         --     --
                                             route       to +0.2  to 0
r12    ingress register, port columns, grid  sign-off    +45.6    0        +12.6   0         0      53,639
r13    views, pair, exit checks              sign-off    --       --       --      0         0      518
r14    release 1.0, clean checkout           sign-off    +45.6    0        +12.6   0         0      53,639
r15    grade at 833 ps, released layout      timing      -62.7    -21,224  +12.7   --        --     53,639
r15    grade at 833 ps, threshold ECO        sign-off    +8.3     0        +13.0   0         0      53,883
r16    grade's views, pair, exit checks      sign-off    --       --       --      0         0      518
r17    release 1.1, block                    sign-off    +45.6    0        +12.6   0         0      53,639
r17    release 1.1, grade at 833 ps          sign-off    +8.3     0        +13.0   0         0      53,883
r18    revision 2, functional ECO, spares    sign-off    +45.7    0        +6.9    0         0      54,275
r18    revision 2's views, pair, exit        sign-off    --       --       --      0         0      --
       checks
r19    release 1.2, block                    sign-off    +45.6    0        +12.6   0         0      53,639
r19    release 1.2, grade at 833 ps          sign-off    +8.3     0        +13.0   0         0      53,883
r19    release 1.2, revision 2               sign-off    +45.7    0        +6.9    0         0      54,275
r20    revision 2's weight cases             bench       --       --       --      --        --     --
r21    revision 3, metal-only ECO on spares  sign-off    +45.6    0        +2.5    0         0      54,275
r22    revision 3, flops on tree leaves      sign-off    +45.6    0        +6.8    0         0      54,275
r22    revision 3's views, pair, exit        sign-off    --       --       --      0         0      --
       checks
r23    release 1.3, block                    sign-off    +45.6    0        +12.6   0         0      53,639
r23    release 1.3, grade at 833 ps          sign-off    +8.3     0        +13.0   0         0      53,883
r23    release 1.3, revision 2               sign-off    +45.7    0        +6.9    0         0      54,275
r23    release 1.3, revision 3               sign-off    +45.6    0        +6.8    0         0      54,275
=====  ====================================  ==========  =======  =======  ======  ========  =====  =========

Records:

* ``r01_candidates.rst``
* ``r02_power_grid.rst``
* ``r03_first_placement.rst``
* ``r04_macro_pin_access.rst`` (the detailed router found no access point
  on 1,660 pins of the turned macros)
* ``r05_upright_memories_trial.rst`` (not reproducible from the repository)
* ``r06_first_signoff.rst`` (drop at the banks, first full sign-off)
* ``r07_signoff_pass.rst`` (SIGNOFF PASS of the block)
* ``r08_pair.rst`` (port buffers, views, the pair's first sign-off, flat
  timing)
* ``r09_pair_signoff.rst`` (the block's grid mended, both levels signed off
  as far as they go)
* ``r10_outline_turned_access.rst`` (why a turned memory pin has no access
  point; 4:1 at 54% fails at pin access)
* ``r11_outline_upright_4to1.rst`` (what the 4:1 outline with upright
  memories costs)
* ``r12_closure.rst`` (RTL change for the flat timing, port columns, every
  macro rail tied, block sign-off)
* ``r13_views_pair.rst`` (views, the pair's sign-off and the three exit
  checks)
* ``r14_release.rst`` (``make signoff`` and the release bars on the release
  commit)
* ``r15_grade_eco.rst`` (the released layout at 833 ps by stage and cause,
  the three attempts of the ECO, the grade's sign-off)
* ``r16_grade_views_pair.rst`` (the grade's views, hand-off, pair and exit
  checks)
* ``r17_release_1_1.rst`` (``make signoff`` and the release bars on the
  release commit of 1.1, both grades)
* ``r18_rev2_eco.rst`` (revision 2 by a functional ECO with spare cells and
  the M9 grid mended, its sign-off, views, pair and exit checks, and the M9
  markers of releases 1.0 and 1.1)
* ``r19_release_1_2.rst`` (``make signoff`` and the release bars on the
  release commit of 1.2, all three designs and their pairs)
* ``r20_rev2_weight_cases.rst`` (revision 2 as released on 26 new frames of
  chosen syndrome weight, in RTL and at gate level)
* ``r21_rev3_eco.rst`` (revision 3 by a metal-only ECO on the spare cells,
  its routing of the changed nets alone, and its first sign-off, which fails
  on slew)
* ``r22_rev3_signoff.rst`` (revision 3's flops on leaves of the fabric
  clock tree, its sign-off, views, pair and exit checks)
* ``r23_release_1_3.rst`` (``make signoff`` and the release bars on the
  release commit of 1.3, all four designs and their pairs)
* ``r24_strip_floorplan.rst`` (the strip's two macro arrangements placed
  and globally routed beside r11)
* ``r25_strip_signoff.rst`` (the strip's grid faults and their fixes, its
  sign-off, own checks, views, pair and exit checks)
* ``r26_release_1_4_partial.rst`` (``make signoff`` on a clean checkout
  toward release 1.4, stopped after 67 passed steps)
* ``r27_rebuild_and_stamps.rst`` (``make signoff`` from an empty build
  folder, the strip's stale released stamps, the pairs' ``tool:`` rows
  tried again)
