==========================================
r11: 4:1 outline with upright memories
==========================================

Upright memories need a core of at least 89.37 um (84 um memory, halo and the
band of rows above it). At that height a 4:1 die is 366.12 um wide, so the
utilization at floorplan drops to 41.7%. This outline was placed with the
released arrangement (intrinsic memories at the short edges, banks at
mid-width of the long edges) and ran it next to the released 3.1:1 floorplan
through the grid, placement and a global route, with the same netlist and
stage scripts. The netlist is the synthesis of the RTL at commit 2ea34ae
(45,302 cells), kept apart from the block's own build. Only the floorplan's
``CORE_UTILIZATION`` (41.7) and ``CORE_ASPECT_RATIO`` (0.2, so that the
memories set the height) differ.

The global route uses the routing stage's layers and adjustment, without a
clock tree and without repair, so its slack is that of the placed netlist on
global-route wires with ideal clocks. The released floorplan was run five
times and the 4:1 one four times. The released placement came out the same
every time, the 4:1 placement did not, and the global route varies a little
from run to run, so ranges are given.

=======================================  ===================  ===================
figure                                   released, 3.1:1      upright, 4:1
=======================================  ===================  ===================
die                                      283.23 x 91.53 um    366.12 x 91.53 um
core                                     281.07 x 89.37 um    363.96 x 89.37 um
utilization at floorplan / placed        54.0 / 55.3 %        41.7 / 42.7 to 42.9 %
macro pins without access                0                    0
placed wire length (HPWL)                388,896 um           413,708 to 417,510 um
placed setup WNS at SS (ideal clocks)    +7.2 ps              -10.2 to +0.2 ps
placed setup TNS                         0                    -24.5 to 0 ps
global route wire length                 432,678 to 432,821   458,707 to 462,496
                                         um                   um
gcell edges over adjusted capacity       403 to 434           2,696 to 3,170
edges without a free track               0                    0
setup WNS on global routes               -6.9 to -12.1 ps     -24.9 to -29.6 ps
=======================================  ===================  ===================

The router's own lines, from the runs that the make targets keep::

    released  [INFO GRT-9010] 431 gcell edges exceed the adjusted capacity by 450 tracks; all have free tracks.
    4:1       [INFO GRT-9010] 3170 gcell edges exceed the adjusted capacity by 3309 tracks; all have free tracks.

The wider outline costs 6 to 7% of wire length and 13 to 23 ps of worst
slack on global routes. The worst placed paths are lane stages (C4 to C5 in
lane 0 or 1, C2 to C3 in lane 1). On global routes the worst path runs from
one check-update unit's state register to another's in every 4:1 run and in
two of three released runs. The crowded gcell edges are nearly all
horizontal (2,234 of 2,376 in the congestion report of the kept 4:1 run, 358
of 361 in the released one) and lie mostly in the columns of the bank groups
(2,011 and 359 of them). Why the 4:1 placement crowds that region several
times more was not traced. Neither floorplan has an edge without a free
track.

So the 4:1 outline with upright memories places and global-routes, but at
about 42% rather than 54%, with longer wires and less slack. The
specification's 4:1 at 54% cannot be met with these memory views (r10).

Not run: clock tree, timing repair, detailed route, the power grid's IR drop
and the sign-off. All but the last run of each floorplan used the grid script
as committed at 2ea34ae. The last used a later version of it, with M8 straps
that cross the macros, which left the released placement unchanged. Slack
rests on the memories' typical-only view and is an estimate.

Reproduce with ``make -f flow/trial/trial.mk outline-trial-released`` and
``make -f flow/trial/trial.mk outline-trial-upright``. Each prints its pin
access and global-route summaries. The placement summary is in the run
folder's ``summary.rpt``.
