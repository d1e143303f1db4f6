==================================================
r26: clean rebuild toward release 1.4, unfinished
==================================================

``make signoff`` was run on a clean checkout of commit ``f92b4c0`` with an
empty HOME and ``SIGNOFF_CORES=12``. It had not ended when the run was
stopped, after 2 hours 52 minutes, with 67 steps passed and none failed. The
steps left were the grade's pair sign-off, flat timing and insertion check,
the released-stamp check and its test, and the hand-off with its exit checks.

Every design level rebuilt and judged in that time gave its expected
result, with the recorded figures matched::

    SIGNOFF PASS nbldpc: 29 passed
    SIGNOFF PASS nbldpc_rev2: 30 passed
    SIGNOFF PASS nbldpc_rev3: 30 passed
    SIGNOFF PASS nbldpc_strip: 29 passed
    SIGNOFF PASS nbldpc_g1200: 30 passed
    SIGNOFF OPEN nbldpc_pair (not signed off): 29 passed; open: slack
    SIGNOFF OPEN nbldpc_rev2_pair (not signed off): 29 passed; open: slack
    SIGNOFF OPEN nbldpc_rev3_pair (not signed off): 29 passed; open: slack
    SIGNOFF OPEN nbldpc_strip_pair (not signed off): 29 passed; open: slack

The strip's section passed whole on the clean checkout: its flow to GDS, its
sign-off, the DRC draws with ``--seed 2`` and ``--seed 3``, the router
markers, clock report, floorplan check, SLVT share, both scan flushes, the
four-state reset, the latency, the spare check, the wrapper bench and its
faults, the bench on the routed netlist, the views, its pair and the pair's
sign-off, the flat timing of the 136 east-west paths at SS and FF in both
modes, and the insertion check.

The release bars were run on the working build of the same commit for the
strip and its pair only (run r25). Those of the eight released
configurations were not run again; their layouts are release 1.3's (run
r23).

Release 1.4 is therefore not made: the whole ``make signoff`` and the bars
on every configuration are still to be run on the release commit.
