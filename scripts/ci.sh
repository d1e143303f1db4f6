#!/usr/bin/env bash
# Runs each check of the landing gate, logs it under build/ci/, and ends with a count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
    tail -n 40 "build/ci/$name.log"
  fi
  grep -E "^(SIGNOFF|LOCK|FIGURE|LATENCY|PASS|FAIL|slvt_share_pct|[0-9]+ passed)" "build/ci/$name.log" | tail -n 20 || true
}

# QUICK CHECKS
step lock signoff lock
step model make model-test
step cases make check-cases
step cases_check_fails bash tests/test_check_cases.sh
step unit make unit
step reset_x make reset-x
step reset_x_fails bash tests/test_reset_x.sh

# HAND-OFF, FROM THE COMMITTED VIEWS
step lef_pins make check-lef-pins
step pin_load make check-pin-load

# FUNCTION
step function make signoff-function

# FLOW THROUGH PLACEMENT
step place make place
step equivalence make equivalence
step early make signoff-early
step floorplan make check-floorplan
step floorplan_check_fails bash tests/test_check_floorplan.sh
step macro_access make check-macro-access
step macro_access_fails bash tests/test_check_macro_access.sh
step vt_share make vt-share
step latency make latency
step scan_flush make scan-flush
step scan_flush_fails bash tests/test_scan_flush.sh

# PAIR, FROM THE COMMITTED VIEWS
step pair_function signoff run signoff/nbldpc_pair.toml -j 8 --only lock,design,bench --out build/signoff/pair_function
step pair_place make pair-place
step pair_early signoff run signoff/nbldpc_pair.toml -j 8 --early build/nbldpc_pair/place/placed.def --out build/signoff/pair_early

# 1.2 GHZ GRADE, FROM ITS COMMITTED VIEWS
# The grade's ECO starts from the block's routed database and its sign-off parasitics, which take longer than the
# gate allows; make signoff runs it. Here: its configurations, the exit checks on its views, and its pair's placement.
step grade_function signoff run signoff/nbldpc_g1200.toml -j 8 --only lock,design --out build/signoff/grade_function
step grade_lef_pins make grade-check-lef-pins
step grade_pin_load make grade-check-pin-load
step grade_pair_function signoff run signoff/nbldpc_g1200_pair.toml -j 8 --only lock,design --out build/signoff/grade_pair_function
step grade_pair_place make grade-pair-place
step grade_pair_early signoff run signoff/nbldpc_g1200_pair.toml -j 8 --early build/nbldpc_g1200/pair/place/placed.def --out build/signoff/grade_pair_early

# REVISION 2, FROM ITS PATCHES
# The revision's ECO starts from the block's routed database and its sign-off, as the grade's does; make signoff
# runs it. Here: the patched copies, the configuration, the patched bench, the spare check's failing cases, the exit
# checks on its committed views, and its pair's configuration and placement from those views.
step rev_sources make rev-sources
step rev_function signoff run signoff/nbldpc_rev2.toml -j 8 --only lock,design,bench --out build/signoff/rev2_function
step spares_check_fails bash tests/test_check_spares.sh
step rev_lef_pins make rev-check-lef-pins
step rev_pin_load make rev-check-pin-load
step rev_pair_function signoff run signoff/nbldpc_rev2_pair.toml -j 8 --only lock,design --out build/signoff/rev2_pair_function
step rev_pair_place make rev-pair-place
step rev_pair_early signoff run signoff/nbldpc_rev2_pair.toml -j 8 --early build/nbldpc_rev2/pair/place/placed.def --out build/signoff/rev2_pair_early

# REVISION 3, FROM ITS PATCHES
# The revision's ECO starts from revision 2's routed database and sign-off, which make signoff builds. Here: the
# patched copies, the configuration and the patched bench, the exit checks on its committed views, and its pair's
# configuration and placement from those views.
step rev3_sources make rev3-sources
step rev3_function signoff run signoff/nbldpc_rev3.toml -j 8 --only lock,design,bench --out build/signoff/rev3_function
step rev3_lef_pins make rev3-check-lef-pins
step rev3_pin_load make rev3-check-pin-load
step rev3_pair_function signoff run signoff/nbldpc_rev3_pair.toml -j 8 --only lock,design --out build/signoff/rev3_pair_function
step rev3_pair_place make rev3-pair-place
step rev3_pair_early signoff run signoff/nbldpc_rev3_pair.toml -j 8 --early build/nbldpc_rev3/pair/place/placed.def --out build/signoff/rev3_pair_early

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
