#!/bin/bash
# Port budgets of the partition against its placements in the flat die
set -u
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "PORT BUDGETS FAIL: $*"
  exit 1
}

for name in FLAT_RUN FLAT_OUT FLAT_TOP FLAT_PARTITION FLAT_TOP_DIR FLAT_PARTITION_DIR BUDGET_CONFIG BUDGET_SDC; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
mkdir -p "$FLAT_OUT" || fail "cannot make $FLAT_OUT"
export FLAT_TOP FLAT_PARTITION FLAT_IDEAL_CLOCKS=0
export FLAT_TOP_NETLIST=$FLAT_TOP_DIR/layout/final.v
export FLAT_PARTITION_NETLIST=$FLAT_PARTITION_DIR/layout/final.v
export BUDGET_CLOCK=${BUDGET_CLOCK:-clk}
echo "port budgets: $FLAT_PARTITION in $FLAT_TOP, from $FLAT_TOP_DIR and $FLAT_PARTITION_DIR"

# Time each mode in a session of its own at the slow corner, for setup, and
# at the fast one, for hold
tables=()
for mode in func shift; do
  for corner in slow fast; do
    libs=FLAT_LIBS_$corner
    spef=FLAT_SPEF_$corner
    [ -n "${!libs:-}" ] && [ -n "${!spef:-}" ] || fail "$libs or $spef is not set"
    log=$FLAT_OUT/${mode}_$corner.log
    table=$FLAT_OUT/${mode}_$corner.csv
    echo "port budgets: $mode at the $corner corner, log in $log"
    rm -f "$table"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS=${!libs} FLAT_SDC=$root/constraints/${FLAT_TOP}_$mode.sdc \
      FLAT_TOP_SPEF=$FLAT_TOP_DIR/parasitics/${!spef} FLAT_PARTITION_SPEF=$FLAT_PARTITION_DIR/parasitics/${!spef} \
      BUDGET_TABLE=$table $FLAT_RUN "$root/scripts/port_budgets.tcl" > "$log" 2>&1
    status=$?
    grep "^port budgets $mode $corner:\|^flat timing:" "$log"
    [ $status -eq 0 ] && [ -s "$table" ] || fail "no port timing in $mode at the $corner corner, see $log"
    tables+=("$table")
  done
done

# Slack at the partition's own ports, alone with its own constraints
slacks=()
for mode in func shift; do
  for corner in slow fast; do
    libs=FLAT_LIBS_$corner
    spef=FLAT_SPEF_$corner
    log=$FLAT_OUT/alone_${mode}_$corner.log
    table=$FLAT_OUT/alone_${mode}_$corner.csv
    echo "port budgets: $FLAT_PARTITION alone, $mode at the $corner corner, log in $log"
    rm -f "$table"
    FLAT_LIBS=${!libs} FLAT_PARTITION_SPEF=$FLAT_PARTITION_DIR/parasitics/${!spef} \
      PORT_SDC=${PARTITION_SDC_DIR:-$root/constraints}/${FLAT_PARTITION}_$mode.sdc PORT_TABLE=$table \
      $FLAT_RUN "$root/scripts/port_slack.tcl" > "$log" 2>&1
    status=$?
    grep "^port slack:" "$log"
    [ $status -eq 0 ] && [ -s "$table" ] || fail "no port slack in $mode at the $corner corner, see $log"
    slacks+=("$table")
  done
done

# Derive the budgets that hold in every placement, and check that the
# partition meets them
python3 "$root/scripts/budget_sdc.py" --config "$BUDGET_CONFIG" --design "$root/designs/$FLAT_PARTITION.json" \
  --sdc "$BUDGET_SDC" --margins "$FLAT_OUT/margins.csv" --slack "${slacks[@]}" --placed "${tables[@]}" --configured \
  || fail "see above"
echo "PORT BUDGETS PASS"
