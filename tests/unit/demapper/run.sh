#!/usr/bin/env bash
# Demapper and soft-symbol unit against their models, in two and four states, then once each on a
# corrupted vector file, which must fail.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/area-demap/demapper
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
export THREADS=${THREADS:-2}
cd "$root"
demapper=(rtl/icic_pkg.sv rtl/icic_clock_gate.sv rtl/icic_demapper_table.sv rtl/icic_demapper.sv "$stdcell")
soft=("${demapper[@]}" rtl/icic_soft_symbol_tanh.sv rtl/icic_soft_symbol.sv)

python3 tests/unit/demapper/model_check.py

# DEMAPPER
python3 tests/unit/demapper/vectors.py "$out/vectors.hex"
python3 tests/unit/demapper/vectors.py --corrupt "$out/corrupt.hex"
tools/sim.sh build "$out/sim" demapper_tb "${demapper[@]}" tests/unit/demapper/demapper_tb.sv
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
tools/sim.sh build "$out/soft_sim" soft_symbol_tb "${soft[@]}" tests/unit/demapper/soft_symbol_tb.sv
tools/sim.sh run "$out/soft_sim" +vectors="$out/soft.hex" | tee "$out/soft_run.log"
grep -qx "BENCH PASS" "$out/soft_run.log"
tools/sim.sh run "$out/soft_sim" +vectors="$out/soft_corrupt.hex" | tee "$out/soft_corrupt.log"
if ! grep -qx "BENCH FAIL" "$out/soft_corrupt.log"; then
  echo "BENCH FAIL: the corrupted soft-symbol vectors were not caught"
  exit 1
fi
echo "soft symbol: corrupted vectors caught as expected"

# FOUR-STATE RUNS
absolute() {
  for file in "$@"; do
    case $file in
      /*) echo "$file" ;;
      *) echo "$root/$file" ;;
    esac
  done
}
mapfile -t demapper_four < <(absolute "${demapper[@]}" tests/unit/demapper/demapper_tb.sv)
mapfile -t soft_four < <(absolute "${soft[@]}" tests/unit/demapper/soft_symbol_tb.sv)
tools/sim.sh four "$out/four" demapper_tb -nospecify "${demapper_four[@]}" +vectors="$out/vectors.hex" \
  | tee "$out/four.log"
grep -qx "BENCH PASS" "$out/four.log"
tools/sim.sh four "$out/soft_four" soft_symbol_tb -nospecify "${soft_four[@]}" +vectors="$out/soft.hex" \
  | tee "$out/soft_four.log"
grep -qx "BENCH PASS" "$out/soft_four.log"
