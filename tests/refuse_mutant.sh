#!/usr/bin/env bash
# Bad mutant case: the proof of tests/cases/CASE must find the difference
set -u
cd "$(dirname "$0")/.."

case_name=${1:?usage: tests/refuse_mutant.sh CASE}
make --no-print-directory mutant-proof MUTANT=tests/cases/$case_name/mutant.patch
status=$?
verdict=$(cat build/mutant_proof/$case_name/equivalence/verdict 2> /dev/null || echo none)
echo "$case_name: verdict $verdict"

if [ $status -eq 0 ] || [ "$verdict" != different ]; then
  echo "$case_name: the proof did not find the difference"
  exit 1
fi
echo "$case_name: refused as expected"
