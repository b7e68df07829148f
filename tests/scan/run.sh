#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/scan-sim
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
cut_chain=${SCAN_CUT_CHAIN:-7}
export THREADS=${THREADS:-4}
cd "$root"

# LAYOUT
# The argument or SCAN_LAYOUT names a Verilog netlist or a DEF. Without either, the routed netlist is
# taken, or the placed one until routing has written it.
layout=${1:-${SCAN_LAYOUT:-}}
if [[ -z $layout ]]; then
  layout=build/scilly_icic/final/scilly_icic.v
  [[ -f $layout ]] || layout=build/scilly_icic/place/scilly_icic.v
fi
if [[ ! -f $layout ]]; then
  echo "MISS  layout $layout is missing"
  exit 1
fi
layout=$(cd "$(dirname "$layout")" && pwd)/$(basename "$layout")
report=${SCAN_CHAINS_REPORT:-$(dirname "$(dirname "$layout")")/place/scan_chains.txt}
echo "layout   $layout"
echo "chains   $report"
rm -rf "$build"
mkdir -p "$build"

# MODELS
models=()
for group in AO INVBUF OA SEQ SIMPLE; do
  found=("$stdcell"/asap7sc7p5t_${group}_RVT_*.v)
  if [[ ${#found[@]} -ne 1 ]] || [[ ! -f ${found[0]} ]]; then
    echo "MISS  no single $group cell model in $stdcell"
    exit 1
  fi
  models+=("$(realpath "${found[0]}")")
done
for macro in fakeram_256x64 fakeram_256x128 fakeram7_256x32; do
  if [[ ! -f tb/models/$macro.v ]]; then
    echo "MISS  tb/models/$macro.v is missing"
    exit 1
  fi
  models+=("$root/tb/models/$macro.v")
done

netlist=$layout
if [[ $layout == *.def ]]; then
  netlist=$build/layout.v
  python3 tests/scan/chains.py netlist --def "$layout" --models "${models[@]}" --out "$netlist" || exit 1
fi

# The kit has behavioural models for RVT cells only. The LVT and SLVT cells become wrappers of their
# RVT twins, which have the same function, and tap, fill and decap cells become empty modules.
python3 tests/scan/chains.py cells --netlist "$netlist" --models "${models[@]}" --out "$build/cells.v" || exit 1

# TRACE
start=$SECONDS
if ! python3 tests/scan/chains.py trace --netlist "$netlist" --models "${models[@]}" --report "$report" \
    --out "$build/chains.json" --plusargs "$build/plusargs.txt"; then
  echo "MISS  the chains do not trace from scan_out to scan_in as the chain report lists them"
  exit 1
fi
mapfile -t plusargs < "$build/plusargs.txt"
echo "trace: $((SECONDS - start)) s"

# shift_run NAME NETLIST [PLUSARGS...] runs the bench on one netlist, with the traced chains unless
# other plusargs are given, and leaves its log in build/scan-sim/NAME.log.
shift_run() {
  local name=$1
  local design=$2
  shift 2
  local chains=("$@")
  [[ $# -gt 0 ]] || chains=("${plusargs[@]}")
  local code=0
  local start=$SECONDS
  timeout 600 tools/sim.sh four "$build/$name" scilly_icic_scan_tb "${models[@]}" "$build/cells.v" "$design" \
    "$root/tests/scan/scan_tb.sv" "${chains[@]}" > "$build/$name.log" 2>&1 || code=$?
  echo "$name: exit $code after $((SECONDS - start)) s"
  sed -n '/^chain  clock/,/^BENCH/p' "$build/$name.log" | sed 's/^/      /'
  return $code
}

status=0

# DESIGN
code=0
shift_run shift "$netlist" || code=$?
if [[ $code -eq 0 ]] && grep -q "^BENCH PASS" "$build/shift.log"; then
  echo "ok    every chain shifts the pattern through with its traced length and parity"
else
  echo "MISS  the layout fails the scan shift (exit $code)"
  grep -E "rror|^BENCH" "$build/shift.log" | head -12 | sed 's/^/      /'
  status=1
fi

# WRONG EXPECTATIONS
# The good layout against chain 3 taken one flop shorter and chain 5 with the other parity: the bench
# must fail exactly these two, so it checks the length and the parity bit by bit.
wrong=("${plusargs[@]}")
for index in "${!wrong[@]}"; do
  case ${wrong[$index]} in
    +chain_length_3=*) wrong[$index]=+chain_length_3=$(( ${wrong[$index]#*=} - 1 )) ;;
    +chain_parity_5=*) wrong[$index]=+chain_parity_5=$(( 1 - ${wrong[$index]#*=} )) ;;
  esac
done
code=0
shift_run expectation "$netlist" "${wrong[@]}" > "$build/expectation.txt" || code=$?
failed=$(awk '$5 == "FAIL" { print $1 }' "$build/expectation.log" | tr '\n' ' ')
if [[ $code -ne 0 ]] && grep -q "^BENCH FAIL" "$build/expectation.log" && [[ $failed == "3 5 " ]]; then
  echo "ok    the bench fails chain 3 one flop short and chain 5 of the other parity"
else
  echo "MISS  wrong length and parity: exit $code, failing chains: ${failed:-none}"
  status=1
fi

# BAD COPY
# One flop in the middle of a chain takes SI from a constant. The trace must refuse the copy, and the
# bench, given the good layout's chains, must fail that chain alone.
python3 tests/scan/chains.py cut --netlist "$netlist" --chains "$build/chains.json" --chain "$cut_chain" \
  --out "$build/cut.v" || exit 1
if python3 tests/scan/chains.py trace --netlist "$build/cut.v" --models "${models[@]}" --report "$report" \
    --out "$build/cut_chains.json" --plusargs "$build/cut_plusargs.txt" > "$build/cut_trace.log" 2>&1; then
  echo "MISS  the trace passes the cut copy"
  status=1
elif grep -q "^FAIL  chain $cut_chain: " "$build/cut_trace.log"; then
  echo "ok    the trace refuses the cut copy"
  grep "^FAIL" "$build/cut_trace.log" | sed 's/^/      /'
else
  echo "MISS  the trace fails the cut copy without naming chain $cut_chain"
  tail -5 "$build/cut_trace.log" | sed 's/^/      /'
  status=1
fi

code=0
shift_run cut "$build/cut.v" || code=$?
failed=$(awk '$5 == "FAIL" { print $1 }' "$build/cut.log" | tr '\n' ' ')
passed=$(awk '$5 == "PASS"' "$build/cut.log" | wc -l)
if [[ $code -ne 0 ]] && grep -q "^BENCH FAIL" "$build/cut.log" && [[ $failed == "$cut_chain " ]] && [[ $passed -eq 15 ]]; then
  echo "ok    the bench fails chain $cut_chain of the cut copy and passes the other 15"
else
  echo "MISS  the cut copy: exit $code, failing chains: ${failed:-none}, passing chains: $passed"
  status=1
fi

exit $status
