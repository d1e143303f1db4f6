=================
Integration notes
=================

``nbldpc`` is delivered as a hard macro for the controller's decoder strip.
Four copies abut east to west between the hard-decision decoder row (south)
and the buffer manager (north). These notes cover what the chip integrator
connects and balances. The ports and registers are in the interface
specification.

Hand-off
========

=========================  ==================================================
view                       source
=========================  ==================================================
GDS                        ``make finish``, final routed layout with fill
LEF abstract               ``views/nbldpc.lef``, written by ``make views``
Liberty at SS, TT and FF   ``views/nbldpc_ss.lib``, ``_tt.lib``, ``_ff.lib``,
                           one corner per session, on the sign-off's
                           parasitics, from an SDC without driving cells
netlist, SPEF, SDC         ``make views`` (``build/nbldpc/views/``),
                           ``constraints/nbldpc_func.sdc`` and
                           ``constraints/nbldpc_shift.sdc``
pin order                  ``views/nbldpc_pins.txt``, written by
                           ``make pin-order``
=========================  ==================================================

The Liberty views carry no derates, because the model writer drops them.
The chip's timing applies its own 5% to their arcs, as ``nbldpc_pair`` does.
The views are written with ``strap_id`` free, so paths that depend on the
strap carry the slower arc of the compare (up to 18 ps on ``west_tag`` at
SS, run r09).

Abutment
========

* The copies abut with no gap. The ``east_*`` pins of one copy lie at the
  same offsets, in the same order and on the same layers (M4 and M6) as the
  ``west_*`` pins of the next, so the buses join pin to pin.
* Tie ``strap_id`` of each copy to its position (0 to 3). A copy takes only
  frames whose tag equals its strap.
* The ingress bus enters the westmost copy. Each copy repeats it after one
  register, which has no reset, so the strip keeps forwarding while a copy is
  in reset. The east outputs of the eastmost copy may stay open.
* The grid on M8 and M9 runs to the die edges, so the supplies of abutted
  copies join. Connect the strip from M9 or above.

Clocks and resets
=================

* ``core_clk`` (1.0625 GHz) and ``fab_clk`` (400 MHz) enter at the centre of
  the south edge on M7. They are asynchronous to each other.
* Balance the copies' clock pins against each other. Port budgets count from
  the mean clock arrival at the registers, so the insertion delay of two
  identical copies cancels across their boundary. The insertion delay inside
  the block (at most 350 ps at SS, with at most 80 ps of skew) is given by
  the Liberty views once they are built.
* ``core_rst_n`` is asynchronous and is synchronized inside the block.
  ``fab_rst_n`` is the AHB-Lite HRESETn and must be released in step with
  ``fab_clk``. Either may be pulsed alone, for any width.
* In test mode ``test_mode`` is high, and ``core_rst_n`` then drives the core
  reset directly.

Port budgets
============

The block closes its ports with 60 ps of margin on core ports and 70 ps on
AHB-Lite ports against the specification, for the strip's port buffers and
the clock mismatch between copies (see the specification, Port budgets).

==============  ===========================================================
ports           what the integrator may assume
==============  ===========================================================
``west_*``      330 ps input delay from the neighbour or the strip's edge,
                held at least 0 ps after the mean arrival
``east_*``      at most 330 ps from the mean clock arrival to the pin, held
                at least 60 ps at FF
``dec_*``       420 ps in and out
``ahb_*``       1.25 ns in and out of the 2.5 ns fabric period
==============  ===========================================================

Power
=====

The static drop limit of 3% per rail is shared as 2% inside the block and
1% at the strip. The block's drop is judged with feed points on its M9
straps under an area array of 16 um bumps at a 25 um pitch, VDD and VSS in a
checkerboard, four points along each strap under a bump
(``scripts/bump_sources.py`` writes them into the sign-off configuration).
The chip must feed the strip at least that densely. Two rows of bumps 46 um
apart gave about 2.9% at the banks (run r06).

* At the workload each bank draws 5.9 mW by its typical-only Liberty view
  and the specification's 1.0 mW on top, and each intrinsic memory 3.0 mW
  and 2.0 mW. The macros take 61 of the block's 84 mW, so power and drop are
  estimates.
* M9 straps of each net stand every 2.7 um (1.0 um wide) and M8 straps every
  5.4 um (0.4 um wide, on a rail of their own net).
* About one rail in ten on each macro lies under an M8 strap of the other
  net and gets no stack. The macro joins its rails inside, so those rails
  carry no current of their own.

Scan
====

Eight chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on
``core_clk`` (871 or 872 flops) and chain 7 on ``fab_clk`` (99 flops). Every
flop inverts, so a chain of odd length returns the pattern inverted. Shift at
100 MHz with ``scan_en`` and ``test_mode`` high.
