#!/usr/bin/env bash
# Egress against the model's port LLRs, in two and four states, then once on a corrupted vector
# file, which must fail. The same again on the derivative's egress at Q = 2.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/area-demap/egress}
mkdir -p "$out"
out=$(cd "$out" && pwd)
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

# Q = 2, on the derivative's assembled sources (make q2-src)
mkdir -p "$out/q2"
make q2-src > "$out/q2/q2_src.log" 2>&1 || { tail -20 "$out/q2/q2_src.log"; exit 1; }
q2=$root/build/scilly_icic_q2/src/rtl
grep -q "parameter int Q = 2;" "$q2/icic_pkg.sv"
tools/sim.sh build "$out/q2/sim" egress_tb "$q2/icic_pkg.sv" "$q2/icic_clock_gate.sv" "$q2/icic_llr_egress.sv" \
  "$stdcell" tests/unit/egress/egress_tb.sv
tools/sim.sh run "$out/q2/sim" +vectors="$out/vectors.hex" | tee "$out/q2/run.log"
grep -qx "BENCH PASS" "$out/q2/run.log"
tools/sim.sh run "$out/q2/sim" +vectors="$out/corrupt.hex" | tee "$out/q2/corrupt.log"
if ! grep -qx "BENCH FAIL" "$out/q2/corrupt.log"; then
  echo "BENCH FAIL: the corrupted vectors at Q = 2 were not caught"
  exit 1
fi
echo "egress: corrupted vectors at Q = 2 caught as expected"
tools/sim.sh four "$out/q2/four" egress_tb -nospecify "$q2/icic_pkg.sv" "$q2/icic_clock_gate.sv" \
  "$q2/icic_llr_egress.sv" "$stdcell" "$root/tests/unit/egress/egress_tb.sv" +vectors="$out/vectors.hex" \
  | tee "$out/q2/four.log"
grep -qx "BENCH PASS" "$out/q2/four.log"

# LOCKSTEP AT Q = 2
# The derivative's egress against the frozen one, output by output in every cycle of the two-state
# run, then against a reference whose port never loads while it holds a beat, which must differ.
sed 's/^module icic_llr_egress\b/module icic_llr_egress_reference/' rtl/icic_llr_egress.sv > "$out/q2/reference.sv"
sed 's/assign port_load = !llr_valid | llr_ready;/assign port_load = !llr_valid;/' "$out/q2/reference.sv" \
  > "$out/q2/broken_reference.sv"
! cmp -s "$out/q2/reference.sv" "$out/q2/broken_reference.sv"
for reference in reference broken_reference; do
  tools/sim.sh build "$out/q2/$reference" egress_tb "$q2/icic_pkg.sv" "$q2/icic_clock_gate.sv" "$q2/icic_llr_egress.sv" \
    "$out/q2/$reference.sv" "$stdcell" tests/unit/egress/egress_tb.sv tests/unit/egress/lockstep.sv
  tools/sim.sh run "$out/q2/$reference" +vectors="$out/vectors.hex" | tee "$out/q2/$reference.log"
done
grep -q "^lockstep: [1-9][0-9]* cycles, 0 mismatches$" "$out/q2/reference.log"
if grep -q "^lockstep: [0-9]* cycles, 0 mismatches$" "$out/q2/broken_reference.log"; then
  echo "BENCH FAIL: the lockstep check missed a broken reference"
  exit 1
fi
echo "egress: the derivative's egress matches the frozen one in every cycle"
