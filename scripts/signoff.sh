#!/usr/bin/env bash
# Rebuilds every level to GDS, runs the sign-off command on each and the own checks, and ends with a count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
cores=${SIGNOFF_CORES:-8}

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"build/signoff_logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
    tail -n 20 "build/signoff_logs/$name.log"
  fi
  grep -E "^(SIGNOFF|FIGURE|PASS|FAIL|slvt_share_pct|clock report|macro access|floorplan check|flat timing|failing_|[0-9]+ passed|[0-9]+ faults|core_clk|fab_clk)" \
    "build/signoff_logs/$name.log" | tail -n 20 || true
}

# BLOCK
step block_flow make finish
step block_signoff signoff run signoff/nbldpc.toml -j "$cores" --out build/signoff/nbldpc

# REVISION 2: a functional ECO on the block's database, timed on the block's sign-off parasitics; it comes first
# after the block's sign-off, which its ECO reads
step rev_flow make rev-gds
step rev_signoff signoff run signoff/nbldpc_rev2.toml -j "$cores" --out build/signoff/nbldpc_rev2
step rev_spares make rev-check-spares
step rev_clock_report make rev-clock-report
step rev_vt_share python3 scripts/vt_share.py build/nbldpc_rev2/finish/final.def
step rev_scan_flush make scan-flush SCAN_NETLIST=build/nbldpc_rev2/finish/final.v SCAN_FLUSH_DIR=build/scan_flush_rev2 \
  SCAN_FLUSH_OPTIONS="--spares spare_*"
step rev_reset_x make reset-x RESET_X_RTL=build/nbldpc_rev2/rtl RESET_X_DIR=build/reset_x_rev2
step rev_views make rev-views
step rev_pair_flow make rev-pair
step rev_pair_signoff signoff run signoff/nbldpc_rev2_pair.toml -j "$cores" --out build/signoff/nbldpc_rev2_pair
step rev_flat_timing make rev-flat-timing
step rev_insertion make rev-check-insertion

# REVISION 3: a metal-only ECO on revision 2's database with revision 2's spare cells, timed on revision 2's sign-off
# parasitics, so it comes after revision 2's sign-off. Its DRC is drawn on two more sets of windows, whose reports
# stay out of build/signoff: the pair's levels check takes a run there on the same GDS, and fails on a partial one.
# Its spare check lets the spares that the ECO's summary lists be connected, and gives the spread of those left.
# The ECO reads no synthesis, but the sign-off reads the patched copies and their synthesis, so they are made here.
step rev3_flow make rev3-gds rev3-synth
step rev3_signoff signoff run signoff/nbldpc_rev3.toml -j "$cores" --out build/signoff/nbldpc_rev3
step rev3_drc_2 signoff run signoff/nbldpc_rev3.toml -j "$cores" --only drc --seed 2 --out build/drc_draws/rev3_seed_2
step rev3_drc_3 signoff run signoff/nbldpc_rev3.toml -j "$cores" --only drc --seed 3 --out build/drc_draws/rev3_seed_3
step rev3_clock_report make rev3-clock-report
step rev3_vt_share python3 scripts/vt_share.py build/nbldpc_rev3/finish/final.def
step rev3_scan_flush make rev3-scan-flush
step rev3_reset_x make rev3-reset-x
step rev3_spares make rev3-check-spares
step rev3_views make rev3-views
step rev3_pair_flow make rev3-pair
step rev3_pair_signoff signoff run signoff/nbldpc_rev3_pair.toml -j "$cores" --out build/signoff/nbldpc_rev3_pair
step rev3_flat_timing make rev3-flat-timing
step rev3_insertion make rev3-check-insertion

# STRIP DERIVATIVE: revision 3's function laid out again from its own sources as a strip of about 4:1, on no other
# design's database. Its DRC is drawn on two more sets of windows outside build/signoff, as revision 3's is, because
# the strip pair's levels check takes the strip's run there.
step strip_flow make strip-gds
step strip_signoff signoff run signoff/nbldpc_strip.toml -j "$cores" --out build/signoff/nbldpc_strip
step strip_drc_2 signoff run signoff/nbldpc_strip.toml -j "$cores" --only drc --seed 2 --out build/drc_draws/strip_seed_2
step strip_drc_3 signoff run signoff/nbldpc_strip.toml -j "$cores" --only drc --seed 3 --out build/drc_draws/strip_seed_3
step strip_router_markers make strip-router-markers
step strip_clock_report make strip-clock-report
step strip_floorplan make strip-check-floorplan
step strip_vt_share make strip-vt-share
step strip_scan_flush make strip-scan-flush
step strip_reset_x make strip-reset-x
step strip_latency make strip-latency
step strip_spares make strip-check-spares
step strip_wrapper_bench make strip-wrapper-bench
step strip_wrapper_faults make strip-wrapper-faults
step strip_bench_gate make strip-bench-gate
step strip_views make strip-views
step strip_pair_flow make strip-pair
step strip_pair_signoff signoff run signoff/nbldpc_strip_pair.toml -j "$cores" --out build/signoff/nbldpc_strip_pair
step strip_flat_timing make strip-flat-timing
step strip_insertion make strip-check-insertion

# BLOCK: own checks
step clock_report make clock-report SIGNOFF_SPEF=build/signoff/nbldpc/parasitics/SS.spef
step floorplan make check-floorplan
step macro_access make check-macro-access
step vt_share python3 scripts/vt_share.py build/nbldpc/finish/final.def
step scan_flush make scan-flush SCAN_NETLIST=build/nbldpc/finish/final.v SCAN_FLUSH_DIR=build/scan_flush_final
step reset_x make reset-x
step latency make latency

# PAIR
step views make views
step pair_flow make pair
step pair_signoff signoff run signoff/nbldpc_pair.toml -j "$cores" --out build/signoff/nbldpc_pair
step flat_timing make -k flat-timing

# 1.2 GHZ GRADE: a timing ECO on the block's database, timed on the block's sign-off parasitics
step grade_paths make grade-start-paths
step grade_flow make grade-gds
step grade_signoff signoff run signoff/nbldpc_g1200.toml -j "$cores" --out build/signoff/nbldpc_g1200
step grade_clock_report make grade-clock-report
step grade_vt_share python3 scripts/vt_share.py build/nbldpc_g1200/finish/final.def
step grade_scan_flush make scan-flush SCAN_NETLIST=build/nbldpc_g1200/finish/final.v SCAN_FLUSH_DIR=build/scan_flush_grade
step grade_views make grade-views
step grade_pair_flow make grade-pair
step grade_pair_signoff signoff run signoff/nbldpc_g1200_pair.toml -j "$cores" --out build/signoff/nbldpc_g1200_pair
step grade_flat_timing make grade-flat-timing
step grade_insertion make grade-check-insertion

step released_stamps make check-released-stamps
step released_stamps_fails bash tests/test_check_released_stamps.sh

# RELEASE: the hand-off sets of every design and their exit checks
step insertion make check-insertion
step handoff make handoff
step lef_pins make check-lef-pins RELEASED_LEF=build/nbldpc/handoff/nbldpc.lef
step pin_load make check-pin-load RELEASED_SLOW_LIB=build/nbldpc/handoff/nbldpc_ss.lib
step grade_lef_pins make grade-check-lef-pins RELEASED_LEF=build/nbldpc_g1200/handoff/nbldpc.lef
step grade_pin_load make grade-check-pin-load RELEASED_SLOW_LIB=build/nbldpc_g1200/handoff/nbldpc_ss.lib
step rev_lef_pins make rev-check-lef-pins RELEASED_LEF=build/nbldpc_rev2/handoff/nbldpc.lef
step rev_pin_load make rev-check-pin-load RELEASED_SLOW_LIB=build/nbldpc_rev2/handoff/nbldpc_ss.lib
step rev3_lef_pins make rev3-check-lef-pins RELEASED_LEF=build/nbldpc_rev3/handoff/nbldpc.lef
step rev3_pin_load make rev3-check-pin-load RELEASED_SLOW_LIB=build/nbldpc_rev3/handoff/nbldpc_ss.lib
step strip_lef_pins make strip-check-lef-pins RELEASED_LEF=build/nbldpc_strip/handoff/nbldpc.lef
step strip_pin_load make strip-check-pin-load RELEASED_SLOW_LIB=build/nbldpc_strip/handoff/nbldpc_ss.lib

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
