=====================================
NB-LDPC decoder macro: specification
=====================================

``nbldpc`` is a column-layered soft-decision decoder for a quasi-cyclic LDPC
code over GF(16). It is hardened as one ASAP7 macro that runs at 1.0625 GHz.
Four copies abut east to west in the controller's strip. Each copy takes the
codewords whose tag matches its strap from a shared ingress bus, decodes them
at two columns per cycle and returns the information bits on its north edge.

This document is the specification. The ports, registers and the outcome of
every collision at a port are in the interface specification
(``doc/interface.rst``). The Python model in ``model/`` implements the rules
below bit for bit, and the testbench compares the RTL against it.

Code
====

The code uses GF(16) built on x^4+x+1. A symbol is a 4-bit vector ``b3 b2 b1 b0``,
addition is XOR, and multiplication is the polynomial product reduced by
x^4+x+1 (so ``2*8 = 3``).

The parity-check matrix has 3 block rows and 24 block columns of 96x96
circulants.

* N = 2304 symbols (columns), K = 2016 information symbols (8064 bits),
  M = 288 checks.
* Block column ``b`` has no block in row ``b mod 3`` and one nonzero block in
  each of the other two rows, so every row holds sixteen blocks.
* A nonzero block ``(r, b)`` has a shift ``s`` and a coefficient ``h``. Column
  ``96b+i`` meets check ``(i+s) mod 96`` of block row ``r`` with coefficient
  ``h``.
* Block columns 0 to 20 carry the information symbols, 21 to 23 the parity.
* The position of block column ``b`` in row ``r`` is its index among the
  row's sixteen block columns in increasing order (0 to 15).

Matrix
------

The matrix was chosen by ``model/search_matrix.py`` with seed 1, which kept
its 845th draw, and is frozen in ``model/matrix.py``. A draw takes every
shift and coefficient at random, except that in each block row some
consecutive pairs get the shift of their second block column from the first,
aimed at the hazard distances. Random draws alone would almost never cover
nine distances with the seven or eight pairs that a row has. The search keeps
the first draw that meets all of these:

* no 4-cycle and no 6-cycle in the Tanner graph,
* the 288x288 parity part is invertible over GF(16), so that the model can
  encode,
* every block row has, for every distance from 1 to 9 cycles, a pair of
  consecutive block columns that meets one check at that distance in the
  issue order. This exercises each depth of the in-flight merge up to the
  largest read-to-write latency that the requirements allow.

For a pair ``(b, b+1)`` in row ``r`` with shifts ``s`` and ``s'``, lane ``a``
in block column ``b`` and lane ``a'`` in ``b+1`` meet one check at distance
``d`` when ``2d = s - s' + a - a' (mod 96)``.

The frozen matrix has girth 8. The wrap from block column 23 to block column
0 of the next iteration is not counted as a hazard pair. The frozen table
(shift, coefficient) is:

.. include:: matrix_table.rst

Arithmetic
==========

Input and intrinsic list
------------------------

An ingress word carries four symbols. Symbol ``m`` (0 to 3) occupies bits
``16m+15:16m``, and the LLR of its bit ``k`` occupies bits ``16m+4k+3:16m+4k``
in sign-magnitude form: bit 3 is the sign (1 means bit ``k`` is more likely 1)
and bits 2:0 the magnitude.

The cost of symbol ``x`` is the sum of the magnitudes of the bits where ``x``
differs from the sign bits (0 to 28). The intrinsic list of a column is the
four symbols with the lowest cost, ordered by cost and then by the lower
symbol. Its offsets are the costs (5 bits). The first entry has offset 0 and is
the column's initial decision.

Widths and saturation
---------------------

=======================  ======  ===========================================
quantity                 bits    rule
=======================  ======  ===========================================
input bit LLR            4       sign and magnitude
intrinsic offset         5       0 to 28; a symbol outside the list costs 31
message cost             4       a symbol that a message does not name costs 15
check-state reliability  4       saturates at 15
variable-node sum        6       saturates at 63
=======================  ======  ===========================================

Check state
-----------

A check's state is its syndrome and its ``CANDIDATES`` best deviations.
``CANDIDATES`` is 5, chosen after trial synthesis (see Sizing). The RTL
parameter accepts 3 to 5.

* The syndrome ``S`` is the GF(16) sum of ``h * d`` over the check's sixteen
  columns, where ``d`` is each column's current decision.
* A deviation is an offset symbol ``e`` (nonzero, in the check's domain), a
  reliability ``r`` and the source position ``p`` of the column that gave it.
  It says that column ``p`` could change its value by ``e`` (its decision
  moves from ``d`` to ``d + e/h``) at cost ``r``.
* An empty deviation slot holds all zeros. Deviations are kept in increasing
  order of the key ``(r, p, e)``, with empty slots last.
* The requirements' rule that ties go to the lower symbol applies to the
  intrinsic list and the decision. Deviations that tie in ``r`` go by the
  offset symbol ``e`` within a column, and by the position ``p`` first
  between columns.

The state word holds ``4 + 12*CANDIDATES`` bits: ``S`` in bits 3:0, then
deviation ``i`` in bits ``12i+15:12i+4`` as ``e`` (3:0), ``r`` (7:4) and ``p``
(11:8).

Known limit of the list size
----------------------------

A symbol outside a column's intrinsic list costs 31, more than the list's
first symbol can ever cost (0 + 15 + 15). A column whose sent symbol is not
among its four likeliest can therefore never be corrected. In the model's
test channel this ends about one frame in ten at the noise levels of the test
frames (sigma 0.34 to 0.37) as not converged.

Message to a column
-------------------

The message from check state ``(S, deviations)`` to a column with decision
``d``, coefficient ``h`` and position ``p`` is a cost for each of the sixteen
symbols:

#. every symbol costs 15,
#. ``x0 = d + S/h`` costs 0 (the value that satisfies the check with all
   other columns at their decisions),
#. for each deviation ``(e, r, q)`` that is not empty and has ``q != p``, the
   symbol ``d + (S + e)/h`` costs ``min(its cost, r)``.

During the first pass of a codeword every message costs 0 for every symbol.

Variable node
-------------

A column meets check ``A`` in its lower block row and check ``B`` in its
higher one. With intrinsic costs ``I(x)`` and messages ``MA(x)`` and
``MB(x)``:

#. ``T(x) = sat63(I(x) + MA(x) + MB(x))``. The new decision ``d'`` is the
   symbol with the lowest ``T``, ties to the lower symbol.
#. ``EA(x) = sat63(I(x) + MB(x))`` and ``EB(x) = sat63(I(x) + MA(x))`` are the
   costs toward ``A`` and ``B``.
#. Relative to the new decision, ``RA(x) = min(15, max(0, EA(x) - EA(d')))``.
   A cost below the decision's is clipped to zero, because the state holds no
   negative reliability. The decision can cost more than another symbol here
   since ``T`` also counts the check's own message. ``RB`` likewise.
#. For each symbol ``x != d'`` the deviation toward ``A`` is
   ``(hA * (x + d'), RA(x), pA)``. The column's ``CANDIDATES`` smallest of
   these fifteen by the key ``(r, e)`` are its new deviations for ``A``, and
   the same for ``B``.

Check update
------------

A column's update of one check starts from the newest state of that check
(the base) and replaces the column's old contribution with its new one:

#. ``S' = S + h * dold + h * dnew``. In the first pass the old decision is not
   removed: ``S' = S + h * dnew``.
#. Every deviation of the base whose source is this column's position is
   removed.
#. The remaining deviations and the column's new ones are merged, and the
   ``CANDIDATES`` smallest by ``(r, p, e)`` are kept in order. Keys never tie,
   because a column's own deviations differ in ``e``.
#. In the first pass, the first block column of each block row starts from an
   empty state (``S = 0``, no deviations) in place of the stored one.

The count of checks with a nonzero syndrome changes by
``[S' != 0] - [S != 0]`` at each update.

Schedule
========

Passes
------

A codeword is decoded in passes over block columns 0 to 23. In cycle ``k``
(0 to 47) of block column ``b``, lane 0 takes column ``96b+2k`` and lane 1
column ``96b+2k+1``. Both share the block column's two block rows, and their
checks differ in parity, so the four check updates of a cycle go to four
different banks. A pass takes 1,152 issue cycles.

* Pass 0, the first pass, runs behind the load. It ignores messages, does not
  remove old contributions, and starts every check from an empty state. It can
  pause while it waits for the load.
* After pass 0 the pipeline drains, so pass 1 sees the complete result of
  pass 0. If no syndrome is nonzero then, the codeword is decoded with zero
  iterations.
* Passes 1 to ``max_iterations`` are the iterations. They issue a column pair
  in every cycle without a stall, and iteration ``n+1`` follows iteration
  ``n`` directly.

Early stop and squash
---------------------

After the four updates of every iteration cycle the nonzero-syndrome count is
compared with zero. When it is zero, the columns of that cycle are kept and
every column issued after them is discarded with no check-state or decision
write. The stored decisions then satisfy every check. The frame is reported as
converged with the number of the iteration that stopped it. When iteration
``max_iterations`` ends with a nonzero count, the frame is reported as not
converged with that number.

Message rule and forwarding
---------------------------

The check update of a column always starts from the newest state of its
check, including the update of the column issued one cycle earlier.

The message of a column issued in cycle ``t`` is computed from the state of
its check after the updates of all columns issued up to cycle ``t-6``. It
does not see the updates of the last **D = 5** columns (cycles ``t-5`` to
``t-1``) that met the same check. The model keeps each check's recent
states by issue cycle to apply this rule.

Pipeline
--------

=====  =======================================================================
stage  work
=====  =======================================================================
C0     the sequencer issues the column pair; bank read addresses and, once
       every six cycles, the intrinsic read address are captured
C1     bank data is routed to the four check-update units; the carried state
       takes any result written in this cycle or the one before
C2     message symbols (``S/h``, ``(S+e)/h``); the carried state takes the
       result written in this cycle
C3     message cost vectors and intrinsic cost vector
C4     sums, new decision
C5     relative costs, the new deviations of each column
C6     check update from the base (forwarded result of the previous cycle, or
       the carried state); nonzero-syndrome count
C7     the result is written to its bank and seen by every carried state
=====  =======================================================================

The carried state of each unit is compared with the four results written in
each of C1 to C5 (in C1 also the four written one cycle earlier) and replaced
by the matching one. The read-to-write latency, from the edge that captures a
bank's read address to the edge that captures the write of the same check, is
7 cycles. The requirements allow 9.

The one-cycle loop from a unit's result register through the base selection
of all four units back into the result registers cannot be pipelined, so the
four units sit together in the middle of the die.

Memories
========

Check banks
-----------

Six ``fakeregfile_64x64`` macros (one read port, one write port) hold the
check states. Check ``c`` of block row ``r`` lives in bank ``(r, c mod 2)`` at
address ``c/2``, so 48 of 64 words are used. Bits above ``4+12*CANDIDATES``
are written as zero. The banks are never read in the cycle after a reset as
valid data, because pass 0 starts every check from an empty state.

Intrinsic memories
------------------

Four ``fakeram_256x128`` macros (single port, no write mask) hold the
intrinsic lists and the current decisions. Column ``j`` lives in memory
``j mod 4``, word ``(j/4)/3``, slot ``(j/4) mod 3``; 192 of 256 words are
used. A slot holds 40 bits at ``40s+39:40s``:

========  =========================
bits      field
========  =========================
15:0      symbols a0 to a3 (4 bits each, a0 lowest)
35:16     offsets o0 to o3 (5 bits each)
39:36     current decision
========  =========================

Bits 127:120 are zero.

* Load. Ingress word ``w`` holds columns ``4w`` to ``4w+3``, one for each
  memory, in slot ``w mod 3`` of word ``w/3``. The input stage gathers three
  words and writes all four memories in one cycle, a whole word each, with
  the decision field set to ``a0``. A second staging word lets a write wait for
  a cycle in which pass 0 reads. A group of three ingress words holds exactly
  the twelve columns of six issue cycles, and pass 0 issues those cycles only
  after the group is written.
* Passes. Lane 0 reads memory 0 in cycles ``k = 0 mod 6`` and memory 2 in
  cycles ``k = 1 mod 6``; lane 1 reads memories 1 and 3 likewise. One read
  serves three columns.
* Decisions. A word is written back in the cycle after the check update of
  its last column: memories 0 and 1 in cycles ``k = 5 mod 6`` and memories 2
  and 3 in cycles ``k = 0 mod 6`` (relative to the issue of the word's first
  column), never in a read cycle of the same memory. Pass 0 writes no
  decisions. At a stop, a word with at least one kept column is still written
  at its time, with the new decisions of kept columns and the stored decisions
  of discarded ones. A word with no kept column is not written.
* Read-out. Address ``a`` of all four memories gives columns ``12a`` to
  ``12a+11`` (memory ``m``, slot ``s`` holds column ``12a+4s+m``). The read-out
  starts after the last decision write of the frame and reads addresses 0 to
  167.

Frame budget
============

========================  ==========================================
step                      cycles
========================  ==========================================
load                      576 valid ingress words
pass 0                    1,152 issue cycles behind the load, ending
                          about 1,160 cycles after the first word
drain after pass 0        7
each iteration            1,152
drain after the stop      12
read-out                  at least 168 (126 north words)
========================  ==========================================

With the load at full rate and no stall on the north port, the last north
word leaves 1,338 cycles after the first ingress word for a frame that leaves
after pass 0. For a frame that reaches the cap after iteration ``n``, it
leaves ``1,347 + 1,152 n`` cycles after. For an early stop in cycle ``k``
(0 to 1,151) of iteration ``n``, it leaves ``1,351 + 1,152 (n - 1) + k``
cycles after. A stop in the last cycle of the last allowed iteration ends as
the cap does. The workload run of the testbench measures
``iteration_cycles`` from the decode times of frames with different
iteration counts, and ``frame_cycles`` from the first ingress word to the
last north word.

Clocks and resets
=================

===========  ==========  =====================================================
clock        frequency   domain
===========  ==========  =====================================================
core_clk     1.0625 GHz  everything but the register block (941 ps in the SDC)
fab_clk      400 MHz     register block and the fabric ends of the crossings
===========  ==========  =====================================================

The two clocks are asynchronous. Both run at 100 MHz in scan shift.

* All registers use synchronous resets, because the ASAP7 scan flop has no
  asynchronous reset.
* ``core_rst_n`` passes a two-flop synchronizer in the core domain. With
  ``test_mode`` high the tester drives the synchronized core reset directly.
* ``fab_rst_n`` is the AHB-Lite HRESETn. The system releases it in step with
  ``fab_clk``, so it resets the fabric domain directly and is timed as a
  synchronous input. The first transfer after it is accepted.
* A domain's reset forces all of its clock gates open, so that every
  synchronous reset reaches its flops.

Crossings
---------

Two transfers cross between the domains, each as held data qualified by a
four-phase request and acknowledge. Both are levels and pass two-flop
synchronizers (``nbldpc_sync``). A reset can only lower a request, so it can
end a transfer but never start one. Toggles were not used because a reset
that returns a toggle to zero looks like a new transfer to the other end.

* Configuration, fabric to core: ``max_iterations``. It is sent after every
  write of the configuration register and once after every link reset. The
  core captures it at each frame start.
* Status, core to fabric: the counters, the last frame's result, the idle
  flag and three event flags. The core sends a new snapshot whenever the last
  one has been acknowledged and something changed. Events are collected in the
  core as sticky flags, which are cleared when a snapshot takes them, so
  events on consecutive core cycles are neither lost nor repeated. Several
  events of one kind can share a snapshot, and the counters stay exact.
  Revision ``nbldpc_rev2`` adds the last frame's syndrome weight to the
  snapshot (see Revision 2). Revision ``nbldpc_rev3`` adds nothing to either
  crossing (see Revision 3).

Link reset
----------

A reset of either domain alone must reset both ends of every crossing
together, whatever its width in cycles. Each domain runs its own handshake
with the other (``nbldpc_link_reset``):

#. While its reset is asserted, the domain holds its request low.
#. After its reset ends it waits until its echo is low, so that the tail of an
   earlier handshake has drained.
#. It raises the request and waits until its echo is high. The other domain
   sees the request through two flops, and the echo returns through two more.
#. It lowers the request and waits until its echo is low.

Each domain also drives a held level, which is high from its reset until the
last step ends. A domain holds its ends of the crossings in reset while its
own held level is high and while it sees the other domain's held level high.
Both ends are therefore in reset at the same time for several cycles of each
clock, even for a one-cycle reset pulse. A reset during an earlier handshake
starts a new one. The held level is used rather than the request, because a
reset that cuts a request short can leave its echo in flight, which a later
request would take as its own.

After a link reset the fabric end sends the configuration again. Until that
transfer arrives the core accepts no frame (``dec_idle`` stays low and
arriving frames are dropped as for a busy instance). Event flags are cleared
while the core end is held, so an event is never reported twice. The
counters are reset only by the core reset.

Clock gating
------------

``nbldpc_clock_gate`` wraps the ICGx1 cell. The input stage, the lanes, the
check-update units, the output stage and the register banks have their own
gates, opened by their work, by their domain's reset and, through the test
enable, by ``scan_en``.

Scan
----

Every flop except the first stage of each synchronizer is on a scan chain.
There are eight chains: ``scan_in[6:0]`` to ``scan_out[6:0]`` in the core
domain and ``scan_in[7]`` to ``scan_out[7]`` in the fabric domain. Scan flops
replace the flops after the floorplan, and after a first global placement
they are stitched by location into seven core chains of about 870 flops and
one fabric chain of 99. ``scan_en`` has its own buffer tree. The ASAP7
scan flop has only QN, so a chain inverts at every flop. In shift mode
``scan_en`` is high and ``test_mode`` is high.

Port budgets
============

Port budgets count from the mean clock arrival at the registers, so the
insertion delay of two identical copies cancels across their boundary and the
integrator balances it against other blocks.

The east outputs of one copy drive the west inputs of the next with no wire
between the pins. In one period (941 ps) less the setup uncertainty (30 ps),
the east clock-to-pin time of one copy and the west pin-to-register time of
the next must both fit, with room for the clock mismatch between the copies.
The pair's own ports add a buffer in the band around the pair. The block is
therefore constrained more tightly than the specification on every port that a
buffer or a neighbour shares:

=============  ==============  ===========  ======================================
port           specification   block SDC    reason
=============  ==============  ===========  ======================================
``east_*``     330 ps out      581 ps out   clock-to-pin at most 330 ps
``east_*``     0 ps hold       -60 ps min   holds 60 ps after the mean arrival
``west_*``     330 ps in       390 ps in    60 ps for the neighbour's clock
                                            mismatch or the pair's port buffer
``west_*``     0 ps hold       0 ps min
``dec_*``      420 ps          480 ps       60 ps for the pair's port buffer
``ahb_*``      1.25 ns         1.32 ns      70 ps for the pair's port buffer
=============  ==============  ===========  ======================================

Between two copies, a path from one copy's east register to the next copy's
west register then has at most ``330 + (941 - 30 - 390) = 851 ps``, which
leaves 60 ps of the 911 ps for skew and variation between the copies.

Sizing
======

Trial synthesis of the whole RTL at the slow corner (LVT and RVT, 941 ps)
counted the cells at each accepted ``CANDIDATES``:

==========  ======  ====================================
CANDIDATES  cells   note
==========  ======  ====================================
3           35,652
4           39,498  planned
5           44,678  chosen; state word exactly 64 bits
==========  ======  ====================================

Scan, kept registers, taps and timing repair add about 10%, so 5 comes
nearest the planned 48,000 cells. The flow's synthesis with registers kept
gives 45,302 cells, and placement 49,582 (taps and macros aside). Each lane
is about 9,300 cells, each check-update unit about 1,460 and the router about
9,500.

Floorplan
=========

The outline is derived from the netlist: standard cells at the area of their
scan twins (6,502 um2) plus the ten macros (7,022 um2), at 54% starting
utilization. The core must be at least as tall as an upright memory (84 um)
with its halo and a band of rows above it, so it is 89.4 um tall, and the
area then sets its width to 280.2 um, rounded up to 281.2 um so that the die
is a whole number of 0.192 um pin steps wide. With the 1.08 um margin the die
is 283.4 x 91.5 um (25,939 um2), an aspect of 3.1:1 rather than the
specification's 4:1 (finding I1 of the design review). The numbers are
recomputed by query at every run. Runs r10 and r11 give the two other
outlines: all macros turned (4:1 at 54%) leaves 1,036 memory pins without
access, and 4:1 with upright memories (366 x 91.5 um, 41.7%) costs 6 to 7%
more wire and 13 to 23 ps of slack on global routes.

* Macros. No macro is turned, because the memories' M4 pins are reached only
  along M4 tracks. Intrinsic memories 0 and 2 stand side by side at the west
  end and memories 3 and 1 at the east end, the full height of the core, each
  mirrored so that its pin edge faces the middle (MY at the west, R0 at the
  east). The banks of block rows 0 and 1 (even) stand in a group at mid-width
  of the north edge and those of block rows 1 (odd) and 2 at mid-width of the
  south edge. Two macros whose pins face the same way keep a 20 um channel of
  rows between them, and two that stand back to back keep one halo.
* Logic. Lane 0 is meant to sit between the west memories and the middle, lane 1 between
  the middle and the east memories, and the router and the four check-update
  units between the north and south banks, so the forwarding loop stays
  short.
* Port columns. A column of rows 3.78 um wide runs between each short edge
  and its outer memory. It holds the west and east port buffers, fixed at
  their pins, so a west pin presents one buffer input and a few microns of
  wire (at most 1.17 fF in the slow view). The column is wide enough for an M9
  strap of each net to cross its rails.
* Keep-outs. Rows are cut 2.16 um around every macro, and a band of 3 um of
  rows runs above the memories. Every macro moves by up to 0.68 um along its
  row so that its pin edge lies midway between two M9 straps.
* Pins. ``west_`` and ``east_`` pins alternate between M4 and M6 at the same
  offsets and in the same order on both short edges. ``dec_`` pins are at
  mid-width of the north edge on M5 and M7, between the north banks. The
  clocks are at the centre of the south edge on M7, the core's control and
  scan pins to their west and the AHB-Lite pins to their east. The pin pitch
  is 0.192 um.
* Power grid. Signals use M1 to M7. The grid uses M8 straps of each net
  every 5.4 um (0.4 um wide, each on a rail of its own net) and M9 straps of
  each net every 2.7 um (1.0 um wide), and reaches the cell rails and the
  macros' M4 rails through stacked vias. It runs to the die edges, so that
  abutted copies join. The banks draw about 6.9 mW each at the workload
  through short rails, which is why M9 is that dense. Halving the M9 pitch
  from 5.4 to 2.7 um took the drop at a bank from 4.4% to 2.8% with the
  same feed points (run r06).
* Macro hookup. Every macro rail reaches M9 through stacks of its own. Over a
  macro, an M8 strap that would lie along a rail of the other net, or whose
  edge would come close to a rail of its own, runs along the nearest rail of
  its own net instead, joined to the rest of the strap in the halo. A rail under a
  strap of its own net is tied up to M8. The straps keep crossing the banks,
  which draw their current sideways through them (run r12).

1.2 GHz grade
=============

The grade ``nbldpc_g1200`` (release 1.1) is the released block with
``core_clk`` at 833 ps. It has the same logic, RTL, pins, pin order and
outline. ``make grade-gds`` makes it by a timing ECO on the released routed
database, and ``signoff/nbldpc_g1200.toml`` signs it off with the block's
limits and a ``[frozen]`` check against the released layout. The ECO swaps
the threshold of cells on the failing paths, which moves no cell and no
wire, and then repairs hold (run r15). It times on the parasitics of the
block's sign-off rather than on the flow's own extraction (see the
verification notes, section Known weaknesses). The port budgets stay the
same in picoseconds, so the grade's ports leave 108 ps less inside the block
(integration notes, section Port budgets).

Revision 2
==========

Revision ``nbldpc_rev2`` (release 1.2) reports the last frame's syndrome
weight in ``LAST[24:16]`` and reads 0x02 in ``ID[15:8]``. The ports, the
schedule, the throughput, the latency and every other register stay as in
release 1.0. The revision is made as a functional ECO on release 1.0's routed
database (``make rev-gds``), timed on the parasitics of the block's
sign-off. The released RTL and testbench stay as they are, and the change to
each is a patch under ``eco/nbldpc_rev2/`` that make applies to copies under
``build/nbldpc_rev2/``. The same ECO places 528 spare cells for later
metal-only changes and narrows the M9 straps to the technology LEF's
spacing. ``signoff/nbldpc_rev2.toml`` signs it off with the block's limits
unchanged and a ``[frozen]`` check against the released layout. The
1.2 GHz grade ``nbldpc_g1200`` keeps release 1.1's function, so its
``LAST[24:16]`` reads 0 and its ``ID[15:8]`` reads 0x01. The fields and their
reset values are in the interface specification (section Revision 2).

Syndrome weight
---------------

The figure is the sequencer's nonzero-syndrome count (``count``), the one
that the early stop compares with zero. When the frame ends it is the number
of checks that the stored decisions leave unsatisfied:

* At an early stop the count has just reached zero, and it stays there
  because the discarded columns make no check update. The discarded columns
  keep their stored decisions, so 0 is the weight of the decisions that the
  read-out reads.
* At the iteration cap the drain counts the updates of every column of the
  last pass, so the figure is the count at the end of that pass.
* With ``max_iterations`` 0 the read-out follows the drain after pass 0. Pass
  0 sees no messages, so each column's new decision is its initial one, and
  the figure is the count of the initial decisions.

The link's capture register (``weight`` in ``nbldpc_link``) takes the count
together with the iterations and the result of the frame, in the cycle after
the frame ends:

#. Cycle T-1: the last north word of the frame is taken.
#. Cycle T: the output stage reports the end of the read-out
   (``readout_done``), and the sequencer's next state is idle.
#. Cycle T+1: the frame's done event is high. The link counts the frame and
   loads the iterations, the result and the count at the edge that ends this
   cycle. ``dec_idle`` is a register and rises in this cycle.
#. Cycle T+2: the earliest start of the next frame. The ingress judges a
   ``west_sof`` by ``dec_idle`` of the cycle before, so the next frame can
   start no earlier than this cycle, and its start clears the count at the
   edge that ends it.

No update is counted between the end of the drain and the next frame start,
because the pipeline is empty or, after a stop, the discarded columns that
still reach C7 are not counted. The count is therefore still the frame's in
cycle T+1. A start in T+1 would clear the count at the same edge at which the
link loads it, which would still take the frame's figure.

The model gives the weight of every bench case (``make cases-rev2``). The
four cases that do not converge have 24 (``fail``), 2 (``cap2``), 66
(``zero_iter``) and 266 (``zero_llr``, which sets ``LAST[24]``), and every
other case has 0.

Status crossing
---------------

The nine bits are held data of the status crossing. They pass the same three
registers as the iterations and the result:

=====================================  =========  =====================================  ============
register                               clock      loads                                  reset
=====================================  =========  =====================================  ============
``u_link.weight``                      core_clk   the count, when the frame's done       core reset
                                                  event is counted
``u_link.cross_status_last_weight``    core_clk   ``weight``, with every other field     none
                                                  when a snapshot is sent
``u_ahb.last_weight``                  fab_clk    the held snapshot, after the           fabric reset
                                                  synchronized request rises
=====================================  =========  =====================================  ============

The change therefore adds 27 flops: nine capture flops and nine on each side
of the crossing. The register block's flops sit behind the snapshot clock
gate with the other snapshot fields. Each group of nine joins the scan chain
of the same stage's iteration flops, right behind the first of them whose QN
drives the next scan input directly, so that no buffer of the chain is left
without a load. The snapshot and register block groups follow iteration bit
0 of their stage. The capture group follows ``u_link.iterations[1]``,
because the QN of ``u_link.iterations[0]`` drives no scan input directly.
The fabric chain grows by nine flops, to 108.

The three fields of ``LAST`` stay together because the capture register
loads them at one edge and the snapshot register loads them at one edge. A
snapshot sent in cycle T+1 still takes the previous frame's fields, and the
done flag raised in that cycle makes the link send the next snapshot, with
the new frame's fields, as soon as the first is acknowledged. This is the
usual case at the end of a frame, because ``dec_idle`` rises in T+1 and
changes the snapshot's idle field, so a snapshot leaves in T+1 whenever no
transfer is pending. The snapshot register has no reset and holds through a
link reset, so a capture in progress at the fabric end takes either the
whole old snapshot or none.

``constraints/crossings.sdc`` bounds every path between the two clocks to one
core period (941 ps) without clock latency and drops hold on them. These are
clock-to-clock constraints, so they cover the nine new bits with no new
exception. The sign-off's crossing check treats the snapshot as the
``qualified`` scheme (held data captured only after the synchronized
request), and the revision's configuration declares the new snapshot
register under that scheme.

Layout
------

The ECO starts from release 1.0's routed database, timed on the parasitics
of the block's sign-off. The new flops take the names that synthesis of the
patched RTL gives its registers, and every other cell of the change is
named ``eco_*``. Each new cell starts on the spot of the released cell whose logic
it joins (for a new register, the flop of iteration bit 0 in the same stage)
and is legalized to the nearest free site, with every released cell locked.
Each new flop takes the clock leaf net and the scan enable of its sibling,
so the clock tree keeps its cells. Only the nets whose pins change are routed
again.

==============================  ===========================================
item                            result (run r18)
==============================  ===========================================
cells of the change             108: 27 SDFHx1 flops and 81 gates
released cells moved            0
hold repair cells, resized      0, 0
nets routed again               41
==============================  ===========================================

Spare cells
-----------

The ECO also adds spare cells for later changes, in 44 groups on an 11 by 4
grid over the core. A grid point that falls on a macro or a blockage moves
to the nearest row outside it, which twelve of the points do. Each group
holds twelve cells:

* two INVx1, a BUFx2, two NAND2xp5 and two NOR2xp33,
* an AOI21xp5, an OAI21xp5 and an AO22x1, which stands in for a multiplexer
  with one of the inverters on its select, because the library has none,
* an SDFHx1 and the group's own TIELOx1.

Every input, the flop's clock and scan pins included, is tied low through
the group's tie cell, every output is left open, and the cells are kept
from repair and resizing. The spare flops therefore belong to no scan chain
and to no clock. The scan shift check skips them by name (``spare_*``), and
the revision's sign-off configuration lists them among the exceptions of its
``frozen`` check, which counts them as registers added to the clock tree.

.. figure:: layout_rev2.png

   Revision 2's cells, drawn from the final DEF by ``make rev-layout-image``
   (cell outlines only, no wires): the 44 spare groups in red on their 11 by
   4 grid, the ECO's 81 gates and 27 new flops in blue, in two clusters
   beside the released cells whose logic they join, and the ten memories in
   grey.

==============================  ===========================================
item                            result (run r18)
==============================  ===========================================
cells                           528 in 44 groups
share of the logic cells        0.98% of 53,747
farthest logic cell             17.53 um from a group
area                            47.47 um2
leakage at TT                   about 37 nW
==============================  ===========================================

Power grid
----------

The released M9 straps are 1.0 um wide on a step of 1.35 um between the two
nets, which leaves 0.35 um between a VDD and a VSS strap. The technology
LEF asks 1.0 um beside a strap of that width, and the router's check of the
released layout reports 207 markers of this spacing. Releases 1.0 and 1.1
keep them.

The revision narrows all 208 M9 straps from 1.0 to 0.85 um about their
centres. The gap between the nets becomes 0.5 um, which is the LEF's
spacing for straps of that width. The 624 M9 pin shapes along the straps
and at the north and south edges narrow with them at the same centres, so
the abstract shows the drawn width. The M8 straps and their pins at the
west and east edges stay as released. No signal wire reaches M8 or M9, so
the change is made in place, after the ECO's routing. The V8 arrays are
fitted to the narrower straps, 28,318 of them in all:

* 3,432 arrays of the mesh go from 3 x 9 to 3 x 7 cuts,
* 703 rail stacks at the edge of a strap go from two cuts to one,
* the other 24,183 keep their cuts with a narrower M9 enclosure.

After the change the router's check of the whole die finds no marker on
M8, V8 or M9, and the static drop stays within the limit at the sign-off
(run r18).

The sign-off's DRC deck has its own rule for this spacing (M9.S.8), which
asks 1.0 um whatever the width. It flags the 0.35 um gaps of releases 1.0
and 1.1 and the 0.5 um gaps of the revision alike, and the sign-off counts
these markers among the stock ones, which it does not judge. Its routing
check leaves the spacing between the two supplies to the DRC.

Revision 3
==========

Revision ``nbldpc_rev3`` (release 1.3) adds a near-miss interrupt to
revision 2. A frame that ends not converged with a syndrome weight from 1 to
a threshold sets ``IRQ_STATUS[3]``, so that firmware can decode the same
read again with a higher cap instead of ordering another read retry. The
threshold is ``CONFIG[19:16]``, the enable is ``IRQ_ENABLE[3]``, and
``ID[15:8]`` reads 0x03. The schedule, the throughput, the latency, the
ports and every other register stay as in revision 2. The fields, their
outcomes at collisions and resets, and the timing against the frame done
event are in the interface specification (section Revision 3).

The change lies wholly in the register block (``nbldpc_ahb``). The RTL and
the testbench change by patches under ``eco/nbldpc_rev3/``, which make
applies to copies after revision 2's. The threshold stays in the register
block, and the configuration crossing still carries only ``max_iterations``,
which every write of ``CONFIG`` sends as before. The status crossing is
unchanged.

Near-miss event
---------------

The event is judged in the capture cycle of a status snapshot
(``status_capture``), from the held snapshot that ``irq_status`` and the
snapshot registers load at the end of that cycle. It needs all of these:

* the snapshot's frame done flag (``cross_status_events[0]``),
* the frame not converged (``cross_status_last_converged`` = 0),
* a weight (``cross_status_last_weight``) with ``weight[8:4]`` = 0,
  ``weight[3:0]`` nonzero, and ``weight[3:0]`` at most the threshold in a
  4-bit comparison.

The term ``weight[8:4]`` = 0 keeps out every weight of 16 or more, also one
whose low four bits are within the threshold (24, 66 and 266 among the bench
cases, with 8, 2 and 10 there). With a threshold of 0 the nonzero term and
the comparison cannot both hold, so the reset value keeps revision 2's
behaviour. A converged frame always has
weight 0 (see Revision 2), so the result term and the nonzero term each
exclude it on their own, and both are kept so that the logic reads as the
rule.

``irq`` adds the term of the status bit and its enable to the released OR.
Only bit 8 of the ``ID`` read term changes (0x02 to 0x03).

The judgment uses the snapshot's own fields, not the register block's copies
of them, so the bit is set at the same edge as ``IRQ_STATUS[0]`` and as
``LAST``. A snapshot carries a done flag only together with that frame's
fields, because the flag and the fields load at one edge in the core (see
Revision 2). The sequencer raises the not-converged event at the same edge
as the done event for every frame whose result is not converged
(``frame_done & ~result_converged``), ``max_iterations`` 0 included, so the
snapshot also carries the not-converged flag, and bits 0, 1 and 3 of
``IRQ_STATUS`` rise at one edge. Frame done events are at least a read-out
of 126 words apart, much more than a status round trip, so a snapshot never
carries the done events of two frames while the link runs.

The change adds six flops, all reset by the fabric reset alone. The scan
flop has no reset pin, so the reset and the hold are terms of each flop's D
logic, as in the released register block:

* In the RTL, the threshold and the enable sit behind the control clock
  gate (``u_control_gate``) with ``CONFIG[4:0]`` and ``IRQ_ENABLE[2:0]``. The
  gate opens for the fabric reset and for a write of either register, so
  each flop takes 0 in the fabric reset, else its bus bit on a write of its
  own register, else its own value. In the layout their five spare flops
  hang on leaves of the ``fab_clk`` tree instead (see Metal-only ECO). Their
  D logic has the reset and hold terms in any case, so each flop takes the
  same value at every edge as behind the gate, and the equivalence check
  proves the netlist against the RTL.
* The status bit is on the clock of ``irq_status``. It takes 0 in the fabric
  reset and else ``event | (status & ~clear)``, where the clear is a write
  of ``IRQ_STATUS`` with bit 3 set, so an event wins over a clearing write
  in the same cycle as for bits 0 to 2.

The judgment adds paths from the held snapshot registers to the new status
flop. They are clock-to-clock paths under the bound of
``constraints/crossings.sdc``, as the paths into ``irq_status`` are, and need
no new exception. The status flop takes held data of the snapshot
(``cross_status_events[0]``, ``cross_status_last_converged`` and
``cross_status_last_weight``), selected by ``status_capture``. The sign-off
configuration declares the ``qualified`` scheme on the registers that send
held data, so the flop falls under the entries that already cover these
three, ``u_link.cross_status_last_weight`` among them as in revision 2, and
needs no entry of its own.

Metal-only ECO
--------------

The revision is made as a metal-only ECO on revision 2's released routed
database, using only the spare cells that revision 2 placed (see Revision 2,
Spare cells). No cell is added, removed, moved or resized, and only wires and
vias change. The change's gates and its six flops are spare cells of the
groups nearest to the logic that each joins. Their input ties are cut where
they are connected. Of the released nets only those that the change alters
are driven anew (the read terms into ``ahb_hrdata``, the ``irq`` logic and
the ``ID`` bit), and only the nets that the change touches are routed again.
Each spare flop is clocked from the ``fab_clk`` leaf whose buffer stands
nearest it, the status flop from one of the leaves of ``IRQ_STATUS[2:0]``,
and is stitched into the fabric scan chain in metal, which grows from 108 to
114 flops. The control clock gate cannot serve the threshold and the enable.
Its output drives ``CONFIG[4:0]`` and ``IRQ_ENABLE[2:0]`` within 2 um of it,
and the nearest five spare flops stand 4 to 54 um away. Wired to the gate
directly, they saw 90.2 ps of clock slew at TT against the limit of 60 ps.
Behind spare buffers (BUFx2, far weaker than the tree's BUFx12f), they were
clocked 103.1 ps after the earliest register of the ``fab_clk`` tree at SS,
against the skew limit of 80 ps (run r21's two layouts). Any hold repair
uses spare buffers and inverters only. A long new wire that breaks an antenna rule is mended by
a change of layer, since no diode can be added.

The change connects 63 of revision 2's spare cells and routes only the 114
changed nets, and every other wire stays as released (run r22).

.. figure:: layout_rev3.png

   Revision 3's spares, drawn from the final DEF by ``make rev3-layout-image``
   (cell outlines only): the 63 spare cells that the change uses in blue, the
   465 left in red (tie cells included), and the memories in grey.

The six flops keep their spare names (``spare_<column>_<row>_SDFHx1_0``),
because renaming a cell is not a metal-only change. Revision 2's scan shift
check skips every ``spare_*`` flop by name. The revision's scan flush takes
exactly the six used flops out of that exception, so they are checked on
the fabric chain, and the other 38 spare flops stay skipped.

Strip derivative
================

The strip derivative ``nbldpc_strip`` has revision 3's function and
registers (interface specification, section Strip derivative). It is laid
out from its RTL as a strip of about 4:1, and for that each intrinsic memory
is made of two half-width macros (``fakeram_256x64``, half the word width
and half the height of the block's macro). The check banks are the block's six
``fakeregfile_64x64`` macros. The derivative therefore departs on purpose
from the memories of the requirements (fourteen macros, no 256x128), and
the released block stays the design that meets them.

Memory organization
-------------------

Each of the four intrinsic memories (``nbldpc_intrinsic_ram``) is two
``fakeram_256x64`` macros of 16.72 x 42.0 um. Both take the same clock,
enable, write enable and address, so they are read and written together at
one address. ``u_macro_lo`` holds bits 63:0 of the 128-bit word and
``u_macro_hi`` bits 127:64. The word's contents, its three column slots and
every read and write cycle are those of the block (section Intrinsic
memories).

Neither macro has a write mask, so both halves take every write of a word.
The block's full-width macro has none either, so the design already writes
whole words only (a load writes a whole word, and a decision write-back
writes the stored decisions of discarded columns again), and the split needs
no new write.

A column slot holds 40 bits at ``40s+39:40s``. Slot 0 (bits 39:0) lies in
``u_macro_lo`` and slot 2 (bits 119:80) in ``u_macro_hi``, but slot 1 (bits
79:40) spans the split:

==========  ==============  ====================================
word bits   macro           field of slot 1
==========  ==============  ====================================
55:40       ``u_macro_lo``  symbols a0 to a3
63:56       ``u_macro_lo``  offset o0 and bits 2:0 of o1
75:64       ``u_macro_hi``  bits 4:3 of o1, offsets o2 and o3
79:76       ``u_macro_hi``  current decision
==========  ==============  ====================================

A word, and slot 1 in particular, is therefore only meaningful when both
halves are read in the same cycle. The wrapper guarantees this, because the
halves share every control and address pin and the design has no path that
reads or writes one half alone. Bits 127:120 of ``u_macro_hi`` stay zero, as
in the block.

The fourteen macros take the area of the ten. The eight half-width macros
cover 8 x 16.72 x 42.0 = 5,617.92 um2, as the four full-width ones did
(4 x 16.72 x 84.0 = 5,617.92 um2), and with the six banks (6 x 8.36 x 28.0 =
1,404.48 um2) the macros still take 7,022 um2 of the outline's derivation.

The requirements give no estimate for the half-width macro. The drop
analysis therefore counts each of the eight at 2.0 mW, the full-width
macro's estimate, as an upper bound on that basis, so the intrinsic memories
count 16.0 mW in the strip against 8.0 mW in the block. The banks count
1.0 mW each. These are the specification's fixed counts for every macro, not
the workload's activity. Note that the kit's Liberty view is no bound for
them: at the workload the sign-off's power analysis gives each half-width
macro 3.0 mW (24.2 mW for the eight, run r25), as it gives each full-width
one of the block 3.0 mW, against the 2.0 mW estimate. The drop figures rest
on the estimates, as for the block (verification notes, section Strip
derivative).

The kit's Liberty views of the two macros (``fakeram_256x64.lib`` and
``fakeram_256x128.lib`` of the ASAP7 platform) differ only in the word
width (64 against 128 bits of ``rd_out`` and ``wd_in``) and the area
(687.971 against 1,375.941). Every other figure is the same in both:

* the clock pin's internal energy, 1.345 pJ at each rising and each falling
  edge at both input slews (the library's units are 1 V and 1 pF), and its
  capacitance of 0.025 pF,
* 0.013 pJ at each edge of every ``ce_in``, ``we_in``, ``addr_in`` and
  ``wd_in`` pin,
* a leakage of 128.9 uW, and every timing arc.

Each half-width macro thus carries the full macro's clock energy and
leakage. The macros' clock pins take ``core_clk`` in every cycle, as in the
block, so the clock pin alone takes 2 x 1.345 pJ x 1.0625 GHz = 2.86 mW of
each macro, and the eight halves take about twice the clock power and twice
the leakage of the four full-width macros. The energy of the write data
stays as it was, because the 128 ``wd_in`` pins of a memory are split
between its halves, while the enable, write enable and address pins are
doubled. These figures rest on the typical-only views and are estimates.

Floorplan
---------

The outline comes from the netlist as for the block: standard cells at the
area of their scan twins (6,543 um2 in run r25) plus the fourteen macros
(7,022 um2) at 54% give 25,121 um2. The height follows from a 4:1 core,
79.25 um, rounded up to 294 rows (79.38 um). The width follows from the area,
316.46 um, rounded up until the die is a whole number of 0.192 um pin steps
wide, 317.52 um. The core is therefore 25,205 um2 and the utilization at the
floorplan 53.8%. With the 1.08 um margin the die is 319.68 x 81.54 um
(26,067 um2, 3.92:1). The numbers are recomputed by query at every run.
Coordinates below are in the die's frame.

A half-width macro is 42 um tall, so one on each long edge at the same x
would need 84 um and a halo between them, more than the core's 79.38 um.
Every half-width macro therefore has an x of its own, while a bank (28 um)
can share its x with a bank on the other edge. No macro is flipped about x,
and every low half stands on the north edge, every high half on the south
edge. The macros stand as follows, from west to east (R0 has the pins on
the west edge, MY on the east edge; bank k holds block row k/2 at parity
k mod 2, as in section Check banks):

===========================  ======  ======  ================  ============
instance                     edge    orient  x (um)            reason
===========================  ======  ======  ================  ============
``u_intrinsic0.u_macro_lo``  north   MY      6.68 to 23.40     lane 0
``u_intrinsic0.u_macro_hi``  south   R0      43.63 to 60.35    lane 0
``u_intrinsic2.u_macro_hi``  south   MY      62.02 to 78.74    lane 0
``u_intrinsic2.u_macro_lo``  north   R0      98.98 to 115.70   lane 0
``u_check_bank0.u_macro``    north   R0      136.80 to 145.16  check update
``u_check_bank1.u_macro``    north   R0      165.07 to 173.43  check update
``u_check_bank2.u_macro``    north   MY      175.60 to 183.96  check update
``u_check_bank3.u_macro``    south   R0      136.80 to 145.16  check update
``u_check_bank4.u_macro``    south   R0      165.07 to 173.43  check update
``u_check_bank5.u_macro``    south   MY      175.60 to 183.96  check update
``u_intrinsic3.u_macro_lo``  north   MY      203.72 to 220.44  lane 1
``u_intrinsic3.u_macro_hi``  south   R0      240.67 to 257.39  lane 1
``u_intrinsic1.u_macro_hi``  south   MY      259.06 to 275.78  lane 1
``u_intrinsic1.u_macro_lo``  north   R0      296.02 to 312.74  lane 1
===========================  ======  ======  ================  ============

The floorplan script places each sequence from its port column inward at
the nominal gaps (a 20 um pin channel where a pin edge lies between two
macros, one 2.16 um halo where two backs meet), and then moves every macro
by up to 0.68 um along its edge so that its pin edge lies midway between two
M9 straps, which is why the positions above differ from the nominal ones by
that much. The two backs of an end stand 1.67 um apart after that move; the
rows are cut around both, so none lies between them.

* Data flow. Lane 0 reads memories 0 and 2 and lane 1 memories 1 and 3, so
  each lane's four half-width macros stand at its end of the strip, as the
  block's memories do. The two halves of one memory face each other across a
  single 20 um pin channel, one on each long edge, so a 128-bit read leaves
  both halves within about 55 um and its 64-bit halves meet in the channel
  between them. A north half's pins lie between 38.5 and 80.1 um and a
  south half's between 1.2 and 42.8 um, so they share only 4.3 um of the
  channel's height. The two memories of an end stand back
  to back on the south edge, one halo apart. The input stage writes all
  eight macros from the west pins through its staging words, as in the
  block.
* Check-state traffic. The router and the four check-update units are
  placed in the middle of the strip, from the inner halo of intrinsic 2's
  low half to that of intrinsic 3's (x 118 to 202 um, full height, about
  4,500 um2 of rows with the banks and their halos taken out), since the 19 um of
  rows between the two bank groups hold only about 900 um2. Their registers
  lie at a median x of 152 um (router) and 192 um (check update) in run r25.
  The read-out leaves at mid-width of the north edge. Every wire across the
  middle passes the rows between the bank groups or crosses a bank on M5 to
  M7, because the macros block M1 to M4. The global route's crowded edges
  lie there (run r24). No region or fence holds any of this logic; the
  placement is judged by the setup slack of the sign-off.
* Forwarded bus. The ``west_`` and ``east_`` pins stand at mid-height of the
  81.5 um short edges, 68 of them at the 0.192 um pin pitch (13 um), on M4
  and M6. Each forwarded bit crosses the 320 um of the long side in its
  cycle: 521 ps from the west pin to the forwarding register (941 ps less
  30 ps of uncertainty and the 390 ps input budget) and 330 ps from the
  register to the east pin. No placement rule holds the forwarding
  registers; only the two budgets are judged. In run r25 their median x is
  240 um.
* Port columns. A column of rows 3.78 um wide runs between each short edge
  and its outer macro for the port buffers, as in the block.
* Pins. Pin sides, order, layers and pitch are the block's (section
  Floorplan). Each group is centred as in the block: the ``west_`` and
  ``east_`` groups on mid-height of their edges (40.77 um), the ``dec_``
  group on mid-width of the north edge (153.2 to 166.5 um, reaching
  1.4 um over bank 1, which it crosses on M5 and M7), and the clocks on
  mid-width of the south edge.
* Keep-outs. Rows are cut 2.16 um around every macro. The block's band of
  3 um of rows above the memories only sets a least core height (47.2 um
  here), which the 79.38 um core exceeds, so it does not bind.
* Spare cells. Unlike the block, the strip has spare cells from the start:
  456 cells in 38 groups on a 13 by 3 grid (revision 2's kinds, about 0.8%
  of the cells), placed after global placement with their inputs tied, so
  every logic cell has a spare of each kind within 18.4 um (run r25). The 38
  spare flops stay off the scan chains, and the fabric chain holds 114
  flops, as in revision 3.

Power grid
----------

The grid is the block's (section Floorplan) with three changes:

* The grid over the macro pins names the strip's masters, so every M4 rail
  of a half-width macro gets its stack from the M9 straps above it, as the
  block's full-width ones do (110 rail shapes a half-width macro, 55 a net,
  880 in all).

* The M9 straps are 0.85 um wide, the width that revision 2 mended them to.
  At the block's 1.0 um on the 1.35 um step, straps of the two nets stand
  0.35 um apart, where the technology LEF asks 1.0 um beside a strap of that
  width. The strip's own variable ``STRIP_M9_WIDTH`` sets it from the start.
* Over a north macro whose pins face east, an M8 strap that runs along a
  macro rail ends in the halo, and the via up to M9 at its end overhangs it
  by 0.24 um, 38 nm above the M8 pad of the next stack from the rails. The
  grid fills every gap under the LEF's 40 nm M8 spacing between two M8
  shapes of one net (seven in all, beside ``u_intrinsic0.u_macro_lo`` and
  ``u_intrinsic3.u_macro_lo``), so the router reports no marker on M8.
* At a macro's pin side, the joint of a moved M8 strap reaches 78 to 102 nm
  beyond the strap, and the deck holds a side of 60 to 120 nm at 60 or 80 nm
  from any other M8. The stack of the other net under the next M9 strap
  stands 52 nm from it, so every stack of the other net whose M8 pad comes
  within 80 nm of a joint is taken out (75 in all). Each of those rails
  keeps the stacks under its other straps.

Two macro backs never meet across the long edges. The grid moves each M8
strap that crosses a macro onto a rail of its own net, across the macro and
both halos, so a north and a south macro one halo apart would want one
strap at two heights. A wider gap would leave short rails between the halos
that reach no strap.

The M9 straps start 1.35 um from the die's west edge, as in the block, so
the last one of a copy stands 1.08 um from its east edge and 2.43 um from
the first strap of the next copy. The deck's M9 spacing rule that asks
1.0 um beside any strap (M9.S.8) is one that stock blocks break too, so the
sign-off does not judge it (verification notes, revision 2's grid).

The drop analysis counts the macros as above and feeds the straps from the
chip's bump array: 16 um pads at a 25 um pitch in both directions, VDD and
VSS in a checkerboard, the rows centred on the die's height and the first
column half a pitch in from the west edge. A pad feeds every M9 strap of
its net under it at four points, 2 and 6 um either side of its centre
(``scripts/bump_sources.py``, 468 VDD and 440 VSS points on the strip).
