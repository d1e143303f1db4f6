#!/usr/bin/env bash
# Read-to-write latency of the check banks, measured at the macro pins over the bench frames.
set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)
limit=${1:-9}
out=build/latency
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module pipeline_tb \
  -Mdir "$out/obj" "$root/tb/unit/pipeline_tb.sv" "$root"/rtl/*.v "$root"/tb/models/*.v >"$out/build.log" 2>&1 || {
  tail -n 30 "$out/build.log"
  echo "FAIL latency: build"
  exit 1
}

"$out/obj/Vpipeline_tb" +cases=noisy_2,fail,stop_slot0,stop_col0 >"$out/run.log" 2>&1 || true
line=$(grep -E "^LATENCY read to write: min [0-9]+ max [0-9]+ over [0-9]+ writes" "$out/run.log" || true)
if [ -z "$line" ] || ! grep -q "^PIPELINE PASS" "$out/run.log"; then
  tail -n 20 "$out/run.log"
  echo "FAIL latency: no measurement"
  exit 1
fi
echo "$line"
worst=$(echo "$line" | sed -E 's/.* max ([0-9]+) over.*/\1/')
echo "read_to_write_cycles $worst limit $limit"
if [ "$worst" -gt "$limit" ]; then
  echo "FAIL latency: over the limit"
  exit 1
fi
echo "PASS latency"
