=========================
NB-LDPC decoder interface
=========================

This is what ``nbldpc`` shows at its ports and registers, with the outcome of
every case in which requests meet on one port, address or resource. The
decoding rules are in the specification (``doc/plan.rst``).

Ports
=====

=====================  =====  ==========  ========  ==========================================
port                   dir    width       clock     use
=====================  =====  ==========  ========  ==========================================
``core_clk``           in     1                     core clock, 1.0625 GHz
``fab_clk``            in     1                     fabric clock, 400 MHz
``core_rst_n``         in     1           async     core reset, low active
``fab_rst_n``          in     1           fab_clk   AHB-Lite HRESETn, low active
``strap_id``           in     2           static    instance number; frames with this tag are taken
``west_data``          in     64          core_clk  ingress word: four symbols of bit LLRs
``west_tag``           in     2           core_clk  instance tag of the word
``west_sof``           in     1           core_clk  first word of a frame
``west_valid``         in     1           core_clk  word valid
``east_data``          out    64          core_clk  ``west_data`` after one register
``east_tag``           out    2           core_clk  ``west_tag`` after one register
``east_sof``           out    1           core_clk  ``west_sof`` after one register
``east_valid``         out    1           core_clk  ``west_valid`` after one register
``dec_data``           out    64          core_clk  sixteen decoded symbols
``dec_valid``          out    1           core_clk  word valid
``dec_ready``          in     1           core_clk  word taken when high with ``dec_valid``
``dec_last``           out    1           core_clk  last word (126th) of a frame
``dec_status``         out    1           core_clk  1: the frame converged
``dec_idle``           out    1           core_clk  a new frame can be taken
``ahb_hsel``           in     1           fab_clk   AHB-Lite HSEL
``ahb_haddr``          in     8           fab_clk   HADDR[7:0]
``ahb_htrans``         in     2           fab_clk   HTRANS
``ahb_hwrite``         in     1           fab_clk   HWRITE
``ahb_hsize``          in     3           fab_clk   HSIZE
``ahb_hwdata``         in     32          fab_clk   HWDATA
``ahb_hready``         in     1           fab_clk   HREADY of the bus
``ahb_hrdata``         out    32          fab_clk   HRDATA
``ahb_hreadyout``      out    1           fab_clk   HREADYOUT, always 1
``ahb_hresp``          out    1           fab_clk   HRESP, always 0 (OKAY)
``irq``                out    1           fab_clk   interrupt, high active, level
``scan_en``            in     1           both      scan shift enable
``test_mode``          in     1           static    test mode
``scan_in``            in     8           both      chains 0 to 6 on core_clk, 7 on fab_clk
``scan_out``           out    8           both      chain outputs
=====================  =====  ==========  ========  ==========================================

In functional mode ``scan_en`` and ``test_mode`` are low.

Ingress
=======

The ingress bus has no ready. Words of different tags may interleave. A frame
is 576 valid words with one tag, the first with ``west_sof`` high. Word ``w``
carries columns ``4w`` to ``4w+3``; symbol ``m`` of a word is in bits
``16m+15:16m`` (see the specification for the LLR format).

An instance looks only at valid words whose ``west_tag`` equals ``strap_id``
(own words). Its ingress is idle, loading a frame, or dropping a frame.

===================================  ==========  ==============================================
own word                             ingress     outcome
===================================  ==========  ==============================================
``west_sof``, ``dec_idle`` high      idle or     the frame is accepted; this is word 0
                                     dropping
``west_sof``, ``dec_idle`` low       idle or     the frame is dropped: this word and the next
                                     dropping    575 own words are discarded; ``busy_drops``
                                                 counts one, ingress error event
``west_sof``                         loading     the partial frame is discarded with no output;
                                                 this word starts a new load as word 0;
                                                 ``restarts`` counts one, ingress error event
no ``west_sof``                      loading     next word; the 576th ends the load
no ``west_sof``                      dropping    discarded; the 576th ends the drop
no ``west_sof``                      idle        stray word, discarded; ``stray_words`` counts
                                                 one, ingress error event
===================================  ==========  ==============================================

``dec_idle`` is high when no frame is being loaded, decoded or read out, the
configuration has arrived since the last link reset, and the core is not in
reset. A ``west_sof`` is accepted when ``dec_idle`` is high in the same cycle,
and ``dec_idle`` is low from two cycles later. An own ``west_sof`` in the
cycle between is a restart.

While the core is in reset no word is taken, and the ingress is idle after it.
Own words of a frame that was cut by the reset are then counted as stray.
``core_rst_n`` acts through a two-flop synchronizer, so an own word in the
cycle of either edge of ``core_rst_n``, or in the two cycles after it, is
handled either as before that edge or as after it. ``dec_idle``, like
``dec_valid``, falls within three cycles of ``core_rst_n`` falling.

The east outputs repeat the west inputs one cycle later, for every word and
whatever the tag. The forwarding register has no reset and keeps forwarding
while the instance is in reset. It is the only register behind the west
pins. The ingress filters the words at its outputs, so a west word reaches
the ingress one cycle after the pins.

North port
==========

A frame that was loaded completely is decoded and read out as 126 words.
Word ``n`` holds information symbols ``16n`` to ``16n+15``, symbol ``i`` of
the word in bits ``4i+3:4i``. ``dec_status`` is the frame's result and is the
same on all its words. ``dec_last`` is high on word 125.

``dec_valid`` and ``dec_ready`` follow the usual valid/ready rule: a word is
taken in a cycle where both are high; while ``dec_valid`` is high and
``dec_ready`` low, ``dec_data``, ``dec_last`` and ``dec_status`` hold. Frames
leave in the order they were accepted. ``dec_ready`` may stay low as long as
it likes. The decoder is then held after its read-out has filled the output
buffer, and drops new frames as busy.

A core reset ends a read-out at once: ``dec_valid`` falls within three cycles
of ``core_rst_n`` falling, and the rest of the frame is lost.

Registers
=========

The register block is an AHB-Lite slave on ``fab_clk`` with zero wait states.
Only word transfers (``ahb_hsize`` = 2) to aligned addresses are defined;
other sizes read and write the whole word. Unused addresses read as zero and
ignore writes. Bits outside the listed fields read 0 and ignore writes. HRESP
is always OKAY.

=======  ==============  ======  =========  ==============================================
offset   name            access  reset      fields
=======  ==============  ======  =========  ==============================================
0x00     ``ID``          RO      see text   [31:16] 0x4E42, [15:8] 0x01 (0x02 in
                                            ``nbldpc_rev2``, 0x03 in ``nbldpc_rev3``,
                                            0x04 in ``nbldpc_strip``), [7:4]
                                            ``CANDIDATES``, [1:0] ``strap_id``
0x04     ``CONFIG``      RW      0x8        [4:0] ``max_iterations`` (0 to 31),
                                            [19:16] near-miss threshold (0 to 15,
                                            ``nbldpc_rev3`` and ``nbldpc_strip``)
0x08     ``IRQ_STATUS``  RW1C    0          [0] frame done, [1] frame not converged,
                                            [2] ingress error, [3] near miss
                                            (``nbldpc_rev3`` and ``nbldpc_strip``)
0x0C     ``IRQ_ENABLE``  RW      0          [2:0] enable of each status bit, [3]
                                            enable of the near miss (``nbldpc_rev3``
                                            and ``nbldpc_strip``)
0x10     ``FRAMES``      RO      0          [15:0] frames read out, [31:16] frames not
                                            converged (both saturate)
0x14     ``ERRORS``      RO      0          [7:0] ``busy_drops``, [15:8] ``stray_words``,
                                            [23:16] ``restarts`` (each saturates at 255)
0x18     ``LAST``        RO      0          [4:0] iterations of the last frame,
                                            [8] it converged, [24:16] its
                                            syndrome weight (``nbldpc_rev2``,
                                            ``nbldpc_rev3`` and ``nbldpc_strip``,
                                            0 otherwise)
0x1C     ``STATUS``      RO      0          [0] ``dec_idle`` as last sent by the
                                            core, [1] configuration acknowledged
=======  ==============  ======  =========  ==============================================

* ``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.
* A write of 1 to an ``IRQ_STATUS`` bit clears it. An event that arrives in
  the same cycle as its clearing write sets the bit again.
* ``FRAMES``, ``ERRORS``, ``LAST`` and ``STATUS[0]`` show the last snapshot
  from the core. They show a change in the core, and ``IRQ_STATUS`` and
  ``irq`` show its event, within 8 core and 9 fabric cycles of the core edge
  that samples the word that causes it on the pins (an own ingress word or
  the north word taken), or at which ``dec_idle`` changes, when no reset
  intervenes (counted as in section Revision 3). When no status transfer is
  pending, an event reaches ``IRQ_STATUS`` and ``irq`` within two core cycles
  and four fabric cycles. The counters are kept in the core and are reset
  only by the core reset.
* ``STATUS[1]`` is not part of the snapshot. It reads 0 from a ``CONFIG``
  write, or from the start of a link reset, until the configuration sent
  after it has been acknowledged. A ``CONFIG`` write reaches the core, and
  ``STATUS[1]`` reads 1, within 12 core and 14 fabric cycles of its data
  phase when no reset intervenes.
* A frame's completion must be judged by ``IRQ_STATUS[0]``, or by a change of
  ``FRAMES`` until it saturates, not by ``STATUS[0]``. At the end of a frame
  the first snapshot that shows the core idle can still carry the previous
  frame's ``FRAMES`` and ``LAST``. The frame done event arrives in the same
  snapshot as the new frame's ``FRAMES`` and ``LAST``.
* The frame done event is raised when the last word of a frame leaves the
  north port, and the not-converged event with it for a frame that hit the
  iteration cap.
* ``max_iterations`` is captured at each accepted ``west_sof`` and at each
  restart. A write during a decode applies from the next frame. With 0 the
  frame leaves after pass 0 with the initial decisions, converged if they
  satisfy every check.

Resets
======

==================  ===================================================================
event               outcome
==================  ===================================================================
core reset alone    load, decode and read-out end at once with no output; the banks and
                    memories keep stale contents, which no later frame reads; counters
                    clear; the link resets; the configuration is sent again, and no
                    frame is taken (``dec_idle`` low) until it has arrived; registers
                    keep their values
fabric reset alone  registers return to their reset values and ``irq`` falls; the link
                    resets, so the core receives ``CONFIG``'s reset value before its next
                    accepted frame; a frame in progress in the core continues with the
                    configuration it captured, and a restart before the value arrives
                    takes the configuration the core holds; the first transfer after
                    the reset ends is accepted
both                each as above
==================  ===================================================================

A reset of either domain alone leaves every crossing able to complete its
next transfer, whatever the number of earlier transfers and however short the
reset, down to one cycle of its clock. After a reset ends (the later one, if
both), ``dec_idle`` is high again within 20 core and 14 fabric cycles if the
core holds no frame, and ``STATUS[1]`` reads 1 within 12 core and 14 fabric
cycles after that.

Events during a link reset are counted. An event during a reset, or within
12 core cycles after the later reset ends, raises no interrupt. An event more
than 20 core and 14 fabric cycles after it sets its ``IRQ_STATUS`` bit.
Between the two, either outcome is allowed.

Collisions
==========

=========================================  =================================================
case                                       outcome
=========================================  =================================================
AHB write to ``CONFIG`` while a frame      the running frame keeps its captured value; the
decodes                                    next frame takes the new one if the transfer has
                                           arrived before its ``west_sof``
AHB write of 1 to ``IRQ_STATUS`` in the    the bit stays set
cycle an event sets it
two events of one kind on consecutive      both are counted; one interrupt bit is set
core cycles
north back-pressure during a read-out      the read-out waits; the decode of the next frame
                                           does not start before the read-out ends
frame for a busy instance                  dropped, see Ingress
``west_sof`` inside a frame                restart, see Ingress
own words with no frame open               stray, see Ingress
=========================================  =================================================

Revision 2
==========

Revision ``nbldpc_rev2`` (release 1.2) is release 1.0's block with the last
frame's syndrome weight in ``LAST`` and a new revision number in ``ID``. It is
made as a functional ECO on release 1.0's routed database. The ports, the
cycles, the throughput, the latency and every other register are as in
release 1.0. The 1.2 GHz grade ``nbldpc_g1200`` keeps the function of
release 1.1, in which ``LAST[24:16]`` reads 0 and ``ID[15:8]`` reads 0x01.

===============  ====================  ===================  ==================
field            releases 1.0 and 1.1  ``nbldpc_rev2``      reset
===============  ====================  ===================  ==================
``ID[15:8]``     0x01                  0x02                 constant
``LAST[24:16]``  0                     syndrome weight of   0
                                       the last frame
===============  ====================  ===================  ==================

The syndrome weight is the number of the 288 checks whose syndrome is nonzero
for the decisions of all 2,304 columns at the end of the frame. The north
port carries the information part of these decisions. The frame's outcome
sets the range:

==========================================  ===========  ===================
frame                                       ``LAST[8]``  ``LAST[24:16]``
==========================================  ===========  ===================
converged at an early stop                  1            0
converged after pass 0 (zero iterations)    1            0
hit the iteration cap                       0            1 to 288, the count
                                                         after the last
                                                         iteration
``max_iterations`` 0, not converged         0            1 to 288, the count
                                                         of the initial
                                                         decisions
==========================================  ===========  ===================

After an early stop the discarded columns keep their stored decisions, and
these are the decisions read out, so the weight of a converged frame is 0
even where a discarded column's new decision would have differed.

``LAST[24:16]`` is loaded in the core by the same frame done event as
``LAST[4:0]`` and ``LAST[8]``, and all three travel in one status snapshot
together with ``FRAMES``. A read of ``LAST`` therefore always gives the three
fields of one frame. A snapshot sent in the cycle in which the core counts a
frame's done event still carries the previous frame's fields, and the
snapshot that follows it carries the new frame's.

The field follows the resets and ingress errors as ``LAST[4:0]`` does:

==================  ===================================================================
event               ``LAST[24:16]``
==================  ===================================================================
core reset alone    cleared in the core with ``LAST[4:0]`` and ``LAST[8]``; ``LAST``
                    reads 0 once the snapshot sent after the link reset has arrived
fabric reset alone  reads 0 from the reset; the snapshot sent after the link reset
                    brings back the last frame's figure, which the core kept
restart, busy drop  no frame done event, so the last frame's figure stays
==================  ===================================================================

Revision 3
==========

Revision ``nbldpc_rev3`` (release 1.3) is revision 2 with a near-miss
interrupt. A frame that hits the iteration cap only a few checks short of
converging raises an interrupt of its own, so that firmware can decode the
same read again with a higher cap instead of ordering another read retry.
The revision is made as a metal-only ECO on revision 2's routed database, and
its pins and outline are those of revision 2. The ports, the cycles, the
throughput, the latency and every other register and field are as in
revision 2.

=================  ===============  ====================================  ========
field              ``nbldpc_rev2``  ``nbldpc_rev3``                       reset
=================  ===============  ====================================  ========
``ID[15:8]``       0x02             0x03                                  constant
``CONFIG[19:16]``  reads 0          near-miss threshold, 0 to 15 (RW)     0
``IRQ_STATUS[3]``  reads 0          near miss (RW1C)                      0
``IRQ_ENABLE[3]``  reads 0          enable of ``IRQ_STATUS[3]`` into      0
                                    ``irq`` (RW)
=================  ===============  ====================================  ========

The threshold is kept in the register block, and the core never receives it.
Every write of ``CONFIG`` sends ``max_iterations`` to the core as in revision
2, also a write that changes only the threshold, and ``STATUS[1]`` reads 0
until that transfer is acknowledged. ``irq`` is high while any bit of
``IRQ_STATUS & IRQ_ENABLE`` is set, bit 3 included.

Near-miss event
---------------

``IRQ_STATUS[3]`` is set by a frame whose done event arrives with
``LAST[8]`` = 0 and a syndrome weight (``LAST[24:16]``) of at least 1 and at
most the threshold. A threshold of 0 never sets it, so the reset value keeps
revision 2's behaviour.

================================  ===============  =================
frame                             ``LAST[24:16]``  ``IRQ_STATUS[3]``
================================  ===============  =================
converged (``LAST[8]`` = 1)       0                not set
not converged (``LAST[8]`` = 0)   1 to threshold   set
not converged (``LAST[8]`` = 0)   over threshold   not set
any frame, threshold 0            any              not set
================================  ===============  =================

A frame is not converged when it hits the iteration cap, and also with
``max_iterations`` 0 when its initial decisions leave a check unsatisfied
(section Revision 2). Both set the bit alike.

The event is judged in the register block from the status snapshot that
brings the frame's done event and its ``LAST``, so the status crossing
carries nothing new. The capture of that snapshot sets ``IRQ_STATUS[3]`` at
the same fabric clock edge as ``IRQ_STATUS[0]`` of the frame, the edge that
also loads the frame's ``FRAMES`` and ``LAST``, and ``irq`` rises after it
when ``IRQ_ENABLE[3]`` is set. The core raises the not-converged event with
the done event of every frame that ends with ``LAST[8]`` = 0,
``max_iterations`` 0 included, so bits 0, 1 and 3 rise at one edge and bit
3 is never set without the other two. A frame whose done event falls while
the link is in reset raises no interrupt and sets none of them.

The bound of section Registers for the case with no status transfer pending
does not apply here, because at the end of a frame a snapshot without the
done flag is normally in flight. Counted from the edge that takes the
frame's last north word (``core_clk`` 941 ps, ``fab_clk`` 2.5 ns):

* Two core edges later the done event is counted (specification, section
  Revision 2). ``dec_idle`` has been high since the edge before, so at this
  edge a snapshot leaves with the changed idle flag and the previous
  frame's fields, and the core sets its done flag.
* That snapshot's four phases follow. Each level passes a two-flop
  synchronizer of the receiving clock, and the register that answers it
  takes one more edge, so each phase ends within three cycles of the
  receiving clock, 6 core and 6 fabric cycles in all.
* The core then sends the snapshot with the done flag, and the fabric
  captures it within three more fabric cycles.

The capture therefore comes at most 8 core and 9 fabric cycles (30.0 ns)
after the last north word. A transfer already pending at the end of the
frame started earlier, and the done flag leaves with the first snapshot
after it, so the bound holds then too. The bound rests on each synchronizer
passing a level at the second edge of its clock, as in RTL simulation, and
on no reset in the window. Wire delay across the crossing and a metastable
first stage are not counted, and each can add a cycle of the receiving
clock at every one of the five level changes.

The frame is judged by the threshold that ``CONFIG`` holds in the cycle in
which the snapshot is captured. Unlike ``max_iterations`` it is not captured
at the frame start, so a write during a decode also applies to the running
frame, and so does a write after the frame's done event whose data phase
comes before the capture.

From a frame's done event in the core until its snapshot is captured, the
register block's snapshot is stale. A read in that time, up to one whose
data phase is the capture cycle, finds ``LAST`` still showing the previous
frame and ``IRQ_STATUS[3]`` not yet set by the new one. Both change at the
capture edge, so every later read shows the new frame's ``LAST`` and, for a
near miss, bit 3 set. The bit is sticky, so until it is cleared it can also
show the near miss of an earlier frame beside a later frame's ``LAST``.

====================================  ================================================
case                                  outcome
====================================  ================================================
``IRQ_STATUS[3]`` cleared at capture  a write of 1 to bit 3 whose data phase is the
                                      capture cycle of a near-miss frame leaves the
                                      bit set, and ``irq`` stays high if
                                      ``IRQ_ENABLE[3]`` is set
write of 0 to ``IRQ_STATUS[3]``       bit 3 keeps its value
``CONFIG`` written at capture         a write whose data phase is the capture cycle
                                      leaves the frame to the previous threshold, and
                                      the new one applies from the next capture
====================================  ================================================

The new fields follow the resets of the two domains:

=============================  =======================================================
event                          ``CONFIG[19:16]``, ``IRQ_STATUS[3]``, ``IRQ_ENABLE[3]``
=============================  =======================================================
fabric reset alone             All three read 0 from the reset, whatever
                               ``ahb_hwdata`` carries during it, and ``irq`` falls.
                               With the threshold at 0 no frame sets the bit until
                               ``CONFIG`` is written. The snapshot sent after the link
                               reset carries no done event, so it sets nothing, also
                               when it brings back a capped frame's ``LAST``.
core reset alone               All three keep their values, and so does ``irq``. The
                               threshold is not sent again, because the core never
                               holds it. The snapshot sent after the link reset
                               carries no done event and sets nothing, and a frame
                               cut by the reset has no done event.
core reset after a done event  The reset falls between a frame's done event and the
                               capture of its snapshot. Either that snapshot is
                               captured and the frame sets its ``IRQ_STATUS`` bits,
                               bit 3 among them for a near miss, with its ``FRAMES``
                               and ``LAST``, or it is not and the frame sets none of
                               them. Both outcomes are allowed. The reset clears the
                               core's event flags, so a done flag not yet sent is
                               lost, and a snapshot already requested is captured
                               whole or not at all.
both                           Each as above.
=============================  =======================================================

Strip derivative
================

The strip derivative ``nbldpc_strip`` is revision 3 laid out again from its
RTL as a strip of about 4:1, with each intrinsic memory made of two 256x64
macros (specification, section Strip derivative). Its ports, cycles,
throughput, latency and registers are revision 3's, with one exception:
``ID[15:8]`` reads 0x04, so that software can tell it apart.

===============  ===============  ================  ========
field            ``nbldpc_rev3``  ``nbldpc_strip``  reset
===============  ===============  ================  ========
``ID[15:8]``     0x03             0x04              constant
===============  ===============  ================  ========

Every other field, its reset value and every outcome at collisions and
resets is as in section Revision 3 and the sections before it. The memory
split is not visible at the ports.

The derivative departs on purpose from the memories of the requirements.
It has fourteen macros (eight 256x64 intrinsic macros and the six 64x64
banks) and no 256x128 macro. The released block stays the design that meets
the requirements' memories.
