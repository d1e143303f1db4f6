==========================================
r15: the 1.2 GHz grade by a timing ECO
==========================================

The grade ``nbldpc_g1200`` is the released block (r12, r14) with the core
clock at 833 ps. It is made by ``make grade-gds`` on the released routed
database, which ``make finish`` still rebuilds with its recorded figures.

The released layout at 833 ps
=============================

``make grade-start-paths`` times the released layout with the grade's
functional constraints on the parasitics that its own sign-off extracted, at
SS, before anything is changed. Setup misses by 62.7 ps (TNS -21.2 ns) at
489 ends in 22 register buses. The table is ``scripts/failing_classes.py``
over the timer's failing-path report, one line per stage of the design
(times in ps; skew is capture minus launch, so a negative skew costs
slack)::

    class                                      ends  worst  logic       buffers    wire      best wire  skew        gates
    lanes C4 to C5, deviation adders            160  -62.7  672 to 728  0 to 41    38 to 43  9 to 15    -17 to -11  22 to 24
    lanes C2 to C3, group cost and index         54  -59.7  622 to 716  0 to 100   31 to 57  6 to 14    -21 to 3    17 to 21
    check update, router C6 to state            192  -56.9  624 to 661  33 to 74   48 to 66  7 to 27    -32 to -9   15 to 19
    input sort, forwarding register to choice    48  -56.1  588 to 713  0 to 102   23 to 42  5 to 10    -31 to -18  17 to 21
    output stage, dec_ready to word               2  -28.8  128 to 139  112 to 114 21 to 22  14         -38         5
    lanes C3 to C4, reliabilities                33  -14.9  632 to 658  0          36 to 40  7 to 10    -22 to -12  15 to 20

Every class is cell delay: 590 to 730 ps of logic gates on each register
path, against 20 to 70 ps of wire and 10 to 40 ps lost to clock arrival.
The wire could at best give back 20 to 50 ps of a path, and the clock tree
would have to move by the whole miss. Every cell on these paths is LVT, and
the kit's SLVT cells have the same footprint and pins, so the cause is met
by a swap of threshold: it moves no cell and no wire. The one port class,
``dec_ready`` into the output stage (420 ps outside and 60 ps for the pair),
has 113 ps of buffers and 38 ps of skew; it is in the same repair.

Attempts
========

Three runs of the ECO decided its settings; only the last is kept.

* **Flow's own extraction, 25 ps setup margin, 15 ps hold margin.** The
  flow's extraction read the released layout at -29.1 ps setup and -16.6 ps
  hold at FF, where sign-off's parasitics read -62.7 and +12.7 ps. The
  repair then chased other ends: 21,425 swaps left 11,766 SLVT cells, hold
  repair resized 1,676 cells to other footprints, and 3,906 nets lost their
  wires. The fill stopped, since the flow's fillers have no SLVT implant.
  Rejected: the ECO now reads the sign-off's parasitics of the released
  layout, which a threshold swap leaves valid, and fills with SLVT fillers
  too.
* **Sign-off's parasitics, 10 ps setup margin, 15 ps hold margin, sizes
  within a footprint.** 2,149 SLVT cells closed every register path, but
  the flow's constraints leave ``scan_en`` free, so the setup repair also
  timed scan_en into the register block's clock gate against the 833 ps
  crossing bound, which it could not close past +1.2 ps, and the hold repair
  put 1,333 delay cells on ends between 0 and 15 ps. Rejected: setup is now
  repaired in the functional mode (scan_en low, as sign-off holds it in both
  modes), and hold keeps 8 ps in hand, the 4 to 6 ps by which flat timing
  reads hold inside a block worse than alone plus some.
* **Kept.** Two rounds, each threshold swaps for setup and then hold repair
  at FF with scan_en free, then legalization of the new cells, routing of
  the touched nets, and fill. The ECO's own report on the released
  parasitics (``build/nbldpc_g1200/eco/summary.rpt``)::

    released layout: slow setup wns -62.7 ps, tns -21215.4 ps; fast hold wns 12.7 ps; SLVT cells 0
    round 1, threshold swaps: slow setup wns 10.0 ps, tns 0.0 ps; fast hold wns 8.6 ps; SLVT cells 2069
    round 1, hold repair: slow setup wns 0.6 ps, tns 0.0 ps; fast hold wns 13.4 ps; SLVT cells 2069
    round 2, threshold swaps: slow setup wns 10.0 ps, tns 0.0 ps; fast hold wns 13.0 ps; SLVT cells 2083
    round 2, hold repair: slow setup wns 10.0 ps, tns 0.0 ps; fast hold wns 13.0 ps; SLVT cells 2083
    cells swapped threshold 2082, resized 188, added 244
    nets routed again 456

  The whole ECO takes under a minute on 8 threads. The router leaves 207
  markers, all M9 spacing between the VDD and VSS straps of the grid, which
  the block's own routing (r12) reports alike; no signal net has one.
  (Corrected in r18: this record first said that the sign-off's DRC deck
  passes them. The deck flags them as M9.S.8, which the sign-off reports
  among the stock markers and does not judge. They break the technology
  LEF's spacing table, and releases 1.0 and 1.1 keep them as an open item.)

833 ps closed at the first attempt of method, so no shorter period was
needed and nothing was pipelined.

Sign-off
========

``signoff run signoff/nbldpc_g1200.toml -j 8 --record`` on the grade's
layout (flow of commit ``17bdd3a``, configuration of ``4e81696``)::

    SIGNOFF PASS nbldpc_g1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first run without ``--record`` passed the same 29 checks and failed
only ``record``, which had no row for the grade yet.

=================================  ====================  ====================
figure                             block (r12)           grade (r15)
=================================  ====================  ====================
core clock period                  941 ps                833 ps
setup slack, func SS / TT / FF     +45.6 / +149 / +178   +8.3 / +99.8 /
                                                         +146.5 ps
worst setup path at SS             lanes C4 to C5        forwarding register
                                                         to input sort
north outputs at SS                --                    +44.0 ps (323 ps
                                                         inside)
hold slack, FF (both modes)        +12.6 ps              +13.0 ps
core_clk insertion, skew (SS)      253.8, 30.1 ps        253.8, 30.1 ps
fab_clk insertion, skew (SS)       109.9, 4.9 ps         109.9, 4.9 ps
static drop VDD / VSS              1.68 / 1.65 %         1.87 / 1.83 %
power at the workload (TT)         84.9 mW               94.1 mW
macros' share of it                61.5 mW               67.5 mW
placed cells                       53,639                53,883
SLVT cells                         0                     2,083 (3.87%)
wire length                        --                    441,739 um
=================================  ====================  ====================

The frozen check compares the final layout with the released one
(``build/nbldpc/finish/final.def``): logic, ports, pins, pin order and
outline show 0 changes. Its figures: 244 cells added (238 of them
``HB1xp67`` delay cells of the kit's RVT set), 0 removed, 2,270 resized
(2,082 swaps of threshold, 188 to another cell of the same footprint class),
0 moved, 4,051 nets rerouted. The ECO took the wires off 456 nets; the
router then redrew the wires of neighbouring nets around them too, which
the check counts.

The insertion delay and skew come from ``make grade-clock-report``, and
match the block's to 0.1 ps, since the ECO left the clock tree as it was.
The SLVT share is ``scripts/vt_share.py`` on the grade's final DEF
(limit 28%).

The drop is judged with the locked macro estimates (2.0 mW on each
intrinsic memory and 1.0 mW on each bank on top of their Liberty power).
Those estimates were not scaled with the clock; the Liberty part of the
macros' power follows the workload at 833 ps, which is where the 6 mW more
comes from. The drop rose from 1.68% to 1.87% and stays within the 2% of the
block.

The DRC deck samples windows; the default draw of the run above and
``--only drc --seed 2`` and ``--seed 3`` on the same layout were clean::

    PASS  drc          3 of 3 items passed   (default draw, in the run above)
    PASS  drc          3 of 3 items passed   (--seed 2)
    PASS  drc          3 of 3 items passed   (--seed 3)

What was not checked: slack, power and drop rest on the memories'
typical-only views and are estimates. The sign-off's SS, TT and FF
parasitics come from one set of extraction rules.
