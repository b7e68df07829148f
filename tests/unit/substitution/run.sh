#!/usr/bin/env bash
# Substitution against its model, then once on a corrupted vector file, which must fail.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit-subst/substitution}
mkdir -p "$out"
out=$(cd "$out" && pwd)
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

# FOUR-STATE RUN
tools/sim.sh four "$out/four" substitution_tb "$root/rtl/icic_pkg.sv" "$root/rtl/icic_substitution_divider.sv" \
  "$root/rtl/icic_substitution.sv" "$root/tests/unit/substitution/substitution_tb.sv" \
  +vectors="$out/vectors.hex" | tee "$out/four.log"
grep -qx "BENCH PASS" "$out/four.log"

# Q = 2, on the derivative's assembled sources (make q2-src), whose rho_e has ECO 1's format
mkdir -p "$out/q2"
make q2-src > "$out/q2/q2_src.log" 2>&1 || { tail -20 "$out/q2/q2_src.log"; exit 1; }
q2=build/scilly_icic_q2/src/rtl
grep -q "parameter int Q = 2;" "$q2/icic_pkg.sv"
python3 tests/unit/substitution/vectors.py --q 2 --rho-format eco1 --sweeps 20 "$out/q2/vectors.hex" \
  --corrupt "$out/q2/corrupt.hex" | tee "$out/q2/vectors.log"
limit=$(sed -n 's/^steps \([0-9]*\) to [0-9]*: [0-9]* at the mantissa limit.*/\1/p' "$out/q2/vectors.log")
[ -n "$limit" ] || { echo "BENCH FAIL: no steps at the mantissa limit of exponent 1"; exit 1; }
tools/sim.sh build "$out/q2/sim" substitution_tb "$q2/icic_pkg.sv" "$q2/icic_substitution_divider.sv" \
  "$q2/icic_substitution.sv" tests/unit/substitution/substitution_tb.sv
tools/sim.sh run "$out/q2/sim" +vectors="$out/q2/vectors.hex" | tee "$out/q2/run.log"
grep -qx "BENCH PASS" "$out/q2/run.log"
tools/sim.sh run "$out/q2/sim" +vectors="$out/q2/corrupt.hex" | tee "$out/q2/corrupt.log"
if ! grep -qx "BENCH FAIL" "$out/q2/corrupt.log" || ! grep -q "^FAIL step $limit:" "$out/q2/corrupt.log"; then
  echo "BENCH FAIL: the corrupted vectors at Q = 2 were not caught, or step $limit at the limit was not"
  exit 1
fi
echo "substitution: corrupted vectors at Q = 2 caught as expected, the limit at step $limit among them"

# FOUR-STATE RUN AT Q = 2
tools/sim.sh four "$out/q2/four" substitution_tb "$root/$q2/icic_pkg.sv" "$root/$q2/icic_substitution_divider.sv" \
  "$root/$q2/icic_substitution.sv" "$root/tests/unit/substitution/substitution_tb.sv" \
  +vectors="$out/q2/vectors.hex" | tee "$out/q2/four.log"
grep -qx "BENCH PASS" "$out/q2/four.log"
