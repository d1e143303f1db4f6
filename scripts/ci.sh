#!/usr/bin/env bash
# Runs each check of the landing gate, logs it under build/ci/, and ends with a count.
# The checks run in lanes side by side. Each lane runs its steps in order, where one needs another's output or the
# two write one folder; lanes share no build folder. A lane that stops before its end counts as a failed step.
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci/status build/ci/lanes
mkdir -p build/ci/status build/ci/lanes

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo passed >"build/ci/status/$name"
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    echo failed >"build/ci/status/$name"
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
    tail -n 40 "build/ci/$name.log"
  fi
  grep -E "^(SIGNOFF|LOCK|FIGURE|LATENCY|PASS|FAIL|slvt_share_pct|[0-9]+ passed|[0-9]+ faults|[a-z_]+: caught)" "build/ci/$name.log" | tail -n 20 || true
}

# lane NAME FUNCTION: runs the function's steps in the background, its output kept for the end
lanes=()
lane() {
  lanes+=("$1")
  ( "$2" && echo done >"build/ci/lanes/$1.done" ) >"build/ci/lanes/$1.out" 2>&1 &
}

# QUICK CHECKS
step lock signoff lock

model_lane() {
  step model make model-test
  step cases make check-cases
  step cases_check_fails bash tests/test_check_cases.sh
}

simulation_lane() {
  step unit make unit
  step reset_x make reset-x
  step reset_x_fails bash tests/test_reset_x.sh
  step latency make latency
}

# FUNCTION
function_lane() {
  step function make signoff-function
}

# FLOW THROUGH PLACEMENT, then the early sign-off beside the own checks of the placed layout. The early sign-off is
# the command of make signoff-early, called without make, since two makes at once would both write the stages'
# stamps.
block_lane() {
  step place make place
  step early signoff run signoff/nbldpc.toml -j 8 --early build/nbldpc/place/placed.def --out build/signoff/early &
  step equivalence make equivalence
  step floorplan make check-floorplan
  step floorplan_check_fails bash tests/test_check_floorplan.sh
  step macro_access make check-macro-access
  step macro_access_fails bash tests/test_check_macro_access.sh
  step vt_share make vt-share
  step scan_flush make scan-flush
  step scan_flush_fails bash tests/test_scan_flush.sh
  wait
}

# HAND-OFF AND PAIR, FROM THE COMMITTED VIEWS
pair_lane() {
  step lef_pins make check-lef-pins
  step pin_load make check-pin-load
  step pair_function signoff run signoff/nbldpc_pair.toml -j 8 --only lock,design,bench --out build/signoff/pair_function
  step pair_place make pair-place
  step pair_early signoff run signoff/nbldpc_pair.toml -j 8 --early build/nbldpc_pair/place/placed.def --out build/signoff/pair_early
}

# 1.2 GHZ GRADE, FROM ITS COMMITTED VIEWS
# The grade's ECO starts from the block's routed database and its sign-off parasitics, which take longer than the
# gate allows; make signoff runs it. Here: its configurations, the exit checks on its views, and its pair's placement.
grade_lane() {
  step grade_function signoff run signoff/nbldpc_g1200.toml -j 8 --only lock,design --out build/signoff/grade_function
  step grade_lef_pins make grade-check-lef-pins
  step grade_pin_load make grade-check-pin-load
  step grade_pair_function signoff run signoff/nbldpc_g1200_pair.toml -j 8 --only lock,design --out build/signoff/grade_pair_function
  step grade_pair_place make grade-pair-place
  step grade_pair_early signoff run signoff/nbldpc_g1200_pair.toml -j 8 --early build/nbldpc_g1200/pair/place/placed.def --out build/signoff/grade_pair_early
}

# REVISION 2, FROM ITS PATCHES
# The revision's ECO starts from the block's routed database and its sign-off, as the grade's does; make signoff
# runs it. Here: the patched copies, the configuration, the patched bench, the weight cases in RTL beside them, the
# spare check's failing cases, the exit checks on its committed views, and its pair's configuration and placement
# from those views.
revision_2_lane() {
  step rev_sources make rev-sources
  step rev2_weight_bench make rev2-weight-bench &
  step rev_function signoff run signoff/nbldpc_rev2.toml -j 8 --only lock,design,bench --out build/signoff/rev2_function
  step spares_check_fails bash tests/test_check_spares.sh
  step rev_lef_pins make rev-check-lef-pins
  step rev_pin_load make rev-check-pin-load
  step rev_pair_function signoff run signoff/nbldpc_rev2_pair.toml -j 8 --only lock,design --out build/signoff/rev2_pair_function
  step rev_pair_place make rev-pair-place
  step rev_pair_early signoff run signoff/nbldpc_rev2_pair.toml -j 8 --early build/nbldpc_rev2/pair/place/placed.def --out build/signoff/rev2_pair_early
  wait
}

# REVISION 3, FROM ITS PATCHES
# The revision's ECO starts from revision 2's routed database and sign-off, which make signoff builds. Here: the
# patched copies, the configuration and the patched bench, the exit checks on its committed views, and its pair's
# configuration and placement from those views. Beside them, four of the change's sixteen hand-made faults must each
# fail the patched bench: the compare off by one, the converged frame not excluded, the enable ignored and the
# write-1 clear lost. The other twelve take longer than the gate allows (make rev3-faults runs all sixteen).
rev3_faults="compare_strict converged_not_excluded enable_ignored clear_lost"
revision_3_lane() {
  step rev3_sources make rev3-sources
  step rev3_faults make -j 4 rev3-faults REV3_FAULTS="$rev3_faults" &
  step rev3_function signoff run signoff/nbldpc_rev3.toml -j 8 --only lock,design,bench --out build/signoff/rev3_function
  step rev3_lef_pins make rev3-check-lef-pins
  step rev3_pin_load make rev3-check-pin-load
  step rev3_pair_function signoff run signoff/nbldpc_rev3_pair.toml -j 8 --only lock,design --out build/signoff/rev3_pair_function
  step rev3_pair_place make rev3-pair-place
  step rev3_pair_early signoff run signoff/nbldpc_rev3_pair.toml -j 8 --early build/nbldpc_rev3/pair/place/placed.def --out build/signoff/rev3_pair_early
  wait
}

# STRIP DERIVATIVE, FROM ITS SOURCES
# The strip is laid out from its own sources, so it goes through placement here as the block does. Its patched
# copies come first. The sign-off runs are called without make and go beside the makes, of which only one at a time
# runs in this lane, since each of them writes the strip's stamps.
strip_lane() {
  step strip_sources make strip-sources
  step strip_function signoff run signoff/nbldpc_strip.toml -j 8 --only lock,design,bench --out build/signoff/strip_function &
  step strip_wrapper_bench make strip-wrapper-bench
  step strip_wrapper_faults make strip-wrapper-faults
  step strip_place make strip-place
  step strip_early signoff run signoff/nbldpc_strip.toml -j 8 --early build/nbldpc_strip/place/placed.def --out build/signoff/strip_early &
  step strip_floorplan make strip-check-floorplan
  wait
}

# The longest lanes start first.
lane function function_lane
lane block block_lane
lane strip strip_lane
lane simulation simulation_lane
lane model model_lane
lane pair pair_lane
lane grade grade_lane
lane revision_2 revision_2_lane
lane revision_3 revision_3_lane
wait

passed=0
failed=0
failures=()
for name in "${lanes[@]}"; do
  echo "##### lane $name"
  cat "build/ci/lanes/$name.out"
  if [ ! -f "build/ci/lanes/$name.done" ]; then
    failed=$((failed + 1))
    failures+=("lane_$name")
    echo "--- lane $name stopped before its end"
  fi
done
for file in build/ci/status/*; do
  if [ "$(cat "$file")" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$(basename "$file")")
  fi
done
echo "wall time ${SECONDS} s"
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
