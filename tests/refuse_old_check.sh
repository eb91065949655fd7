#!/usr/bin/env bash
# Bad case of a reset sweep: on a copy of the RTL with the partition's old
# latency checks, each run of the bench must fail on those checks alone
set -u
cd "$(dirname "$0")/.."

target=${1:?usage: tests/refuse_old_check.sh TARGET NAME}
name=${2:?usage: tests/refuse_old_check.sh TARGET NAME}
patch_file=$PWD/tests/cases/ref_reset_sweep_bad/old_check.patch
out=build/protocol_tests/${name}_bad

# Copy the sources and restore the old checks
rm -rf $out && mkdir -p $out
cp -r rtl model tests $out/
patch -s -p1 -d $out -i $patch_file || { echo "$name bad case: the patch does not apply to the RTL"; exit 1; }
sed -n 1p $patch_file

# Locate the check that ties each pix_start to a result
line=$(awk '/assert property/ { start = NR } /\$past\(pix_start, REF_LATENCY\) \|-> res_valid/ { print start }' \
  $out/rtl/tnr_ref.sv)
[ -n "$line" ] || { echo "$name bad case: no latency check found in the patched tnr_ref.sv"; exit 1; }
echo "$name bad case: the old check starts at tnr_ref.sv:$line"

# Run the bench on the copy
make --no-print-directory $target BENCH_DIR=$out PROTOCOL_LOGS=$out
status=$?

# Expect each run to fail at that check, with the bench's own checks passing
refused=0
runs=0
for log in $out/${name}_*.log; do
  runs=$((runs + 1))
  count=$(grep -c "tnr_ref.sv:$line" $log)
  echo "$name bad case: $(basename $log): $count failures of the check"
  [ $count -gt 0 ] && grep -q "^BENCH PASS" $log && refused=$((refused + 1))
done
if [ $status -eq 0 ] || [ $runs -eq 0 ] || [ $refused -ne $runs ]; then
  echo "$name bad case: the bench did not fail on the old checks as expected"
  exit 1
fi
echo "$name bad case: refused as expected"
