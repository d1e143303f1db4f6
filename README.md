# nbldpc: GF(16) LDPC soft decoder macro

`nbldpc` is a column-layered soft-decision decoder for a quasi-cyclic LDPC
code over GF(16) (2,304 symbols, 8,064 information bits), hardened as an
arrayable ASAP7 macro for 1.0625 GHz. Four copies abut east to west in the
controller's strip. Each copy takes the frames tagged with its strap from a
shared 64-bit ingress bus, decodes two columns per cycle against a
syndrome-based check node with five candidates, stops early when every check
is satisfied, and returns the 126 information words on its north edge. Ten
SRAM macros hold the check states and the intrinsic lists.

![final layout](doc/layout.png)

The picture is the final layout (run r09): intrinsic memories upright at the
west and east ends, check banks at mid-width of both long edges, logic
between them, clock tree wires shown.

**Status: not signed off.** The block passes its own sign-off (SIGNOFF PASS,
run r09). The two-copy level `nbldpc_pair` reaches GDS, and its sign-off
ends OPEN: every check passes but slack at the pair's ports, which the
sign-off command counts from the pair's clock port rather than from the
copies' registers (`tool:` rows in `signoff/pending`). The flat timing
across the pair misses the 10 ps agreement on two paths, and the outline is
3.1:1 against the specification's 4:1 (design review I1).

## Targets and results

Figures come from the flow at commit `e5edbdc`, rebuilt from synthesis and
signed off in run r09, and from the own scripts named in each row (records
in `runs/`). Slack, power and drop rest on the SRAMs' typical-only views and
are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0625 GHz at SS, 0.63 V, 100 C | +36.6 ps setup (SS), +11.3 ps hold (FF), both modes, all corners met | r09 |
| throughput | 1,152 cycles an iteration, no stall | 1,152 (`FIGURE iteration_cycles`) | bench `test=workload` |
| frame | -- | 2,454 cycles for a one-iteration frame (`FIGURE frame_cycles`) | bench `test=workload` |
| read-to-write latency | at most 9 cycles | 7 cycles at the bank pins | `make latency` |
| cells | about 48,000 | 45,292 synthesized, 52,913 placed and routed | r09 |
| candidates | 3 to 5 | 5 | r01 |
| outline | about 4:1, long side east-west, 54% | 3.1:1, die 283.2 x 91.5 um, 54% at floorplan, 56.1% final | r09, open |
| SLVT share | at most 28% | 0% | `scripts/vt_share.py` on the final layout |
| routing layers | signals M1 to M7, grid M8 and M9 | as set; 0 router violations | r09 |
| static IR drop | 2% in the block, 1% at the pair | 1.97% VDD, 1.81% VSS in the block, with a 25 um bump array | r09 |
| insertion delay, skew | 350 ps, 80 ps at SS | `core_clk` 257 ps, 32 ps; `fab_clk` 112 ps, 3 ps | `make clock-report` on r09 |
| power | -- | 83.9 mW at the workload (61.4 mW macros) | r09 |
| timing models | within 10 ps of flat timing, setup and hold met at SS and FF | every east-west path met by 112 ps or more; two of 136 path checks at SS 12.0 and 18.3 ps apart | `make flat-timing`, r09 |
| pair | both levels signed off | block SIGNOFF PASS; pair SIGNOFF OPEN, 28 checks passed, slack open on two `tool:` rows | r09 |

## What is closed and what is open

Closed:

* specification, interface, review table (`doc/`), bit-exact model and its
  tests (`model/`), the bench vectors (`tests/cases/`, generated)
* the whole RTL at full size (`rtl/`), the unit benches and the self-checking
  top-level testbench (`tb/`), all passing
* RTL freeze: the RTL of commit `0d33998`, which r09 was built from; any
  later change to `rtl/` needs a reason from a report, a review or a failing
  test
* constraints by mode (`constraints/`) and the flow from synthesis to GDS
  (`flow/`): floorplan, grid, scan, placement, clock trees, routing, a repair
  round on extracted wires, fill and the GDS merge
* the block's full sign-off in both modes at SS, TT and FF (run r09)
* the hand-off views: LEF abstract and Liberty at SS, TT and FF (`views/`,
  written by `make views`, released by `make release-views`)
* the two-copy level `nbldpc_pair` to GDS, its bench, its sign-off run and
  the flat timing script
* mutants (26 of 30 caught, 18 of 20 in control logic) and coverage (99.7%
  of lines, 99.5% of branches), in the landing gate; the six survivors are
  explained in `doc/verification.rst`
* own checks: floorplan and scan targets, router pin access and grid hookup
  of every macro, insertion delay and skew, SLVT share, read-to-write
  latency, scan shift through all eight chains, four-state reset simulation,
  flat timing

Open (each is listed in `signoff/pending`):

* the pair's port budgets and the north inputs' setup, which the sign-off
  counts from the pair's clock port (`tool:`); the flat timing of every
  east-west path (`make flat-timing`) and each copy's own port budgets in
  the block's sign-off stand in
* the outline's aspect (3.1:1 for about 4:1), until the chip's floorplan
  accepts it
* flat timing of `u_east/west_tag[1]` and `[0]` at SS, 18.3 and 12.0 ps
  apart from the views (at most 10), which carry the slower arc of the strap
  compare
* the west pins' load on an abutting copy (up to 6.3 fF against 4 fF)

Known weaknesses:

* The block's drop stands 0.03 points under its limit, at a bank, and most
  of it is in the bank's own hookup. About one macro rail in ten lies under
  an M8 strap of the other net and has no stack (`make check-macro-access`
  lists them).
* The sign-off's DRC deck runs on a sample of 58 of the block's 290 windows.
  Three draws were run on the final block (default, `--seed 2` and
  `--seed 3`), all clean.
* The pair's drop is judged fed over its pins, not from a bump map.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Yosys, KLayout, Verilator and
Python 3 with numpy and pytest, and the ASAP7 platform of the installed flow
(`$FLOW_HOME/platforms/asap7`).

The test command is

    make ci

It runs the model tests, the unit benches, the sign-off command's lock,
design, bench, coverage and mutants checks, the flow through placement,
equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF, the floorplan and scan check, the macro access check (each with
its failing cases), the SLVT share and the latency measurement, and for the
pair the lock, design and bench checks, its placement from the committed
views and its early sign-off. It ends with a line `N passed, M failed`.

Other targets:

| target | does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `finish` | one stage each, under `build/nbldpc/` |
| `make views`, `make release-views` | the hand-off views, and their copy into `views/` |
| `make pair`, `make flat-timing` | the two-copy level to GDS, and its flat timing |
| `make signoff` | both levels and every check |
| `make bench` | the twelve testbench runs |
| `make reset-x`, `make scan-flush`, `make latency`, `make vt-share` | own checks |
| `make check-floorplan`, `make check-macro-access`, `make clock-report` | own layout checks |
| `make pin-order` | the pin-order file for integration |
| `make cases` | the bench vectors from the model |
| `make model-test`, `make unit` | model tests, unit benches |
| `make signoff-function`, `make signoff-early` | parts of the sign-off |

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on each, writes the views, and runs the own checks and the
flat timing; it ends with a line `N passed, M failed`. On a clean checkout of
commit `5d3c262` it took about 30 minutes and gave 12 passed, 1 failed: the
block SIGNOFF PASS (with its recorded figures matched), the pair SIGNOFF
OPEN, every own check passing, and the flat timing failing on the two
listed `west_tag` paths. `build/` is where
every result goes; nothing in it is committed.

## Repository

| folder | holds |
|---|---|
| `doc/` | specification (`plan.rst`), interface, review table, integration and verification notes, layout pictures |
| `model/` | bit-exact model, matrix search, vector generators |
| `rtl/` | the RTL, one module per file |
| `tb/` | testbench, unit benches, own SRAM and clock-gate models |
| `tests/` | generated bench vectors (`cases/`) and tests of the own scripts |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | one script per layout stage and their make rules |
| `tools/` | everything that names a tool: make include, synthesis script, equivalence job |
| `scripts/` | own checks, generators and the landing gate |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs, their records and the sign-off's recorded figures |
