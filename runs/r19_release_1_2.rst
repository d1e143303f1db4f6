=======================
r19: release 1.2
=======================

Release 1.2 adds revision 2 ``nbldpc_rev2`` (run r18) and its pair to the
block of release 1.0 and the grade of release 1.1. ``make signoff``
rebuilds, from a clean checkout, the block from synthesis to GDS, the
revision and the grade by their ECOs on that database, the views and the
pair of each, signs each of the six levels off, and runs every own check,
exit check and the three hand-offs. Each sign-off ran with 8 threads, and
each run began with an empty build folder and an empty home folder.

First checkout: ``b272655``
===========================

``make signoff`` on a clean checkout of ``b272655`` took 88 minutes::

    SIGNOFF PASS nbldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nbldpc_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL nbldpc_rev2_pair (not signed off): 28 passed; failed: record; open: slack; not applicable: frozen, antenna, goals, faults
    SIGNOFF OPEN nbldpc_pair (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, goals, faults
    SIGNOFF PASS nbldpc_g1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN nbldpc_g1200_pair (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, goals, faults
    failed steps: rev_pair_signoff released_stamps
    43 passed, 2 failed

Two steps failed:

* The revision's pair had no recorded figures yet (``runs/signoff.csv has
  no row for nbldpc_rev2_pair``). The sign-off command's ``--record`` on the
  same checkout wrote them (170.02 mW, setup -165.8 ps and hold -215.5 ps
  on the two ``tool:`` rows, 948 timed endpoints), and commit ``68fdfa3``
  carries them.
* The released-stamp check failed on the grade's ECO stage: ``this make
  gives the built stamp build/nbldpc_g1200/eco/inputs.sha256, but the
  record holds another hash``. That stage's stamp lists the block's
  sign-off parasitics, and every sign-off run writes the date of its
  extraction into the first lines of each SPEF (``*DATE``), so the stamp
  changes with every run of the block's sign-off. The other nine released
  stages, the grade's finish stage among them, kept their stamps; the
  finish stage's stamp holds the hash of the ECO stage's database, so the
  grade's ECO gave its released database byte for byte. The block's
  sign-off parasitics of this checkout and of a second one (``68fdfa3``)
  differ only in their ``*DATE`` lines. Commit ``8cc8f92`` makes the check
  compare such a file without its date line, records the grade's ECO stage
  again under that rule (the other nine records are unchanged), and adds
  the stamp test to ``make signoff``. That test had also counted two makes
  where the revision's make is a third.

A clean checkout of ``68fdfa3`` was started and stopped after its first
four sign-offs (block PASS, revision PASS, the revision's pair OPEN with
its record passing), because its released-stamp step would have failed in
the same way.

Release commit: ``8cc8f92``
===========================

``make signoff`` on a clean checkout of ``8cc8f92`` took 1 hour 38 minutes::

    SIGNOFF PASS nbldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nbldpc_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN nbldpc_rev2_pair (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, goals, faults
    SIGNOFF OPEN nbldpc_pair (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, goals, faults
    SIGNOFF PASS nbldpc_g1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN nbldpc_g1200_pair (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, goals, faults
    failed steps: none
    46 passed, 0 failed

Every level matched its recorded figures (``record`` passed on each: 17
figures for each block, 15 for each pair). The block's figures are those of
r12 (+45.6 ps setup at SS, +12.6 ps hold at FF), the grade's those of r15
(+8.3 ps, +13.0 ps), the revision's those of r18 (+45.65 ps, +6.93 ps,
84.97 mW), and the revision's pair's those recorded from the first
checkout. The revision's ``frozen`` check kept ports, pins, pin order,
outline, placement and clock tree with 0 changes, and gave again 636 cells
added, 0 removed, 0 resized, 0 moved and 272 nets rerouted.

The released-stamp check passed under the block's, the grade's and the
revision's make, with every one of the ten released stages as recorded, and
its test passed 16 of 16, the 1.1 ``FILL_CELLS`` fault among them.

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
    each   PASS check_insertion: 6 clock and corner pairs agree within 1.0 ps, limits 350 ps and 80 ps met at SS
    each   PASS check_lef_pins: 68 east_ pins of nbldpc match their west_ twins in offset, order, layer and shape, on M4 and M6
    each   PASS check_pin_load: every east output is loaded with at least 1.169 fF in 4 constraint files
    rev2   PASS check_spares

(The first column, added here, names the design whose views were checked;
the last three lines were printed once for each design.) The three hand-off
sets were written, each with its twelve files, and their LEF and Liberty
files are byte for byte those committed in ``views/``,
``views/nbldpc_g1200/`` and ``views/nbldpc_rev2/``. The SLVT shares are 0%
for the block and the revision and 3.87% for the grade. The revision's
scan flush shifted all eight chains (the fabric chain at 108 flops), its
four-state reset simulation passed 3 of 3, and its clock report gave
``core_clk`` 253.8 ps and 30.1 ps skew, ``fab_clk`` 110.3 ps and 3.9 ps.

The three pairs stay open on their two ``tool:`` rows each, which this run
tried again with the installed sign-off command (``signoff 1.6d``):

==========================  =====================  =====================  =====================
item                        ``nbldpc_pair``        ``nbldpc_g1200_pair``  ``nbldpc_rev2_pair``
                            (941 ps)               (833 ps)               (941 ps)
==========================  =====================  =====================  =====================
output_setup, SS            -163 ps, 218 of 286    -251 ps, 218 of 286    -166 ps, 218 of 286
output_setup, TT            met                    -73 ps, 140 of 286     met
hold, SS / TT / FF          -215 / -169 / -144     -208 / -161 / -136     -215 / -169 / -145
                            ps, 118 of 188         ps, 117 or 118         ps, 118 of 188
power at the workload       170.0 mW               188.3 mW               170.0 mW
==========================  =====================  =====================  =====================

Release bars
============

``signoff run signoff/NAME.toml --release`` (6 threads) on each level, on
the databases that ``make signoff`` built on the release commit's
checkout::

    SIGNOFF PASS nbldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL nbldpc_pair (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, goals, faults
    SIGNOFF PASS nbldpc_g1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL nbldpc_g1200_pair (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, goals, faults
    SIGNOFF PASS nbldpc_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL nbldpc_rev2_pair (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, goals, faults

With the release bars an open item fails, so each pair's two ``tool:`` rows
turn its OPEN into FAIL; every other check of each pair passed. Some of
these runs shared the machine with the last steps of ``make signoff`` or
with the landing gate.

The landing gate (``make ci`` through ``.ci/run``, with an empty HOME) on a
clean checkout of ``8cc8f92`` gave 38 passed, 0 failed; its steps took
861 s in all.

What was not checked: slack, power and drop rest on the memories'
typical-only views and are estimates. The DRC deck samples windows of each
layout: each sign-off here ran its default draw, and the draws with
``--seed 2`` and ``--seed 3`` (r12, r15, r18) were not run again.
