========
Releases
========

Every release of ``nbldpc`` is a commit on which ``make signoff``, run on a
clean checkout, rebuilt each design and its pair from RTL (the derived
designs by their ECOs on the rebuilt databases), and then each level was
judged again with the release bars (``signoff run --release``). A later
release leaves every earlier design as released, and
``make check-released-stamps`` holds the stages of each one to the input
stamps of its release. Slack, power and drop rest on the SRAMs'
typical-only views and are estimates.

Release 1.3
===========

Release 1.3 is commit ``9cdd0a0``: releases 1.0, 1.1 and 1.2 unchanged, and
beside them revision 3 ``nbldpc_rev3`` with its pair, and revision 2's
weight frames. On a clean checkout of it ``make signoff`` gave 62 passed,
0 failed in 2 hours 32 minutes (run r23):

======================  ====================================  ====================================
level                   ``make signoff``                      ``signoff run --release``
======================  ====================================  ====================================
``nbldpc``              SIGNOFF PASS, 29 checks, recorded     SIGNOFF PASS
                        figures matched
``nbldpc_pair``         SIGNOFF OPEN, 29 checks passed,       SIGNOFF FAIL, 29 checks passed,
                        slack open on two ``tool:`` rows      slack failed on the two open
                                                              ``tool:`` rows
``nbldpc_g1200``        SIGNOFF PASS, 30 checks with          SIGNOFF PASS
                        ``frozen``, recorded figures matched
``nbldpc_g1200_pair``   SIGNOFF OPEN, 29 checks passed,       SIGNOFF FAIL, 29 checks passed,
                        slack open on two ``tool:`` rows      slack failed on the two open
                                                              ``tool:`` rows
``nbldpc_rev2``         SIGNOFF PASS, 30 checks with          SIGNOFF PASS
                        ``frozen``, recorded figures matched
``nbldpc_rev2_pair``    SIGNOFF OPEN, 29 checks passed,       SIGNOFF FAIL, 29 checks passed,
                        slack open on two ``tool:`` rows      slack failed on the two open
                                                              ``tool:`` rows
``nbldpc_rev3``         SIGNOFF PASS, 30 checks with          SIGNOFF PASS
                        ``frozen``, recorded figures matched
``nbldpc_rev3_pair``    SIGNOFF OPEN, 29 checks passed,       SIGNOFF FAIL, 29 checks passed,
                        slack open on two ``tool:`` rows      slack failed on the two open
                                                              ``tool:`` rows
======================  ====================================  ====================================

Revision 3's figures are those of run r22 (+45.6 ps setup at SS, +6.8 ps
hold at FF, 84.99 mW, DRC clean on three draws). Its clock report, scan
flush at 114 flops in the fabric chain, reset simulation, spare check and
exit checks passed again in this run. The released-stamp check passed under
all four designs' makes, so building the revisions left every released
stage of 1.0, 1.1 and 1.2 with its released inputs.

A first clean checkout, of ``5d5add8``, failed revision 3's sign-off on
design, bench, size, equiv and rtl, because the patched copies and their
synthesis, which the sign-off reads and the ECO does not, were not made by
``make signoff``. ``92955eb`` makes them, and ``9cdd0a0`` adds revision 3's
five stages to the released-stamp record. The ``--release`` runs judged the
databases that ``make signoff`` built on the release commit's checkout. All
``tool:`` rows were tried again with the installed sign-off command
(``signoff 1.6d``) and gave the same figures.

Revision 2's weight frames (run r20): revision 2 as released passes all 26
in RTL and on its routed netlist, so they found no fault of release 1.2.
They were shown to fail on six hand-made faults that the released runs
miss.

``make handoff`` writes the four hand-off sets, each from its design's
signed-off database and sign-off parasitics, into ``build/nbldpc/handoff/``,
``build/nbldpc_g1200/handoff/``, ``build/nbldpc_rev2/handoff/`` and
``build/nbldpc_rev3/handoff/``, each with the twelve files listed under
Release 1.1. Their LEF and Liberty files, built again by this run, are byte
for byte those committed in ``views/``.

Order ``nbldpc_rev3`` where the firmware uses the near-miss interrupt.
``ID[15:8]`` reads 0x03, and the threshold's reset value of 0 keeps revision
2's behaviour. It has revision 2's cell name, pins, pin order and outline.
Its masks differ from revision 2's on M1 to M7 and V1 to V6, and its base
layers and V7 to M9 are revision 2's. The integration notes (section
Revision 3) say which set to order.

Open items, from ``signoff/pending``:

* the ``tool:`` rows of the four pairs, all from the rule that counts a
  pair's port budgets from its clock port: the block's pair -163 ps on 218
  of 286 outputs at SS and 118 of 188 hold endpoints by up to 215 ps, the
  grade's pair -251 ps at SS and -73 ps at TT with 117 or 118 hold endpoints
  by up to 208 ps, revision 2's pair -166 ps and 118 hold endpoints by up to
  215 ps, and revision 3's pair -173 ps on 218 outputs at SS and 125 or 126
  of 196 hold endpoints by up to 218 ps at SS and 147 ps at FF. Each copy's
  own port budgets and the flat timing of the east-west paths stand in (both
  pass, run r23).
* ``outline``: the die is 3.1:1 (283.4 x 91.5 um) against about 4:1.

Also open, and not in ``signoff/pending`` because no sign-off check fails on
it: the M9 supply spacing of the block and the grade (0.35 um where the
technology LEF asks 1.0 um), which both revisions mend. The design is
therefore not signed off as a whole. The block, the grade and both
revisions pass their sign-off, the four pairs stay open on their ``tool:``
rows, and the outline stays open as a deviation from the specification.

Release 1.2
===========

Release 1.2 is commit ``8cc8f92``: release 1.0's block and release 1.1's
grade unchanged, and beside them revision 2 ``nbldpc_rev2`` with its pair.
On a clean checkout of it ``make signoff`` gave 46 passed, 0 failed in 1
hour 38 minutes (run r19):

======================  ====================================  ====================================
level                   ``make signoff``                      ``signoff run --release``
======================  ====================================  ====================================
``nbldpc``              SIGNOFF PASS, 29 checks, recorded     SIGNOFF PASS
                        figures matched
``nbldpc_pair``         SIGNOFF OPEN, 29 checks passed,       SIGNOFF FAIL, 29 checks passed,
                        slack open on two ``tool:`` rows      slack failed on the two open
                                                              ``tool:`` rows
``nbldpc_g1200``        SIGNOFF PASS, 30 checks with          SIGNOFF PASS
                        ``frozen``, recorded figures matched
``nbldpc_g1200_pair``   SIGNOFF OPEN, 29 checks passed,       SIGNOFF FAIL, 29 checks passed,
                        slack open on two ``tool:`` rows      slack failed on the two open
                                                              ``tool:`` rows
``nbldpc_rev2``         SIGNOFF PASS, 30 checks with          SIGNOFF PASS
                        ``frozen``, recorded figures matched
``nbldpc_rev2_pair``    SIGNOFF OPEN, 29 checks passed,       SIGNOFF FAIL, 29 checks passed,
                        slack open on two ``tool:`` rows      slack failed on the two open
                                                              ``tool:`` rows
======================  ====================================  ====================================

A first clean checkout, of ``b272655``, gave the same verdicts but for two
steps. The revision's pair had no recorded figures yet, which ``68fdfa3``
adds, and the released-stamp check failed on the grade's ECO stage, whose
stamp lists the block's sign-off parasitics, which carry the date of each
sign-off run. ``8cc8f92`` compares those files without their date line. The
grade's ECO still gave its released database byte for byte (run r19). The
``--release`` runs judged the databases that ``make signoff`` built on the
release commit's checkout. All ``tool:`` rows were tried again with the
installed sign-off command (``signoff 1.6d``) and gave the same figures.

``make handoff`` writes the three hand-off sets, each from its design's
signed-off database and sign-off parasitics, into ``build/nbldpc/handoff/``
(1.0625 GHz), ``build/nbldpc_g1200/handoff/`` (1.2 GHz) and
``build/nbldpc_rev2/handoff/`` (revision 2, 1.0625 GHz), each with the
twelve files listed under Release 1.1. The LEF and Liberty files of each are
also committed, in ``views/``, ``views/nbldpc_g1200/`` and
``views/nbldpc_rev2/``. The revision's, built again by this run, are byte for
byte the committed ones. All three have the cell name ``nbldpc``, the same
signal pins, pin order and outline. The revision's M9 supply pins are
0.85 um wide at the same centres as the 1.0 um pins of the other two.
Firmware tells the revision by ``ID[15:8]``, 0x02 against 0x01. The 1.2 GHz
grade keeps release 1.1's function, so its ``LAST[24:16]`` reads 0. The
integration notes (sections Grades and Revision 2) say which set to order.

Open items, from ``signoff/pending``:

* the ``tool:`` rows of the three pairs, all from the rule that counts a
  pair's port budgets from its clock port: the block's pair -163 ps on 218
  of 286 outputs at SS and 118 of 188 hold endpoints by up to 215 ps, the
  grade's pair -251 ps at SS and -73 ps at TT with 117 or 118 hold endpoints
  by up to 208 ps, and the revision's pair -166 ps on 218 outputs at SS and
  118 hold endpoints by up to 215 ps at SS and 145 ps at FF. Each copy's own
  port budgets and the flat timing of the east-west paths stand in (both
  pass, run r19).
* ``outline``: the die is 3.1:1 (283.4 x 91.5 um) against about 4:1.

Also open, and not in ``signoff/pending`` because no sign-off check fails on
it: the M9 supply spacing of the block and the grade (0.35 um where the
technology LEF asks 1.0 um), which the revision mends. The design is
therefore not signed off as a whole. The block, the grade and the revision
pass their sign-off, the three pairs stay open on their ``tool:`` rows, and
the outline stays open as a deviation from the specification.

Release 1.1
===========

Release 1.1 is commit ``27be417``: release 1.0's block unchanged, and beside
it the 1.2 GHz grade ``nbldpc_g1200`` with its pair. On a clean checkout of
it ``make signoff`` gave 30 passed, 0 failed in 1 hour 56 minutes (run
r17):

======================  ====================================  ====================================
level                   ``make signoff``                      ``signoff run --release``
======================  ====================================  ====================================
``nbldpc``              SIGNOFF PASS, 29 checks, recorded     SIGNOFF PASS
                        figures matched
``nbldpc_pair``         SIGNOFF OPEN, 29 checks passed,       SIGNOFF FAIL, 29 checks passed,
                        slack open on two ``tool:`` rows      slack failed on the two open
                                                              ``tool:`` rows
``nbldpc_g1200``        SIGNOFF PASS, 30 checks with          SIGNOFF PASS
                        ``frozen``, recorded figures matched
``nbldpc_g1200_pair``   SIGNOFF OPEN, 29 checks passed,       SIGNOFF FAIL, 29 checks passed,
                        slack open on two ``tool:`` rows      slack failed on the two open
                                                              ``tool:`` rows
======================  ====================================  ====================================

A first clean checkout, of ``f8972d4``, gave the same verdicts but for the
grade's pair, whose record check failed on a power figure recorded in r16
without the copies' power. ``27be417`` records it again and changes nothing
else. The ``--release`` runs judged the databases built on that first
checkout, whose inputs have the same hashes, file for file, as those of the
release commit's runs (run r17). Both pairs' ``tool:`` rows were tried
again with the installed sign-off command (``signoff 1.6d``) and gave the
same figures.

``make handoff`` writes both hand-off sets, each from its grade's signed-off
database and sign-off parasitics:

* ``build/nbldpc/handoff/`` (1.0625 GHz) and ``build/nbldpc_g1200/handoff/``
  (1.2 GHz), each with ``nbldpc.gds``, ``nbldpc.lef``, ``nbldpc_ss.lib``,
  ``nbldpc_tt.lib``, ``nbldpc_ff.lib``, ``nbldpc.v``, ``nbldpc_ss.spef``,
  ``nbldpc_tt.spef``, ``nbldpc_ff.spef``, ``nbldpc_func.sdc``,
  ``nbldpc_shift.sdc`` and ``nbldpc_pins.txt``,
* the LEF and Liberty files of each, also committed in ``views/`` and
  ``views/nbldpc_g1200/``.

Both grades have the cell name ``nbldpc``, the same pins, pin order and
outline. The integration notes (section Grades) say which to order.

Open items, from ``signoff/pending``:

* ``nbldpc_pair:slack:output_setup/*`` and ``nbldpc_pair:slack:hold/*``
  (``tool:``): -163 ps on 218 of 286 outputs at SS, and 118 of 188 hold
  endpoints by up to 215 ps at SS and 144 ps at FF, all counted from the
  pair's clock port.
* ``nbldpc_g1200_pair:slack:output_setup/*`` and
  ``nbldpc_g1200_pair:slack:hold/*`` (``tool:``): the same rule at 833 ps,
  -251 ps on 218 of 286 outputs at SS and -73 ps on 140 at TT, and 117 or
  118 of 188 hold endpoints by up to 208 ps at SS and 136 ps at FF.
* ``outline``: the die is 3.1:1 (283.4 x 91.5 um) against about 4:1.
* The M9 supply straps of both grades stand 0.35 um apart, where the
  technology LEF asks 1.0 um: 207 router markers in each block and 1,242 in
  each pair (found in run r18; the sign-off does not judge the rule).
  Revision 2 mends them.

For the ``tool:`` rows, each copy's own port budgets and the flat timing of
the east-west paths stand in (both pass, run r17). The design is therefore
not signed off as a whole. Both grades of the block pass their sign-off,
both pairs stay open on their ``tool:`` rows, and the outline stays open as
a deviation from the specification.

Release 1.0
===========

Release 1.0 is commit ``9e729cb``. On a clean checkout of it
``make signoff`` gave 17 passed, 0 failed in 29 minutes (run r14):

======================  ====================================  ====================================
level                   ``make signoff``                      ``signoff run --release``
======================  ====================================  ====================================
``nbldpc``              SIGNOFF PASS, 29 checks, recorded     SIGNOFF PASS
                        figures matched
``nbldpc_pair``         SIGNOFF OPEN, 29 checks passed,       SIGNOFF FAIL, 29 checks passed,
                        slack open on two ``tool:`` rows      slack failed on the two open
                                                              ``tool:`` rows
======================  ====================================  ====================================

The hand-off set comes from ``make handoff`` into ``build/nbldpc/handoff/``:
``nbldpc.gds``, ``nbldpc.lef``, ``nbldpc_ss.lib``, ``nbldpc_tt.lib``,
``nbldpc_ff.lib``, ``nbldpc.v``, ``nbldpc_ss.spef``, ``nbldpc_tt.spef``,
``nbldpc_ff.spef``, ``nbldpc_func.sdc``, ``nbldpc_shift.sdc`` and
``nbldpc_pins.txt``. The LEF and Liberty files are also committed in
``views/``. The integration notes say how to use them.

The RTL of the release is that of the RTL freeze, commit ``838a186``. The
freeze of ``0d33998`` was broken once, by that commit, because the flat
timing of run r09 failed on ``west_tag``. The input stage now takes its word
from the forwarding register, so every west pin meets exactly one register,
with the same cycles at the ports. Any later change to ``rtl/`` needs a
reason from a report, a review or a failing test.

Open items, from ``signoff/pending``:

* ``nbldpc_pair:slack:output_setup/*`` (``tool:``): the pair's outputs miss
  their budget by up to 163 ps at SS (218 of 286), because the sign-off
  counts it from the pair's clock port.
* ``nbldpc_pair:slack:hold/*`` (``tool:``): for the same reason, 118 of 188
  hold endpoints miss, all of them reached from pair inputs, by up to 215 ps
  at SS and 144 ps at FF.
* ``outline``: the die is 3.1:1 (283.4 x 91.5 um) against about 4:1.
* The M9 supply straps stand 0.35 um apart, where the technology LEF asks
  1.0 um: 207 router markers in the block and 1,242 in the pair (found in
  run r18; the sign-off does not judge the rule, see the verification
  notes). Revision 2 mends them.

The design is therefore not signed off as a whole. The block's sign-off
passes, the pair stays open on its two ``tool:`` rows, and the outline stays
open as a deviation from the specification.
