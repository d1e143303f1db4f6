=======================
r23: release 1.3
=======================

Release 1.3 adds revision 3 ``nbldpc_rev3`` (runs r21 and r22) and its pair
to the block of release 1.0, the grade of release 1.1 and revision 2 of
release 1.2, and revision 2's weight frames (run r20). ``make signoff``
rebuilds, from a clean checkout, the block from synthesis to GDS, the grade
and revision 2 by their ECOs on that database, revision 3 by its metal-only
ECO on revision 2's database, the views and the pair of each, signs each of
the eight levels off, and runs every own check, exit check and the four
hand-offs. Each sign-off in it ran with 8 threads, and each run began with
an empty build folder and an empty home folder.

First checkout: ``5d5add8``
===========================

``make signoff`` on a clean checkout of ``5d5add8`` was run up to revision
3's insertion check and stopped there. Until then it gave::

    SIGNOFF PASS nbldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nbldpc_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN nbldpc_rev2_pair (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, goals, faults

Revision 3's sign-off failed ``design``, ``bench``, ``size``, ``equiv`` and
``rtl``, and its pair's sign-off failed ``levels`` and ``record``; every
other step up to there passed. Revision 3's flow step made only the GDS, whose ECO reads no synthesis, so
the patched copies of ``rtl/`` and ``tb/`` and the patched RTL's synthesis,
which the revision's sign-off reads, were missing (``build/nbldpc_rev3/rtl``,
``tb`` and ``synth/nbldpc.v``). Every other check of the revision passed,
its layout checks among them (``frozen`` 12 of 12, ``slack`` 36 of 36,
``drc`` 3 of 3, setup +45.6 ps at SS, hold +6.8 ps at FF). The pair's
``levels`` and ``record`` failed as a consequence: with no passing run of
the revision, its power figure left the copies out (0.09 mW against the
recorded 170.07 mW). Commit ``92955eb`` makes the patched copies and their
synthesis in that step.

The ECO, routed and final databases of revision 3 on that checkout are byte
for byte those of the working build, as are revision 2's and the block's
final databases. Commit ``9cdd0a0`` adds revision 3's five stages
(sources, synthesis, ECO, routing, finish) to the released-stamp record with
the stamps of that rebuild, and checks them under a fourth make, revision
3's.

Release commit: ``9cdd0a0``
===========================

``make signoff`` on a clean checkout of ``9cdd0a0`` took 2 hours 32
minutes::

    SIGNOFF PASS nbldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nbldpc_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN nbldpc_rev2_pair (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, goals, faults
    SIGNOFF PASS nbldpc_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN nbldpc_rev3_pair (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, goals, faults
    SIGNOFF OPEN nbldpc_pair (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, goals, faults
    SIGNOFF PASS nbldpc_g1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN nbldpc_g1200_pair (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, goals, faults
    failed steps: none
    62 passed, 0 failed

Every level matched its recorded figures (``record`` passed on each: 17
figures for each design, 15 for each pair). The figures are those of r12
for the block, r15 for the grade, r18 for revision 2 and r22 for revision 3
(+45.6 ps setup at SS, +6.8 ps hold at FF, 84.99 mW). Revision 3's DRC was
clean on its default draw and on the draws with ``--seed 2`` and ``--seed
3``; its clock report gave ``core_clk`` 257.6 ps insertion and 29.9 ps skew,
``fab_clk`` 122.9 ps and 15.4 ps at SS (revision 2 in the same run: 253.8
and 30.1 ps, 110.3 and 3.9 ps); its SLVT share is 0%; its scan flush shifted
all eight chains, the fabric chain at 114 flops with the six spare flops of
the change; its four-state reset simulation passed 3 of 3; and its spare
check passed with 421 of 484 spares left.

The released-stamp check passed under each of the four makes (the block's,
the grade's, revision 2's and revision 3's), with every one of the twenty
released stages as recorded in each (80 records), and its test passed 16 of
16, the 1.1 ``FILL_CELLS`` fault among them.

The exit checks of that run::

    block  flat_timing: func SS, 136 paths on 68 pins; worst setup 344.9 ps flat, 344.3 ps views; worst hold 237.6 ps flat, 237.5 ps views; largest difference -0.6 ps (at most 10); 0 failing
    block  flat_timing: func FF, 136 paths on 68 pins; worst setup 610.6 ps flat, 610.2 ps views; worst hold 125.2 ps flat, 125.2 ps views; largest difference -0.4 ps (at most 10); 0 failing
    block  flat_timing: shift SS, 136 paths on 68 pins; worst setup 9403.9 ps flat, 9403.3 ps views; worst hold 237.6 ps flat, 237.5 ps views; largest difference -0.6 ps (at most 10); 0 failing
    block  flat_timing: shift FF, 136 paths on 68 pins; worst setup 9669.6 ps flat, 9669.2 ps views; worst hold 125.2 ps flat, 125.2 ps views; largest difference -0.4 ps (at most 10); 0 failing
    grade  flat_timing: func SS, 136 paths on 68 pins; worst setup 205.2 ps flat, 204.7 ps views; worst hold 256.5 ps flat, 256.5 ps views; largest difference -0.7 ps (at most 10); 0 failing
    grade  flat_timing: func FF, 136 paths on 68 pins; worst setup 487.1 ps flat, 486.8 ps views; worst hold 139.1 ps flat, 139.1 ps views; largest difference -0.4 ps (at most 10); 0 failing
    grade  flat_timing: shift SS, 136 paths on 68 pins; worst setup 9372.2 ps flat, 9371.7 ps views; worst hold 256.5 ps flat, 256.5 ps views; largest difference -0.7 ps (at most 10); 0 failing
    grade  flat_timing: shift FF, 136 paths on 68 pins; worst setup 9654.1 ps flat, 9653.8 ps views; worst hold 139.1 ps flat, 139.1 ps views; largest difference -0.4 ps (at most 10); 0 failing
    rev2   flat_timing: func SS, 136 paths on 68 pins; worst setup 344.5 ps flat, 343.9 ps views; worst hold 237.8 ps flat, 237.8 ps views; largest difference -0.6 ps (at most 10); 0 failing
    rev2   flat_timing: func FF, 136 paths on 68 pins; worst setup 609.5 ps flat, 609.2 ps views; worst hold 125.4 ps flat, 125.4 ps views; largest difference -0.4 ps (at most 10); 0 failing
    rev2   flat_timing: shift SS, 136 paths on 68 pins; worst setup 9403.5 ps flat, 9402.9 ps views; worst hold 237.8 ps flat, 237.8 ps views; largest difference -0.6 ps (at most 10); 0 failing
    rev2   flat_timing: shift FF, 136 paths on 68 pins; worst setup 9668.5 ps flat, 9668.2 ps views; worst hold 125.4 ps flat, 125.4 ps views; largest difference -0.4 ps (at most 10); 0 failing
    rev3   flat_timing: func SS, 136 paths on 68 pins; worst setup 345.1 ps flat, 344.5 ps views; worst hold 239.6 ps flat, 239.5 ps views; largest difference -0.6 ps (at most 10); 0 failing
    rev3   flat_timing: func FF, 136 paths on 68 pins; worst setup 609.7 ps flat, 609.3 ps views; worst hold 125.0 ps flat, 125.0 ps views; largest difference -0.4 ps (at most 10); 0 failing
    rev3   flat_timing: shift SS, 136 paths on 68 pins; worst setup 9404.1 ps flat, 9403.5 ps views; worst hold 239.6 ps flat, 239.5 ps views; largest difference -0.6 ps (at most 10); 0 failing
    rev3   flat_timing: shift FF, 136 paths on 68 pins; worst setup 9668.7 ps flat, 9668.3 ps views; worst hold 125.0 ps flat, 125.0 ps views; largest difference -0.4 ps (at most 10); 0 failing
    each   PASS check_insertion: 6 clock and corner pairs agree within 1.0 ps, limits 350 ps and 80 ps met at SS
    each   PASS check_lef_pins: 68 east_ pins of nbldpc match their west_ twins in offset, order, layer and shape, on M4 and M6
    each   PASS check_pin_load: every east output is loaded with at least 1.169 fF in 4 constraint files

(The first column, added here, names the design whose views were checked;
the last three lines were printed once for each design.) The four hand-off
sets were written, each with its twelve files, and their LEF and Liberty
files are byte for byte those committed in ``views/``,
``views/nbldpc_g1200/``, ``views/nbldpc_rev2/`` and ``views/nbldpc_rev3/``.

The four pairs stay open on their two ``tool:`` rows each, which this run
tried again with the installed sign-off command (``signoff 1.6d``), with
the figures of the earlier runs:

==========================  ==================  ==================  ==================  ==================
item                        ``nbldpc_pair``     ``nbldpc_g1200_``   ``nbldpc_rev2_``    ``nbldpc_rev3_``
                            (941 ps)            ``pair`` (833 ps)   ``pair`` (941 ps)   ``pair`` (941 ps)
==========================  ==================  ==================  ==================  ==================
output_setup, SS            -163 ps,            -251 ps,            -166 ps,            -173 ps,
                            218 of 286          218 of 286          218 of 286          218 of 286
output_setup, TT            met                 -73 ps, 140 of 286  met                 met
hold, SS / TT / FF          -215 / -169 / -144  -208 / -161 / -136  -215 / -169 / -145  -218 / -172 / -147
                            ps, 118 of 188      ps, 117 or 118      ps, 118 of 188      ps, 125 or 126
                                                of 188                                  of 196
==========================  ==================  ==================  ==================  ==================

Release bars
============

``signoff run signoff/NAME.toml --release -j 3 --out build/release/NAME``
on each level, on the databases that ``make signoff`` built on the release
commit's checkout, two at a time beside the later steps of ``make
signoff``::

    SIGNOFF PASS nbldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL nbldpc_pair (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, goals, faults
    SIGNOFF PASS nbldpc_g1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL nbldpc_g1200_pair (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, goals, faults
    SIGNOFF PASS nbldpc_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL nbldpc_rev2_pair (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, goals, faults
    SIGNOFF PASS nbldpc_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL nbldpc_rev3_pair (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, goals, faults

With the release bars an open item fails, so each pair's two ``tool:`` rows
turn its OPEN into FAIL; every other check of each pair passed.

The landing gate (``make ci`` through ``.ci/run``, with an empty HOME) on a
clean checkout of ``9cdd0a0`` gave 47 passed, 0 failed, in 318 s of wall
time beside the first steps of ``make signoff``.

What was not checked: slack, power and drop rest on the memories'
typical-only views and are estimates. The DRC deck samples windows of each
layout: revision 3 ran three draws here, the other designs their default
draw only; the draws with ``--seed 2`` and ``--seed 3`` of the block, the
grade and revision 2 (r12, r15, r18) were not run again. Revision 2's weight
frames at gate level (``make rev2-weight-gate``) and revision 3's bench on
its routed netlist (``make rev3-bench-gate``) are not steps of ``make
signoff`` and were not run again here (runs r20 and r22).
