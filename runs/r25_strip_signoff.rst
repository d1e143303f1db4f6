==================================================
r25: strip routed, signed off, views and pair
==================================================

The ``ends`` arrangement of run r24 was taken through the tree, routing,
repair, fill and GDS with the block's stage scripts in the strip's own make
(``make strip-gds``), and signed off with the strip's locked limits. Three
faults of the grid came up on the way, each in the strip's grid stage
(``flow/nbldpc_strip/pdn.tcl``), which reads the block's script unchanged.

Causes and fixes
================

* The first routing left two M8 spacing markers at (25.61, 58.61) and
  (222.68, 58.61) um. Over a north macro whose pins face east, the M8 strap
  that runs along a macro rail ends in the halo, and its V8 via overhangs the
  strap's end 38 nm above the M8 pad of the next stack from the rails. The
  grid now fills every gap under the 40 nm M8 spacing between two M8 shapes
  of one net, running the fill to the outer shape where their ends lie less
  than a minimum step apart (7 fills). The first fill stopped 5 nm short of
  the via's edge and left two minimum-step markers, which the second form
  removed.
* The grid over the macro pins names the block's masters, so the
  half-width macros got no stacks on 47 of their 55 rails a net
  (``make strip-check-macro-access``). The strip's grid reads the block's
  script with its own masters substituted.
* The DRC draw with ``--seed 2`` then found M8.S.4 and M8.S.5 at
  (81.02, 43.17) and (81.02, 37.77) um, and the strip's pair found the same
  two in its copy. At a macro's pin side, the joint of a moved M8 strap
  reaches 78 or 102 nm beyond the strap, 52 nm from a stack of the other net
  under the next M9 strap. Every stack of the other net within 80 nm of a
  joint is now taken out (75 stacks), and the rails keep their other
  stacks.

The final sign-off, ``signoff run signoff/nbldpc_strip.toml -j 8 --record``
on the layout of commit ``b1cb21c``::

    SIGNOFF PASS nbldpc_strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The extra DRC draws gave ``PASS drc 3 of 3 items passed`` with
``--seed 2`` and ``--seed 3``.

Results
=======

==================================  ======================  =======================
figure                              block (r12)             strip (r25)
==================================  ======================  =======================
die                                 283.4 x 91.5 um, 3.1:1  319.68 x 81.54 um, 3.92:1
die area                            25,939 um2              26,067 um2
cells synthesized / placed          45,067 / 53,639         45,170 / 56,306
utilization floorplan / final       54.0 / 56.4 %           53.8 / 57.0 %
setup at SS, hold at FF             +45.6 ps, +12.6 ps      +31.7 ps, +13.1 ps
core_clk insertion, skew (SS)       254 ps, 30 ps           286.4 ps, 37.5 ps
fab_clk insertion, skew (SS)        110 ps, 5 ps            129.4 ps, 5.3 ps
static IR drop, worst rail          1.68 %                  1.89 %
SLVT share                          0 %                     0 %
routed wire length                  --                      498,141 um
power at the workload               84.9 mW                 106.4 mW
of it in the macros                 61.5 mW                 81.6 mW
router markers on M8, V8, M9        207 (M9)                0
mutants, all / control              27 of 30, 20 of 20      27 of 30, 20 of 20
lines, branches                     99.7 %, 99.5 %          99.7 %, 99.5 %
==================================  ======================  =======================

The macros' share rises by 20 mW. In the kit's Liberty view each
half-width macro has the full macro's clock energy and leakage, so the eight
halves draw 24.2 mW at the workload against 12.2 mW for the block's four
macros; the banks draw 35.4 mW in both. The rest of the rise is the longer
wiring of the strip. Slack, power and drop rest on the SRAMs' typical-only
views and are estimates.

Own checks, on the final layout: the floorplan check (54% at the floorplan,
3.92:1), macro access (2,360 pins, 880 rail shapes), router markers, SLVT
share, spares (456 cells in 38 groups, each kind within 18.4 um of every
logic cell), the scan flush with the kit's and with Liberty-function cell
models (seven chains of 865 flops and the fabric chain of 114, the 38 spare
flops off them), the four-state reset (3 of 3), the read-to-write latency (7
cycles, limit 9), the wrapper bench and its two faults, and the patched
testbench on the routed netlist with Liberty-function models (15 of 15).

Views, pair and exit checks
===========================

The views were written a corner a session from the sign-off's parasitics
and committed in ``views/nbldpc_strip``; the hand-off set's LEF and Liberty
files equal them byte for byte. The flat timing of the strip's pair met all
136 east-west paths at SS and FF in both modes, within 1.1 ps of the views
(worst setup 235.4 ps at SS, worst hold 121.0 ps at FF). ``check-lef-pins``
(68 pairs), ``check-insertion`` (6 clock and corner pairs within 1 ps) and
``check-pin-load`` (at least 1.131 fF on every east output) pass.

The release bars on the working build of commit ``f92b4c0``::

    SIGNOFF PASS nbldpc_strip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL nbldpc_strip_pair (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, goals, faults

The pair's slack fails only on its two open ``tool:`` rows, as every pair's
does under the bars.

Not run: a second placement of ``ends``, and the sign-off of any other
arrangement.
