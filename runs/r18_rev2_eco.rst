=====================================================
r18: revision 2 by a functional ECO, with spare cells
=====================================================

Revision 2 (``nbldpc_rev2``) is release 1.0's block with the last frame's
syndrome weight in ``LAST[24:16]`` and 0x02 in ``ID[15:8]`` (specification,
section Revision 2). ``make rev-gds`` makes it from the block's routed
database and the parasitics of the block's sign-off; the RTL and testbench
changes are patches in ``eco/nbldpc_rev2/`` that make applies to copies in
``build/nbldpc_rev2/``. Flow of commit ``32df935``, sign-off configuration
of ``bc09095``. Slack, power and drop rest on the memories' typical-only
views and are estimates.

ECO
===

``flow/nbldpc_rev2/eco.tcl`` reads ``build/nbldpc/finish/final.odb`` and the
block's sign-off SPEF at each corner, after ``scripts/check_signed_off.py``
has found the database's hash in that sign-off's report. With every released
cell locked it adds:

==============================  ===========================================
item                            result
==============================  ===========================================
flops of the change             27 SDFHx1 under the patched synthesis names
                                (``u_link.weight``,
                                ``u_link.cross_status_last_weight``,
                                ``u_ahb.last_weight``, nine bits each)
other cells of the change       81, named ``eco_*`` (nets ``eco_net_*``):
                                the registers' load logic, which repeats
                                each sibling's AO32 and NOR2 terms, the read
                                terms spliced before the ``ahb_hrdata``
                                output buffers of bits 8, 9 and 16 to 24,
                                and the ``ID`` constant
spare cells                     528 in 44 groups (11 x 4 grid)
hold repair at a margin of      0 cells added, 0 resized
-0.5 ps (``REV_HOLD_MARGIN``)
released cells moved            0
nets routed again               41 by the ECO's own count
==============================  ===========================================

Each group of nine new flops joins its stage's scan chain behind a sibling
whose QN drives the next scan input directly: the capture group behind
``u_link.iterations[1]``, the snapshot behind
``u_link.cross_status_last_iterations[0]``, the register block behind
``u_ahb.last_iterations[0]``. The fabric chain grows to 108 flops.

Each spare group holds two INVx1, a BUFx2, two NAND2xp5, two NOR2xp33, an
AOI21xp5, an OAI21xp5, an AO22x1 (with an inverter, the multiplexer), an
SDFHx1 and a TIELOx1 that ties every input, the flop's clock included.
``make rev-check-spares`` (``scripts/check_spares.py``)::

    528 spare cells in 44 groups, 0.98% of 53,747 logic cells
    farthest logic cell 17.53 um from a group (at most 25)
    area 47.47 um2

Their leakage at TT, summed from the library's tables, is about 37 nW.

Grid stage
----------

``flow/nbldpc_rev2/grid.tcl`` (``make rev-grid``) runs after the ECO's
routing. It narrows the 208 M9 straps from 1.0 to 0.85 um about their
centres and the 624 M9 pin shapes with them, and redraws 28,318 V8 arrays to
fit: 3,432 mesh arrays go from 3 x 9 to 3 x 7 cuts, 703 rail stacks at a
strap's edge go from two cuts to one, and the other 24,183 keep their cuts.
The router's check of the whole die then finds 0 markers on M8, V8 and M9
(it found 207 on M9 before the stage).

The M9 markers
==============

Run r15 said that the router leaves 207 markers, all M9 spacing between the
VDD and VSS straps, and that the sign-off's DRC deck passes them; the README
gave the block's routing as 0 router violations (r12). The router's report
of the released layout and the sign-off's routing check were both read
again. Both figures are true, for different rules:

* The router checks the technology LEF's spacing table. A 1.0 um M9 strap
  asks 1.0 um to its neighbour, and the straps of VDD and VSS stand 0.35 um
  apart, so the released layout has 207 markers on M9, all between the two
  supplies and none on a signal net. The routers of the pairs of releases
  1.0 and 1.1 leave 1,242 markers each, of the same spacing.
* The sign-off's routing check leaves spacing between two supplies to the
  DRC and finds 0 markers: that is the 0 of the README's routing row.
* The sign-off's DRC deck has its own rule for this gap, M9.S.8, which asks
  1.0 um whatever the width. It flags the gaps of releases 1.0 and 1.1, and
  the revision's 0.5 um gaps as well, but the sign-off counts M9.S.8 among
  the stock markers, which it reports and does not judge.

So r15's sentence that the deck passes them is wrong: the deck flags them,
and the sign-off does not judge that rule. The gaps of releases 1.0 and 1.1
are breaks of the technology LEF's spacing table and stay open in those
releases. The revision's 0.85 um straps meet the LEF's 0.5 um spacing for
that width; the deck's M9.S.8 still flags their gaps.

Sign-off
========

The first ``signoff run signoff/nbldpc_rev2.toml -j 8`` passed every check
but two. ``frozen`` counted the 44 spare flops as registers added to the
clock tree, and ``record`` had no row for the revision. The ``[frozen]``
table's ``except`` then named ``spare_*`` as well, with the reason, and
``signoff run signoff/nbldpc_rev2.toml -j 8 --record`` gave::

    SIGNOFF PASS nbldpc_rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ===================  ==================
figure                          block (r12)          revision (r18)
==============================  ===================  ==================
setup slack at SS               +45.6 ps             +45.65 ps
hold slack at FF                +12.6 ps             +6.93 ps
power at the workload (TT)      84.93 mW             84.97 mW
static IR drop VDD / VSS        1.68% / 1.65%        1.61% / 1.655%
synthesized cells               45,067               45,139 (patched RTL)
cell area                       7,004.86 um2         7,067.84 um2
timed endpoints                 26,909               27,017
wire length                     441,613 um           442,891 um
bench                           16 of 16             16 of 16
gate-level simulation           24 of 24             24 of 24
mutants, overall / control      27 of 30, 20 of 20   27 of 30, 20 of 20
coverage, lines / branches      99.7% / 99.5%        99.7% / 99.5%
SLVT share                      0%                   0%
==============================  ===================  ==================

``equiv`` proves the revision's netlist against the patched RTL synthesized
with the block's script (``files.synth``), and ``rtl`` against the patched
RTL; 296 of the ``rtl`` points rest on random cycles. ``crossings`` passes
with ``u_link.cross_status_last_weight`` declared ``qualified``.

The ``frozen`` check keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
``placement`` and ``clock_tree``, each with 0 changes. Its figures::

    cells added 636 (change 108, spares 528, repair 0), removed 0, resized 0, moved 0
    nets rerouted 272

The split by purpose is from the ECO's own report; the sign-off counts only
the total. It counts 272 nets rerouted where the ECO took the wires off 41,
because the router redraws neighbouring wires as it goes.

DRC on three draws: the default draw, and ``--only drc --seed 2`` and
``--seed 3``, each with its own ``--out``, were all clean.

Own checks
==========

* ``make rev-clock-report`` at SS: ``core_clk`` 253.8 ps insertion, 30.1 ps
  skew; ``fab_clk`` 110.3 ps, 3.9 ps (limits 350 ps and 80 ps).
* ``scripts/vt_share.py`` on the final layout: 0% SLVT.
* ``make scan-flush`` on the revision's final netlist, with the spares
  skipped by name: all eight chains shift, the fabric chain at 108 flops.
* ``make reset-x`` on the patched RTL: 3 passed.

Views, pair and exit checks
===========================

``make rev-views`` writes the LEF abstract and Liberty at SS, TT and FF from
the revision's database and its sign-off parasitics, each corner in a
session of its own; ``make rev-release-views`` copies them into
``views/nbldpc_rev2/``. On those views:

* ``make rev-check-insertion``: PASS, the views within 1 ps of the clock
  report at every corner.
* ``make rev-check-lef-pins``: 68 east-west pairs match.
* ``make rev-check-pin-load``: every east output is loaded with at least
  1.169 fF.
* ``make rev-flat-timing`` at SS and FF in both modes: every east-west path
  met, setup by 343.9 ps or more, hold by 125.4 ps or more, largest
  difference from the views 0.6 ps (at most 10).

The revision's pair (``make rev-pair``) reaches GDS. Its first sign-off
(``signoff/nbldpc_rev2_pair.toml``) failed on ``slack`` and ``record``. The
slack misses are the same two as those of the other pairs, with the
revision's figures: the outputs' budgets at SS, worst -166 ps at
``dec0_idle`` on 218 of 286 outputs, and the hold of the pair's inputs, 118
of 188 endpoints by up to 215 / 169 / 145 ps at SS / TT / FF. Both now stand
in ``signoff/pending`` as ``tool:`` rows for the revision's pair, and its
figures are recorded by the release run (r19).

What was not checked
====================

* The weight's cases give only the weights 0, 2, 24, 66 and 266, so bits 0,
  2, 5 and 7 of ``LAST[24:16]`` are never 1 in a run, and a weight of 288
  is not run.
* The three mutants that survive are of the same kind and place as release
  1.0's; their port-by-port comparison was not repeated on the revision.
* The spares' leakage is a sum from the tables, not a sign-off figure.
