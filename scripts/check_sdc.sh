#!/bin/bash
# Stand-alone check of a hand-off SDC
set -u

fail() {
  echo "SDC CHECK FAIL: $*"
  exit 1
}

[ $# -ge 4 ] || fail "usage: check_sdc.sh SDC NETLIST TOP 'LIBERTY FILES' [SPEF]"
sdc=$1
netlist=$2
top=$3
libs=$4
spef=${5:-}
for file in "$sdc" "$netlist" $libs $spef; do
  [ -s "$file" ] || fail "missing $file"
done
echo "sdc check: $sdc on $top"

# Refuse a sourced script, a file path, an environment variable or a file
# command anywhere outside the comments
refused=0
refuse() {
  local kind=$1 pattern=$2 lines
  lines=$(sed 's/^[[:space:]]*#.*//' "$sdc" | grep -n -E -e "$pattern")
  if [ -n "$lines" ]; then
    echo "$lines" | head -5 | sed "s/^\([0-9]*\):/  $kind, line \1: /"
    refused=$((refused + $(echo "$lines" | wc -l)))
  fi
}
refuse "sourced script" '(^|[[;{[:space:]])source([[:space:]]|$)'
refuse "file path" '(^|[[:space:]{"])(/|~|\.\.?/)[^[:space:]}]*|[A-Za-z0-9_]\.(sdc|tcl|lib|spef|lef|gds|odb|v)\b'
refuse "environment" '(\$|::)env\b|\benv\(|getenv'
refuse "file command" '(^|[[;[:space:]])(file|open|glob|exec|cd|pwd|load|package|info[[:space:]]+script)([[:space:]]|\]|$)'
[ $refused -eq 0 ] || fail "$sdc reads other files or the environment, in $refused lines"
echo "sdc check: no sourced script, file path or environment variable"

# Read it alone: a copy in an empty folder, with an empty environment
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
cp "$sdc" "$scratch/constraints.sdc"
{
  for lib in $libs; do
    echo "read_liberty {$(realpath "$lib")}"
  done
  echo "read_verilog {$(realpath "$netlist")}"
  echo "link_design $top"
  [ -n "$spef" ] && echo "read_spef {$(realpath "$spef")}"
  echo "read_sdc constraints.sdc"
  cat "$(dirname "$(realpath "$0")")/check_sdc.tcl"
} > "$scratch/session.tcl"
(cd "$scratch" && env -i PATH="$PATH" HOME="$scratch" sta -no_init -no_splash -exit session.tcl) \
  > "$scratch/session.log" 2>&1
status=$?
grep "^sdc check" "$scratch/session.log"
messages=$(grep -E "^(\[)?(Error|Warning|ERROR|WARNING)" "$scratch/session.log")
if [ -n "$messages" ]; then
  echo "$messages" | head -10 | sed 's/^/  /'
  fail "the timer reported $(echo "$messages" | wc -l) errors or warnings"
fi
[ $status -eq 0 ] || fail "the timer stopped with status $status: $(tail -1 "$scratch/session.log")"
grep -q "^sdc check: read" "$scratch/session.log" || fail "the timer gave no result: $(tail -1 "$scratch/session.log")"
echo "SDC CHECK PASS"
