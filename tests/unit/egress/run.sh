#!/usr/bin/env bash
# Egress against the model's port LLRs, in two and four states, then once on a corrupted vector
# file, which must fail.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/area-demap/egress
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
export THREADS=${THREADS:-2}
cd "$root"
python3 tests/unit/egress/vectors.py "$out/vectors.hex"
python3 tests/unit/egress/vectors.py --corrupt "$out/corrupt.hex"
tools/sim.sh build "$out/sim" egress_tb rtl/icic_pkg.sv rtl/icic_clock_gate.sv rtl/icic_llr_egress.sv "$stdcell" \
  tests/unit/egress/egress_tb.sv
tools/sim.sh run "$out/sim" +vectors="$out/vectors.hex" | tee "$out/run.log"
grep -qx "BENCH PASS" "$out/run.log"
tools/sim.sh run "$out/sim" +vectors="$out/corrupt.hex" | tee "$out/corrupt.log"
if ! grep -qx "BENCH FAIL" "$out/corrupt.log"; then
  echo "BENCH FAIL: the corrupted vectors were not caught"
  exit 1
fi
echo "egress: corrupted vectors caught as expected"

# FOUR-STATE RUN
tools/sim.sh four "$out/four" egress_tb -nospecify "$root/rtl/icic_pkg.sv" "$root/rtl/icic_clock_gate.sv" \
  "$root/rtl/icic_llr_egress.sv" "$stdcell" "$root/tests/unit/egress/egress_tb.sv" +vectors="$out/vectors.hex" \
  | tee "$out/four.log"
grep -qx "BENCH PASS" "$out/four.log"
