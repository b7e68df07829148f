#!/usr/bin/env bash
# Four-state reset simulation of the top on the design's RTL, then on a copy with one reset removed,
# which must fail.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/reset
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
export THREADS=${THREADS:-2}
cd "$root"
mkdir -p "$build"
status=0

# SOURCES
mapfile -t design < <(python3 -c "import json, sys; print(\"\\n\".join(json.load(open(sys.argv[1]))[\"files\"]))" "${RESET_DESIGN:-design.json}")
if [[ ${#design[@]} -eq 0 ]]; then
  echo "MISS  design.json lists no RTL"
  exit 1
fi
sources=()
for file in "${design[@]}" tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v; do
  if [[ ! -f $file ]]; then
    echo "MISS  $file is missing"
    exit 1
  fi
  sources+=("$root/$file")
done
if [[ ! -f $stdcell ]]; then
  echo "MISS  $stdcell is missing"
  exit 1
fi
sources+=("$stdcell" "$root/tests/reset/reset_tb.sv")

# A run passes only with exit 0 and BENCH PASS, and fails only with a non-zero exit, BENCH FAIL
# and the expected message.
expect() {
  local want=$1
  local name=$2
  local message=$3
  shift 3
  local log=$build/$name.log
  local code=0
  local start=$SECONDS
  timeout 300 tools/sim.sh four "$build/$name" scilly_icic_reset_tb "$@" > "$log" 2>&1 || code=$?
  local seconds=$((SECONDS - start))
  if [[ $want == PASS ]] && [[ $code -eq 0 ]] && grep -q "^BENCH PASS" "$log"; then
    echo "ok    $name (BENCH PASS, $seconds s)"
  elif [[ $want == FAIL ]] && [[ $code -ne 0 ]] && grep -q "^BENCH FAIL" "$log" && grep -q "$message" "$log"; then
    echo "ok    $name (BENCH FAIL as expected, exit $code, $seconds s)"
    grep -m 1 "$message" "$log" | sed 's/^/      /'
  else
    echo "MISS  $name: wanted BENCH $want, exit $code after $seconds s"
    grep -E "^FAIL|^BENCH|rror" "$log" | head -12 | sed 's/^/      /'
    status=1
  fi
}

# DESIGN
expect PASS reset "" "${sources[@]}"

# BAD COPIES
# bad_copy NAME FILE OLD NEW copies the design's rtl/FILE to build/reset/NAME with OLD, which must occur
# exactly once, replaced by NEW, and prints the sources with the copy in place of the design's file.
bad_copy() {
  local name=$1
  local file=$2
  local original
  for original in "${sources[@]}"; do
    [[ $original == */rtl/$file ]] && break
  done
  mkdir -p "$build/$name"
  python3 - "$original" "$build/$name/$file" "$3" "$4" <<'PY' || return 1
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit("%s: the text to change occurs %d times" % (source, text.count(old)))
open(target, "w").write(text.replace(old, new))
PY
  printf '%s\n' "${sources[@]/#$original/$build/$name/$file}"
}

# config_valid without its reset: the ready ports go unknown once the core reset is released.
mapfile -t bad_sources < <(bad_copy bad_config_valid icic_config_crossing.sv \
  "      config_ack <= 1'b0;
      config_valid <= 1'b0;
" "      config_ack <= 1'b0;
")
if [[ ${#bad_sources[@]} -ne ${#sources[@]} ]]; then
  echo "MISS  bad copy of the crossing not made"
  exit 1
fi
expect FAIL bad_config_valid "tone_ready is X" "${bad_sources[@]}"

# The TONES gate without hresetn, the failing case of the design review's R4: the register never
# takes its reset value and reads unknown.
mapfile -t bad_sources < <(bad_copy bad_tones_gate icic_ahb_regs.sv \
  ".enable(write_hit[ADDR_TONES] | ~hresetn)," ".enable(write_hit[ADDR_TONES]),")
if [[ ${#bad_sources[@]} -ne ${#sources[@]} ]]; then
  echo "MISS  bad copy of the register port not made"
  exit 1
fi
expect FAIL bad_tones_gate "hrdata of 0x004 is" "${bad_sources[@]}"

exit $status
