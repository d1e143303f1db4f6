===============================================
r09: grid clearance at the memories, both levels
===============================================

The pair's DRC in r08 sampled windows inside the copies that the block's own
runs had not, and found two faults of the block's grid. Stacks that the flow
adds on macro rails under an M8 strap of their own net overhung the strap by
14 nm (M8.L.1), and stack pads came 27 nm from the wire that meets a memory
pin (M4.S.2), because a memory's pins lie level with its rails. A tie now
goes only where its pad lies wholly on the strap, and stacks whose M4 pad
comes within 40 nm of a macro's signal pins are taken out (173 of them). The
M4.W.3 markers of r08 sat on those same pads.

The block was rebuilt from synthesis at commit ``e5edbdc`` and signed off
with ``signoff run signoff/nbldpc.toml -j 8 --record``, and its DRC alone
once more with ``--seed 2``, which draws other windows::

    SIGNOFF PASS nbldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  drc          1 of 1 items passed (--seed 2)

``make views``, ``make release-views`` and ``make pair`` followed, then
``signoff run signoff/nbldpc_pair.toml -j 8 --record``::

    OPEN  slack        34 of 36 items passed
          fail setup/func/SS: -0.006347 ns (at least 0), dec0_ready to u_west/dec_ready; 2 of 188 endpoints miss [open: tool: ...]
          fail output_setup/func/SS: -0.15596 ns (at least 0), u_east/dec_data[54] to dec1_data[54]; 214 of 286 endpoints miss [open: tool: ...]
    SIGNOFF OPEN nbldpc_pair (not signed off): 28 passed; open: slack

The pair's DRC passed on 130 of its 649 windows, and the checks ``levels``
(the block's run on the same GDS) and ``rebuilt`` (committed views against
those just written) passed. The two slack items are the sign-off command's
fallback to the pair's clock port, described in r08 and listed as ``tool:``
rows.

=================================  ==============  ==============
figure                             r08             r09
=================================  ==============  ==============
block setup slack, func SS         +28.7 ps        +36.6 ps
block hold slack, func FF          +13.7 ps        +11.3 ps
block static drop VDD / VSS        1.97 / 1.81 %   1.97 / 1.81 %
block clock insertion, skew (SS)   --              257 ps, 32 ps
pair judged DRC markers            106             0
flat timing, worst difference      -12.9 ps        -18.3 ps
flat timing, worst slack           105.8 ps hold   112.1 ps hold
=================================  ==============  ==============

``make flat-timing`` on r09 passes at FF in both modes (largest difference
8.6 ps) and fails at SS in both modes on two paths: ``u_east/west_tag[1]``,
280.3 ps flat against 262.0 ps through the views (-18.3 ps), and
``u_east/west_tag[0]`` (-12.0 ps). Every path closes setup and hold, with
at least 112 ps. The flat timing now runs in the layout tool, which takes
30 s for the four cases. OpenSTA had found the same tag[1] miss and kept
tag[0] within 10 ps.

Not checked: the pair's drop is judged fed over its pins, not from a bump
map, and the DRC deck samples windows at both levels.
