==================================================
r16: the grade's views, pair and exit checks
==================================================

From the grade's signed-off database of r15 and the parasitics of that
sign-off run, each step with the block's own rules, run again by
``flow/nbldpc_g1200/grade.mk`` with the grade's cells, constraints and
folders.

Views and hand-off
==================

``make grade-views`` wrote the abstract, the netlist and the Liberty views
at SS, TT and FF, each corner in a session of its own; ``make
grade-release-views`` copied them into ``views/nbldpc_g1200/``. The cell is
``nbldpc``, as in the block's views. The abstract's pins, size and class
equal those of ``views/nbldpc.lef`` line for line, and ``make
grade-handoff`` wrote the pin order, which equals the block's. The hand-off
set has the same twelve files as the block's, in
``build/nbldpc_g1200/handoff/``; its two SDC files were read back on its
netlist.

The first views kept the 1,959 SLVT fillers in their netlist, because the
views' rule left out only the block's fill cells; ``VIEW_FILL_CELLS`` now
names the grade's. The grade's recursive make had first set ``FILL_CELLS``
itself, which the block's routing, repair and finishing stages hash, and so
rebuilt the block's database once. Rebuilt with the block's settings, its
``final.odb`` had the hash that the grade's ECO had started from, and the
block's sign-off (``--out build/retry/block``, configuration of ``4e81696``)
gave::

    SIGNOFF PASS nbldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the recorded figures of r12 matched. The grade's recursive make now
sets only variables that no stage of the block hashes.

Exit checks
===========

::

    flat_timing: func SS, 136 paths on 68 pins; worst setup 205.2 ps flat, 204.7 ps views; worst hold 256.5 ps flat, 256.5 ps views; largest difference -0.7 ps (at most 10); 0 failing
    flat_timing: func FF, 136 paths on 68 pins; worst setup 487.1 ps flat, 486.8 ps views; worst hold 139.1 ps flat, 139.1 ps views; largest difference -0.4 ps (at most 10); 0 failing
    flat_timing: shift SS, 136 paths on 68 pins; worst setup 9372.2 ps flat, 9371.7 ps views; worst hold 256.5 ps flat, 256.5 ps views; largest difference -0.7 ps (at most 10); 0 failing
    flat_timing: shift FF, 136 paths on 68 pins; worst setup 9654.1 ps flat, 9653.8 ps views; worst hold 139.1 ps flat, 139.1 ps views; largest difference -0.4 ps (at most 10); 0 failing
    PASS check_insertion: 6 clock and corner pairs agree within 1.0 ps, limits 350 ps and 80 ps met at SS
    PASS check_lef_pins: 68 east_ pins of nbldpc match their west_ twins in offset, order, layer and shape, on M4 and M6
    PASS check_pin_load: every east output is loaded with at least 1.169 fF in 4 constraint files

The worst east-west setup path at SS has 204.7 ps left at 833 ps, 140 ps
less than the block's pair (344.3 ps at 941 ps, r14). The clock reports of
the grade at SS, TT and FF (``make grade-check-insertion``) give the
block's insertion delays to 0.01 ps.

Pair
====

``make grade-pair`` builds the pair from the grade's committed views and
GDS. Its repair used SLVT cells among its own port buffers (59 cells), and
its GDS merge then found no layout for them and, through KLayout's exit on
``sys.exit``, ended with status 0 and no GDS. The first sign-off of the pair
failed ``drc`` and ``lvs`` on the missing file. The merges now fail on
their own errors (seen failing on this case), and the grade's pair streams
the SLVT layouts too (``PAIR_CELL_GDS``). The bump feed points that
``make pair-sources`` writes from the grade's pair equal the block's pair's.

``signoff run signoff/nbldpc_g1200_pair.toml -j 4 --record`` on that pair,
with its rows not yet in ``signoff/pending``::

    SIGNOFF FAIL nbldpc_g1200_pair (not signed off): 27 passed; failed: slack, levels; not applicable: frozen, antenna, goals, faults, record

Slack fails on the same items as the block's pair (r13), by the same rule
of the sign-off, 'Port budgets count from the mean clock arrival at the
registers', now 108 ps nearer at 833 ps:

====================  ==============================  ==============================
item                  block's pair (r13, 941 ps)      grade's pair (r16, 833 ps)
====================  ==============================  ==============================
output_setup, SS      -163 ps, 218 of 286 outputs     -251 ps, 218 of 286 outputs
output_setup, TT      met                             -73 ps, 140 of 286 outputs
hold, SS / FF         -215 / -144 ps, 118 of 188      -208 / -136 ps, 117 or 118 of
                                                      188
====================  ==============================  ==============================

The block's pair was timed again with the installed sign-off command
(``signoff 1.6d``, ``--only slack``) before the grade was made: the same
items failed with the same figures as in r13 (-163 ps output setup, -215 ps
hold), so its two ``tool:`` rows stand. The grade's rows stand as two
``tool:`` rows of ``nbldpc_g1200_pair`` in ``signoff/pending``, with the grade's flat timing and each copy's own port
budgets standing in. ``levels`` failed because the grade's GDS had been
streamed again after the grade's sign-off, and KLayout wrote new time
stamps into it, so no run of the grade had judged that file. The GDS
streams now write no time stamps, and a GDS streamed again from the same
layout keeps its hash. Every other check of the pair passed; its drop from
the bump array and its die are those of the block's pair. The release run
(r17) signs every level off again in order from a clean checkout.
