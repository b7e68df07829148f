#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/formal/row_spacing
rtl=${1:-$root/build/scilly_icic_q2/src/rtl}
work=${ROW_SPACING_WORK:-$root/build/formal/row_spacing}
limit=${ROW_SPACING_TIMEOUT:-600}

# SOURCES
if [[ ! -d $rtl ]]; then
  echo "MISS  $rtl is missing, run make q2-src first"
  exit 1
fi
rtl=$(cd "$rtl" && pwd)
for file in $(sed -n 's|^rtl/||p' "$here/row_spacing.sby"); do
  if [[ ! -f $rtl/$file ]]; then
    echo "MISS  $rtl/$file is missing"
    exit 1
  fi
done
for tool in sby yosys yosys-abc; do
  if ! command -v $tool > /dev/null; then
    echo "MISS  $tool is not installed"
    exit 1
  fi
done

# The job reads its files through two links beside its own copy, so that another RTL folder can be proved.
rm -rf "$work"
mkdir -p "$work"
ln -s "$rtl" "$work/rtl"
ln -s "$here" "$work/formal"
cp "$here/row_spacing.sby" "$work/"

# PROOF
cd "$work"
start=$(date +%s)
timeout "$limit" sby -f -d job row_spacing.sby > sby.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "summary|DONE|Assert|failed" sby.log | sed 's/^SBY [0-9:]* \[[^]]*\] //'
if [[ $status -eq 0 ]] && grep -q "DONE (PASS, rc=0)" sby.log; then
  echo "PASS  row spacing proved in $seconds s ($rtl)"
  exit 0
fi
if [[ $status -eq 124 ]]; then
  echo "FAIL  row spacing undecided after $limit s ($rtl)"
else
  echo "FAIL  row spacing not proved, sby exit $status after $seconds s ($rtl), see $work/sby.log"
fi
exit 1
