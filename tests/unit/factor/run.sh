#!/usr/bin/env bash
# Unit test of the factor engine at Q = 1 and at Q = 2 (FACTOR_Q="1 2"); extra arguments go to vectors.py (for
# example --seed 5 or --corrupt 100).
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
levels=${FACTOR_Q:-1 2}
out=${FACTOR_OUT:-$root/build/unit-factor}
if [[ " $levels " == *" 1 "* ]]; then
python3 "$root/tests/unit/factor/vectors.py" --out "$out/vectors" "$@"
"$root/tools/sim.sh" build "$out/sim" tb_factor "$root/rtl/icic_pkg.sv" "$root/rtl/icic_reciprocal.sv" \
  "$root/rtl/icic_factor.sv" "$root/tests/unit/factor/tb_factor.sv"
cd "$out/vectors"
"$root/tools/sim.sh" run "$out/sim" | tee "$out/bench.log"
grep -q "^BENCH PASS" "$out/bench.log"

# The same stream in four states, where no unreset register may reach a store word or store_valid.
"$root/tools/sim.sh" four "$out/vectors" tb_factor "$root/rtl/icic_pkg.sv" "$root/rtl/icic_reciprocal.sv" \
  "$root/rtl/icic_factor.sv" "$root/tests/unit/factor/tb_factor.sv" | tee "$out/bench_four.log"
grep -q "^BENCH PASS" "$out/bench_four.log"
fi

# Q = 2
# The derivative's engine from its assembled sources: make q2-src, or a copy named by Q2_SRC.
[[ " $levels " == *" 2 "* ]] || exit 0
q2_out=${FACTOR_Q2_OUT:-$root/build/unit-factor-q2}
mkdir -p "$q2_out"
if [ -z "${Q2_SRC:-}" ]; then
  make -C "$root" q2-src > "$q2_out/q2_src.log" 2>&1 || { tail -20 "$q2_out/q2_src.log"; exit 1; }
  Q2_SRC=$root/build/scilly_icic_q2/src
fi
q2_files=("$Q2_SRC/rtl/icic_pkg.sv" "$Q2_SRC/rtl/icic_reciprocal.sv" "$Q2_SRC/rtl/icic_factor.sv"
          "$root/tests/unit/factor/tb_factor.sv")
grep -q "parameter int Q = 2;" "$Q2_SRC/rtl/icic_pkg.sv"
python3 "$root/tests/unit/factor/vectors.py" --q 2 --out "$q2_out/vectors" "$@"
"$root/tools/sim.sh" build "$q2_out/sim" tb_factor "${q2_files[@]}"
cd "$q2_out/vectors"
"$root/tools/sim.sh" run "$q2_out/sim" | tee "$q2_out/bench.log"
grep -q "^BENCH PASS" "$q2_out/bench.log"
"$root/tools/sim.sh" four "$q2_out/vectors" tb_factor "${q2_files[@]}" | tee "$q2_out/bench_four.log"
grep -q "^BENCH PASS" "$q2_out/bench_four.log"
