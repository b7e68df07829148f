#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${1:-build/unit-gram/bench}
here=tests/unit/gram
sources=(rtl/icic_gram_unit.sv rtl/icic_gram_prior.sv rtl/icic_gram.sv "$here/icic_gram_tb.sv")
status=0

# The package fixes Q, so the Q = 2 build takes a copy of it with Q changed.
mkdir -p "$out/q2"
sed 's/parameter int Q = 1;/parameter int Q = 2;/' rtl/icic_pkg.sv > "$out/q2/icic_pkg.sv"
grep -q 'parameter int Q = 2;' "$out/q2/icic_pkg.sv"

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
  package=rtl/icic_pkg.sv
  [ "$q" = 2 ] && package=$out/q2/icic_pkg.sv
  python3 "$here/vectors.py" --q "$q" --seed "$q" --out "$out/q$q/vectors"
  tools/sim.sh build "$out/q$q/sim" icic_gram_tb "$package" "${sources[@]}"
  tools/sim.sh run "$out/q$q/sim" +vectors="$out/q$q/vectors" | tee "$out/q$q/bench.log"
  expect PASS "$out/q$q/bench.log"
  absolute=()
  for file in "$package" "${sources[@]}"; do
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
