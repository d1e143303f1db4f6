==========================
r07: block sign-off passes
==========================

The flow of commit ``4afdc4c`` (east drivers sized for 10 fF, macro stacks
six cuts across, patches on the added macro stacks) was rebuilt from
synthesis and signed off with
``signoff run signoff/nbldpc.toml -j 8 --record``::

    SIGNOFF PASS nbldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ===============  ===============
figure                             r06              r07
=================================  ===============  ===============
setup slack, func SS / TT / FF     +2.9 / +114 /    +17.1 / +150 /
                                   +176 ps          +197 ps
hold slack, func FF / TT / SS      +4.9 / +11.9 /   +13.3 / +23.3 /
                                   +24.3 ps         +36.5 ps
clock latency, skew, slew (SS)     229, 28, 26 ps   230, 28, 31 ps
placed cells, utilization          53,189, 56.1 %   52,931, 55.9 %
wire length                        454,652 um       444,904 um
power (workload, TT)               83.9 mW          83.4 mW
static drop VDD / VSS              1.74 / 1.72 %    1.97 / 1.81 %
slew misses (shift, SS)            4                0
judged DRC markers                 355              0
=================================  ===============  ===============

The drop rose with the narrower macro stacks and stands 0.03 points under
the 2% limit, at ``u_check_bank0`` (13.8 mV). Most of it is now inside the
bank's own hookup: the grid next to the bank is about 4 mV down. More cuts
across would break the deck's width rules, so the next margin has to come
from spreading the banks or from more stacks on their rails.

Global routing left 1,954 gcell edges over the capacity that the 25%
adjustment allows, none over the raw track count, and the detailed route
ended with no violation.

What was not checked: the DRC deck ran on 58 of the die's 290 windows, as
the sign-off command samples them, and 20 rules that stock blocks break too
are not judged. Slack, power and drop rest on the memories' typical-only
views and are estimates. The SLVT share of the final layout is 0%
(``scripts/vt_share.py``).
