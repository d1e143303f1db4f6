=====================================================================
r27: whole rebuild, the strip's stale stamps, the pairs' rows again
=====================================================================

``make signoff`` was run on the working tree of commit ``d50485d`` (release
1.3's designs, the strip and the documents of that commit) with an empty
``build/`` folder and ``SIGNOFF_CORES=12``. It ended after 3 hours 5 minutes
with ``82 passed, 2 failed``. It was not a clean checkout with an empty HOME,
and the release bars were not run, so it makes no release.

Every design level gave SIGNOFF PASS with its recorded figures matched, and
every pair SIGNOFF OPEN on slack alone:

=======================  ==========  ===========  =========  ================
configuration            verdict     setup at SS  hold       power (TT)
=======================  ==========  ===========  =========  ================
``nbldpc``               PASS        +45.6 ps     +12.6 ps   84.93 mW
``nbldpc_g1200``         PASS        +8.3 ps      +13.0 ps   94.11 mW
``nbldpc_rev2``          PASS        +45.7 ps     +6.9 ps    84.97 mW
``nbldpc_rev3``          PASS        +45.6 ps     +6.8 ps    84.99 mW
``nbldpc_strip``         PASS        +31.7 ps     +13.1 ps   106.37 mW
=======================  ==========  ===========  =========  ================

The LEF and Liberty views at SS, TT and FF in the hand-off sets of all five
designs from this rebuild equal the committed ones in ``views/`` byte for
byte.

The two failed steps were the released-stamp check and its test. The
record held stamps of the strip's pdn, place, cts, route, eco and finish
stages that were written before the strip's last grid change (75 other-net
stacks taken out beside the moved M8 joints), which the signed-off layout
of run r25 has. The floorplan database was rebuilt once more and came out
byte for byte the same, so the stamps are reproducible. Commit ``2b7e436``
writes the rebuild's stamps into the record. After it, the check passed
under all five makes (29 stages) and its test passed 32 of 32, both on this
build; the whole ``make signoff`` was not run again.

The pairs' ``tool:`` rows were tried again with sign-off version 1.6d and
gave the figures already recorded in ``signoff/pending``:

=======================  ===========  ===========  ===========
pair                     setup at SS  hold at SS   hold at FF
=======================  ===========  ===========  ===========
``nbldpc_pair``          -163.4 ps    -215.0 ps    -144.5 ps
``nbldpc_g1200_pair``    -250.9 ps    -207.9 ps    -135.6 ps
``nbldpc_rev2_pair``     -165.8 ps    -215.5 ps    -144.7 ps
``nbldpc_rev3_pair``     -172.7 ps    -217.7 ps    -146.8 ps
``nbldpc_strip_pair``    -205.6 ps    -227.9 ps    -155.0 ps
=======================  ===========  ===========  ===========

The views are written in a session of their own for each corner, so the
fast views carry the fast clock-to-output; the pairs' hold misses come from
the port budgets counted at the pair's clock port, as before.

Slack and power rest on the SRAMs' typical-only views and are estimates.
