==========================
r02: power grid and drop
==========================

The first grid put M8 in the same grid as the rails, and the grid builder
stopped because it could not repair its channels. Building M9 with the rails
first and then M8 over the existing wires fixed it. With a halo on the macro
grid, the outer rails of each bank got no via (4 of 36 rails per bank);
without the halo every rail is joined.

Default via arrays stood 34 nm apart on V6. Cut pitches of 0.114 um (M2 to
M9 and M8 to M9) and 0.078 um (M4 to M8) give 46 to 82 nm. This follows the
kit's spacing rule but has not been checked by a DRC deck yet.

The layout tool's own static drop, with the specification's macro powers and
default activity, read:

============================  =========  =========
M9 straps                     VDD        VSS
============================  =========  =========
0.8 um at 10.8 um pitch       2.29 %     2.45 %
1.6 um at 10.8 um pitch       2.29 %     2.45 %
0.8 um at 5.4 um pitch        1.04 %     1.05 %
============================  =========  =========

Wider straps changed nothing because the drop sits in the stacked vias, so
the pitch was halved. These are estimates, fed over every strap and resting
on the SRAMs' typical-only views; the sign-off drop with real feed points has
not been run.
