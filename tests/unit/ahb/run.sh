#!/usr/bin/env bash
# Register port and configuration crossing: the bench must pass, and fail once on a bad expectation.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit-frontend/ahb
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
export THREADS=${THREADS:-2}
cd "$root"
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

tools/sim.sh build "$build" ahb_tb \
  rtl/icic_pkg.sv rtl/icic_sync.sv rtl/icic_reset_sync.sv rtl/icic_clock_gate.sv rtl/icic_ahb_regs.sv \
  rtl/icic_config_crossing.sv "$stdcell" tests/unit/ahb/ahb_tb.sv
expect PASS "$build/ahb.log" tools/sim.sh run "$build"
grep "core cycles" "$build/ahb.log" || true
expect FAIL "$build/ahb_bad.log" tools/sim.sh run "$build" +bad
expect PASS "$build/ahb_four.log" tools/sim.sh four "$build/four" ahb_tb \
  "$root/rtl/icic_pkg.sv" "$root/rtl/icic_sync.sv" "$root/rtl/icic_reset_sync.sv" "$root/rtl/icic_clock_gate.sv" \
  "$root/rtl/icic_ahb_regs.sv" "$root/rtl/icic_config_crossing.sv" "$stdcell" "$root/tests/unit/ahb/ahb_tb.sv"
exit $status
