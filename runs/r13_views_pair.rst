=========================================
r13: views, pair and exit checks on r12
=========================================

The block of run r12 (commit ``d1b1017``) was written out as views with
``make views`` (one session a corner, on the sign-off's parasitics) and
released into ``views/``. The pair was then built from them with ``make
pair`` and ``make pair-sources``, and signed off with
``signoff run signoff/nbldpc_pair.toml -j 8 --record``::

    OPEN  slack        29 of 36 items passed
          fail output_setup/func/SS: -0.16339 ns (at least 0), u_west/dec_idle to dec0_idle; 218 of 286 endpoints miss [open: tool: ...]
          fail hold/func/SS: -0.215 ns (at least 0), scan_in[13] to u_east/scan_in[5]; 118 of 188 endpoints miss [open: tool: ...]
    SIGNOFF OPEN nbldpc_pair (not signed off): 28 passed; open: slack

Both slack items are the ``tool:`` rows of ``signoff/pending``. The pair's
flow no longer puts delay on its inputs, so the hold items replace the setup
miss of r09 at ``dec_ready``, which came from that delay. DRC, LVS, the
``rebuilt`` check (views in the repository against views just written) and
``levels`` (the block's PASS on the same GDS) passed. The drop, fed from the
block's bump array, is 0.26% on each rail.

The exit checks on the released views:

* ``make check-lef-pins``: 68 ``east_`` pins match their ``west_`` twins in
  offset, order, layer and shape, on M4 and M6.
* ``make flat-timing``::

      flat_timing: func SS, 136 paths on 68 pins; worst setup 344.9 ps flat, 344.3 ps views; worst hold 237.6 ps flat, 237.5 ps views; largest difference -0.6 ps (at most 10); 0 failing
      flat_timing: func FF, 136 paths on 68 pins; worst setup 610.6 ps flat, 610.2 ps views; worst hold 125.2 ps flat, 125.2 ps views; largest difference -0.4 ps (at most 10); 0 failing
      flat_timing: shift SS, 136 paths on 68 pins; worst setup 9403.9 ps flat, 9403.3 ps views; worst hold 237.6 ps flat, 237.5 ps views; largest difference -0.6 ps (at most 10); 0 failing
      flat_timing: shift FF, 136 paths on 68 pins; worst setup 9669.6 ps flat, 9669.2 ps views; worst hold 125.2 ps flat, 125.2 ps views; largest difference -0.4 ps (at most 10); 0 failing

* ``make check-insertion``: the views' clock tree arcs agree with the clock
  report of each corner within 0.06 ps; ``core_clk`` has 237.6 ps of
  insertion and 30.1 ps of skew at SS without the port's driving cell.
* ``make check-pin-load``: the largest west pin capacitance of the slow view
  is 1.17 fF, under the 4 fF on the east outputs in every block SDC.

=================================  ==============  ==============
figure                             r09             r13
=================================  ==============  ==============
largest view-to-flat difference    18.3 ps         0.6 ps
worst east-west hold (FF)          +112 ps         +125 ps
pair die                           583.7 x 108.8   581.0 x 98.3
pair cells (bands)                 1,741           518
pair drop VDD / VSS                0.12 % (pins)   0.26 / 0.26 %
=================================  ==============  ==============

What was not checked: the drop analysis treats each copy as one node tied to
its pins, so the pair's drop is that of its own straps and bands. The
pair's DRC samples windows, as the block's does.
