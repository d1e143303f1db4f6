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

Two intermediate sign-offs decided the grid. With the M8 straps cut away
over every macro, the drop at ``u_check_bank1`` was 8.7% for VDD, because
the sign-off's drop analysis feeds each bank's current sideways through the
M8 straps over it. With the straps moved instead of cut, the drop was 1.69%.
Without the setup margin the sign-off read +19.5 ps at SS on lane paths
from C2 to C3.

The final run was ``signoff run signoff/nbldpc.toml -j 8`` on the layout of
commit ``1c42f7f``::

    FAIL  record       16 of 17 items passed
          fail excepted_endpoints: 710, recorded as 340 (within 0.02)
    SIGNOFF FAIL nbldpc (not signed off): 28 passed; failed: record

Every other check passed. The one failure is the recorded figure of r09:
the strap compare now feeds the input stage's state directly, so 710
endpoints lie under the ``strap_id`` delay limit instead of 340. The
clean-checkout run of ``make signoff`` records the new figures.

=================================  ==============  ==============
figure                             r09             r12
=================================  ==============  ==============
setup slack, func SS               +36.6 ps        +47.6 ps
hold slack, func FF                +11.3 ps        +10.9 ps
core_clk insertion, skew (SS)      257, 32 ps      232, 30 ps
static drop VDD / VSS              1.97 / 1.81 %   1.69 / 1.65 %
die                                283.2 x 91.5    282.4 x 91.5
placed cells, utilization          52,913, 56.1 %  53,914, 56.8 %
power (workload)                   83.9 mW         85.3 mW
largest west pin capacitance (SS)  7.14 fF         1.16 fF
mutants, all / control             26/30, 18/20    27/30, 20/20
judged DRC markers                 0               0
=================================  ==============  ==============

The insertion delay is taken from ``make clock-report`` over every register
and macro clock pin with the view constraints (``make check-insertion``
compares it with the views at each corner, within 0.07 ps). The DRC deck
samples windows, and was run again on the final layout with ``--seed 2``
and ``--seed 3``::

    PASS  drc          3 of 3 items passed, 465 s   (--seed 2)
    PASS  drc          3 of 3 items passed, 473 s   (--seed 3)

What was not checked: slack, power and drop rest on the memories'
typical-only views and are estimates. The sign-off's SS, TT and FF
parasitics come from one set of extraction rules.
