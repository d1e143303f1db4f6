=======================
r17: release 1.1
=======================

Release 1.1 adds the 1.2 GHz grade ``nbldpc_g1200`` (runs r15 and r16) to
the block of release 1.0. ``make signoff`` rebuilds, from a clean checkout,
the block from synthesis to GDS, the grade by its ECO on that database, the
views and the pair of each grade, signs each of the four levels off, and
runs every own check, exit check and both hand-offs (30 steps).

First checkout: ``f8972d4``
===========================

``make signoff`` on a clean checkout of ``f8972d4`` took 2 hours 2 minutes
(each sign-off with 8 threads)::

    SIGNOFF PASS nbldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN nbldpc_pair (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, goals, faults
    SIGNOFF PASS nbldpc_g1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL nbldpc_g1200_pair (not signed off): 28 passed; failed: record; open: slack; not applicable: frozen, antenna, goals, faults
    failed steps: grade_pair_signoff
    29 passed, 1 failed

The block and the grade matched every recorded figure (``record``, 17 of 17
each): the block the figures of r12, the grade those of r15 (+8.3 ps setup at
SS, +13.0 ps hold at FF, 94.11 mW, 0 frozen changes with 244 cells added,
2,270 resized, 0 moved, 4,051 nets rerouted). The grade's pair failed its
record on one figure::

    fail power_mw 188.32, recorded as 0.10315 (within 0.00206)

The figure of 0.10 mW had been recorded by the pair's first sign-off in r16,
the run in which the grade's GDS had been streamed again after the grade's
sign-off and ``levels`` failed because no run had judged that file. That run
counted only the pair's own 518 cells, and no power for the two copies,
which the sign-off takes from each hardened block's own run. With both
copies' runs found, the pair draws 188.3 mW, twice the grade's 94.1 mW and
the power of its own cells. The sign-off command's ``--record`` on the same
checkout wrote the figure again, and commit ``27be417`` carries it. That
commit changes ``runs/signoff.csv`` alone.

Release commit: ``27be417``
===========================

``make signoff`` on a clean checkout of ``27be417`` took 1 hour 56 minutes (each sign-off with 8 threads)::

    SIGNOFF PASS nbldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN nbldpc_pair (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, goals, faults
    SIGNOFF PASS nbldpc_g1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN nbldpc_g1200_pair (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, goals, faults
    failed steps: none
    30 passed, 0 failed

Every level matched its recorded figures (``record`` passed on each), the
grade's pair now with 188.32 mW. The block's figures are those of r12
(+45.6 ps setup at SS, +12.6 ps hold at FF), the grade's those of r15
(+8.3 ps, +13.0 ps, with the frozen figures above), so the clean rebuild
reproduces the layouts that were signed off.

The exit checks of that run::

    block  flat_timing: func SS, 136 paths on 68 pins; worst setup 344.9 ps flat, 344.3 ps views; worst hold 237.6 ps flat, 237.5 ps views; largest difference -0.6 ps (at most 10); 0 failing
    block  flat_timing: func FF, 136 paths on 68 pins; worst setup 610.6 ps flat, 610.2 ps views; worst hold 125.2 ps flat, 125.2 ps views; largest difference -0.4 ps (at most 10); 0 failing
    block  flat_timing: shift SS, 136 paths on 68 pins; worst setup 9403.9 ps flat, 9403.3 ps views; worst hold 237.6 ps flat, 237.5 ps views; largest difference -0.6 ps (at most 10); 0 failing
    block  flat_timing: shift FF, 136 paths on 68 pins; worst setup 9669.6 ps flat, 9669.2 ps views; worst hold 125.2 ps flat, 125.2 ps views; largest difference -0.4 ps (at most 10); 0 failing
    grade  flat_timing: func SS, 136 paths on 68 pins; worst setup 205.2 ps flat, 204.7 ps views; worst hold 256.5 ps flat, 256.5 ps views; largest difference -0.7 ps (at most 10); 0 failing
    grade  flat_timing: func FF, 136 paths on 68 pins; worst setup 487.1 ps flat, 486.8 ps views; worst hold 139.1 ps flat, 139.1 ps views; largest difference -0.4 ps (at most 10); 0 failing
    grade  flat_timing: shift SS, 136 paths on 68 pins; worst setup 9372.2 ps flat, 9371.7 ps views; worst hold 256.5 ps flat, 256.5 ps views; largest difference -0.7 ps (at most 10); 0 failing
    grade  flat_timing: shift FF, 136 paths on 68 pins; worst setup 9654.1 ps flat, 9653.8 ps views; worst hold 139.1 ps flat, 139.1 ps views; largest difference -0.4 ps (at most 10); 0 failing
    both   PASS check_insertion: 6 clock and corner pairs agree within 1.0 ps, limits 350 ps and 80 ps met at SS
    both   PASS check_lef_pins: 68 east_ pins of nbldpc match their west_ twins in offset, order, layer and shape, on M4 and M6
    both   PASS check_pin_load: every east output is loaded with at least 1.169 fF in 4 constraint files

(The first column, added here, names the grade whose views were checked;
each line was printed once for each grade.) Both hand-off sets were
written, each with its twelve files (and the logs of its SDC read-back),
and their SLVT shares are 0% for the
block and 3.87% for the grade (2,083 of 53,883 cells).

Both pairs stay open on their two ``tool:`` rows each, which this run tried
again with the installed sign-off command (``signoff 1.6d``), with the same
figures as in r13 and r16:

==========================  ==============================  ==============================
item                        ``nbldpc_pair`` (941 ps)        ``nbldpc_g1200_pair`` (833 ps)
==========================  ==============================  ==============================
output_setup, SS            -163 ps, 218 of 286 outputs     -251 ps, 218 of 286 outputs
output_setup, TT            met                             -73 ps, 140 of 286 outputs
hold, SS / TT / FF          -215 / -169 / -144 ps,          -208 / -161 / -136 ps,
                            118 of 188                      117 or 118 of 188
==========================  ==============================  ==============================

Release bars
============

``signoff run signoff/NAME.toml --release`` (7 threads) on each level::

    SIGNOFF PASS nbldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL nbldpc_pair (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, goals, faults
    SIGNOFF PASS nbldpc_g1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL nbldpc_g1200_pair (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, goals, faults

These four runs used the databases that ``make signoff`` had built on the
checkout of ``f8972d4``, the blocks' runs with that commit's files and the
pairs' runs after that checkout had moved to ``27be417``. The two commits
differ in ``runs/signoff.csv`` alone, and the inputs that each run judged
(the ``inputs`` table of its report: 28 files for the block, 29 for the
grade, 38 for each pair) have the same hashes, file for file, as those of
the sign-off runs of ``make signoff`` on the release commit above.

With the release bars an open item fails, so each pair's two ``tool:`` rows
turn its OPEN into FAIL; every other check of each pair passed.

The landing gate (``make ci`` through ``.ci/run``, with an empty HOME) on a
clean checkout of ``d77a633``, which adds this record and the README's
release note to the release commit, gave 28 passed, 0 failed in about 17
minutes.

What was not checked: slack, power and drop rest on the memories'
typical-only views and are estimates; the macros' power estimates were not
scaled with the grade's clock. The DRC deck samples windows of each layout:
each sign-off here ran its default draw, and the draws with ``--seed 2`` and
``--seed 3`` (r12, r15) were not run again.
