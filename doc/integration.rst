=================
Integration notes
=================

``nbldpc`` is delivered as a hard macro for the controller's decoder strip.
Four copies abut east to west between the hard-decision decoder row (south)
and the buffer manager (north). These notes cover what the chip integrator
places, connects and balances. The ports and registers are in the interface
specification. Every figure below is from runs r12 and r13 unless another run is
named, and every slack, power and drop figure rests on the SRAMs'
typical-only views and is an estimate.

Grades
======

The macro comes in two grades of the same layout. Both have the cell name
``nbldpc``, the same logic, ports, pins, pin order and outline, and drop
into the same strip.

==============================  =========================  =========================
                                ``nbldpc`` (release 1.0)   ``nbldpc_g1200`` (1.1)
==============================  =========================  =========================
``core_clk``                    1.0625 GHz (941 ps)        1.2 GHz (833 ps)
``fab_clk``, scan shift         400 MHz, 100 MHz           400 MHz, 100 MHz
made by                         the flow from synthesis    a timing ECO on the
                                                           released layout (r15)
SLVT cells                      0                          2,083 (3.9%)
setup at SS, hold at FF         +45.6 ps, +12.6 ps         +8.3 ps, +13.0 ps
power at the workload (TT)      84.9 mW                    94.1 mW at 1.2 GHz
static drop, worst rail         1.68%                      1.87%
views                           ``views/``                 ``views/nbldpc_g1200/``
hand-off (``make handoff``)     ``build/nbldpc/handoff``   ``build/nbldpc_g1200/handoff``
==============================  =========================  =========================

Order ``nbldpc`` for a core clock of up to 1.0625 GHz: it has no SLVT cells
and more setup slack. Order ``nbldpc_g1200`` where the controller runs
``core_clk`` faster, up to 1.2 GHz. A strip runs at the clock of its slowest
copy; the grades can stand side by side pin for pin, but a mixed strip gains
nothing over ``nbldpc``. Each grade comes with its own views, SDC and
parasitics; use the set of the grade that is placed. Its insertion delay is
that of ``nbldpc`` at every corner (table under Clocks and resets), since
the ECO left the clock tree as it was.

Revision 2
==========

Release 1.2 adds the revision ``nbldpc_rev2``, which is release 1.0's block
with the last frame's syndrome weight in ``LAST[24:16]``, made as a
functional ECO on the released layout (specification, section Revision 2).
Three sets can therefore be ordered:

==============================  ==================  ==================  ========================
                                ``nbldpc`` (1.0)    ``nbldpc_g1200``    ``nbldpc_rev2`` (1.2)
                                                    (1.1)
==============================  ==================  ==================  ========================
``core_clk``                    1.0625 GHz          1.2 GHz             1.0625 GHz
``ID[15:8]``                    0x01                0x01                0x02
``LAST[24:16]``                 0                   0                   syndrome weight of the
                                                                        last frame
M9 supply pins                  1.0 um wide         1.0 um wide         0.85 um wide, same
                                                                        centres
setup at SS, hold at FF         +45.6 ps, +12.6 ps  +8.3 ps, +13.0 ps   +45.65 ps, +6.93 ps
power at the workload (TT)      84.9 mW             94.1 mW             84.97 mW
==============================  ==================  ==================  ========================

The revision's figures are from run r18. Order ``nbldpc_rev2`` where the
firmware reads the syndrome weight. Firmware tells the revision from
releases 1.0 and 1.1 by ``ID[15:8]``, which reads 0x02 in the revision and
0x01 in both others. The 1.2 GHz grade keeps release 1.1's function, so its
``LAST[24:16]`` reads 0, and no set reports the weight at 1.2 GHz.

All three sets have the cell name ``nbldpc`` and the same signal pins, pin
order and outline, so each drops into the same strip. The revision's M9
supply pins are 0.85 um wide at the same centres as the 1.0 um pins of the
other two sets, so the top's grid meets them at the same places. The
narrower straps meet the spacing that the technology LEF asks between the
two supplies (specification, section Revision 2). The M8 straps and their
pins at the west and east edges are the same in all three sets.

The revision's set is built by ``make handoff`` into
``build/nbldpc_rev2/handoff/`` (``make rev-handoff`` builds it alone) from
the revision's database and sign-off parasitics, with the same files as the
block's set. Its LEF and Liberty files are committed in
``views/nbldpc_rev2/``. Use the set of the copy that is placed.

The revision is signed off: its sign-off gives SIGNOFF PASS with the
``[frozen]`` check against release 1.0's layout (run r18). Its first full
sign-off had failed ``frozen``, which counted the spare flops as clock sinks
added to the tree until the check's exceptions named them, and ``record``,
which had no recorded figures of the revision yet. Its pair stays open on
the same two ``tool:`` rows as the other pairs.

Revision 3
==========

The revision ``nbldpc_rev3`` is revision 2 with the near-miss interrupt
(specification, section Revision 3), made as a metal-only ECO on revision
2's released layout with revision 2's spare cells. Four sets can be
ordered:

==============================  ================  ================  ================  ================
                                ``nbldpc`` (1.0)  ``nbldpc_g1200``  ``nbldpc_rev2``   ``nbldpc_rev3``
                                                  (1.1)             (1.2)
==============================  ================  ================  ================  ================
``core_clk``                    1.0625 GHz        1.2 GHz           1.0625 GHz        1.0625 GHz
``ID[15:8]``                    0x01              0x01              0x02              0x03
``LAST[24:16]``                 0                 0                 syndrome weight   syndrome weight
near-miss interrupt             --                --                --                ``CONFIG[19:16]``,
                                                                                      ``IRQ_STATUS[3]``,
                                                                                      ``IRQ_ENABLE[3]``
setup at SS, hold at FF         +45.6, +12.6 ps   +8.3, +13.0 ps    +45.65, +6.93 ps  +45.65, +6.78 ps
power at the workload (TT)      84.9 mW           94.1 mW           84.97 mW          84.99 mW
==============================  ================  ================  ================  ================

The revision's figures are from run r22. Order ``nbldpc_rev3`` where the
firmware uses the near-miss interrupt; it also reports the syndrome weight
as revision 2 does. Firmware tells it from revision 2 by ``ID[15:8]``,
which reads 0x03. The threshold resets to 0, and a threshold of 0 never sets
``IRQ_STATUS[3]``, so firmware written for revision 2 sees revision 2's
behaviour: ``CONFIG[19:16]``, ``IRQ_STATUS[3]`` and ``IRQ_ENABLE[3]`` read
0 until written, and ``irq`` is raised only by bits 0 to 2.

The revision has revision 2's cell name ``nbldpc``, signal pins, pin order,
outline and supply pins, so it drops into the same strip as any other set.
Its masks differ from revision 2's on M1 to M7 and V1 to V6, where the new
wires run, and are revision 2's on V7, M8, V8 and M9, which hold the supply
grid. Its base layers (every layer below M1) are revision 2's, so a chip
built with revision 2 can take the revision by new metal masks alone.
``ahb_hwdata[19:16]``, unread in revision 2, now drive one spare buffer
each, and the revision's Liberty views give their pin capacitance.

The revision's set is built by ``make handoff`` into
``build/nbldpc_rev3/handoff/`` (``make rev3-handoff`` builds it alone) from
the revision's database and sign-off parasitics, with the same files as the
block's set. Its LEF and Liberty files are committed in
``views/nbldpc_rev3/``. The revision is signed off (SIGNOFF PASS with the
``[frozen]`` check against revision 2's layout, run r22), and its pair stays
open on the same two ``tool:`` rows as the other pairs.

Strip derivative
================

The strip derivative ``nbldpc_strip`` is revision 3 laid out again from its
RTL for a strip of about 4:1, with each intrinsic memory made of two
half-width macros (specification, section Strip derivative). The chip sees
revision 3's function, ports, cycles and registers, with ``ID[15:8]`` at
0x04 (interface specification, section Strip derivative). It departs on
purpose from the memories of the requirements, and the released block stays
the design that meets them.

``nbldpc_strip`` gives SIGNOFF PASS with its locked limits (run r25). Its
hand-off set is built into ``build/nbldpc_strip/handoff/`` by
``make handoff`` (or ``make strip-handoff`` alone), with the same files as
the block's set, and its LEF and Liberty files are committed in
``views/nbldpc_strip/``. Order that set for a strip of about 4:1, and one of
the four other sets for the 3.1:1 outline. Like every pair, its two-copy
level stays open on the sign-off's two ``tool:`` rows (``signoff/pending``),
and the flat timing of its east-west paths stands in (run r25).

What the strip changes for the chip:

* Outline. The die is 319.68 x 81.54 um (26,067 um2, 3.92:1), long side
  east-west. Its short edges are lower than the block's 91.5 um, so strip
  copies abut only with strip copies. A strip of four copies is 1,278.7 um
  long.
* Pin positions. The pins follow the block's rules on every edge, since
  the strip's floorplan runs the block's pin placement. The ``west_`` and
  ``east_`` pins stand on the short edges at the same offsets, in the same
  order and on the same layers (M4 and M6 by turns), centred on the edge,
  so abutted strip copies join pin to pin. The ``dec_`` pins stand at
  mid-width of the north edge on M5 and M7. The clocks stand at the centre
  of the south edge on M7, the core's control and scan pins to their west
  and the AHB-Lite pins to their east, on M5 and M7. The pin pitch is
  0.192 um. The ``west_`` and ``east_`` groups are centred on 40.77 um and
  the ``dec_`` group on 159.84 um. Offsets measured from a corner differ from
  the block's, because the die differs.
* Clocks. Insertion delay at SS with the functional constraints is
  286.4 ps on ``core_clk`` (skew 37.5 ps) and 129.4 ps on ``fab_clk`` (skew
  5.3 ps), against the block's 254 ps and 110 ps (run r25). The views carry
  the strip's own clock tree arcs, which ``make strip-check-insertion``
  holds within 1 ps of the clock reports of each corner. Balance strip
  copies against each other, not against copies of the other sets.
* Power. At the workload the strip draws 106.4 mW, 81.6 mW of it in the
  macros (block 84.9 and 61.5 mW), because each half-width macro carries
  the full macro's clock energy and leakage in the kit's view. The drop is
  1.89% on the worst rail with the block's bump array (run r25). These are
  estimates on the typical-only views.
* Pin order. The ports and their order are the block's, so the pin-order
  file and the connections of the strip are those of the other sets.
* ``ID``. ``ID[15:8]`` reads 0x04, which firmware uses to tell the strip from
  revision 3 (0x03). Every other register behaves as in revision 3.
* Memories. The macro contains all of its memories: eight ``fakeram_256x64``
  intrinsic macros and the six ``fakeregfile_64x64`` banks. The chip orders
  no memory for it, as for the other sets.

=========================  ====================  ===================================
                           ``nbldpc_rev3``       ``nbldpc_strip``
=========================  ====================  ===================================
``ID[15:8]``               0x03                  0x04
outline                    3.1:1, 283.4 x 91.5   3.92:1, 319.68 x 81.54 um
                           um
intrinsic macros           four 256x128          eight 256x64
check banks                six 64x64             six 64x64
made by                    metal-only ECO on     the flow from synthesis
                           revision 2's layout
signed off                 yes (run r22)         yes (run r25)
hand-off set               ``build/nbldpc_rev3/  ``build/nbldpc_strip/handoff/``
                           handoff/``
=========================  ====================  ===================================

Hand-off
========

``make handoff`` writes the set into ``build/nbldpc/handoff/`` from the
signed-off database, each timing view in a session of its own corner, and
beside it the 1.2 GHz grade's set of the same files into
``build/nbldpc_g1200/handoff/`` (``make grade-handoff`` makes that one alone).

=========================  ==================================================
view                       file
=========================  ==================================================
GDS                        ``nbldpc.gds``, final routed layout with fill; the
                           memories are black boxes, as the kit has no
                           layout for them
LEF abstract               ``nbldpc.lef``, also committed as
                           ``views/nbldpc.lef``
Liberty at SS, TT and FF   ``nbldpc_ss.lib``, ``_tt.lib``, ``_ff.lib``, also
                           committed in ``views/``, on the sign-off's
                           parasitics, from an SDC without driving cells
netlist                    ``nbldpc.v``, without taps and fill
SPEF                       ``nbldpc_ss.spef``, ``_tt.spef``, ``_ff.spef``
SDC                        ``nbldpc_func.sdc`` and ``nbldpc_shift.sdc``, one
                           self-contained file per mode
pin order                  ``nbldpc_pins.txt``
=========================  ==================================================

Use the functional SDC for the chip's own timing of the block's ports, and
the shift SDC for scan. The Liberty views carry no derates, because the model
writer drops them, so the chip's timing applies its own 5% to their arcs, as
``nbldpc_pair`` does.

Three exit checks run on the released views:

* ``make check-lef-pins``: every ``east_`` pin has its ``west_`` twin's
  offset, order, layer and shape (68 pairs on M4 and M6).
* ``make flat-timing``: the pair timed flat and through the views, at SS and
  FF in both modes.
* ``make check-insertion``: the views' clock tree arcs against the clock
  report of the signed-off database at each corner, within 1 ps.

Abutment
========

* The copies abut with no gap. The ``east_*`` pins of one copy lie at the
  same offsets, in the same order and on the same layers as the ``west_*``
  pins of the next, so the buses join pin to pin.
* Each west pin meets one port buffer within 7 um, and presents at most
  1.17 fF in the slow view. The east outputs are timed with 4 fF.
* Tie ``strap_id`` of each copy to its position (0 to 3). A copy takes only
  frames whose tag equals its strap.
* The ingress bus enters the westmost copy. Each copy repeats it after one
  register, which has no reset, so the strip keeps forwarding while a copy is
  in reset. The east outputs of the eastmost copy may stay open.
* The grid on M8 and M9 runs to the die edges, so the supplies of abutted
  copies join. Connect the strip from M9 or above.
* The two-copy level ``nbldpc_pair`` holds ``u_west`` (strap 0, ``dec0_``,
  ``ahb0_``, ``irq0``, scan chains 7:0), which takes the pair's ``west_``
  pins, and ``u_east`` (strap 1, ``dec1_``, ``ahb1_``, ``irq1``, chains
  15:8), which takes ``u_west``'s east outputs. The east outputs of
  ``u_east`` are the pair's.

Clocks and resets
=================

* ``core_clk`` (1.0625 GHz, or 1.2 GHz for ``nbldpc_g1200``) and ``fab_clk``
  (400 MHz) enter at the centre of the south edge on M7. They are asynchronous to each other.
* Balance the copies' clock pins against each other. Port budgets count from
  the mean clock arrival at the registers, so the insertion delay of two
  identical copies cancels across their boundary. The views carry the
  insertion delay as clock tree path arcs:

  ======  ============  ==============  =======  ===============
  corner  clock         insertion, max  skew     arcs (min, max)
  ======  ============  ==============  =======  ===============
  SS      ``core_clk``  237.6 ps        30.1 ps  189.5, 226.2 ps
  SS      ``fab_clk``   75.7 ps         4.8 ps   61.1, 72.1 ps
  TT      ``core_clk``  175.3 ps        22.5 ps  140.3, 166.9 ps
  TT      ``fab_clk``   56.8 ps         4.2 ps   45.9, 54.1 ps
  FF      ``core_clk``  140.6 ps        18.4 ps  112.6, 133.9 ps
  FF      ``fab_clk``   46.1 ps         3.6 ps   37.4, 43.9 ps
  ======  ============  ==============  =======  ===============

  The arcs are taken without the clock port's driving cell, which the chip
  supplies. The specification's limits are 350 ps and 80 ps at SS. The views
  of ``nbldpc_g1200`` carry the same figures to 0.01 ps (runs r15 and r16),
  and ``make grade-check-insertion`` holds them against that grade's clock
  reports.
* ``core_rst_n`` is asynchronous and is synchronized inside the block. It
  acts only when a rising edge of a running ``core_clk`` samples it low, so
  it must stay low for at least one ``core_clk`` period with the clock
  running. A shorter pulse may be ignored. ``fab_rst_n`` is the AHB-Lite
  HRESETn and must be released in step with ``fab_clk``. Either reset may be
  asserted alone, and once taken it may last any number of cycles.
* In test mode ``test_mode`` is high, and ``core_rst_n`` then drives the core
  reset directly.

Port budgets
============

Budgets count from the mean clock arrival at the block's registers. The
block closes its ports with 60 ps of margin on core ports and 70 ps on
AHB-Lite ports against the specification, for the strip's port buffers and
the clock mismatch between copies (see the specification, Port budgets).

==============  ===========================================================
ports           what the integrator may assume
==============  ===========================================================
``west_*``      330 ps input delay from the neighbour or the strip's edge,
                held at least 0 ps after the mean arrival
``east_*``      at most 330 ps from the mean clock arrival to the pin, held
                at least 60 ps at FF
``dec_*``       420 ps in and out
``ahb_*``       1.25 ns in and out of the 2.5 ns fabric period
==============  ===========================================================

``nbldpc_g1200`` keeps the same budgets in picoseconds, so its ports leave
108 ps less inside the block: the west inputs 413 ps of the 803 ps cycle
after uncertainty (521 ps in ``nbldpc``), the north outputs 323 ps (431 ps),
and the east outputs still reach their pins within 330 ps. The core reset
and the crossings are bounded by 833 ps. Its functional and shift SDC in the
hand-off set state this; the chip's constraints for that grade take the
833 ps clock.

The chip needs no delay on these ports. The two-copy level ``nbldpc_pair``
is judged by the sign-off command from the pair's own clock port instead of
the copies' registers, which adds the copies' insertion delay to every port
and turns the north inputs' zero hold budget into a miss. The pair's flow
leaves that hold unrepaired, and the items stand open as ``tool:`` rows in
``signoff/pending``.

Power
=====

The static drop limit of 3% per rail is shared as 2% inside the block and
1% at the strip. The block's drop is judged with feed points on its M9
straps under an area array of 16 um bumps at a 25 um pitch, VDD and VSS in a
checkerboard, four points along each strap under a bump
(``scripts/bump_sources.py`` writes them into the sign-off configuration).
The chip must feed the strip at least that densely. The block's worst drop
is 1.68% on VDD and 1.65% on VSS, both at a bank. Two rows of bumps 46 um
apart gave about 2.9% at the banks (run r06).

* M9 straps of each net stand every 2.7 um (1.0 um wide, 0.85 um in
  ``nbldpc_rev2``) and M8 straps every 5.4 um (0.4 um wide, on a rail of
  their own net). Every macro rail reaches M9 through stacks of its own
  (``make check-macro-access``).
* At the workload each bank draws 5.9 mW by its typical-only Liberty view
  and the specification's 1.0 mW on top, and each intrinsic memory 3.0 mW
  and 2.0 mW. The macros take 61.5 of the block's 84.9 mW.

Scan
====

Eight chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on
``core_clk`` (862 or 863 flops) and chain 7 on ``fab_clk`` (99 flops). Every
flop inverts, so a chain of odd length returns the pattern inverted. Shift at
100 MHz with ``scan_en`` and ``test_mode`` high.

Outline
=======

The die is 283.4 x 91.5 um (3.1:1) at 54% starting utilization, against the
specification's about 4:1. The upright memories (84 um) set the core's
height. The other outlines that were tried:

==========================  ==============  ==========================================
outline                     die             result
==========================  ==============  ==========================================
all macros turned, 4:1      319.7 x 81.3    1,036 memory pins without access (r10)
upright memories, 4:1       366.1 x 91.5    41.7%, 6 to 7% more wire, 13 to 23 ps
                                            less slack on global routes (r11)
upright memories, 3.1:1     283.4 x 91.5    released
half-width memories, 4:1    319.7 x 81.5    the strip derivative ``nbldpc_strip``
                                            (r24, r25)
==========================  ==============  ==========================================

Both grades have this outline. A strip of four copies is 1,133.6 um long. The die's width is a whole
number of 0.192 um steps, so the pins of every copy lie on the same
tracks.

Open items
==========

These are listed in ``signoff/pending`` with their figures:

* ``outline``: 3.1:1 rather than 4:1, for the reasons above.
* the pair's port budgets and the hold of its inputs, which the sign-off
  command counts from the pair's clock port (``tool:``, run r13), and the
  same two rows for the pairs of ``nbldpc_g1200`` (run r16),
  ``nbldpc_rev2`` (run r18), ``nbldpc_rev3`` (run r22) and ``nbldpc_strip``
  (run r25). The chip needs no delay on the copies' inputs.
