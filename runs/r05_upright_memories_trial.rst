=============================================
r05: trial with upright memories, to sign-off
=============================================

To see what lies behind pin access, a trial floorplan was made in which no macro
is turned: the four intrinsic memories stand upright in pairs at the west and
east ends (mirrored so that their pin edges face the logic), and the banks
stand upright at mid-width of both long edges. The die became 283 x 92 um
(3.1:1), against the specification's 4:1. The trial added a clock tree, routing,
fill and a GDS, and ran the whole sign-off once. Its scripts and settings were
not committed, so this run cannot be rebuilt from the repository; its figures
are not used in the README.

==================================  ================================
figure (sign-off, full run)         value
==================================  ================================
setup slack, func, SS / TT / FF     +34.7 / +145.5 / +190.6 ps
hold slack, func, FF / SS           +6.2 / +27.5 ps
clock latency, skew (SS)            228 ps, 23 ps
router violations, LVS, antenna     0, pass, no rules
placed cells, utilization           53,177, 56.5 %
power (workload)                    84.0 mW, of which 61.4 mW macros
==================================  ================================

The sign-off command failed on four checks::

    FAIL ir          drop/VDD: 10.769 % (at most 2), 75.4 mV at u_check_bank0.u_macro
                     drop/VSS: 9.2827 % (at most 2), 65 mV at u_check_bank3.u_macro
    FAIL drc         rule/M6.W.2: 44 of 'Max. vertical width of M6 : 640nm'
    FAIL electrical  port_buffers: 27 ports meet logic with no buffer or pad between
    ERROR record     runs/signoff.csv has no row for nbldpc

Everything else passed, among them gate simulation, equivalence, the RTL
comparison, crossings, slack in both modes at all corners, clocks, routing
and LVS. The drop peaks at the banks, whose supply reaches the M8 and M9
grid only through their own M4 rails; the grid needs straps over the banks
and more feed. The M6 markers are grid straps wider than the rule allows.

What follows: the floorplan question of r04 has to be settled first (turned
macros that the router cannot reach, or upright memories that miss the 4:1
outline), and that change needs its own review before it is adopted.
