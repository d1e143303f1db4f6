=======================
r14: release 1.0
=======================

The release commit is ``9e729cb``. ``make signoff`` ran on a clean
checkout of it, which rebuilt both levels from synthesis to GDS, signed each
off, wrote the views and the hand-off set and ran every own check and exit
check. It took 29 minutes::

    SIGNOFF PASS nbldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN nbldpc_pair (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, goals, faults
    failed steps: none
    17 passed, 0 failed

Both levels matched the figures recorded in runs r12 and r13 (the
``record`` check passed on each), so the clean rebuild reproduces the
layouts that were signed off. The exit checks of the same run::

    flat_timing: func SS, 136 paths on 68 pins; worst setup 344.9 ps flat, 344.3 ps views; worst hold 237.6 ps flat, 237.5 ps views; largest difference -0.6 ps (at most 10); 0 failing
    flat_timing: func FF, 136 paths on 68 pins; worst setup 610.6 ps flat, 610.2 ps views; worst hold 125.2 ps flat, 125.2 ps views; largest difference -0.4 ps (at most 10); 0 failing
    flat_timing: shift SS, 136 paths on 68 pins; worst setup 9403.9 ps flat, 9403.3 ps views; worst hold 237.6 ps flat, 237.5 ps views; largest difference -0.6 ps (at most 10); 0 failing
    flat_timing: shift FF, 136 paths on 68 pins; worst setup 9669.6 ps flat, 9669.2 ps views; worst hold 125.2 ps flat, 125.2 ps views; largest difference -0.4 ps (at most 10); 0 failing
    PASS check_insertion: 6 clock and corner pairs agree within 1.0 ps, limits 350 ps and 80 ps met at SS
    PASS check_lef_pins: 68 east_ pins of nbldpc match their west_ twins in offset, order, layer and shape, on M4 and M6
    PASS check_pin_load: every east output is loaded with at least 1.169 fF in 4 constraint files

On the same checkout the sign-off command then ran with its release bars
on each level, ``signoff run signoff/NAME.toml --release``::

    SIGNOFF PASS nbldpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL nbldpc_pair (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, goals, faults

With the release bars an open item fails, so the pair's two ``tool:`` rows
(``output_setup/func/SS`` at -163 ps and the six ``hold`` items at up to
-215 ps) turn its OPEN into FAIL. Every other check of the pair passed.

The landing gate (``make ci`` through ``.ci/run``, with an empty HOME) on
another clean checkout of the same commit gave 21 passed, 0 failed in about
8 minutes.

What was not checked: slack, power and drop rest on the memories'
typical-only views and are estimates. The DRC deck samples windows of each
layout.
