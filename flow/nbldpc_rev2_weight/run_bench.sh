#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=$1
shift
sources=()
while [[ $# -gt 0 && $1 != -- ]]; do
    sources+=("$1")
    shift
done
shift
runs=("$@")
threads=${THREADS:-3}
period_ns=${PERIOD_NS:-0.941}
run_timeout=${RUN_TIMEOUT:-300}
read -r -a build_options <<< "${BUILD_OPTIONS:-}"
read -r -a run_options <<< "${RUN_OPTIONS:-}"
if [[ ${#sources[@]} -eq 0 || ${#runs[@]} -eq 0 ]]; then
    echo "usage: run_bench.sh BUILD_FOLDER FILE... -- PLUSARGS..."
    exit 1
fi
for source in "${sources[@]}"; do
    if [[ ! -f $source ]]; then
        echo "missing $source"
        echo "0 passed, ${#runs[@]} failed"
        exit 1
    fi
done
mkdir -p "$build"

# BUILD
start=$(date +%s.%N)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" "${build_options[@]}" \
        --top-module nbldpc_tb -Mdir "$build/obj" -o nbldpc_tb "${sources[@]}" > "$build/build.log" 2>&1; then
    echo "build failed, see $build/build.log"
    tail -20 "$build/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi
printf "build %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# RUN
passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    log=$build/$name.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout "$run_timeout" "$build/obj/nbldpc_tb" $plusargs "+period_ns=$period_ns" "${run_options[@]}" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -1)
    simulated=$(grep -o 'finish at [0-9.]*[a-z]*s' "$log" | tail -1 | sed 's/finish at //')
    if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        printf "%-22s pass %8.1f s  %s simulated, %s LAST comparisons\n" "$name" "$seconds" "${simulated:-?}" \
            "$(grep -c '^INFO LAST .* compared after' "$log")"
    else
        failed=$((failed + 1))
        reason=$(grep -m1 "BENCH FAIL" "$log" || echo "no BENCH PASS (exit $status): $last")
        printf "%-22s FAIL %8.1f s  %s\n" "$name" "$seconds" "$reason"
    fi
done
printf "total %.1f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
