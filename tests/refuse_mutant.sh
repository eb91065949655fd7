#!/usr/bin/env bash
# Bad mutant case: the proof of tests/cases/CASE must find the difference,
# by the equivalence checker (proof) or the model checker (model)
set -u
cd "$(dirname "$0")/.."

case_name=${1:?usage: tests/refuse_mutant.sh CASE [proof|model]}
method=${2:-proof}
case $method in
  proof) target=mutant-proof; verdict_file=build/mutant_proof/$case_name/equivalence/verdict;;
  model) target=mutant-model-check; verdict_file=build/mutant_model/$case_name/model/verdict;;
  *) echo "unknown method $method"; exit 1;;
esac

make --no-print-directory $target MUTANT=tests/cases/$case_name/mutant.patch
status=$?
verdict=$(cat $verdict_file 2> /dev/null || echo none)
echo "$case_name ($method): verdict $verdict"

if [ $status -eq 0 ] || [ "$verdict" != different ]; then
  echo "$case_name ($method): the proof did not find the difference"
  exit 1
fi
echo "$case_name ($method): refused as expected"
