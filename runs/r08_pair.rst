==========================================
r08: port buffers, hand-off views and pair
==========================================

The block's port buffers had wandered. ``buffer_ports`` took the smallest
hold cell, synthesis's own port buffers sat by their fan-out up to 100 um
inside, and hold repair put delay cells on the wire to the pin, so the slow
view gave the west pins up to 10.6 fF. The flow now buffers every port with
``BUFx2``, moves each port buffer to its pin to be legalized there, and holds
the wire between them. The block passed its sign-off again
(``signoff run signoff/nbldpc.toml -j 8 --record``, commit ``a23033a``)::

    SIGNOFF PASS nbldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==============  ==============
figure                             r07             r08
=================================  ==============  ==============
setup slack, func SS               +17.1 ps        +28.7 ps
hold slack, func FF                +13.3 ps        +13.7 ps
west pin capacitance (SS view)     up to 10.6 fF   2.5 to 6.3 fF,
                                                   mean 4.0 fF
static drop VDD / VSS              1.97 / 1.81 %   1.97 / 1.81 %
=================================  ==============  ==============

The buffers cannot come nearer than about 20 um, because the memories stand
against the short edges. The east outputs are timed with the
specification's 4 fF, and 40 of the 68 west pins load them with more.

``make views`` then wrote the LEF abstract and the Liberty views, each
corner in a session of its own, on the sign-off's parasitics. The mean
``core_clk`` arrival inside the block is 207, 154 and 125 ps at SS, TT and
FF. ``make pair`` built the two-copy level from the committed views, and its
sign-off (``signoff run signoff/nbldpc_pair.toml -j 8 --record``) failed::

    FAIL  slack  fail setup/func/SS: -0.016725 ns (at least 0), dec0_ready to u_west/dec_ready; 2 of 188 endpoints miss
                 fail output_setup/func/SS: -0.15776 ns (at least 0), u_east/dec_idle to dec1_idle; 214 of 286 endpoints miss
    FAIL  drc    fail rule/M4.S.2: 20 of 'Min. horizontal spacing between M4 : 40nm' at (518.43, 50.12) ...
                 fail rule/M4.W.3: 72 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
                 fail rule/M8.L.1: 14 of 'Minimum feature length of M8 : 40nm' at (345.29, 24.78) ...

* The pair has no register of its own, so the sign-off's mean arrival falls
  back on its clock port. Every pair output then carries the copies' whole
  insertion delay, which the specification's budget rule cancels, and the
  north inputs meet a hold check that the pair's flow repairs with delay,
  at the cost of 17 ps of setup. The flat timing of the east-west paths
  stands in (below).
* All three DRC rules mark shapes inside the copies, which the block's own
  run had not sampled. The M8 slivers are stacks that the flow adds on macro
  rails, whose pad overhung the M8 strap by 14 nm. The M4 spacing is a
  stack pad 27 nm from the wire that meets a memory pin. Both are the
  block's own faults, mended in r09. The M4 widths are stack pads on the
  memories' rails, which the pair's GDS holds as empty cells, where the
  block's own run draws the memories' pins under them.

``make flat-timing`` timed the 68 east-west pins flat from both copies'
netlists and sign-off parasitics and through the views:

==========  ================  ================  ============  ==========
case        worst setup       worst hold        largest       result
            flat / views      flat / views      difference
==========  ================  ================  ============  ==========
func SS     252.3 / 248.4 ps  224.2 / 224.2 ps  -12.9 ps      1 failing
func FF     539.3 / 539.0 ps  105.8 / 106.1 ps  -6.3 ps       pass
shift SS    9311 / 9307 ps    224.2 / 224.2 ps  -12.9 ps      1 failing
shift FF    9598 / 9598 ps    105.8 / 106.1 ps  -6.4 ps       pass
==========  ================  ================  ============  ==========

Every path closes setup and hold with at least 105 ps. The one miss is
``u_east/west_tag[1]``, 12.9 ps slower through the views than flat. The
views are written with ``strap_id`` free, while each copy's strap is tied,
so the view keeps the slower arc of the tag compare.
