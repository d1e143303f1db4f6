#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
shift $(( $# > 0 ? 1 : 0 ))
out=${RESET_X_DIR:-build/reset_x}
limit=${RESET_X_TIMEOUT:-300}
orders=(both core_first fab_first)

if [ -z "${SIM_FOUR_STATE:-}" ]; then
    echo "FAIL reset-x: SIM_FOUR_STATE is not set, run through make"
    exit 1
fi

# SOURCES
# The design's file list, taken from RTL_DIR, with the memory and clock-gate models.
mapfile -t files < <(python3 -c '
import json, sys
for name in json.load(open("designs/nbldpc.json"))["files"]:
    print(sys.argv[1] + "/" + name.split("/", 1)[1])' "$rtl")
files+=(tb/models/*.v)
for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
        echo "FAIL reset-x: missing $file"
        exit 1
    fi
done
mkdir -p "$out"

# RUNS
failed=0
for order in "${orders[@]}"; do
    log=$out/$order.log
    start=$SECONDS
    # shellcheck disable=SC2086
    timeout "$limit" $SIM_FOUR_STATE reset_x_tb "${files[@]}" tb/reset_x_tb.sv "+order=$order" "$@" > "$log" 2>&1
    status=$?
    seconds=$((SECONDS - start))
    if [ "$status" -eq 0 ] && grep -q "^RESET_X PASS $order " "$log" && ! grep -q "RESET_X FAIL" "$log"; then
        echo "PASS reset-x $order ($seconds s)"
    else
        failed=$((failed + 1))
        if [ "$status" -eq 124 ]; then
            echo "FAIL reset-x $order: time-out after $limit s"
        else
            echo "FAIL reset-x $order: exit $status, see $log"
        fi
        grep "RESET_X FAIL" "$log" | head -n 10
        grep -q "RESET_X" "$log" || tail -n 10 "$log"
    fi
done

echo "reset-x: $((${#orders[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
