===========================================
r06: upright macros, denser grid, sign-off
===========================================

This is the first full sign-off run of the committed flow, on the floorplan
of finding I1 (memories upright at the short edges, banks upright at
mid-width, die 283.2 x 91.5 um). The run was
``signoff run signoff/nbldpc.toml -j 8 --record`` on commit ``506786b``.

The drop at the banks was worked first, with sign-off's power and drop
checks alone between layouts. Each bank draws about 6.9 mW at the
workload (5.9 mW by its Liberty view and the 1.0 mW that the specification
adds) through eighteen short M4 rails of each net, so a group of three banks
makes a hot spot of about 21 mW in 40 x 28 um. Two things dominated. The M8 and M9 mesh carried the
current sideways from the nearest bump, and only one or two M9 straps of
each net crossed a bank, with narrow stacks, so the current also ran along
the rails to a stack at the bank's edge.

=============================================  ===========  ===========
grid and feed points                           VDD          VSS
=============================================  ===========  ===========
M9 0.8 um every 5.4 um, two bump rows, a point  6.01 %       6.36 %
each strap, macro stacks two cuts across
M9 1.6 um every 5.4 um, full-width macro        5.25 %       3.84 %
stacks
same, four points along each strap under a      4.36 %       3.58 %
pad
M9 1.0 um every 2.7 um                          2.81 %       2.87 %
same, bumps as an area array at 25 um           1.84 %       1.91 %
same, stacks on macro rails under their own     1.74 %       1.72 %
M8 strap (this run)
=============================================  ===========  ===========

The area array is the feed the block asks of the chip (see the integration
notes). Two rows of bumps 46 um apart had been an arbitrary choice.

The run then reported::

    PASS  ir           2 of 2 items passed
    FAIL  electrical   12 of 13 items passed
            fail slew/shift/SS: 4 pins over; worst hold16415/Y 0.3332 ns (at most 0.32)
    FAIL  drc          3 of 6 items passed
            fail rule/M5.AUX.3: 80 of 'M5 may not bend' at (264.31, 37.61) ...
            fail rule/M6.AUX.3: 80 of 'M6 may not bend' at (264.31, 37.62) ...
            fail rule/M7.W.2: 195 of 'Max. horizontal width of M7 : 640nm' at (119.88, 62.54) ...

Every other check passed: bench, coverage, mutants, gate simulation,
equivalence, the RTL comparison, structure, crossings, routing, LVS,
corners, parasitics, slack in both modes at SS, TT and FF, clocks, SDC and
exceptions.

* The four slew misses are east outputs driven by hold buffers. The shift
  mode loads the east outputs with the general 10 fF, while the flow sized
  them for the functional 4 fF. The flow now loads them with 10 fF.
* M7.W.2 marks the macro stacks, whose full-width via arrays left 944 nm
  pads on M7. They are now held to five cuts across (602 nm).
* The M5 and M6 bends lie on the east memory, at the stacks that the flow
  copies onto macro rails under M8 straps of their own net. The copies
  lacked the small patches that pdngen lays over its own stacks, and now
  carry them.

The DRC deck runs on a sample of windows, so markers of the same kind may
remain elsewhere.

==========================  ==========================
figure (SS unless noted)    value
==========================  ==========================
setup slack, func           +2.9 ps (SS), +114 ps (TT), +176 ps (FF)
hold slack                  +4.9 ps (FF), +24.3 ps (SS)
clock latency, skew         229 ps, 28 ps (core_clk)
placed cells, utilization   53,189, 56.1 %
power (workload, TT)        83.9 mW, of which 61.4 mW macros
static drop                 1.74 % VDD, 1.72 % VSS
==========================  ==========================

Slack, power and drop rest on the memories' typical-only views and are
estimates.
