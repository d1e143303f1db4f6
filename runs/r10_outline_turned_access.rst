==================================================
r10: turned memories at 4:1, pins under M5 tracks
==================================================

At 54% starting utilization a 4:1 core is 317.52 x 79.11 um (die 319.68 x
81.27 um), which leaves no room for an upright intrinsic memory (84 um). This
trial turned every macro again, as in r04, but first looked for the reason
that a turned pin gets no access point. The netlist is the synthesis of the
RTL at commit 2ea34ae (45,302 cells), kept apart from the block's own build.

Cause
=====

Every macro has its signal pins as 24 nm M4 squares on one short edge. M4 is
horizontal and takes wires on its tracks only. The only via from M5
(``VIA45``) has an M4 pad of 46 x 24 nm, wider than the pin, and no other via
is generated. The two macro views differ at the pin edge:

* ``fakeram_256x128`` obstructs M4 over its whole area, up to the pin edge.
* ``fakeregfile_64x64`` obstructs M4 from 0.1 um inside the pin edge, so the
  pins stand in a strip that is free of M4.

One macro at a time was turned in the released floorplan, and the router's
pin access step ran at every offset along the pin edge (2 nm steps over one
48 nm track pitch) and at eight offsets across it, in every orientation,
with and without keeping access vias inside the pins:

=================  =============  ==============  ======================================
macro              orientation    without access  all pins reached at
=================  =============  ==============  ======================================
fakeram_256x128    R0, MY         0 to 259        pin centre on an M4 track only
fakeram_256x128    R90, R270,     259             no offset
                   MXR90, MYR90
fakeregfile_64x64  R0, MY         0 to 208        every offset along the edge
fakeregfile_64x64  R90, R270,     0 to 208        pin within 12 nm of an M5 track
                   MXR90, MYR90
=================  =============  ==============  ======================================

So a bank pin is entered by a via from M5 wherever an M5 track crosses it,
in any orientation, because the via's M4 pad lands in the free strip. An
intrinsic memory pin is entered only by an M4 wire on its track from outside
the edge, which exists only when the pin edge runs north-south. Keeping the
vias inside the pins (``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer
M5``) took the turned banks from 0 to 196 or more pins without access at
every offset, which confirms that the access is the via with its larger pad.
Laying the M4 and M5 tracks through the pins of a turned memory, with the
memory left in place, still left all 259 pins without access. The router has
no option for a wrong-way M4 stub out of the pin edge.

In r04 the banks lost 624 pins as well (1,660 less the memories' 1,036).
With their pins under M5 tracks they lose none, so only the memories' pins
fail, and they fail for the view itself.

Trial
=====

The floorplan put the intrinsic memories at the ends and the banks at
mid-width of both long edges, R90 in the north row and R270 in the south row,
pin edges facing the middle. Every macro was moved inward until its pin
centres sat on M5 and M4 tracks. The ports were spread by the pin placer,
because the trial is judged at pin access first::

    [ERROR DRT-0073] No access point for u_intrinsic0.u_macro/rd_out[0] (fakeram_256x128).
    1036 pins have none ... 1036 pins of blocks lie on no track of their layer
    (place_macro puts them on tracks), or fixed metal shuts them in.
    fakeregfile_64x64 alone: 0 pins without access over 6 instances
    fakeram_256x128 alone: 1036 pins without access over 4 instances

==================================  ==============  ==================
figure                              r04             r10
==================================  ==============  ==================
core                                316.98 x 79.11  317.52 x 79.11 um
utilization at floorplan            54 %            54 %
bank pins without access            624             0
memory pins without access          1,036           1,036
==================================  ==============  ==================

The trial stopped at pin access, so it has no grid, placement or global
route. With these views, 4:1 at 54% cannot be met: a turned 256x128 memory
has no pin access, and an upright one is 4.9 um taller than the core. It
would need a memory view whose M4 obstruction stays clear of the pin edge,
as the bank's does, or a lower utilization (r11).

Not checked: the detailed router itself on this floorplan (r04 saw it stop
with the same message). An M4 obstruction drawn in the design over a turned
bank's pin strip did not change its access, so the access step judges each
macro by its own view alone and this could not be used to reproduce the
memory's case on a bank.

Reproduce with ``make -f flow/trial/trial.mk outline-trial-sweep`` (the table)
and ``make -f flow/trial/trial.mk outline-trial-turned`` (the trial, which ends
with an error at pin access).
