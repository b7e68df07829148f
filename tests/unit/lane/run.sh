#!/usr/bin/env bash
# Lane bench: both lanes with stand-in units in every case, then with the real units.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=build/unit-lane/bench
here=tests/unit/lane
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
export THREADS=${THREADS:-2}
passed=0
failed=0
mkdir -p "$out"

lane=(rtl/icic_pkg.sv rtl/icic_sram_256x64.sv rtl/icic_sram_256x128.sv rtl/icic_sram_256x32.sv
      rtl/icic_clock_gate.sv rtl/icic_lane_control.sv rtl/icic_lane.sv
      tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v "$stdcell")
gram=(rtl/icic_gram_unit.sv rtl/icic_gram_prior.sv rtl/icic_gram.sv)
soft=(rtl/icic_demapper_table.sv rtl/icic_demapper.sv rtl/icic_soft_symbol_tanh.sv rtl/icic_soft_symbol.sv)
factor=(rtl/icic_reciprocal.sv rtl/icic_factor.sv)
substitution=(rtl/icic_substitution_divider.sv rtl/icic_substitution.sv)
standins=("$here/standin_gram.sv" "$here/standin_factor.sv" "$here/standin_substitution.sv" "$here/standin_soft_symbol.sv")
checks=(+define+LANE_STANDIN_SUBSTITUTION +define+LANE_STANDIN_SOFT)

expect() {
  local want=$1 name=$2
  shift 2
  tools/sim.sh run "$@" > "$out/$name.log" 2>&1
  if grep -qx "BENCH $want" "$out/$name.log"; then
    echo "ok    $name (BENCH $want)"
    passed=$((passed + 1))
  else
    echo "MISS  $name: wanted BENCH $want"
    grep -E "FAIL|Error|error" "$out/$name.log" | head -8
    failed=$((failed + 1))
  fi
  grep -E "^FIGURE|^result latency" "$out/$name.log" | sed 's/^/      /'
}

# STAND-IN UNITS
if tools/sim.sh build "$out/standin" lane_tb "${checks[@]}" "${lane[@]}" "${standins[@]}" "$here/lane_tb.sv"; then
  # The egress holds six results issued and not yet demapped.
  expect PASS throughput "$out/standin" +symbols=6 +depth=6
  expect PASS lone_symbol "$out/standin" +symbols=1
  expect PASS mixed_sizes "$out/standin" +mixed +symbols=6
  expect PASS backpressure "$out/standin" +symbols=3 +hold=50 +gap=30 +seed=3
  expect PASS core_reset "$out/standin" +symbols=5 +reset_at=45000
  expect PASS core_reset_early "$out/standin" +symbols=3 +reset_at=12345
  expect FAIL bad_column "$out/standin" +symbols=2 +bad_beat=700
else
  echo "MISS  stand-in build"
  failed=$((failed + 1))
fi

# FOUR STATES
# A short run in which no control output of a lane may be unknown once reset is released, and one
# with an unknown window_valid, which must fail.
absolute=()
for file in "${lane[@]}" "${standins[@]}" "$here/lane_tb.sv"; do
  case $file in
    /*) absolute+=("$file") ;;
    *) absolute+=("$root/$file") ;;
  esac
done
four() {
  local want=$1 name=$2
  shift 2
  tools/sim.sh four "$out/four_$name" lane_tb "${checks[@]}" -nospecify "${absolute[@]}" "$@" > "$out/four_$name.log" 2>&1
  if grep -qx "BENCH $want" "$out/four_$name.log"; then
    echo "ok    four_$name (BENCH $want)"
    passed=$((passed + 1))
  else
    echo "MISS  four_$name: wanted BENCH $want"
    grep -E "FAIL|rror" "$out/four_$name.log" | head -8
    failed=$((failed + 1))
  fi
}
four PASS short +tones=300 +symbols=2
four FAIL unknown_valid +tones=300 +symbols=2 +unknown_at=20

# STAND-IN UNITS WITH OTHER LATENCIES
# These latencies put factor and soft store writes on the read cycles, and make the substitution
# slower than the pass 1 sweep's tail, so that the write ports and the sweep turnaround wait.
# A result then returns 63 cycles after its issue, so the egress needs room for 10.
skew=(+define+LANE_FACTOR_LATENCY=16 +define+LANE_SUB_LATENCY=60 +define+LANE_SOFT_LATENCY=11)
if tools/sim.sh build "$out/skewed" lane_tb "${checks[@]}" "${skew[@]}" "${lane[@]}" "${standins[@]}" "$here/lane_tb.sv"; then
  expect PASS skewed_throughput "$out/skewed" +symbols=5 +depth=10
  expect PASS skewed_one_window "$out/skewed" +tones=256 +symbols=4
  expect PASS skewed_mixed_sizes "$out/skewed" +mixed +symbols=6
  expect PASS skewed_backpressure "$out/skewed" +symbols=2 +hold=50 +gap=30 +seed=5
else
  echo "MISS  skewed stand-in build"
  failed=$((failed + 1))
fi

# Q = 2
# The package fixes Q, so this build takes a copy of it with Q changed.
mkdir -p "$out/q2"
sed 's/parameter int Q = 1;/parameter int Q = 2;/' rtl/icic_pkg.sv > "$out/q2/icic_pkg.sv"
lane_q2=("$out/q2/icic_pkg.sv" "${lane[@]:1}")
if grep -q 'parameter int Q = 2;' "$out/q2/icic_pkg.sv" \
    && tools/sim.sh build "$out/q2/sim" lane_tb "${checks[@]}" "${lane_q2[@]}" "${standins[@]}" "$here/lane_tb.sv"; then
  expect PASS q2_throughput "$out/q2/sim" +symbols=5
  expect PASS q2_mixed_sizes "$out/q2/sim" +mixed +symbols=6
else
  echo "MISS  Q = 2 build"
  failed=$((failed + 1))
fi

# REAL UNITS BUT THE SUBSTITUTION
# Only the substitution is a stand-in here. The factor and soft words hold real values, so the
# bench checks them by owner and address only.
if tools/sim.sh build "$out/partial" lane_tb "${lane[@]}" "${gram[@]}" "${factor[@]}" "${soft[@]}" \
    "$here/standin_substitution.sv" "$here/lane_tb.sv"; then
  expect PASS partial_throughput "$out/partial" +symbols=5 +depth=6
  expect PASS partial_mixed_sizes "$out/partial" +mixed +symbols=6
  expect PASS partial_backpressure "$out/partial" +symbols=2 +hold=50 +gap=30 +seed=7
else
  echo "MISS  build with every real unit but the substitution"
  failed=$((failed + 1))
fi

# REAL UNITS
units=("${gram[@]}" "${factor[@]}" "${substitution[@]}" "${soft[@]}")
missing=()
for file in "${units[@]}"; do
  [ -f "$file" ] || missing+=("$file")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "MISS  real units: not in the tree yet: ${missing[*]}"
  failed=$((failed + 1))
elif tools/sim.sh build "$out/units" lane_tb "${lane[@]}" "${units[@]}" "$here/lane_tb.sv"; then
  expect PASS units_throughput "$out/units" +symbols=6 +depth=6
  expect PASS units_lone_symbol "$out/units" +symbols=1
  expect PASS units_mixed_sizes "$out/units" +mixed +symbols=6
  expect PASS units_backpressure "$out/units" +symbols=2 +hold=50 +gap=30 +seed=11 +depth=6
  expect PASS units_core_reset "$out/units" +symbols=5 +reset_at=45000 +depth=6
  absolute=()
  for file in "${lane[@]}" "${units[@]}" "$here/lane_tb.sv"; do
    case $file in
      /*) absolute+=("$file") ;;
      *) absolute+=("$root/$file") ;;
    esac
  done
  checks=()
  four PASS units_short +tones=300 +symbols=2
  # The real egress gives the grant here, with its own room for six results.
  if tools/sim.sh build "$out/egress" lane_tb +define+LANE_REAL_EGRESS "${lane[@]}" "${units[@]}" rtl/icic_llr_egress.sv \
      "$here/lane_tb.sv"; then
    expect PASS egress_throughput "$out/egress" +symbols=6
    expect PASS egress_mixed_sizes "$out/egress" +mixed +symbols=6
    expect FAIL egress_short_window "$out/egress" +symbols=2 +short_window=20
  else
    echo "MISS  build with the real egress"
    failed=$((failed + 1))
  fi
else
  echo "MISS  real-unit build"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
