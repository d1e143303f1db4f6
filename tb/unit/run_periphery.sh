#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/periphery/unit}
jobs=${JOBS:-3}
mkdir -p "$build"

rtl=$root/rtl
model=$root/tb/models/ICGx1_ASAP7_75t_R.v
total_passed=0
total_failed=0

compile() {
    local bench=$1
    shift
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --top-module "$bench" \
        -Mdir "$build/$bench" -o "$bench" "$@" "$root/tb/unit/$bench.sv" > "$build/$bench.build.log" 2>&1 || {
        echo "$bench: build failed, see $build/$bench.build.log"
        total_failed=$((total_failed + 1))
        return 1
    }
}

run() {
    local bench=$1
    local name=$2
    shift 2
    local log=$build/$name.log
    if "$build/$bench/$bench" "$@" > "$log" 2>&1; then
        status=0
    else
        status=$?
    fi
    local summary
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
    if [[ -z $summary ]]; then
        echo "$name: no result line (exit $status), see $log"
        total_failed=$((total_failed + 1))
        return
    fi
    local passed=${summary%% passed*}
    local failed=${summary#*, }
    failed=${failed%% failed}
    if [[ $status -ne 0 && $failed -eq 0 ]]; then
        failed=1
    fi
    echo "$name: $summary"
    total_passed=$((total_passed + passed))
    total_failed=$((total_failed + failed))
}

# FORWARDING, SYNCHRONIZER, CLOCK GATE
if compile tb_misc "$rtl/nbldpc_forward.v" "$rtl/nbldpc_sync.v" "$rtl/nbldpc_clock_gate.v" "$model"; then
    run tb_misc misc
fi

# INPUT STAGE
if compile tb_input "$rtl/nbldpc_forward.v" "$rtl/nbldpc_input.v" "$rtl/nbldpc_input_sort.v" "$rtl/nbldpc_clock_gate.v" "$model"; then
    run tb_input input_seed1 +seed=1
    run tb_input input_seed2 +seed=2 +frames=60
fi

# OUTPUT STAGE
if compile tb_output "$rtl/nbldpc_output.v" "$rtl/nbldpc_clock_gate.v" "$model"; then
    run tb_output output_seed1 +seed=1
    run tb_output output_seed2 +seed=2 +frames=60
fi

# LINK AND REGISTER BLOCK
# Both clock orders, near-equal clocks and the scan rate, each from several seeds and phases.
if compile tb_link "$rtl/nbldpc_ahb.v" "$rtl/nbldpc_link.v" "$rtl/nbldpc_link_reset.v" "$rtl/nbldpc_sync.v" \
        "$rtl/nbldpc_clock_gate.v" "$model"; then
    for seed in 1 2 3 4 5 6 7 8; do
        offset=$((seed * 311))
        run tb_link link_941_2500_seed$seed +core_period=941 +fab_period=2500 +fab_offset=$offset +seed=$seed
        run tb_link link_2500_941_seed$seed +core_period=2500 +fab_period=941 +fab_offset=$((offset % 941)) \
            +seed=$seed
    done
    run tb_link link_941_1999 +core_period=941 +fab_period=1999 +seed=9
    run tb_link link_1000_1013 +core_period=1000 +fab_period=1013 +seed=10
    run tb_link link_scan_rate +core_period=10000 +fab_period=10000 +fab_offset=3000 +seed=11 +soak=10
fi

echo "$total_passed passed, $total_failed failed"
[[ $total_failed -eq 0 ]]
