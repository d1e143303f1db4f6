===============================================
r04: pin access of the turned memories
===============================================

The plan asked for pin access of the turned macros to be proven on the first
placement with the detailed router. The placement of r03 was routed (memories
turned R90 in the north row and R270 in the south row, banks turned the same
way) after a first clock tree.

The detailed router stopped before routing::

    [ERROR DRT-0073] No access point for u_intrinsic0.u_macro/rd_out[0] (fakeram_256x128).
    1660 pins have none ... 1660 pins of blocks lie on no track of their layer
    (place_macro puts them on tracks), or fixed metal shuts them in.

Every signal pin of all ten macros was affected. Both macro views obstruct
M1 to M4 over their whole area, and each pin is a 24 nm square of M4 on the
pin edge. Upright, a pin is reached by a horizontal M4 wire, M4's preferred
direction, from outside the edge. Turned by 90 degrees, the pin edge runs
horizontally, so a wire in M4's direction would run inside the obstruction,
and a via from M5 would need M4 enclosure beyond the pin, inside it too. The
same floorplan without exact placement (so that the macro placer snaps pins
to tracks) gave the same 1,660 pins without access, which rules out the track
offset. The pin access step alone takes under a second on the placed
database, so each floorplan can be tried quickly.

So the planned floorplan, with all macros turned and their pins facing the
channel, cannot be routed with these macro views. Upright, a memory is 84 um
tall, more than the 79 um core height that the 4:1 outline gives at 54%. Its
pins then face east or west, not the channel. Either the outline or the
starting utilization has to move, or the memories go to the short edges.
That is a change of the plan and needs its own review, so it is open. r05
tried upright memories at the short edges.
