#!/bin/bash
# Flat timing of the die in every mode and corner
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FLAT TIMING FAIL: $*"
  exit 1
}

for name in FLAT_RUN FLAT_OUT FLAT_TOP FLAT_PARTITION FLAT_TOP_DIR FLAT_PARTITION_DIR FLAT_MODES FLAT_CORNERS; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
mkdir -p "$FLAT_OUT" || fail "cannot make $FLAT_OUT"
export FLAT_TOP FLAT_PARTITION FLAT_IDEAL_CLOCKS=${FLAT_IDEAL_CLOCKS:-0}
export FLAT_TOP_NETLIST=$FLAT_TOP_DIR/layout/final.v
export FLAT_PARTITION_NETLIST=$FLAT_PARTITION_DIR/layout/final.v
echo "flat timing: $FLAT_TOP from $FLAT_TOP_DIR, $FLAT_PARTITION from $FLAT_PARTITION_DIR"
[ -n "${FLAT_PERIOD:-}" ] && echo "flat timing: the functional constraints must give ${FLAT_CLOCK:-clk} a period of $FLAT_PERIOD ns"
[ "${FLAT_ESTIMATED:-0}" = 1 ] && echo "flat timing: parasitics estimated before routing, not a sign-off"
[ "$FLAT_IDEAL_CLOCKS" = 1 ] && echo "flat timing: ideal clocks, not a sign-off"

# Time each mode at each corner in a session of its own
failed=0
: > "$FLAT_OUT/summary.txt"
for mode in $FLAT_MODES; do
  for corner in $FLAT_CORNERS; do
    libs=FLAT_LIBS_$corner
    spef=FLAT_SPEF_$corner
    [ -n "${!libs:-}" ] && [ -n "${!spef:-}" ] || fail "$libs or $spef is not set"
    # The mode's constraints: FLAT_SDC_<mode> when set, else the top's in
    # FLAT_SDC_DIR or the project's constraints
    sdc=FLAT_SDC_$mode
    sdc=${!sdc:-${FLAT_SDC_DIR:-$root/constraints}/${FLAT_TOP}_$mode.sdc}
    log=$FLAT_OUT/${mode}_$corner.log
    echo "flat timing: $mode at the $corner corner with $sdc, log in $log"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS=${!libs} FLAT_SDC=$sdc \
      FLAT_TOP_SPEF=$FLAT_TOP_DIR/parasitics/${!spef} FLAT_PARTITION_SPEF=$FLAT_PARTITION_DIR/parasitics/${!spef} \
      $FLAT_RUN "$root/scripts/flat_timing.tcl" > "$log" 2>&1
    status=$?
    grep "^flat timing $mode $corner: boundary" "$log"
    result=$(grep "^flat timing $mode $corner: setup" "$log")
    if [ $status -ne 0 ] || [ -z "$result" ] || [[ "$result" != *": pass" ]]; then
      failed=$((failed + 1))
      [ -n "$result" ] || result="flat timing $mode $corner: no result, status $status: $(grep "^flat timing:\|Error" "$log" | tail -1)"
    fi
    echo "$result" | tee -a "$FLAT_OUT/summary.txt"
  done
done

[ $failed -eq 0 ] || fail "$failed of the mode and corner runs failed, see $FLAT_OUT"
if [ "$FLAT_IDEAL_CLOCKS" = 1 ] || [ "${FLAT_ESTIMATED:-0}" = 1 ]; then
  echo "FLAT TIMING ESTIMATE: every slack met on data before routing"
else
  echo "FLAT TIMING PASS"
fi
