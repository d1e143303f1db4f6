=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who received only the requirements and the plan. A second review of the
plan added S1 to S4. Each finding below was worked as a concrete case. The
specification includes every accepted fix. The last column names the
testbench run (``+test=NAME``), model test or flow run that shows the case.
A case whose cover is not built yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At full ingress rate a load wrote one 40-bit slot into each intrinsic
       memory every cycle. The memory has no write mask, so every write lost
       the word's other slots, and pass 0 found no free cycle to read.
     - serious
     - The input stage gathers three ingress words and writes each memory one
       whole word per group, with a second staging group so that a write can
       wait for a read cycle. Pass 0 issues a group's columns only after the
       group is written.
     - ``workload``, ``gaps``
   * - R2
     - An early stop in slot 0 or 1 of a decision word (block column 10,
       cycle 24) discarded the write-back, which waited for slot 2. The new
       decision was lost and a non-codeword left marked as converged.
     - serious
     - A word is written in the cycle after its last column's check update.
       At a stop, a word with a kept column is still written, with stored
       decisions in the discarded slots. The read-out waits for the last write.
     - ``stops`` (stop in each slot and in block column 0; in two frames
       the discarded slots hold new decisions that differ from the stored
       ones)
   * - R3
     - Pass 0 removed each column's old contribution, so the previous
       frame's syndromes survived and a frame after a converged one was
       reported as decoded. After reset the banks are unknown.
     - serious
     - Pass 0 starts every check from an empty state, removes nothing, and the
       nonzero-syndrome count is cleared at frame start.
     - ``back_to_back``; model test of two frames in a row; gate-level runs
       from random memory contents (sign-off gate simulation)
   * - R4
     - Flops behind a clock gate that stayed closed during a synchronous
       reset kept their value, so ``dec_valid`` stayed unknown after power-up
       and ``irq`` stayed high after a fabric reset.
     - serious
     - A domain's reset forces all of its clock gates open.
     - ``fab_reset`` (reset with ``irq`` pending); four-state reset
       simulation ``make reset-x``
   * - R5
     - A reset of one domain alone put the toggle crossings out of step: a
       phantom frame was reported after a core reset, a completion was
       repeated or lost after a fabric reset, and the iteration cap was lost.
     - serious
     - A link-reset handshake resets both ends of every crossing together. The
       configuration is sent again after every link reset.
     - ``core_reset``, ``fab_reset`` (after odd and even transfer counts)
   * - R6
     - The fabric domain was reset through a synchronizer, so the first
       AHB-Lite transfer after HRESETn rose met a slave still in reset.
     - serious
     - ``fab_rst_n`` resets the fabric domain directly as a synchronous input.
     - ``fab_reset`` (write and read in the first cycle after reset)
   * - R7
     - A symbol can cost less than the decision toward one check (intrinsic
       (3,0) (1,1) (2,5) (0,6), decision 1, symbol 3 three less toward the
       first check). The state holds no negative reliability.
     - moderate
     - Relative costs are clipped to zero in the model and the RTL alike.
     - model unit test; bit-exact comparison in every run
   * - R8
     - The frame budget was unstated. Pass 0 ends near cycle 1,160 and the
       read-out takes at least 168 cycles.
     - moderate
     - The specification gives the frame budget.
     - ``workload`` prints ``frame_cycles``
   * - R9
     - Error events on consecutive core cycles overran a toggle crossing to
       400 MHz.
     - moderate
     - Events are counted and held as sticky flags in the core and sent as
       snapshots with an acknowledge.
     - ``ingress`` (bursts of stray words, counter read-back)
   * - R10
     - With no hold budget across the boundary, block sign-off could pass
       while the pair failed hold from one copy's east register to the next
       copy's first flop.
     - moderate
     - East outputs hold their value 60 ps after the mean clock arrival at FF
       (output delay ``-min -60``), west inputs are checked with a minimum
       input delay of 0.
     - the pair's flat timing against its views, ``make flat-timing``
       (run r09: every east-west path meets hold by 112 ps or more)
   * - R11
     - East clock-to-pin and north output times were computed from the clock
       pin, including up to 350 ps of insertion delay.
     - not a fault
     - Port budgets count from the mean clock arrival at the registers, so
       insertion delay cancels between copies.
     - block sign-off, checks ``clocks`` and ``sdc`` (run r07)
   * - S1
     - The block could use its whole period at the ports (330 + 581 ps fills
       941 - 30), leaving nothing for the pair's port buffers or the clock
       mismatch between two abutted copies.
     - serious
     - The block's SDC is 60 ps tighter than the specification on core ports
       (west inputs 390 ps, north 480 ps) and 70 ps on AHB-Lite (1.32 ns).
       East clock-to-pin stays under 330 ps, so an east-west crossing keeps
       60 ps of margin.
     - block sign-off, check ``sdc`` (run r07); the pair's flat timing
       (run r09)
   * - S2
     - After a core reset alone, a frame could start before the
       configuration was sent again and run with the reset value of the
       iteration cap.
     - serious
     - The core takes no frame until the configuration has arrived after a
       link reset (``dec_idle`` stays low, frames are dropped as busy).
     - ``core_reset`` (first frame after reset with a non-default cap)
   * - S3
     - A reset pulse shorter than one cycle of the other clock was never seen
       there, leaving the crossings out of step after an even number of
       transfers, or inventing an event after a fabric reset.
     - serious
     - Each domain runs a four-phase reset handshake with the other, which
       waits for its echo to drain, so both ends are reset together whatever
       the pulse width in cycles, down to one cycle of its clock.
     - ``core_reset``, ``fab_reset`` (one-cycle pulses)
   * - S4
     - Five macros in one row were taken as 5 x 84 um, wider than the
       310 um die.
     - not a fault
     - Turned by 90 degrees, a register file is 28 um wide, so each row needs
       2 x 84 + 3 x 28 = 252 um. The turned macros were later given up
       (I1).
     - floorplan check

Findings of the implementation
==============================

The first layouts found one fault in the plan's floorplan, which was worked
in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - Macros turned by 90 degrees put their M4 pins on a horizontal edge.
       The macro views obstruct M1 to M4 over the whole macro and the pins
       are small M4 shapes, so the detailed router found no access point on
       1,660 macro pins. Upright, a memory is 84 um tall, more than the
       79 um core of a 4:1 outline at 54%.
     - serious
     - No macro is turned. The memories stand at the west and east ends,
       the banks at mid-width of the long edges, and the core is as tall as
       a memory with its halo. Utilization stays at 54%, so the outline
       becomes 3.1:1. The aspect stays open against the specification's
       4:1 until the chip's floorplan accepts it.
     - run r04 (failure); the macro access check ``make check-macro-access``;
       the floorplan check

Review of revision 2
====================

Revision ``nbldpc_rev2`` adds the last frame's syndrome weight to ``LAST``
and carries it through the status crossing (specification, section
Revision 2). Each case below was worked through the revision's RTL change
cycle by cycle, with T the cycle in which the output stage reports the end of
a read-out. A second review of the change, given only the requirements, the
specification and the change, added V9 to V17 and found no serious or
moderate fault. The testbench runs named here are those of the revision's
patched testbench, which compares ``LAST`` and ``ID`` at every register check
of every run and reads ``LAST`` again after every frame and every reset. They
ran in the revision's sign-off, whose bench check passed 16 of 16 (run r18).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A snapshot sent in the cycle in which the frame's done event is
       counted. ``iter_a`` (1 iteration, converged, weight 0) follows
       ``zero_iter`` (0, not converged, 66). In T+1 the done event is high
       and ``dec_idle`` rises, which changes the idle field, so with the link
       free the snapshot is sent in T+1. At the edge that ends T+1 the
       snapshot register takes ``zero_iter``'s three fields while the
       capture registers take ``iter_a``'s. The done flag raised in T+1
       sends the next snapshot after the acknowledge, with ``iter_a``'s
       three fields. ``LAST`` reads (0, 0, 66) and then (1, 1, 0), never a
       mix.
     - not a fault
     - None needed. The weight is loaded by the same event and the same
       snapshot as the other two fields.
     - the end of every frame in every run; ``link`` (``LAST`` read in
       every fabric cycle while ``zero_iter`` and ``iter_a`` alternate under
       back-to-back snapshots); ``back_to_back`` (registers read during each
       frame)
   * - V2
     - The next frame starts as early as it can and clears the count. The
       testbench drives the next ``west_sof`` in the first cycle of
       ``dec_idle``, T+1. The ingress sees it in T+2 and judges it by
       ``dec_idle`` of T+1, so the frame starts in T+2 and the count clears
       at the edge that ends T+2. The link loaded the count one edge
       earlier.
     - not a fault
     - None needed. ``dec_idle`` and the ingress's accept flag are both
       registers, which gives one cycle of margin.
     - ``workload`` (``fail``, weight 24, followed at once by ``cap2``, 2,
       and ``zero_iter``, 66, by ``stop_slot0``, 0); ``back_to_back``;
       ``cap``
   * - V3
     - A core reset during a status transfer. Stray words raise an event in
       every cycle, so snapshots cross back to back, and the reset falls
       while a request is high. The reset clears the capture registers, the
       held level stops every send, and the snapshot register, which has no
       reset, holds. The fabric end has either captured the whole snapshot
       or has its synchronizer cleared by the link reset. After both held
       levels fall the core sends a snapshot of the cleared fields, and
       ``LAST`` reads 0.
     - not a fault
     - None needed. The weight sits in the same snapshot register as the
       fields that the 1.0 link already keeps whole.
     - ``link`` (six core resets behind back-to-back snapshots, ``LAST``
       read in every fabric cycle during the first); ``core_reset`` (resets
       in load, decode, read-out, stalled read-out and idle, each followed
       by ``cap2``, weight 2); ``test_mode``. The testbench expects
       ``LAST`` to read 0 from a core reset until the next frame ends, and
       compares it once the snapshot sent after the link reset has arrived
       (six resets in ``core_reset``, after frames of weight 2 or 0, two in
       ``test_mode`` and six in ``link``).
   * - V4
     - ``max_iterations`` 0. ``zero_llr`` is loaded, pass 0 runs behind the
       load, the pipeline drains for 7 cycles, and the read-out starts
       because the cap is 0. Pass 0 sees no messages, so every new decision
       is the column's initial one, and the count after the drain is that of
       the decisions read out. ``zero_iter`` gives 66 and ``zero_llr`` 266
       (0x10A), which sets ``LAST[24]``, the field's top bit.
     - not a fault
     - None needed.
     - ``cap`` (``zero_iter``, ``zero_llr``); ``workload`` (``zero_iter``);
       ``link`` (``zero_iter`` three times under snapshots); model tests
       ``test_syndrome_weight_of_the_hard_decisions`` and
       ``test_syndrome_weight_of_every_case``
   * - V5
     - A converged frame whose discarded columns have new decisions that
       differ. In ``stop_slot0`` the count reaches zero at C6 of block column
       8, cycle 0, of iteration 1. The count and the stop flag change at the
       same edge. Columns 772, 773, 776 and 777 are discarded, but their words
       are still written, with the stored decisions. The discarded columns
       that still reach C7 are not counted, so the weight stays 0, and 0 is
       the weight of the stored decisions that are read out. With the new
       decisions written the model finds checks unsatisfied.
     - not a fault
     - None needed.
     - ``stops`` (``stop_slot0``, ``stop_slot1``, ``stop_slot2``,
       ``stop_col0``); ``workload`` (``stop_slot0``); ``gaps``
       (``stop_slot1``); model test
       ``test_syndrome_weight_after_a_stop_keeps_the_stored_decisions``
   * - V6
     - The iteration cap. ``fail`` issues the last column of iteration 8,
       and the drain lets every column of that pass reach C7 and be counted
       before the read-out starts. The weight is the count at the end of the
       last pass (24 for ``fail``, 2 for ``cap2``). Each of the 288 checks
       adds at most one, and nine bits hold up to 511.
     - not a fault
     - None needed.
     - ``cap``; ``workload`` (``fail``, ``cap2``); ``back_to_back``
       (``fail``); ``core_reset``, ``test_mode``, ``fab_reset`` and
       ``registers`` (``cap2``); model tests
       ``test_syndrome_weight_at_the_cap_is_the_last_pass``,
       ``test_syndrome_weight_of_every_case`` and
       ``test_syndrome_weight_of_random_frames``
   * - V7
     - A fabric reset during a decode after ``cap2``. The register block's
       snapshot registers return to 0, and the link reset makes the core
       send a snapshot again. The core kept ``cap2``'s fields, so ``LAST``
       reads 2 iterations, not converged, weight 2 again.
     - not a fault
     - None needed.
     - ``fab_reset`` (registers read after a fabric reset during a decode)
   * - V8
     - The sign-off's crossing check names the held snapshot registers one
       by one as the ``qualified`` scheme. The block's list has no
       ``u_link.cross_status_last_weight``, so in the revision the nine new
       bits would cross with no declared scheme.
     - moderate
     - The revision's sign-off configuration declares
       ``u_link.cross_status_last_weight`` as a ``qualified`` crossing of its
       own, with the same reason as the other snapshot fields. The shared
       list stays as released, because the register does not exist in the
       released block.
     - the revision's sign-off, its check of the crossings (passed,
       run r18)
   * - V9
     - A snapshot sent in T, before the frame's done event. The output
       stage has reported the end of the read-out, but the link's frame
       count, iterations, result and weight still hold the previous frame,
       and none of them loads before the edge that ends T+1. The snapshot
       carries the previous frame whole.
     - not a fault
     - None needed.
     - the end of every frame in every run; ``link`` (``LAST`` read in
       every fabric cycle under back-to-back snapshots)
   * - V10
     - A snapshot sent in T+2 or later. The frame count, the three fields
       and the done flag are all loaded at the edge that ends T+1, so the
       snapshot carries the new frame whole, with its done event.
     - not a fault
     - None needed.
     - the read of ``LAST`` after every frame in every run;
       ``back_to_back`` and ``registers`` (registers read during and after
       each frame)
   * - V11
     - A fabric reset of one ``fab_clk`` cycle while a status request is
       seen at the fabric end, and a read of ``LAST`` in the first cycle
       after it. ``u_ahb.last_weight`` returns to 0 with the other snapshot
       fields behind the same clock gate, whose enable includes the reset,
       so the read gives 0. The link reset makes the core send a snapshot
       again, and the core kept the last frame's fields, so ``LAST`` then
       reads that frame's figure.
     - not a fault
     - None needed.
     - ``link`` (fabric resets behind status transfers, ``LAST`` read in
       the first cycle after 16 of them and again after 15 resends);
       ``fab_reset`` (two first-cycle reads, twelve resends, six of them
       bringing back weight 2)
   * - V12
     - A restart (own ``west_sof`` during a load) or a busy drop after a
       frame with a nonzero weight. Only the frame done event loads the
       weight, and neither raises it. A restart clears the sequencer's
       count as any frame start does, and no frame can start during a
       read-out, so a restart never meets the end of a frame.
     - not a fault
     - None needed.
     - ``ingress`` and ``backpressure`` (``LAST`` compared after restarts
       and busy drops, but only behind converged frames, so a figure
       cleared by either event would still read 0)
   * - V13
     - ``ID`` in the revision. The read term stays 32 bits with 0x02 in
       ``[15:8]``, so ``ID`` reads 0x4E4202 above ``CANDIDATES`` and
       ``strap_id``, which are unchanged.
     - not a fault
     - None needed.
     - every read of ``ID`` in every run, among them ``registers`` (reset
       values) and the first-cycle reads after fabric resets; on the
       released RTL nine of the twelve runs fail first on ``ID`` (run r18)
   * - V14
     - The ports, cycles, throughput and other registers. The patch adds no
       port and changes no control path. The sequencer's count is only
       tapped, the new registers only load, and only the read terms of
       ``ID`` and ``LAST`` change.
     - not a fault
     - None needed.
     - ``workload`` (``iteration_cycles`` 1,152 and ``frame_cycles``
       2,454, as in release 1.0); every run of the patched testbench on the
       revision against the released testbench on release 1.0, with the
       same accept, word, reset and total core cycles (run r18); the
       revision's sign-off, check ``frozen`` on ports, pins, pin order and
       outline, 0 changes (run r18; its first run failed only on the spare
       flops, before the check's exceptions named them)
   * - V15
     - The constraints of the nine new crossing paths.
       ``constraints/crossings.sdc`` bounds every path between the two
       clocks to one core period (941 ps) without clock latency and drops
       hold on them. The constraints name the clocks, not registers, so the
       paths from ``u_link.cross_status_last_weight`` to
       ``u_ahb.last_weight`` fall under them with no new exception.
     - not a fault
     - None needed.
     - the revision's sign-off, its timing at SS and FF in both modes
       (run r18)
   * - V16
     - A frame that hits the cap, or ends not converged after pass 0, and
       reads weight 0. A zero count in the last pass or in its drain raises
       the stop and makes the frame converged, and with ``max_iterations``
       0 the frame is converged exactly when the count is 0. A frame
       reported as not converged therefore reads 1 to 288.
     - not a fault
     - None needed.
     - ``cap``, ``workload`` and ``back_to_back`` (``fail`` 24, ``cap2`` 2,
       ``zero_iter`` 66, ``zero_llr`` 266); the testbench rejects a weight
       file that gives 0 for a case that does not converge; model test
       ``test_syndrome_weight_at_the_cap_is_the_last_pass``
   * - V17
     - Firmware polls ``STATUS[0]`` for the end of a frame and then reads
       ``LAST``. At the usual end of a frame the snapshot sent in T+1
       carries the idle core with the previous frame's ``FRAMES`` and
       ``LAST`` (V1). For one transfer round trip ``STATUS`` reads idle
       while ``LAST`` still holds the previous frame. The three fields stay
       together, and release 1.0 has the same window for ``LAST[4:0]``.
     - minor
     - The interface specification (section Registers) states that a
       frame's completion is judged by ``IRQ_STATUS[0]``, or by a change of
       ``FRAMES`` until it saturates, not by ``STATUS[0]``. The RTL is
       unchanged.
     - no run polls ``STATUS[0]``; the order of the two snapshots is
       covered as for V1

Revision 3
==========

Revision ``nbldpc_rev3`` adds the near-miss event to the register block
(specification, section Revision 3). Each case below is worked through the
revision's RTL change, with C the fabric cycle in which the snapshot that
carries a frame's done event is captured (``status_capture``). Where a case
would break a careless implementation of the rule, the row names that
implementation. Rows N10 to N16 come from working further cases through the
change and the specification alone. Each is a fault of the specification's
text, which is fixed, and none needed a change of the RTL. The runs named
here belong to the revision's patched testbench: ``near_miss``,
``near_miss_collide`` and ``near_miss_resets``. The sign-off runs them as
phases of the ``registers`` run, each from a reset, and ``make rev3-bench``
also runs them alone; all pass (run r21). The testbench also compares
``CONFIG[19:16]``, ``IRQ_STATUS[3]``, ``IRQ_ENABLE[3]``, ``irq`` and ``ID``
after every frame of every other run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - Threshold 0, the reset value. ``cap2`` (weight 2) and a frame of
       weight 288 (0x120) end not converged. The range test needs
       ``weight[3:0]`` nonzero and at most 0, which cannot both hold, so
       neither frame sets ``IRQ_STATUS[3]``, while bits 0 and 1 are set as
       in revision 2. An implementation that tested the whole weight for
       nonzero and compared only its low four bits would set the bit at
       threshold 0 for every weight that is a multiple of 16, 288 among
       them.
     - not a fault
     - None needed. The nonzero test and the comparison both use
       ``weight[3:0]``, and ``weight[8:4]`` = 0 is required beside them.
     - ``near_miss`` (threshold 0 against capped frames of weight 1 and
       more, among them a multiple of 16 such as 288); the reset value in
       every other run
   * - N2
     - A capped frame with the weight at the threshold and one with one
       more. At threshold 7, weight 7 sets the bit in C and weight 8 does
       not. At threshold 15, weight 15 sets it and weight 16 (0x010) fails
       ``weight[8:4]`` = 0. A strict comparison would miss the weight at the
       threshold. A comparison with the threshold plus one in four bits
       would wrap at threshold 15 and set nothing there. A comparison without
       ``weight[8:4]`` would set the bit for ``fail`` (24, 0x018) at 15 and
       for ``zero_iter`` (66, 0x042) at 7 and 15.
     - not a fault
     - None needed. The comparison is ``weight[3:0]`` at most the
       threshold, behind ``weight[8:4]`` = 0.
     - ``near_miss`` (thresholds 1, 7 and 15, each with weights one under,
       at and one over; ``fail``, ``zero_iter`` and ``zero_llr`` at
       thresholds 7 and 15)
   * - N3
     - A converged frame at threshold 15 (``iter_a``, weight 0, ``LAST[8]``
       = 1). The result term and the nonzero term each keep it out. A
       converged frame always reads weight 0 and a frame that does not
       converge reads 1 to 288 (V16), so leaving out either term alone
       changes nothing at the ports. Leaving out both, so that any done
       event with the weight at most the threshold sets the bit, sets it on
       every converged frame at any threshold, 0 included.
     - not a fault
     - None needed. Both terms are kept. A hand-made fault that drops only
       the ``LAST[8]`` term cannot fail at the ports, so the fault of a
       converged frame not excluded has to drop both.
     - ``near_miss`` (converged frames at every threshold); every converged
       frame of every other run
   * - N4
     - ``max_iterations`` 0 and a frame whose initial decisions leave a few
       checks unsatisfied, the weight at most the threshold. The frame ends
       after pass 0 with ``LAST[4:0]`` = 0, ``LAST[8]`` = 0 and the weight
       of the initial decisions (V4), and its done flag comes with the
       not-converged flag. The rule looks only at ``LAST[8]`` and the
       weight, so the bit is set in C as for a capped frame. An
       implementation that required ``LAST[4:0]`` to be nonzero would miss
       it, and one that required it to equal ``CONFIG[4:0]`` would miss it
       whenever ``CONFIG[4:0]`` changed after the frame started.
     - not a fault
     - None needed. The interface specification lists the frame among
       those that set the bit.
     - ``near_miss`` (``max_iterations`` 0 frames with weights at and over
       a threshold, and one that converges after pass 0)
   * - N5
     - A near-miss frame is captured in C, and a write of 0x8 to
       ``IRQ_STATUS`` has its data phase in C. The bit takes the event, or
       else its old value unless cleared, so it is 1 after C, and ``irq`` stays
       high with ``IRQ_ENABLE[3]`` set. A write of 0x7 leaves bit 3 as it
       is. An implementation that applied the clear after the set would lose
       the event, and one that cleared bit 3 on any write of ``IRQ_STATUS``
       would lose it without a collision.
     - not a fault
     - None needed. The rule is that of bits 0 to 2.
     - ``near_miss_collide`` (event and clearing write in one cycle, W1C
       clear of bit 3 alone and with bits 0 to 2, ``IRQ_ENABLE[3]`` into
       ``irq``)
   * - N6
     - ``IRQ_STATUS[3]`` set and enabled, ``irq`` high, threshold 2, and a
       one-cycle fabric reset during a decode after ``cap2`` (weight 2). The
       three new fields are reset, and ``irq`` falls. A write
       of ``CONFIG`` with threshold 2 in the first cycle after the reset is
       taken. The link reset makes the core send a snapshot again with
       ``cap2``'s ``LAST`` (V7), but the core cleared its event flags while
       held, so that snapshot has no done flag and the bit stays clear. An
       implementation that judged the event from a change of ``LAST`` would
       set it here for a frame that was already reported.
     - not a fault
     - None needed. The judgment needs the snapshot's done flag.
     - ``near_miss_resets`` (fabric reset with the bit set and enabled,
       ``CONFIG`` written in the first cycle after it, the resent snapshot
       of a capped frame within the threshold)
   * - N7
     - ``IRQ_STATUS[3]`` set and enabled, threshold 7, and a core reset
       during a decode. The new flops are reset by the fabric reset alone,
       so the three fields and ``irq`` hold. The configuration sent after
       the link reset carries ``max_iterations`` only, and the threshold
       needs nothing, because the core never holds it. The frame cut by the
       reset has no done event, and the snapshot sent after the link reset
       has no done flag and ``LAST`` = 0, so the bit neither sets nor
       clears. The first near-miss frame after the reset is judged by the
       kept threshold. An implementation that kept the threshold in the
       core, or reset the new flops with the link reset, would lose the
       threshold or the pending bit.
     - not a fault
     - None needed.
     - ``near_miss_resets`` (core reset with the bit set and enabled, then
       a near-miss frame under the kept threshold)
   * - N8
     - A read while the snapshot is stale. ``cap2`` (weight 2) at threshold
       2 follows a converged frame, and ``IRQ_STATUS`` and ``LAST`` are read
       in every fabric cycle from the frame's done event in the core until
       after C. Up to a read whose data phase is C, ``LAST`` shows the
       converged frame and bit 3 is clear. At the edge that ends C,
       ``LAST``, ``IRQ_STATUS[0]``, ``IRQ_STATUS[1]`` and ``IRQ_STATUS[3]``
       load together, so every later read shows ``cap2`` with bit 3 set. An
       implementation that judged from the register block's own copy
       (``u_ahb.last_weight``) in C would judge the converged frame and
       leave ``cap2``'s near miss to the next frame's capture. One that
       registered the judgment would set bit 3 a cycle after bit 0.
     - not a fault
     - None needed. The judgment takes the held snapshot
       (``u_link.cross_status_*``), which the register block loads at the
       same edge.
     - ``near_miss_resets`` (reads in every fabric cycle while the snapshot
       is stale); ``IRQ_STATUS`` compared with ``LAST`` after every frame
       of every other run
   * - N9
     - The threshold changes while a frame's snapshot is on its way. A
       frame of weight 2 ends at threshold 1, and a write of ``CONFIG`` with
       threshold 7 has its data phase between the frame's done event and C.
       The frame is judged by 7 and sets the bit. With the data phase in C,
       the previous threshold of 1 judges it. ``max_iterations``, in the
       same register, is captured at the frame start, so one write can
       apply its two fields to different frames.
     - minor
     - The interface specification (section Revision 3) states that a frame
       is judged by the threshold held at its capture. The RTL is
       unchanged.
     - ``near_miss_collide`` (a threshold write before, in and after the
       capture cycle)
   * - N10
     - The specification had the threshold and the enable take the write
       data straight from the bus behind ``u_control_gate``, and the status
       bit load ``event | (status & ~clear)`` with no reset term. The
       fabric reset and a write of either ``CONFIG`` or ``IRQ_ENABLE`` open
       that gate. With ``ahb_hwdata`` at 0x000F0008 during a three-cycle
       fabric reset, ``CONFIG`` would read 0x000F0008 after it and
       ``IRQ_ENABLE[3]`` 1, and a write of ``IRQ_ENABLE`` would load the
       threshold from ``ahb_hwdata[19:16]``.
     - serious
     - The specification (section Revision 3, Near-miss event) gives each
       flop's next state as the RTL has it. The threshold and the enable
       take 0 in the fabric reset, else their bus bit on a write of their
       own register, else their own value, and the status bit takes 0 in
       the reset. The interface specification states that the reset values
       hold whatever ``ahb_hwdata`` carries. The RTL already has these terms
       and is unchanged.
     - ``near_miss_resets`` and ``fab_reset`` (the fields read 0 after a
       fabric reset that follows writes of thresholds 15 and 7). A fabric
       reset with ``ahb_hwdata`` held at all ones during the reset, and a
       write of ``IRQ_ENABLE`` whose bits 19:16 differ from a nonzero
       threshold: none, because no run has them yet
   * - N11
     - The specification gave bit 3 the delay of ``IRQ_STATUS[0]`` after the
       done event, citing the bound of section Registers, which holds only
       with no status transfer pending. At every frame end ``dec_idle``
       rises in T+1 and a snapshot leaves then without the done flag, so
       the done flag always waits for that snapshot's four-phase handshake.
     - minor
     - The interface specification (section Revision 3, Near-miss event)
       states that the capture sets bit 3 at the same fabric edge as bit 0,
       and bounds that edge at 8 core and 9 fabric cycles (30.0 ns) after
       the last north word, derived from the five level changes of the
       status handshake, with what the bound rests on. The RTL is unchanged.
     - ``near_miss_resets`` (reads in every fabric cycle while the snapshot
       is stale, as for N8) for the common edge. The bound: none, because no
       run measures the time from the last north word to the capture
   * - N12
     - A core reset between a frame's done event and its capture had no
       stated outcome. The reset clears the core's event flags, so a done
       flag not yet sent is lost, while a snapshot already requested is
       captured whole or not at all. Bits 0, 1 and 3 are then set with the
       frame's ``FRAMES`` and ``LAST``, or none of them is.
     - minor
     - The interface specification (section Revision 3) gains the reset
       row, with both outcomes allowed. The RTL is unchanged.
     - ``near_miss_resets`` (a core reset between the done event of a
       near-miss frame and its capture, either outcome accepted)
   * - N13
     - Whether bit 3 can be set without bit 1 was unstated (``max_iterations``
       0, weight 2, threshold 4). The sequencer raises
       ``event_not_converged`` as ``frame_done & ~result_converged`` at the
       edge of the done event, so the snapshot that carries the done flag
       of a frame with ``LAST[8]`` = 0 carries the not-converged flag too.
     - minor
     - Both specifications (section Revision 3) state that bits 0, 1 and 3
       rise at one edge, and the interface specification that bit 3 is
       never set without the other two. The RTL is unchanged.
     - ``near_miss`` (``max_iterations`` 0 frames with small weights, as
       for N4), with ``IRQ_STATUS`` compared against the model after every
       frame
   * - N14
     - The interface specification said that a read never finds
       ``IRQ_STATUS[3]`` set by a frame whose ``LAST`` it does not show. The
       bit is sticky. After a near-miss frame whose bit is not cleared, the
       capture of a frame over the threshold loads ``LAST`` with that frame
       and leaves bit 3 at 1.
     - minor
     - The interface specification (section Revision 3) states that bit 3
       and ``LAST`` change at the same capture edge, and that until it is
       cleared the bit can show the near miss of an earlier frame. The RTL
       is unchanged.
     - ``near_miss`` (a near-miss frame followed, with no clear, by a frame
       over the threshold)
   * - N15
     - The specification said that the first term keeps out every weight of
       16 or more, but the first term of its list is the done flag. The
       term meant is ``weight[8:4]`` = 0.
     - minor
     - The specification (section Revision 3, Near-miss event) names the
       terms. The RTL is unchanged.
     - none, because the fault is one of wording. The term itself is
       exercised as for N1 and N2
   * - N16
     - The names of the six used spare flops and the rules that go by name
       were not stated. Revision 2's scan shift check skips ``spare_*`` by
       name, so the six would stay unchecked on the fabric chain, and the
       status flop takes core-domain held data with no stated scheme.
     - minor
     - The specification (section Revision 3) states that the six keep
       their names (``spare_<column>_<row>_SDFHx1_0``), because renaming a
       cell is not a metal-only change, and that the revision's scan flush
       takes exactly these six out of the spare exception. The status flop
       takes held snapshot data selected by ``status_capture``, under the
       ``qualified`` scheme already declared on the registers that send it,
       ``u_link.cross_status_last_weight`` among them.
     - the revision's ``make scan-flush`` (fabric chain of 114 flops, 38
       spare flops skipped) and the crossing check of the revision's
       sign-off, neither run yet

Strip derivative
================

The strip derivative ``nbldpc_strip`` (specification, section Strip
derivative) was reviewed twice. The review of the architecture plan
(design review of the architecture plan, section Review of the strip
derivative plan) gave rows P1 to P5 before any layout. A second review, given
only the requirements, the specification and its strip section, gave rows S1
to S19. It was run after the first routed layout of the strip, not before
it, and every finding is a fault of the specification's text, fixed there.
None needed a change of the RTL or the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Fourteen macros and no 256x128 depart from the requirements'
       memories, and the drop rule gives no estimate for a 256x64.
     - serious
     - The strip is a second design beside the released block, which still
       meets the requirements; its specification, README column and
       integration notes say so. Each 256x64 counts 2.0 mW.
     - the strip's locked limits; sign-off ``ir`` (run r25)
   * - P2
     - The block's 1.0 um M9 straps stand 0.35 um apart where the LEF asks
       1.0 um, and the sign-off would not catch it.
     - serious
     - The strip's grid uses revision 2's 0.85 um straps by a variable of
       its own.
     - ``make strip-router-markers`` (0 on M8, V8 and M9, run r25); the
       released-stamp test fails on the block's 1.0 um straps
   * - P3
     - Any 4:1 die at 54% passes both outline goals, so a listed outline
       miss would cover no failing check, and stopping before routing leaves
       nothing to release.
     - serious
     - The arrangements were judged at global route and the best routed and
       signed off.
     - runs r24 and r25
   * - P4
     - Neither macro has a write mask, yet a test of each mask lane was
       planned.
     - minor
     - Both halves take every word write, and the wrapper bench writes a
       different pattern into each half across the split slot.
     - ``make strip-wrapper-bench`` and ``make strip-wrapper-faults``
   * - P5
     - A new locked limits file makes the lock check fail on a clean
       checkout of an older release commit.
     - minor
     - The release note of 1.4 will say from which release the lock holds
       the strip's limits.
     - none yet: release 1.4 is not made
   * - S1
     - The drop analysis counts each half at 2.0 mW, while the kit's Liberty
       view gives each about 3.0 mW at the workload, so a pass at the
       estimate does not show the drop at the Liberty figure.
     - serious
     - The specification states that the counts are the requirements'
       estimates, that the Liberty view is no bound for them, and gives the
       workload figure (24.2 mW for the eight). The weakness is listed.
     - sign-off ``ir`` and ``power`` (run r25); verification notes, strip
       weaknesses
   * - S2
     - The table gave only the pin side, so a north macro could be flipped
       about x and the 128-bit read would span the core's height.
     - serious
     - Every macro's instance, edge and orientation are given, and no macro
       is flipped about x.
     - ``make strip-check-floorplan`` (orientations, edges, order)
   * - S3
     - The drop analysis' feed points were not defined for the strip's die.
     - serious
     - The bump array (pitch, pad size, origin, points a strap) is given.
     - ``make strip-sources-toml``; sign-off ``ir`` (run r25)
   * - S4
     - The router and check-update units need about 4,000 um2 of rows, more
       than the 900 um2 between the bank groups that the text gave them.
     - serious
     - The text gives the region they are placed in (x 118 to 202 um) and
       says that no fence holds them.
     - sign-off ``slack`` (run r25)
   * - S5
     - The macros' x had no frame, and the alignment move no direction.
     - minor
     - The die's frame is stated, every macro's final x is given, and the
       move to the M9 straps is explained.
     - ``make strip-check-floorplan``
   * - S6
     - The back-to-back halves stand 1.67 um apart, not one halo.
     - minor
     - The text gives the nominal halo and the gap after the strap
       alignment.
     - ``make strip-check-floorplan`` (gaps within the alignment nudge)
   * - S7
     - The width was said to follow from the aspect ratio, while the script
       takes it from the area.
     - minor
     - The height follows from the aspect ratio and the width from the
       area, rounded up to pin steps; the core and utilization are given.
     - ``make strip-check-floorplan-floorplan`` (53.8%, 3.92)
   * - S8
     - Bank numbers were not tied to block rows or instances.
     - minor
     - Bank k holds block row k/2 at parity k mod 2, and each instance has
       its row in the table.
     - the bench's check-state runs (``make strip-bench``)
   * - S9
     - The halves' pin overlap mixed the core's and the die's frames.
     - minor
     - Both ranges are given in the die's frame.
     - none needed
   * - S10
     - "110 rail shapes a macro" was read as the full-width macro's count.
     - minor
     - 110 a half-width macro, 55 a net, 880 in all.
     - ``make strip-check-macro-access`` (880 of 880)
   * - S11
     - The M8 gap fill had no threshold and no count.
     - minor
     - The rule (same-net gaps under 40 nm), the count (7) and the macros
       are given.
     - ``make strip-router-markers``
   * - S12
     - The deck's M9.S.8 still flags 0.5 um gaps.
     - minor
     - The text says that the sign-off does not judge it, since stock blocks
       break it too.
     - sign-off ``drc`` (run r25)
   * - S13
     - Abutted copies could put two M9 straps of one net too close.
     - minor
     - The first strap stands 1.35 um in, so neighbouring copies' straps
       stand 2.43 um apart.
     - the strip pair's ``drc`` (run r25)
   * - S14
     - The drop counts and the block's workload figures were mixed up.
     - minor
     - The counts are the specification's fixed estimates for every macro.
     - none needed
   * - S15
     - The ``dec_`` group reaches 1.4 um over bank 1.
     - minor
     - The text gives each group's centre and the crossing on M5 and M7.
     - ``make strip-check-floorplan`` (pin edges); sign-off ``routing``
   * - S16
     - It was not stated whether the strip has spare cells.
     - minor
     - 456 spares in 38 groups from the start, off the chains; the fabric
       chain holds 114 flops.
     - ``make strip-check-spares``, ``make strip-scan-flush``
   * - S17
     - The block's band of rows above the memories was neither kept nor
       dropped.
     - minor
     - It sets only a least core height, which the strip exceeds.
     - none needed
   * - S18
     - Figures named no run, and the forwarding registers' placement had no
       rule.
     - minor
     - Runs are named, and only the two budgets are judged.
     - sign-off ``slack`` (run r25); ``make strip-flat-timing``
   * - S19
     - "Half-height" and "half-width" named one macro.
     - minor
     - One term, half-width, defined once.
     - none needed
