#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${1:-build/unit-gram/bench}
here=tests/unit/gram
sources=(rtl/icic_gram_unit.sv rtl/icic_gram_prior.sv rtl/icic_gram.sv "$here/icic_gram_tb.sv")
status=0

# The Q = 2 build takes the derivative's assembled sources (make q2-src).
mkdir -p "$out/q2"
make q2-src > "$out/q2/q2_src.log" 2>&1 || { tail -20 "$out/q2/q2_src.log"; exit 1; }
q2=build/scilly_icic_q2/src/rtl
grep -q 'parameter int Q = 2;' "$q2/icic_pkg.sv"

expect() {
  local want=$1 log=$2
  if grep -qx "BENCH $want" "$log"; then
    echo "ok: $log shows BENCH $want"
  else
    echo "error: $log does not show BENCH $want"
    status=1
  fi
}

python3 "$here/check_model.py" | tee "$out/model.log"
grep -qx "MODEL CHECK PASS" "$out/model.log" || { echo "error: model check failed"; status=1; }

# Q = 1 AND Q = 2, TWO AND FOUR STATES
for q in 1 2; do
  files=(rtl/icic_pkg.sv "${sources[@]}")
  [ "$q" = 2 ] && files=("$q2/icic_pkg.sv" "$q2/icic_gram_unit.sv" "$q2/icic_gram_prior.sv" "$q2/icic_gram.sv"
                        "$here/icic_gram_tb.sv")
  python3 "$here/vectors.py" --q "$q" --seed "$q" --out "$out/q$q/vectors"
  tools/sim.sh build "$out/q$q/sim" icic_gram_tb "${files[@]}"
  tools/sim.sh run "$out/q$q/sim" +vectors="$out/q$q/vectors" | tee "$out/q$q/bench.log"
  expect PASS "$out/q$q/bench.log"
  absolute=()
  for file in "${files[@]}"; do
    absolute+=("$root/$file")
  done
  tools/sim.sh four "$out/q$q/four" icic_gram_tb "${absolute[@]}" +vectors="$root/$out/q$q/vectors" \
    | tee "$out/q$q/four.log"
  expect PASS "$out/q$q/four.log"
done

# One wrong expected row must make the bench fail.
python3 "$here/vectors.py" --q 1 --seed 1 --corrupt 700 --out "$out/q1/corrupt"
tools/sim.sh run "$out/q1/sim" +vectors="$out/q1/corrupt" | tee "$out/q1/corrupt.log"
expect FAIL "$out/q1/corrupt.log"

exit $status
