#!/bin/bash
# Unit tests of the lane and the check update at CANDIDATES 3, 4 and 5.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
count=${UNIT_VECTOR_COUNT:-3000}
threads=${UNIT_THREADS:-4}
mkdir -p "$build"

lane_files="$root/rtl/nbldpc_lane.v $root/rtl/nbldpc_lane_message.v $root/rtl/nbldpc_lane_select.v"
check_files="$root/rtl/nbldpc_check_update.v"

passed=0
failed=0

# Runs one testbench and adds up its RESULT line. A run that prints no
# such line counts as one failure.
run_bench() {
    local name=$1
    local candidates=$2
    local vectors=$3
    local expect_fail=$4
    local folder=$build/${name}_c${candidates}
    local log=$folder.log
    shift 4
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
            -GCANDIDATES="$candidates" --top-module "${name}_tb" -Mdir "$folder" \
            "$root/tb/unit/${name}_tb.sv" "$@" > "$folder.build.log" 2>&1; then
        echo "FAIL $name CANDIDATES=$candidates: build failed, see $folder.build.log"
        failed=$((failed + 1))
        return
    fi
    "$folder/V${name}_tb" +vectors="$vectors" > "$log" 2>&1
    local status=$?
    local result
    result=$(grep '^RESULT' "$log" | tail -n 1)
    if [ -z "$result" ]; then
        echo "FAIL $name CANDIDATES=$candidates: no result line (exit $status), see $log"
        failed=$((failed + 1))
        return
    fi
    local good bad
    good=$(echo "$result" | sed -n 's/.*: \([0-9]*\) passed, \([0-9]*\) failed.*/\1/p')
    bad=$(echo "$result" | sed -n 's/.*: \([0-9]*\) passed, \([0-9]*\) failed.*/\2/p')
    if [ -z "$good" ] || [ -z "$bad" ]; then
        echo "FAIL $name CANDIDATES=$candidates: unparsed result line: $result"
        failed=$((failed + 1))
        return
    fi
    if [ "$expect_fail" = yes ]; then
        # Corrupted vectors: the bench must report the mismatch.
        if [ "$bad" -eq 0 ]; then
            echo "FAIL $name CANDIDATES=$candidates: a corrupted expected value went unnoticed"
            failed=$((failed + 1))
        else
            echo "ok   $name CANDIDATES=$candidates: corrupted expected value reported ($bad failed)"
            passed=$((passed + 1))
        fi
        return
    fi
    echo "$result"
    grep '^MISMATCH' "$log" | head -n 5
    passed=$((passed + good))
    failed=$((failed + bad))
}

# Flips the last hex digit of the first vector line, an expected output
# field in both formats.
corrupt() {
    awk 'BEGIN { done = 0 }
         /^\/\// || done { print; next }
         {
             last = substr($0, length($0), 1)
             swap = (last == "0") ? "1" : "0"
             print substr($0, 1, length($0) - 1) swap
             done = 1
         }' "$1" > "$2"
}

for candidates in 3 4 5; do
    vectors=$build/vectors_c$candidates
    if ! python3 "$root/model/unit_vectors.py" "$vectors" --candidates "$candidates" --count "$count" \
            --seed "$candidates" > "$vectors.log" 2>&1; then
        echo "FAIL vectors CANDIDATES=$candidates: see $vectors.log"
        failed=$((failed + 1))
        continue
    fi
    run_bench lane "$candidates" "$vectors/lane_$candidates.hex" no $lane_files
    run_bench check_update "$candidates" "$vectors/check_update_$candidates.hex" no $check_files
done

# Self-check of the benches on one corrupted file each.
vectors=$build/vectors_c4
if [ -f "$vectors/lane_4.hex" ] && [ -f "$vectors/check_update_4.hex" ]; then
    corrupt "$vectors/lane_4.hex" "$vectors/lane_4_bad.hex"
    corrupt "$vectors/check_update_4.hex" "$vectors/check_update_4_bad.hex"
    run_bench lane 4 "$vectors/lane_4_bad.hex" yes $lane_files
    run_bench check_update 4 "$vectors/check_update_4_bad.hex" yes $check_files
else
    echo "FAIL self-check: no vectors for CANDIDATES=4"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
