#!/usr/bin/env bash
# Front-end unit tests: the wrappers, then every case of the tone ingress and band builder,
# then one corrupted case that must fail.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit-frontend
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
export THREADS=${THREADS:-2}
cd "$root"
mkdir -p "$build"
status=0

expect() {
  local want=$1
  local log=$2
  shift 2
  "$@" > "$log" 2>&1 || true
  if grep -q "^BENCH $want" "$log"; then
    echo "ok    $(basename "$log" .log) (BENCH $want as expected)"
  else
    echo "MISS  $(basename "$log" .log): wanted BENCH $want"
    grep -E "FAIL|BENCH|Error|error" "$log" | head -10
    status=1
  fi
}

# WRAPPERS
tools/sim.sh build "$build/wrappers" wrappers_tb \
  rtl/icic_sram_256x64.sv rtl/icic_sram_256x128.sv rtl/icic_sram_256x32.sv rtl/icic_clock_gate.sv \
  rtl/icic_reset_sync.sv tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v \
  "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" tests/unit/frontend/wrappers_tb.sv
expect PASS "$build/wrappers.log" tools/sim.sh run "$build/wrappers"
expect FAIL "$build/wrappers_bad.log" tools/sim.sh run "$build/wrappers" +bad
expect PASS "$build/wrappers_four.log" tools/sim.sh four "$build/wrappers_four" wrappers_tb \
  "$root/rtl/icic_sram_256x64.sv" "$root/rtl/icic_sram_256x128.sv" "$root/rtl/icic_sram_256x32.sv" \
  "$root/rtl/icic_clock_gate.sv" "$root/rtl/icic_reset_sync.sv" "$root/tb/models/fakeram_256x64.v" \
  "$root/tb/models/fakeram_256x128.v" "$root/tb/models/fakeram7_256x32.v" \
  "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$root/tests/unit/frontend/wrappers_tb.sv"

# FRONT END
python3 tests/unit/frontend/frontend_cases.py "$build/cases"
tools/sim.sh build "$build/frontend" frontend_tb \
  rtl/icic_pkg.sv rtl/icic_reset_sync.sv rtl/icic_clock_gate.sv rtl/icic_tone_ingress.sv rtl/icic_band_builder.sv \
  "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" tests/unit/frontend/frontend_tb.sv
for name in basic errors reset; do
  for seed in $(seq 1 20); do
    expect PASS "$build/${name}_seed$seed.log" tools/sim.sh run "$build/frontend" "+case=$build/cases/$name" +seed=$seed
  done
done
# A reset while one stream waits at a first beat, where only the reset opens the beat gate
for name in reset_tone_waiting reset_chest_waiting; do
  for seed in $(seq 1 5); do
    expect PASS "$build/${name}_seed$seed.log" tools/sim.sh run "$build/frontend" "+case=$build/cases/$name" +seed=$seed \
      +reset_stuck
  done
done
for held in 1 2; do
  for seed in 1 2 3 4; do
    expect PASS "$build/basic_end_stall${held}_seed$seed.log" tools/sim.sh run "$build/frontend" "+case=$build/cases/basic" \
      "+end_stall=$held" "+seed=$seed"
  done
done
expect PASS "$build/basic_full_rate.log" tools/sim.sh run "$build/frontend" "+case=$build/cases/basic" +full_rate
grep "^case" "$build/basic_full_rate.log"

# FOUR STATES
for name in basic reset; do
  expect PASS "$build/four_$name.log" tools/sim.sh four "$build/four_$name" frontend_tb \
    "$root/rtl/icic_pkg.sv" "$root/rtl/icic_reset_sync.sv" "$root/rtl/icic_clock_gate.sv" \
    "$root/rtl/icic_tone_ingress.sv" "$root/rtl/icic_band_builder.sv" "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$root/tests/unit/frontend/frontend_tb.sv" "+case=$build/cases/$name" +seed=3
done

# Q = 2, on the derivative's assembled sources (make q2-src)
mkdir -p "$build/q2"
make q2-src > "$build/q2/q2_src.log" 2>&1 || { tail -20 "$build/q2/q2_src.log"; exit 1; }
q2=build/scilly_icic_q2/src/rtl
grep -q "parameter int Q = 2;" "$q2/icic_pkg.sv"
python3 tests/unit/frontend/frontend_cases.py "$build/q2/cases" --q 2
tools/sim.sh build "$build/q2/frontend" frontend_tb \
  "$q2/icic_pkg.sv" "$q2/icic_reset_sync.sv" "$q2/icic_clock_gate.sv" "$q2/icic_tone_ingress.sv" \
  "$q2/icic_band_builder.sv" "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" tests/unit/frontend/frontend_tb.sv
for name in basic errors; do
  expect PASS "$build/q2_${name}.log" tools/sim.sh run "$build/q2/frontend" "+case=$build/q2/cases/$name" +seed=5
done

# CORRUPTED CASE
rm -rf "$build/cases/bad"
cp -r "$build/cases/basic" "$build/cases/bad"
python3 - "$build/cases/bad/lane1_columns.hex" <<'PY'
import sys
path = sys.argv[1]
lines = open(path).read().split()
lines[300] = "%x" % (int(lines[300], 16) ^ (1 << 77))
open(path, "w").write("\n".join(lines) + "\n")
PY
expect FAIL "$build/bad.log" tools/sim.sh run "$build/frontend" "+case=$build/cases/bad" +seed=7

exit $status
