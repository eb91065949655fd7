#!/bin/bash
# Four-state reset check of the top level
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${RESET_XCHECK_OUT:-$root/build/reset_xcheck}
design=${RESET_XCHECK_DESIGN:-$root/designs/tnr_top.json}

fail() {
  echo "RESET XCHECK FAIL: $*"
  exit 1
}

mkdir -p "$out" || fail "cannot make $out"

# Find the kit's cell and SRAM models
echo "reset xcheck: collecting sources"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
models="$models $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $models; do
  [ -f "$model" ] || fail "missing model $model"
done

# List the top's RTL as its design description gives it, then the testbench
[ -f "$design" ] || fail "missing $design"
echo "reset xcheck: RTL of $design"
python3 - "$root" "$design" > "$out/files.f" <<'PYTHON' || fail "cannot list the RTL from $design"
import glob
import json
import os
import sys

root, description = sys.argv[1:3]
with open(description) as handle:
    design = json.load(handle)
files = []
for pattern in design["files"]:
    matches = sorted(glob.glob(os.path.join(root, pattern)))
    if not matches:
        sys.exit("no file matches " + pattern)
    for path in matches:
        if path not in files:
            files.append(path)
print("\n".join(files))
PYTHON
top_rtl=$(grep -m 1 "/tnr_top\.sv$" "$out/files.f")
[ -n "$top_rtl" ] || fail "$design lists no tnr_top.sv"
echo "$root/tests/reset_xcheck_tb.sv" >> "$out/files.f"
echo "reset xcheck: $(wc -l < "$out/files.f") source files"

# Simulate with both resets asserted and released, inputs idle
echo "reset xcheck: simulating, log in $out/sim.log"
make -s -C "$root" -f tools/simulate.mk sim-four-state \
  SIM_FILES="$out/files.f" SIM_MODELS="$models" SIM_DEFINES=FUNCTIONAL SIM_TOP=reset_xcheck_tb \
  > "$out/sim.log" 2>&1
status=$?
grep -E "^reset xcheck|UNKNOWN|NOT LOW" "$out/sim.log"
[ $status -eq 0 ] || fail "the simulation ended with status $status"

# Every output port of the top must be checked or excluded by name
ports=$(grep -cE "^[[:space:]]*output[[:space:]]" "$top_rtl")
sed -nE "s/^[[:space:]]*output[[:space:]]+logic[[:space:]]*(\[[^]]+\][[:space:]]*)?([A-Za-z_][A-Za-z0-9_]*)[[:space:]]*,?[[:space:]]*(\/\/.*)?$/\2/p" \
  "$top_rtl" | sort > "$out/outputs.txt"
[ "$ports" -gt 0 ] || fail "no output port found in $top_rtl"
[ "$(wc -l < "$out/outputs.txt")" -eq "$ports" ] || fail "cannot read every output declaration of $top_rtl"
sed -nE "s/^(checked|excluded) ([A-Za-z_][A-Za-z0-9_]*).*/\2/p" "$out/sim.log" | sort > "$out/listed.txt"
if ! diff "$out/outputs.txt" "$out/listed.txt" > "$out/ports.diff"; then
  cat "$out/ports.diff"
  fail "the outputs of tnr_top and those the testbench lists differ (< ports, > testbench)"
fi
echo "reset xcheck: $(grep -c "^checked " "$out/sim.log") outputs checked, $(grep -c "^excluded " "$out/sim.log") excluded:"
grep "^excluded " "$out/sim.log" | sed "s/^/  /"

# Take the verdict from the last line
[ "$(tail -n 1 "$out/sim.log")" = "RESET XCHECK PASS" ] || fail "see $out/sim.log"
echo "RESET XCHECK PASS"
