===============================================
r04: pin access of the turned memories
===============================================

The plan asked for pin access of the turned macros to be proven on the first
placement with the detailed router. We routed the placement of r03 (memories
turned R90 in the north row and R270 in the south row, banks turned the same
way) after a first clock tree.

The detailed router stopped before routing::

    [ERROR DRT-0073] No access point for u_intrinsic0.u_macro/rd_out[0] (fakeram_256x128).
    1660 pins have none ... 1660 pins of blocks lie on no track of their layer
    (place_macro puts them on tracks), or fixed metal shuts them in.

Every signal pin of all ten macros was affected. The router's message names
two possible causes: pins that lie on no track of their layer, or fixed
metal (the grid's macro straps) that shuts them in. Which of the two holds
was not traced. Placing the turned macros with their pins on the M4 tracks
and keeping the grid's straps clear of the pin edge are the first things to
try.

So the planned floorplan, with all macros turned and their pins facing the
channel, has not been routed. This is open. r05 tried
the alternative of keeping the memories upright.
