#!/bin/sh
# Build and run the reference model hand checks
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/bench/model_check"
mkdir -p "$out"

echo "model check: building in $out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tnr_model_tb --Mdir "$out" \
  "$root/model/tnr_model_pkg.sv" "$root/tb/tnr_model_tb.sv" > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "MODEL FAIL: build"; exit 1; }

echo "model check: running"
cd "$root"
"$out/Vtnr_model_tb" "$@" | tee "$out/run.log"

# Judge the last line before the simulator's own report
grep -v '^- ' "$out/run.log" | tail -n 1 | grep -qx "MODEL PASS"
