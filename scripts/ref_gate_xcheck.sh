#!/bin/bash
# Four-state stall run of the partition's netlist
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${REF_GATE_XCHECK_OUT:-$root/build/checks/ref_gate_xcheck}
netlist=${REF_GATE_XCHECK_NETLIST:-$root/build/tnr_ref/final.v}
threads=${REF_GATE_XCHECK_THREADS:-2}
limit=${REF_GATE_XCHECK_TIMEOUT:-600}

fail() {
  echo "REF GATE XCHECK FAIL: $*"
  exit 1
}

mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
start=$(date +%s)

# Find the kit's cell and SRAM models and the netlist
echo "ref gate xcheck: collecting sources"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
models="$models $srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $models; do
  [ -f "$model" ] || fail "missing model $model"
done
[ -s "$netlist" ] || fail "missing netlist $netlist"
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
grep -q "^module tnr_ref " "$netlist" || fail "$netlist holds no module tnr_ref"
echo "ref gate xcheck: netlist $netlist, $(grep -c "^ *sg13g2_sdf" "$netlist") scan flops"

# List the package, the model, the netlist and the stall bench
{
  echo "$root/rtl/pkg/tnr_pkg.sv"
  echo "$root/model/tnr_model_pkg.sv"
  echo "$netlist"
  echo "$root/tests/ref_stall_tb.sv"
} > "$out/files.f"

# Run the bench from X once for each phase of the first block, since the
# banks that this phase leaves unread still hold X while its first pixels
# are interpolated
cycles=0
results=0
for phase in 0 1 2 3; do
  log=$out/sim_phase$phase.log
  echo "ref gate xcheck: simulating from X, first phase $phase, log in $log"
  timeout "$limit" make -s -C "$root" -f tools/simulate.mk sim-four-state \
    SIM_FILES="$out/files.f" SIM_MODELS="$models" SIM_DEFINES="FUNCTIONAL GATE_LEVEL" SIM_TOP=ref_stall_tb \
    SIM_THREADS="$threads" SIM_PLUSARGS=+first_phase=$phase 2>&1 | tee "$log" |
    grep --line-buffered -E "^ref_stall_tb: block 0 starts|UNKNOWN" | sed -u "s/^/  /"
  status=${PIPESTATUS[0]}
  [ $status -ne 124 ] || fail "the simulation ran past $limit s"

  # Read the bench's summary
  summary=$(grep -E "^ref_stall_tb: [0-9]+ blocks, " "$log")
  unknown=$(grep -E "^ref_stall_tb: unknown check: " "$log")
  [ -n "$summary" ] || { tail -20 "$log"; fail "the bench gave no summary (status $status)"; }
  [ -n "$unknown" ] || fail "the bench gave no count of unknowns; was it built with GATE_LEVEL?"
  echo "$summary"
  echo "$unknown"
  read -r run_cycles valid run_results unknowns < <(echo "$unknown" |
    sed -nE "s/^.*: ([0-9]+) cycles after reset, ([0-9]+) with res_valid high \(([0-9]+) results\), ([0-9]+) unknown$/\1 \2 \3 \4/p")
  [ -n "${unknowns:-}" ] || fail "cannot read '$unknown'"
  [ "$run_results" -gt 0 ] || fail "no result was checked"
  grep -m 10 -E "ref_stall_tb: .*(expected|watchdog|not full)" "$log"

  # Take the verdict from the bench and the simulator
  [ "$unknowns" -eq 0 ] || fail "$unknowns unknowns at the partition's outputs, see $log"
  grep -qx "STALL BENCH PASS" "$log" || fail "the bench failed against the model, see $log"
  [ $status -eq 0 ] || fail "the simulation ended with status $status"
  cycles=$((cycles + run_cycles))
  results=$((results + run_results))
done

echo "ref gate xcheck: 4 runs, $cycles cycles after reset, $results results checked, $(( $(date +%s) - start )) s"
echo "REF GATE XCHECK PASS"
