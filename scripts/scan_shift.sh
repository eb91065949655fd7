#!/bin/bash
# Scan shift simulation of one level
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

[ $# -eq 3 ] || [ $# -eq 5 ] || fail "usage: scan_shift.sh OUT TOP NETLIST [PARTITION PARTITION_NETLIST]"
out=$1
top=$2
netlist=$3
partition=${4:-}
partition_netlist=${5:-}
mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)

# Find the kit's cell and SRAM models
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram=$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $sram $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for file in $models $netlist $partition_netlist; do
  [ -f "$file" ] || fail "missing $file"
done

# Trace the partition's chains, which the top's chains run through
netlists=(--netlist "$netlist")
partitions=()
if [ -n "$partition" ]; then
  echo "scan shift: tracing $partition in $partition_netlist"
  python3 "$root/scripts/scan_shift.py" --top "$partition" --netlist "$partition_netlist" \
    --models "$cells/sg13g2_stdcell.v" --models "$sram" --json "$out/$partition.json" \
    || fail "the chains of $partition are broken"
  netlists=(--netlist "$partition_netlist" --netlist "$netlist")
  partitions=(--partition "$out/$partition.json")
fi

# Trace the level's chains and write the testbench hookup
echo "scan shift: tracing $top in $netlist"
python3 "$root/scripts/scan_shift.py" --top "$top" "${netlists[@]}" "${partitions[@]}" \
  --models "$cells/sg13g2_stdcell.v" --models "$sram" --clock clk --clock apb_clk \
  --json "$out/$top.json" --hookup "$out/scan_shift_hookup.svh" \
  || fail "the chains of $top are broken"

# Shift a random pattern through every chain at once
{
  echo "--timescale 1ns/1ps"
  echo "-I$out"
  [ -n "$partition" ] && echo "$partition_netlist"
  echo "$netlist"
  echo "$root/scripts/scan_shift_tb.sv"
} > "$out/files.f"
echo "scan shift: simulating $top in shift mode, log in $out/sim.log"
make -s -C "$root" -f tools/simulate.mk sim-four-state \
  SIM_FILES="$out/files.f" SIM_MODELS="$models" SIM_DEFINES=FUNCTIONAL SIM_TOP=scan_shift_tb \
  SIM_THREADS="${SCAN_SHIFT_THREADS:-4}" > "$out/sim.log" 2>&1
status=$?
grep "^scan shift" "$out/sim.log"

# Take the verdict from the testbench's last line
grep -qx "SCAN SHIFT PASS" "$out/sim.log" || fail "$top: see $out/sim.log"
[ $status -eq 0 ] || fail "$top: the simulation ended with status $status"
echo "SCAN SHIFT PASS: $top"
