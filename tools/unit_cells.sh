#!/usr/bin/env bash
# Cells of each unit, each synthesized alone at the SS corner with the level's synthesis script.
# Usage: tools/unit_cells.sh DESIGN_JSON OUTDIR
# The flat synthesis of the level names no unit on its gates, so each unit is synthesized as its own top
# with the level's sources, settings and constraints file. The ports of a unit then have no driver or
# load, so its count is close to, not equal to, its share of the level.
set -euo pipefail
design=$1
out=$2
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$out"
units=(icic_gram icic_factor icic_substitution icic_soft_symbol icic_lane_control icic_lane icic_tone_ingress
  icic_band_builder icic_llr_egress icic_ahb_regs icic_config_crossing)
printf '%-22s %9s %9s %11s\n' unit cells registers area_um2 | tee "$out/units.txt"
for unit in "${units[@]}"; do
  mkdir -p "$out/$unit"
  gatesyn tools/synth.tcl "$out/$unit" "$unit" "${THREADS:-4}" constraints/func.sdc "${sources[@]}" \
    > "$out/$unit/synth.log" 2>&1 || { tail -20 "$out/$unit/synth.log"; exit 1; }
  line=$(grep -o '\[FLOW-040\] [0-9]* cells, [0-9]* of them registers, area [0-9.]*' "$out/$unit/synth.log") \
    || { echo "unit_cells: no cell count for $unit in $out/$unit/synth.log"; exit 1; }
  read -r cells registers area < <(echo "$line" | sed -E 's/.*\] ([0-9]+) cells, ([0-9]+) of them registers, area ([0-9.]+)/\1 \2 \3/')
  printf '%-22s %9s %9s %11s\n' "$unit" "$cells" "$registers" "$area" | tee -a "$out/units.txt"
done
