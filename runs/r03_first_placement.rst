=========================
r03: first placement
=========================

The flow ran from synthesis to detailed placement on the RTL with
``CANDIDATES`` at 5, on 8 threads: synthesis about 15 s, floorplan 1 s, grid
4 s, placement 17 s.

======================================  ===================
figure                                  value
======================================  ===================
synthesized cells                       45,302 (6,212 flops)
placed cells, taps and macros aside     49,582
core                                    316.98 x 79.11 um
utilization at floorplan / placed       54.0 % / 55.0 %
LVT / RVT / SLVT                        43.7 / 56.3 / 0 %
setup WNS / TNS (ideal clocks)          +14.1 ps / 0
hold WNS (ideal clocks)                 +4.2 ps
scan chains                             7 of 871 to 872 flops, 1 of 99
======================================  ===================

The worst paths were the lane's C4 to C5 stage (+18 ps, 23 to 25 levels),
the input sort (+21 ps) and the forwarding loop from the forward select
through the check update (+15 ps). An earlier run with the same settings gave
+18.3 ps; the 4 ps between the two runs was not traced.

The early sign-off (constraints and taps on the placed DEF) gave SIGNOFF
PARTIAL with lock, placement, exceptions, constrained and sdc passing. The
floorplan check passed and fails on a DEF with one pin moved. Equivalence of
the placed netlist with the RTL was proved with unknowns of the RTL taken as
either value, both clocks listed and glitch checks off.

Not run: clock tree, routing and every check after them.
