=====================================================
r12: ingress behind the forwarding register, new grid
=====================================================

Four changes went into one rebuild from synthesis:

* The input stage takes its word from the forwarding register's outputs,
  so every west pin meets exactly one register. In r09 the views carried an
  arc from ``west_tag`` through the strap compare into the input stage's
  own register, which the flat pair (strap tied) does not have, and the flat
  timing missed its 10 ps agreement on two such paths. This is an RTL change
  after the freeze, made for that failure. The ports see the same cycles.
* A 3.78 um column of rows between the die edge and the outer memories holds
  the west and east port buffers. They are fixed in cell and place at their
  pins (within 7 um, against about 20 um in r09).
* Every macro moves along its row so that its pin edge lies midway between
  two M9 straps, so no stack is taken out beside the pins (173 were in r09).
  Over a macro, an M8 strap that would block a rail moves onto the nearest
  rail of its own net, with square joints in the halo. The mesh's M8 pins
  follow the straps, because a full-length pin of the other net also kept
  pdngen's stacks out. All 1,282 macro rail shapes reach the grid
  (``make check-macro-access``, which now fails on any that does not).
* Setup is repaired with a 25 ps margin at every stage.

Three intermediate sign-offs decided the grid. With the M8 straps cut away
over every macro, the drop at ``u_check_bank1`` was 8.7% for VDD, because
the sign-off's drop analysis feeds each bank's current sideways through the
M8 straps over it. With the straps moved instead of cut, the drop was 1.69%.
Without the setup margin the sign-off read +19.5 ps at SS on lane paths
from C2 to C3. The pair's DRC then sampled windows of the copies that the
block's own runs had not, and found two faults of the block's grid: narrow
stacks where an M9 strap reaches only partly over a macro's back edge
(M4.W.3, 176 markers), and vias that the pair's grid drew onto the moved M8
pieces, which were pins of the block (V8.W.1 and V8.S.1-2). The narrow
stacks (376) are taken out, and the M8 pins keep only their stubs at the
west and east edges. A die width of 282.366 um also put the east copy's M7
pins 2 nm beside the pair's tracks, so the die is now a whole number of
0.192 um steps wide (283.392 um).

The final run was ``signoff run signoff/nbldpc.toml -j 8 --record`` on the
layout of commit ``d1b1017``::

    SIGNOFF PASS nbldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded ``excepted_endpoints`` rose from 340 to 710, because the strap
compare now feeds the input stage's state directly and more endpoints lie
under the ``strap_id`` delay limit.

=================================  ==============  ==============
figure                             r09             r12
=================================  ==============  ==============
setup slack, func SS / TT / FF     +36.6 ps        +45.6 / +149 /
                                                   +178 ps
hold slack, func FF                +11.3 ps        +12.6 ps
core_clk insertion, skew (SS)      257, 32 ps      254, 30 ps
static drop VDD / VSS              1.97 / 1.81 %   1.68 / 1.65 %
die                                283.2 x 91.5    283.4 x 91.5
placed cells, utilization          52,913, 56.1 %  53,639, 56.4 %
power (workload)                   83.9 mW         84.9 mW
largest west pin capacitance (SS)  7.14 fF         1.17 fF
mutants, all / control             26/30, 18/20    27/30, 20/20
judged DRC markers                 0               0
=================================  ==============  ==============

The insertion delay is taken from ``make clock-report`` over every register
and macro clock pin with the functional constraints, which give the clock
port a driving cell. ``make check-insertion`` compares the views with a
report of each corner without it (237.6 ps at SS), within 0.06 ps. The DRC
deck samples windows, and was run again on the final layout with ``--seed 2``
and ``--seed 3``::

    PASS  drc          3 of 3 items passed, 611 s   (--seed 2)
    PASS  drc          3 of 3 items passed, 617 s   (--seed 3)

What was not checked: slack, power and drop rest on the memories'
typical-only views and are estimates. The sign-off's SS, TT and FF
parasitics come from one set of extraction rules.
