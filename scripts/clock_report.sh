#!/bin/bash
# Flat clock report at every corner
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "CLOCK REPORT FAIL: $*"
  exit 1
}

for name in FLAT_RUN FLAT_OUT FLAT_TOP FLAT_PARTITION FLAT_TOP_DIR FLAT_PARTITION_DIR FLAT_CORNERS CLOCK_JUDGED; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
mkdir -p "$FLAT_OUT" || fail "cannot make $FLAT_OUT"
export FLAT_OUT FLAT_TOP FLAT_PARTITION FLAT_IDEAL_CLOCKS=0 FLAT_MODE=func
export FLAT_TOP_NETLIST=$FLAT_TOP_DIR/layout/final.v
export FLAT_PARTITION_NETLIST=$FLAT_PARTITION_DIR/layout/final.v
echo "clock report: $FLAT_TOP from $FLAT_TOP_DIR, $FLAT_PARTITION from $FLAT_PARTITION_DIR"
[ "${FLAT_ESTIMATED:-0}" = 1 ] && echo "clock report: parasitics estimated before routing, not a sign-off"

# Report each corner in a session of its own, in functional mode
failed=0
: > "$FLAT_OUT/summary.txt"
for corner in $FLAT_CORNERS; do
  libs=FLAT_LIBS_$corner
  spef=FLAT_SPEF_$corner
  [ -n "${!libs:-}" ] && [ -n "${!spef:-}" ] || fail "$libs or $spef is not set"
  log=$FLAT_OUT/$corner.log
  echo "clock report: the $corner corner, log in $log"
  FLAT_CORNER=$corner FLAT_LIBS=${!libs} FLAT_SDC=${FLAT_SDC_func:-${FLAT_SDC_DIR:-$root/constraints}/${FLAT_TOP}_func.sdc} \
    FLAT_TOP_SPEF=$FLAT_TOP_DIR/parasitics/${!spef} FLAT_PARTITION_SPEF=$FLAT_PARTITION_DIR/parasitics/${!spef} \
    $FLAT_RUN "$root/scripts/clock_report.tcl" > "$log" 2>&1
  status=$?
  sed -n "/^clock report func $corner/,/^[^ c]/p" "$log" | grep "^clock report\|^  " | tee -a "$FLAT_OUT/summary.txt"
  verdict=$(grep "^clock report func $corner: \(pass\|FAIL\|information\)" "$log")
  if [ $status -ne 0 ] || [ -z "$verdict" ] || [[ "$verdict" == *FAIL* ]]; then
    failed=$((failed + 1))
    [ -n "$verdict" ] || echo "clock report func $corner: no result, status $status: $(grep "^flat timing:\|Error" "$log" | tail -1)"
  fi
done

[ $failed -eq 0 ] || fail "$failed of the corners failed, see $FLAT_OUT"
if [ "${FLAT_ESTIMATED:-0}" = 1 ]; then
  echo "CLOCK REPORT ESTIMATE: every target met on data before routing"
else
  echo "CLOCK REPORT PASS"
fi
