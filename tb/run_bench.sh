#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/bench}
jobs=${JOBS:-4}
period_ns=${PERIOD_NS:-0.941}
cd "$root"
mkdir -p "$build"

# RUNS
runs=(
    "+test=workload"
    "+test=gaps"
    "+test=backpressure"
    "+test=cap"
    "+test=stops"
    "+test=back_to_back"
    "+test=ingress"
    "+test=core_reset"
    "+test=fab_reset"
    "+test=registers"
    "+test=test_mode"
    "+test=link"
)
if [[ $# -gt 0 ]]; then
    runs=("$@")
fi

# SOURCES
# The design's file list is taken from its sign-off description when there is one. The clock-gate cell
# comes from the kit in sign-off, so a behavioural model stands in here.
if [[ -f designs/nbldpc.json ]]; then
    mapfile -t sources < <(python3 -c '
import json
design = json.load(open("designs/nbldpc.json"))
for name in design["files"] + [macro["model"] for macro in design.get("macros") or []]:
    print(name)')
else
    sources=(rtl/*.v tb/models/*.v)
fi
if ! grep -qs "module ICGx1_ASAP7_75t_R" "${sources[@]}"; then
    sources+=(tb/models/ICGx1_ASAP7_75t_R.v)
fi
sources+=(tb/nbldpc_tb*.sv)

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
        --top-module nbldpc_tb -Mdir "$build/obj" -o nbldpc_tb "${sources[@]}" > "$build/build.log" 2>&1; then
    echo "build failed, see $build/build.log"
    tail -20 "$build/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi

# RUN
passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    log=$build/$name.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$build/obj/nbldpc_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -1)
    if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        printf "%-22s pass %6.2f s  %s\n" "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    else
        failed=$((failed + 1))
        reason=$(grep -m1 "BENCH FAIL" "$log" || echo "no BENCH PASS (exit $status): $last")
        printf "%-22s FAIL %6.2f s  %s\n" "$name" "$seconds" "$reason"
    fi
done
printf "total %.2f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
