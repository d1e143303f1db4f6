#!/bin/bash
# The clock report must pass on the final layout and fail where a limit is lowered, a clock has no sink, a line of
# the constraints or parasitics is not taken, or the layout is missing.
cd "$(dirname "$0")/.."
layout=${FINAL_DEF:-build/nbldpc/finish/final.def}
parasitics=${FINAL_SPEF:-}
work=$(mktemp -d /tmp/clock_report.XXXXXX)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if [ ! -f "$layout" ]; then
    echo "no final layout at $layout: run make finish first"
    echo "0 passed, 1 failed"
    exit 1
fi

# run_check NAME pass|fail PATTERN MAKE-ARGUMENTS...
run_check() {
    name=$1
    want=$2
    pattern=$3
    shift 3
    make -s -f flow/flow.mk check-clocks SPEF_FILE="$parasitics" "$@" > "$work/$name.log" 2>&1
    status=$?
    if [ "$want" = pass ]; then outcome=$((status == 0)); else outcome=$((status != 0)); fi
    if [ "$outcome" -eq 1 ] && grep -q -- "$pattern" "$work/$name.log"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, expected $want and '$pattern'"
        tail -5 "$work/$name.log"
        failed=$((failed + 1))
    fi
}

run_check clean pass "clock report: 0 failures" DEF_FILE="$layout"
run_check skew fail "FAIL core_clk skew .* is over 5 ps" DEF_FILE="$layout" CLOCK_MAX_SKEW=5
run_check insertion fail "FAIL fab_clk insertion delay .* is over 100 ps" DEF_FILE="$layout" CLOCK_MAX_INSERTION=100
run_check missing_clock fail "FAIL no_clk reaches no sink" DEF_FILE="$layout" CLOCK_REPORT_CLOCKS="core_clk no_clk"
run_check unreported_clock fail "FAIL fab_clk reaches .* sinks but is not reported" DEF_FILE="$layout" CLOCK_REPORT_CLOCKS="core_clk"

# a constraint on a clock that does not exist
printf 'source constraints/nbldpc_func.sdc\nset_clock_latency -source 20 [get_clocks core_clock]\n' > "$work/unmatched.sdc"
run_check unmatched_sdc fail "FAIL read_sdc did not take a line" DEF_FILE="$layout" CLOCK_REPORT_SDC="$work/unmatched.sdc"

# a command that the timer does not know
printf 'source constraints/nbldpc_func.sdc\nset_propagated_clok [all_clocks]\n' > "$work/unknown.sdc"
run_check unknown_sdc fail "FAIL the report could not run: .*set_propagated_clok" DEF_FILE="$layout" CLOCK_REPORT_SDC="$work/unknown.sdc"

# parasitics with a line that does not parse
printf '*SPEF "IEEE 1481-1998"\n*DESIGN "nbldpc"\nnot a spef line\n' > "$work/broken.spef"
run_check broken_spef fail "FAIL the report could not run" DEF_FILE="$layout" SPEF_FILE="$work/broken.spef"

run_check missing_layout fail "no layout" DEF_FILE="$work/none.def"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
