# nbldpc: GF(16) LDPC soft decoder macro

`nbldpc` is a column-layered soft-decision decoder for a quasi-cyclic LDPC
code over GF(16) (2,304 symbols, 8,064 information bits), hardened as an
arrayable ASAP7 macro for 1.0625 GHz. Four copies abut east to west in the
controller's strip. Each copy takes the frames tagged with its strap from a
shared 64-bit ingress bus, decodes two columns per cycle against a
syndrome-based check node with five candidates, stops early when every check
is satisfied, and returns the 126 information words on its north edge. Ten
SRAM macros hold the check states and the intrinsic lists.

![placed layout](doc/layout_placed.png)

The picture is the placed design (run r03): intrinsic memories at the four
corners, check banks at mid-width of both long edges, logic in the channel.

**Status: not signed off.** The committed flow ends at placement. The
detailed router finds no access point on the pins of the turned macros in the
planned floorplan, because the macro views obstruct M1 to M4 over their pin
edge (run r04). Upright memories are 84 um tall, more than the 4:1 outline's
79 um core, so the floorplan needs a reviewed change before clock trees,
routing, GDS and the full sign-off. A trial with upright memories
routed and ran the whole sign-off (run r05, not kept); its record lists what
failed there.

## Targets and results

Figures are from commit `b18fb4d`, whose landing-gate run rebuilt the placement, latency and SLVT figures exactly, and from the run named in each row (records in
`runs/`). Slack rests on the SRAMs' typical-only timing views and is an
estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0625 GHz at SS, 0.63 V, 100 C | +14.1 ps setup slack at placement, ideal clocks | r03 |
| throughput | 1,152 cycles an iteration, no stall | 1,152 (`FIGURE iteration_cycles`) | bench `test=workload` |
| frame | -- | 2,454 cycles for a one-iteration frame (`FIGURE frame_cycles`) | bench `test=workload` |
| read-to-write latency | at most 9 cycles | 7 cycles at the bank pins | `make latency` |
| cells | about 48,000 | 45,302 synthesized, 49,582 placed | r03 |
| candidates | 3 to 5 | 5 | r01 |
| outline | about 4:1, long side east-west, 54% | 317 x 79 um core, 54.0% at floorplan | r03 |
| SLVT share | at most 28% | 0% | r03, `make vt-share` |
| routing layers | signals M1 to M7, grid M8 and M9 | as set; routing not run | -- |
| static IR drop | 3% per rail (2% in the block) | 1.04% VDD, 1.05% VSS, layout tool's estimate fed over every strap | r02 |
| insertion delay, skew | 350 ps, 80 ps at SS | not measured on the committed flow (trial r05: 228 ps, 23 ps) | r05 |
| setup and hold in both modes at SS and FF | met | not run on the committed flow (trial r05: +34.7 ps setup, +6.2 ps hold) | r05 |
| timing models and the pair | within 10 ps flat | not built | -- |

## What is closed and what is open

Closed:

* specification, interface, review table (`doc/`), bit-exact model and its
  tests (`model/`), the bench vectors (`tests/cases/`, generated)
* the whole RTL at full size (`rtl/`), the unit benches and the self-checking
  top-level testbench (`tb/`), all passing
* constraints by mode (`constraints/`) and the flow through placement
  (`flow/`), equivalence of the placed netlist with the RTL, early sign-off
  of constraints and taps, crossings and structure checks
* mutants (26 of 30 caught, 18 of 20 in control logic) and coverage, in the
  landing gate; the six survivors are explained in `doc/verification.rst`
* own checks: floorplan and scan targets, SLVT share, read-to-write latency,
  scan shift through all eight chains, four-state reset simulation

Open (each is listed in `signoff/pending`):

* pin access of the turned macros (r04), then clock trees, routing, GDS and
  the full sign-off of the block
* the sign-off drop with real feed points (10.8% in the trial r05, limit 2%)
* Liberty views, the LEF abstract, the two-copy level `nbldpc_pair` and its
  flat timing
* RTL freeze

## Building and testing

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator and Python 3
with numpy and pytest, and the ASAP7 platform of the installed flow
(`$FLOW_HOME/platforms/asap7`).

The test command is

    make ci

It runs the model tests, the unit benches, the sign-off command's lock,
design and bench checks, the flow through placement, equivalence of the
placed netlist with the RTL, the early sign-off on the placed DEF, the
floorplan and scan check (and its failing case), the SLVT share and the
latency measurement, and ends with a line `N passed, M failed`.

Other targets:

| target | does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` | one stage each, under `build/nbldpc/` |
| `make bench` | the twelve testbench runs |
| `make reset-x`, `make scan-flush`, `make latency`, `make vt-share` | own checks |
| `make pin-order` | the pin-order file for integration |
| `make cases` | the bench vectors from the model |
| `make model-test`, `make unit` | model tests, unit benches |
| `make signoff-function`, `make signoff-early` | parts of the sign-off |

`build/` is where every result goes; nothing in it is committed.

## Repository

| folder | holds |
|---|---|
| `doc/` | specification (`plan.rst`), interface, review table, layout picture |
| `model/` | bit-exact model, matrix search, vector generators |
| `rtl/` | the RTL, one module per file |
| `tb/` | testbench, unit benches, own SRAM and clock-gate models |
| `tests/` | generated bench vectors (`cases/`) and tests of the own scripts |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | floorplan, grid, scan and placement scripts and their make rules |
| `tools/` | everything that names a tool: make include, synthesis script, equivalence job |
| `scripts/` | own checks and the landing gate |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and their records |
