#!/usr/bin/env bash
# Unit test of the factor engine; extra arguments go to vectors.py (for example --seed 5 or --corrupt 100).
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${FACTOR_OUT:-$root/build/unit-factor}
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
