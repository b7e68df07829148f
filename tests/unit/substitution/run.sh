#!/usr/bin/env bash
# Substitution against its model, then once on a corrupted vector file, which must fail.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit-subst/substitution}
cd "$root"
python3 tests/unit/substitution/model_check.py
python3 tests/unit/substitution/vectors.py "$out/vectors.hex" --corrupt "$out/corrupt.hex"
tools/sim.sh build "$out/sim" substitution_tb rtl/icic_pkg.sv rtl/icic_substitution_divider.sv \
  rtl/icic_substitution.sv tests/unit/substitution/substitution_tb.sv
tools/sim.sh run "$out/sim" +vectors="$out/vectors.hex" | tee "$out/run.log"
grep -qx "BENCH PASS" "$out/run.log"
tools/sim.sh run "$out/sim" +vectors="$out/corrupt.hex" | tee "$out/corrupt.log"
if ! grep -qx "BENCH FAIL" "$out/corrupt.log"; then
  echo "BENCH FAIL: the corrupted vectors were not caught"
  exit 1
fi
echo "substitution: corrupted vectors caught as expected"

# Q = 2, on a copy of the package with the band parameter changed
mkdir -p "$out/q2"
sed 's/parameter int Q = 1;/parameter int Q = 2;/' rtl/icic_pkg.sv > "$out/q2/icic_pkg.sv"
grep -q "parameter int Q = 2;" "$out/q2/icic_pkg.sv"
python3 tests/unit/substitution/vectors.py --q 2 --sweeps 20 "$out/q2/vectors.hex"
tools/sim.sh build "$out/q2/sim" substitution_tb "$out/q2/icic_pkg.sv" rtl/icic_substitution_divider.sv \
  rtl/icic_substitution.sv tests/unit/substitution/substitution_tb.sv
tools/sim.sh run "$out/q2/sim" +vectors="$out/q2/vectors.hex" | tee "$out/q2/run.log"
grep -qx "BENCH PASS" "$out/q2/run.log"

# FOUR-STATE RUN
tools/sim.sh four "$out/four" substitution_tb "$root/rtl/icic_pkg.sv" "$root/rtl/icic_substitution_divider.sv" \
  "$root/rtl/icic_substitution.sv" "$root/tests/unit/substitution/substitution_tb.sv" \
  +vectors="$out/vectors.hex" | tee "$out/four.log"
grep -qx "BENCH PASS" "$out/four.log"
