===============================================
r24: strip floorplan, judged at global route
===============================================

The strip derivative was placed and globally routed from its own netlist
(45,184 cells after synthesis) in two macro arrangements, beside the
released block's r11 figures. Both use the same outline (319.68 x 81.54 um,
3.92:1, 54% at the floorplan) and the same stage scripts
(``make strip-trial-ends`` and ``make strip-trial-staggered``). The global
route uses the routing stage's layers and adjustment without a clock tree or
repair, so its slack is that of the placed netlist with ideal clocks.

* ``ends`` is the released topology on the strip: lane 0's memories at the
  west end, lane 1's at the east end, and the banks at mid-width on both
  long edges, facing each other.
* ``staggered`` keeps the ends but with 14 um pin channels, which frees
  22 um of the middle, and moves the north bank group 21 um west and the
  south group 21 um east, so that no bank faces another.

A first run of the grid dropped no stack onto the half-width macros' rails,
because the grid over the macro pins named the block's masters (47 of 55
rail shapes a net off the grid, ``make check-macro-access``). The grid now
names the strip's masters, and both trials were run again with it. The
figures below are from that second run, whose placement of ``ends`` is the
main build's.

=======================================  ==============  ==============  ==============
figure                                   released (r11)  ends            staggered
=======================================  ==============  ==============  ==============
die                                      283.2 x 91.5    319.7 x 81.5    319.7 x 81.5
utilization at floorplan / placed        54.0 / 55.3 %   53.8 / 55.4 %   53.8 / 55.4 %
placed wire length (HPWL)                388,896 um      422,999 um      406,718 um
placed setup WNS at SS (ideal clocks)    +7.2 ps         -59.2 ps        -63.1 ps
global route wire length                 432,678 um      472,836 um      448,724 um
gcell edges over adjusted capacity       403 to 434      2,553           1,297
edges without a free track               0               0               0
setup WNS on global routes               -6.9 to -12.1   -70.4 ps        -61.8 ps
macro pins without access                0               0               not run
=======================================  ==============  ==============  ==============

The worst placed path in both is the forwarding register's word into the
input stage's sort (``u_forward.east_data`` to
``u_input.g_symbol[0].u_sort``), through a chain of full adders. The
forwarding registers also drive the east pins, 320 um from the west ones, so
the placer pulls them east, away from the input stage at about 127 um. On
global routes the worst path in both runs is the router's ``c6_row`` select
into the check-update state, a wide fan-out across the middle. The first
run, with the grid that missed the macro rails, had placed ``ends`` at
-19.2 ps and -44.0 ps on global routes with the same netlist; a placement
this wide moves by tens of picoseconds on a small change of the grid.

The crowded edges are nearly all horizontal. In ``ends`` they lie mostly at
x 120 to 200 um and y 0 to 50 um, in the columns of the bank groups, where
every wire across the middle must pass the 19 um between the north and
south banks or cross a bank on M5 to M7 (the macros block M1 to M4).
Staggering the groups halved the crowded edges and shortened the wiring by
5%, but did not move the placed or global-route slack.

Both arrangements were taken through the tree, routing and repair
(``make strip-trial-finish-staggered`` for the second). The flow's own
slack after the repair was -4.2 ps for ``ends`` and -4.4 ps for
``staggered``. ``ends`` routed with no marker; ``staggered`` left two
minimum-step markers on M8 (VSS at x 170.2 um), where the grid's gap fill
between two M8 shapes ends 33 nm from a strap's edge. ``ends`` is therefore
the strip's arrangement, and its sign-off is run r25.

Neither arrangement reaches placed timing within 5% of the period (47 ps).
Both route with no edge without a free track at 54%, and the routed
``ends`` meets setup in the sign-off. A third arrangement was not tried.

Not run: the sign-off on ``staggered``, and more than one placement per
arrangement.
