#!/usr/bin/env bash
# Quick synthesis of one unit at the SS corner, to see its longest register-to-register path.
# Usage: tools/unit_timing.sh TOP OUTDIR FILE... (the package first)
# The clock is 1,000 ps: 1,111 ps less the setup uncertainty and the 9% late derate.
set -euo pipefail
top=$1
out=$2
shift 2
mkdir -p "$out"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT; do
  for lib in "$lib_dir"/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*; do
    libs+=(--lib "$lib")
  done
done
for macro in fakeram_256x64 fakeram_256x128 fakeram7_256x32; do
  libs+=(--lib "$lib_dir/$macro.lib")
done
cat > "$out/unit.sdc" <<SDC
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
SDC
gatesyn --top "$top" "${libs[@]}" --threads "${THREADS:-2}" --sdc "$out/unit.sdc" \
  --same-polarity -o "$out/$top.v" "$@" 2>&1 | tee "$out/synth.log"
gatesyn -e "read_liberty ${libs[*]//--lib/}" "read_verilog $out/$top.v" "link_design -as_written $top" \
  "read_sdc $out/unit.sdc" "report_checks -path_count 5 -format end" "report_design_area" \
  > "$out/timing.txt" 2>&1 || true
cat "$out/timing.txt"
