#!/usr/bin/env bash
# Demapper against its model, then once on a corrupted vector file, which must fail.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit-subst/demapper
cd "$root"
python3 tests/unit/demapper/model_check.py
python3 tests/unit/demapper/vectors.py "$out/vectors.hex"
python3 tests/unit/demapper/vectors.py --corrupt "$out/corrupt.hex"
tools/sim.sh build "$out/sim" demapper_tb rtl/icic_pkg.sv rtl/icic_demapper_table.sv rtl/icic_demapper.sv \
  tests/unit/demapper/demapper_tb.sv
tools/sim.sh run "$out/sim" +vectors="$out/vectors.hex" | tee "$out/run.log"
grep -qx "BENCH PASS" "$out/run.log"
tools/sim.sh run "$out/sim" +vectors="$out/corrupt.hex" | tee "$out/corrupt.log"
if ! grep -qx "BENCH FAIL" "$out/corrupt.log"; then
  echo "BENCH FAIL: the corrupted vectors were not caught"
  exit 1
fi
echo "demapper: corrupted vectors caught as expected"

# SOFT-SYMBOL UNIT
python3 tests/unit/demapper/soft_vectors.py "$out/soft.hex"
python3 tests/unit/demapper/soft_vectors.py --corrupt "$out/soft_corrupt.hex"
tools/sim.sh build "$out/soft_sim" soft_symbol_tb rtl/icic_pkg.sv rtl/icic_demapper_table.sv rtl/icic_demapper.sv \
  rtl/icic_soft_symbol_tanh.sv rtl/icic_soft_symbol.sv tests/unit/demapper/soft_symbol_tb.sv
tools/sim.sh run "$out/soft_sim" +vectors="$out/soft.hex" | tee "$out/soft_run.log"
grep -qx "BENCH PASS" "$out/soft_run.log"
tools/sim.sh run "$out/soft_sim" +vectors="$out/soft_corrupt.hex" | tee "$out/soft_corrupt.log"
if ! grep -qx "BENCH FAIL" "$out/soft_corrupt.log"; then
  echo "BENCH FAIL: the corrupted soft-symbol vectors were not caught"
  exit 1
fi
echo "soft symbol: corrupted vectors caught as expected"

# FOUR-STATE RUNS
tools/sim.sh four "$out/four" demapper_tb "$root/rtl/icic_pkg.sv" "$root/rtl/icic_demapper_table.sv" \
  "$root/rtl/icic_demapper.sv" "$root/tests/unit/demapper/demapper_tb.sv" +vectors="$out/vectors.hex" \
  | tee "$out/four.log"
grep -qx "BENCH PASS" "$out/four.log"
tools/sim.sh four "$out/soft_four" soft_symbol_tb "$root/rtl/icic_pkg.sv" "$root/rtl/icic_demapper_table.sv" \
  "$root/rtl/icic_demapper.sv" "$root/rtl/icic_soft_symbol_tanh.sv" "$root/rtl/icic_soft_symbol.sv" \
  "$root/tests/unit/demapper/soft_symbol_tb.sv" +vectors="$out/soft.hex" | tee "$out/soft_four.log"
grep -qx "BENCH PASS" "$out/soft_four.log"
