# nbldpc: GF(16) LDPC soft decoder macro

`nbldpc` is a column-layered soft-decision decoder for a quasi-cyclic LDPC
code over GF(16) (2,304 symbols, 8,064 information bits), hardened as an
arrayable ASAP7 macro for 1.0625 GHz. Four copies abut east to west in the
controller's strip. Each copy takes the frames tagged with its strap from a
shared 64-bit ingress bus, decodes two columns per cycle against a
syndrome-based check node with five candidates, stops early when every check
is satisfied, and returns the 126 information words on its north edge. Ten
SRAM macros hold the check states and the intrinsic lists.

The macro comes as five designs with the same ports and pin order:

* `nbldpc` (release 1.0), the block, laid out from its RTL.
* `nbldpc_g1200` (release 1.1), the block with `core_clk` at 1.2 GHz, made
  by a timing ECO on the released layout.
* `nbldpc_rev2` (release 1.2), which adds the last frame's syndrome weight
  to `LAST` by a functional ECO on the same layout, with spare cells and the
  M9 grid mended.
* `nbldpc_rev3` (release 1.3), which adds a near-miss interrupt by a
  metal-only ECO on revision 2's spare cells.
* `nbldpc_strip`, the strip derivative: revision 3's function with
  `ID[15:8]` at 0x04, each intrinsic memory made of two 256x64 macros, laid
  out from its RTL as a strip of about 4:1. It departs on purpose from the
  requirements' memories (fourteen macros, no 256x128), and the released
  block stays the design that meets them. It gives SIGNOFF PASS (run r25)
  and is not yet released.

![final layout](doc/layout.png)

The final layout of the block (run r12), which the grade and both revisions
keep: intrinsic memories upright at the west and east ends with a column of
rows for the port buffers outside them, check banks at mid-width of both
long edges, logic between them, clock tree wires shown.

## Targets and results

Figures come from the flow at commit `d1b1017` (block, run r12) and from
the views, pair and own checks of run r13, unless a row names another run;
the clean checkouts of the release commits gave the same figures (runs r14,
r17 and r19).
The grade's come from the ECO of commit `17bdd3a` and its sign-off (run
r15) and from its views, pair and exit checks (run r16). Revision 2's come
from the ECO flow of commit `32df935` and the configuration of `bc09095`
(run r18), and revision 3's from the layout of commit `d3b35fa` and its
sign-off (run r22). The clean checkout of release 1.3 (run r23) gave the
same figures for all four. The strip's come from the layout of commit
`b1cb21c`, its sign-off, views, pair and own checks (run r25); no clean
checkout of a release has rebuilt it yet.
Slack, power and drop rest on the SRAMs' typical-only views and are
estimates. Each figure names its run.

| target | specification | `nbldpc` | `nbldpc_g1200` | `nbldpc_rev2` | `nbldpc_rev3` | `nbldpc_strip` |
|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS with the locked limits | PASS (r12, r23) | PASS with `[frozen]` (r15, r23) | PASS with `[frozen]` (r18, r23) | PASS with `[frozen]` (r22, r23) | PASS (r25) |
| setup at SS, hold at FF, both modes | 1.0625 GHz at SS, 0.63 V, 100 C | +45.6 ps, +12.6 ps (r12) | +8.3 ps, +13.0 ps at 833 ps (r15) | +45.65 ps, +6.93 ps (r18) | +45.6 ps, +6.8 ps (r22) | +31.7 ps, +13.1 ps (r25) |
| throughput | 1,152 cycles an iteration and 576 to load a codeword, no stall | 1,152; 576 to load, since the ingress has no ready; 2,454 cycles for a one-iteration frame (r12) | 1,152; 576; 2,454 (r15) | 1,152; 576; 2,454 (r18) | 1,152; 576; 2,454 (r22) | 1,152; 576; 2,454 (r25) |
| read-to-write latency | at most 9 cycles | 7 cycles at the bank pins (`make latency`) | 7 (`make latency`), release 1.0's RTL | not measured; the pipeline is 1.0's | not measured; the pipeline is 1.0's | 7 cycles (`make strip-latency`, r25) |
| cells | about 48,000 | 45,067 synthesized, 53,639 placed and routed (r12) | 53,883 (r15) | 54,275 with 528 spares (r18) | 54,275 (r22) | 45,170 synthesized, 56,306 placed with 456 spares (r25) |
| candidates | 3 to 5 | 5 (r01) | 5 (r01), release 1.0's RTL | 5 (r01), unchanged by the patches | 5 (r01), unchanged by the patches | 5 (r01), unchanged by the patches |
| outline | about 4:1, long side east-west, 54%; die at most 26,400 um2 | 3.1:1, die 283.4 x 91.5 um (25,939 um2), 54% at floorplan, 56.4% final (r12), open | the block's (r15) | the block's (r18) | the block's (r22) | 3.92:1, die 319.68 x 81.54 um (26,067 um2), 53.8% at floorplan, 57.0% final (r25) |
| SLVT share | at most 28% | 0% (r12) | 3.87%, 2,083 of 53,883 cells (r15) | 0% (r18) | 0% (r22) | 0% (r25) |
| routing layers | signals M1 to M7, grid M8 and M9 | as set; 207 router markers of M9 supply spacing, open (r18) | as the block's, 207 markers (r18) | 0 router markers on M8, V8 and M9 (r18) | revision 2's V7 to M9 kept (r22) | 0 router markers on M8, V8 and M9 (r25) |
| static IR drop | 3% per rail, 2% of it in the block | 1.68% VDD, 1.65% VSS (r12) | 1.87%, 1.83% (r15) | 1.61%, 1.655% (r18) | 1.655% worst rail (r22) | 1.89% worst rail (r25) |
| insertion delay, skew | 350 ps, 80 ps at SS | `core_clk` 254 ps, 30 ps; `fab_clk` 110 ps, 5 ps (r12) | 253.8 ps, 30.1 ps; 109.9 ps, 4.9 ps (r15) | 253.8 ps, 30.1 ps; 110.3 ps, 3.9 ps (r18) | 257.6 ps, 29.9 ps; 122.9 ps, 15.4 ps (r22) | 286.4 ps, 37.5 ps; 129.4 ps, 5.3 ps (r25) |
| DRC | clean on three window draws | clean (r12) | clean (r15) | clean (r18) | clean (r22) | clean (r25) |
| power at the workload | -- | 84.9 mW, 61.5 mW of it in the macros (r12) | 94.1 mW at 1.2 GHz, 67.5 mW macros (r15) | 84.97 mW (r18) | 84.99 mW (r22) | 106.4 mW, 81.6 mW of it in the macros (r25) |
| east and west pins match | same offsets, order and layers | 68 pairs (r13) | 68 pairs (r16) | 68 pairs (r18) | 68 pairs (r23) | 68 pairs (r25) |
| flat timing against the views | within 10 ps, setup and hold met at SS and FF | 0.6 ps; met by 125 ps or more (r13) | 0.7 ps; met by 139 ps or more (r16) | 0.6 ps; setup 343.9 ps, hold 125.4 ps (r18) | 0.6 ps (r22) | 1.1 ps; setup 235.4 ps, hold 121.0 ps (r25) |
| clock insertion in the views | consistent with the clock report | within 0.06 ps (r13) | within 1 ps (r16) | within 1 ps (r18) | within 1 ps (r23) | within 1 ps (r25) |
| west pin load | east outputs timed with at least the west pin capacitance | 1.17 fF at most, against 4 fF (r13) | 1.17 fF at most (r16) | every east output timed with at least 1.169 fF (r18) | the same, 1.169 fF (r23) | every east output timed with at least 1.131 fF (r25) |
| mutants | 85% overall, 70% control | 27 of 30, 20 of 20 (r12) | release 1.0's RTL | 27 of 30, 20 of 20 (r18) | passed, counts not recorded (r23) | 27 of 30, 20 of 20 (r25) |
| coverage | -- | 99.7% of lines, 99.5% of branches (r12) | release 1.0's RTL | 99.7%, 99.5% (r18) | passed, counts not recorded (r23) | 99.7%, 99.5% (r25) |
| pair | both levels signed off | OPEN on two `tool:` rows, -163 ps (r13) | OPEN on two `tool:` rows, -251 ps (r16) | OPEN on two `tool:` rows, -166 ps (r18) | OPEN on two `tool:` rows, -173 ps (r22) | OPEN on two `tool:` rows, -206 ps (r25) |

Every design's own tables, with the rest of its figures, are in the
[verification notes](doc/verification.rst), and the design of each is in
the [specification](doc/plan.rst).

## What is closed and what is open

**Status: release 1.3, not signed off as a whole.** The block, the grade
and both revisions pass their whole sign-off at their clocks, also with the
release bars (run r23). Each has its LEF and Liberty views at SS, TT and FF
in `views/`, its hand-off set, its two-copy level to GDS and the three exit
checks (pin match, flat timing, clock insertion), which pass. The flat
timing of every east-west path passes at SS and FF in both modes for all
four, within 0.7 ps of the views. The [release notes](doc/releases.rst)
say what each release holds and what `make signoff` gave on it.

Open, as listed in `signoff/pending`:

* the five pairs' `tool:` rows. The sign-off counts a pair's port budgets
  from the pair's clock port rather than from the copies' registers, so
  each pair's outputs miss at SS (218 of 286) and the hold of its inputs
  misses by up to 228 ps (the strip's pair). Each copy's own port budgets
  and the flat timing of the east-west paths stand in (runs r23 and r25).
* `outline`: the released designs' die is 3.1:1 (283.4 x 91.5 um) against
  about 4:1, because the upright 256x128 memories (84 um) set the core's
  height (design review I1, runs r10 and r11). The strip meets 4:1 with
  other memories than the requirements name, so the row stays open for the
  design that meets them.
* release 1.4, which would add the strip: `make signoff` on a clean
  checkout of `f92b4c0` passed its first 67 steps, the strip's whole section
  among them, and was stopped before its end (run r26). A whole
  `make signoff` from an empty build folder on `d50485d` (run r27) failed
  only the released-stamp check and its test, on a record of the strip's
  stages older than its last grid change; `2b7e436` corrects the record, and
  both then passed on that build. No clean checkout of a release commit and
  no release bars of the eight released configurations have been run for
  1.4.

Also open, and not in `signoff/pending` because no sign-off check fails on
it: the M9 supply straps of releases 1.0 and 1.1 stand closer than the
technology LEF asks (run r18), which both revisions mend.

The strip derivative `nbldpc_strip` is built for the outline: 3.92:1 at
54% with eight 256x64 intrinsic macros in place of the four 256x128 ones.
It gives SIGNOFF PASS with its locked limits (run r25), its pair ends OPEN
on the same two `tool:` rows as the other pairs, and its own checks, views,
flat timing and exit checks pass. It is not yet in a release: `make signoff`
on a clean checkout and the release bars have not been run on it. Its
floorplan trials did not reach placed timing within 5% of the period (run
r24), although the routed layout meets setup. The drop counts each half at
the requirements' 2.0 mW estimate, below the 3.0 mW of the kit's Liberty
view (design review S1). The [integration notes](doc/integration.rst) say
what it changes for the chip and which set to order.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Yosys, KLayout, Verilator and
Python 3 with numpy and pytest, and the ASAP7 platform of the installed flow
(`$FLOW_HOME/platforms/asap7`). `signoff` is the project's sign-off: a design
is signed off only when it gives SIGNOFF PASS.

The test command is

    make ci

It is the landing gate. It runs the lock, design and bench checks of the
sign-off, the model and unit tests, the flow through placement with its
equivalence check and early sign-off, and, for every released design and
its pair, the checks that need no routed database, in nine lanes side by
side (`scripts/ci.sh`), and ends with a
line `N passed, M failed`. The [verification notes](doc/verification.rst)
(section Landing gate) list its steps.

`make signoff` rebuilds every level from a clean checkout to GDS, the ECOs
included, runs the sign-off command on each, writes the views and runs the
own checks, the flat timing, the insertion check and the hand-off with its
exit checks. It ends with a line `N passed, M failed`. Its result on each
release commit is in the release notes. `build/` is where every result
goes, and nothing in it is committed.

| target | does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `finish` | the block's stages, under `build/nbldpc/` |
| `make grade-gds`, `rev-gds`, `rev3-gds` | the grade's and the revisions' ECOs to GDS |
| `make strip-sources`, `strip-synth`, `strip-floorplan` to `strip-finish` | the strip derivative's sources and stages, under `build/nbldpc_strip/` |
| `make views`, `pair`, `flat-timing`, `clock-report` and their `grade-`, `rev-` and `rev3-` twins | views, two-copy level, flat timing, clock report |
| `make check-lef-pins`, `check-pin-load`, `check-insertion` and their twins | exit checks on the views |
| `make bench`, `unit`, `model-test`, `cases`, `check-cases` | testbench runs, unit benches, model tests, bench vectors |
| `make reset-x`, `scan-flush`, `latency`, `vt-share`, `check-floorplan`, `check-macro-access` | own checks |
| `make rev2-weight-bench`, `rev2-weight-gate`, `rev3-bench`, `rev3-faults`, `rev3-bench-gate` | the revisions' own benches: weight frames, hand-made faults, the bench on the routed netlist |
| `make signoff-function`, `signoff-early` | parts of the sign-off |
| `make check-released-stamps` | every released stage's input stamp against `signoff/released_stamps.txt` |
| `make handoff` | the hand-off sets of the four released designs, into `build/*/handoff/` |
| `make signoff` | every level of every design, and every check |

Everything that names a tool (make include, synthesis script, equivalence
job, versions) is in `tools/`; see [tools/README.rst](tools/README.rst).

## Repository

| folder | holds |
|---|---|
| `doc/` | specification, interface, review table, integration and verification notes, release notes, layout pictures |
| `model/` | bit-exact model, matrix search, vector generators |
| `rtl/`, `tb/` | the released RTL and testbench, unit benches, own SRAM and clock-gate models |
| `eco/`, `strip/` | the revisions' and the strip derivative's RTL and testbench changes, which make applies to copies |
| `tests/` | generated bench vectors (`cases/`) and tests of the own scripts |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | one script per layout stage and their make rules, the derived designs in folders of their own |
| `tools/` | everything that names a tool |
| `scripts/` | own checks, generators and the landing gate |
| `signoff/` | sign-off configurations, locked limits, open items, released stage stamps |
| `views/` | the committed LEF and Liberty views of each released design |
| `runs/` | table of runs, their records and the sign-off's recorded figures |
