#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${CHECKS_OUT:-build/checks}
placed=${PLACED_DEF:-build/scilly_icic/place/scilly_icic.def}
routed=${ROUTED_DEF:-}
fixture=tests/cases/clock_layers.def
lef_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lef
cell_lefs=$(ls $lef_dir/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef)
macro_lefs=$(ls $lef_dir/{fakeram_256x64,fakeram_256x128,fakeram7_256x32}.lef)
tech_lef=$lef_dir/asap7_tech_1x_201209.lef
mkdir -p "$out"
passed=0
failed=0

# expect NAME STATUS COMMAND...: runs one check and compares its exit status
expect() {
  local name=$1 want=$2
  shift 2
  "$@" > "$out/$name.txt" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ]; then
    passed=$((passed + 1))
    echo "ok    $name (exit $got)"
    grep -E '(_pct|_aspect|_outline) |^FAIL' "$out/$name.txt" | head -n 4 | sed 's/^/      /'
  else
    failed=$((failed + 1))
    echo "MISS  $name: exit $got, expected $want"
    tail -n 5 "$out/$name.txt" | sed 's/^/      /'
  fi
}

# BAD INPUTS
# Each copy changes one thing that its check must catch. Copies from an earlier run are removed first, so
# that a copy that can't be made fails its case.
rm -f "$out"/{slvt_40pct,die_one_site,trunk_on_m3,trunk_m5_drop,clock_layers_4000}.def
python3 - "$placed" "$out" <<'EOF'
import re
import sys
placed, out = sys.argv[1:]
try:
    text = open(placed).read()
except OSError as error:
    sys.exit(f"no placed DEF to copy: {error}")

# SLVT swapped in until 40% of the cells are SLVT
start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
lines = text[start:end].split("\n")
cells = [i for i, line in enumerate(lines) if re.match(r"\s*- \S+ \S+_ASAP7_75t_(R|L|SL) ", line)
         and not re.match(r"\s*- \S+ (TAPCELL|FILL|DECAP)", line)]
slvt = sum(1 for i in cells if "_75t_SL " in lines[i])
for i in cells:
    if slvt >= 0.40 * len(cells):
        break
    if "_75t_SL " not in lines[i]:
        lines[i] = re.sub(r"_75t_(R|L) ", "_75t_SL ", lines[i], count=1)
        slvt += 1
open(f"{out}/slvt_40pct.def", "w").write(text[:start] + "\n".join(lines) + text[end:])

# die one site wider
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
site = round(0.054 * units)
wider = re.sub(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
               lambda m: f"DIEAREA ( {m[1]} {m[2]} ) ( {int(m[3]) + site} {m[4]} )", text, count=1, flags=re.M)
open(f"{out}/die_one_site.def", "w").write(wider)
EOF
[ $? -eq 0 ] || echo "could not make the bad copies of $placed"

sed 's/NEW M6 ( 2187 12000 ) ( 16227 12000 )/NEW M3 ( 2187 12000 ) ( 16227 12000 )/' $fixture > "$out/trunk_on_m3.def"
sed 's/^      NEW M6 ( 16227 12000 ) ( 16227 15255 ) VIA56$/      NEW M6 ( 16227 12000 ) ( 16227 13000 ) VIA56\
      NEW M5 ( 16227 13000 ) ( 16227 15255 )/' $fixture > "$out/trunk_m5_drop.def"
python3 - "$fixture" "$out/clock_layers_4000.def" <<'EOF'
import re
import sys
source, target = sys.argv[1:]
scale = lambda m: "( " + " ".join(str(4 * int(t)) if re.fullmatch(r"-?\d+", t) else t for t in m[1].split()) + " )"
text = open(source).read().replace("UNITS DISTANCE MICRONS 1000", "UNITS DISTANCE MICRONS 4000")
open(target, "w").write(re.sub(r"\(([^()]*)\)", scale, text))
EOF

# SLVT SHARE
expect slvt_placed 0 python3 scripts/check_slvt.py --def "$placed"
expect slvt_40pct 1 python3 scripts/check_slvt.py --def "$out/slvt_40pct.def"

# OUTLINE
expect outline_placed 0 python3 scripts/check_outline.py --def "$placed" --lef $cell_lefs $macro_lefs \
  --outline flow/outline.frozen
expect outline_die_one_site 1 python3 scripts/check_outline.py --def "$out/die_one_site.def" \
  --lef $cell_lefs $macro_lefs --outline flow/outline.frozen

# CLOCK LAYERS
expect clock_layers_fixture 0 python3 scripts/check_clock_layers.py --def $fixture --lef $tech_lef $cell_lefs
expect clock_layers_4000 0 python3 scripts/check_clock_layers.py --def "$out/clock_layers_4000.def" \
  --lef $tech_lef $cell_lefs
if cmp -s "$out/clock_layers_fixture.txt" "$out/clock_layers_4000.txt"; then
  passed=$((passed + 1))
  echo "ok    clock_layers_units (same figures at 1000 and 4000 units)"
else
  failed=$((failed + 1))
  echo "MISS  clock_layers_units: the figures differ between 1000 and 4000 units"
fi
expect clock_layers_trunk_on_m3 1 python3 scripts/check_clock_layers.py --def "$out/trunk_on_m3.def" \
  --lef $tech_lef $cell_lefs
expect clock_layers_trunk_m5_drop 1 python3 scripts/check_clock_layers.py --def "$out/trunk_m5_drop.def" \
  --lef $tech_lef $cell_lefs
expect clock_layers_unrouted 1 python3 scripts/check_clock_layers.py --def "$placed" \
  --lef $tech_lef $cell_lefs $macro_lefs

# FEED POINTS
# The committed feed points must equal those written from the grid, and differ once the M9 straps move.
python3 - "$placed" "$out/m9_moved.def" <<'PY'
import re, sys
# Every M9 strap moves 5.4 um east, half the mesh pitch.
shift = lambda m: "%s%d %s%d " % (m.group(1), int(m.group(2)) + 5400, m.group(3), int(m.group(4)) + 5400)
text = re.sub(r"(M9 \d+ \+ SHAPE STRIPE \( )(\d+) (\d+ \) \( )(\d+) ", shift, open(sys.argv[1]).read())
open(sys.argv[2], "w").write(text)
PY
same_points() {
  python3 scripts/power_sources.py --def "$1" --out "$out/$2.toml" && diff -q signoff/scilly_icic.power.toml "$out/$2.toml"
}
expect power_sources_placed 0 same_points "$placed" power_placed
expect power_sources_m9_moved 1 same_points "$out/m9_moved.def" power_m9_moved

# CELL CENSUS
# A cell of a master outside the kit, a register of the record missing from the netlist, a netlist cut short and a
# DEF with a component line gone must each fail.
census=tests/cases/census
census_run() {
  python3 scripts/cell_census.py --lef $cell_lefs $macro_lefs "$@"
}
sed 's/FAx1_ASAP7_75t_R/FAx1_OTHER_R/' $census/small.v > "$out/census_unknown_cell.v"
sed 's/u_egress.beat\[0\]/u_egress.beat_moved[0]/' $census/small.v > "$out/census_missing_register.v"
head -n 30 $census/small.v > "$out/census_cut.v"
sed '/^    - flop_bus /d' $fixture > "$out/census_component_gone.def"
expect census_small 0 census_run --netlist $census/small.v --top census_small --registers $census/small.registers.tsv
if diff <(sed -n '/^registers /,/^total /{s/ *[0-9.]*%$//;p}' "$out/census_small.txt") $census/small.kinds > "$out/census_small_kinds.txt"; then
  passed=$((passed + 1))
  echo "ok    census_small_kinds (every kind counted as expected)"
else
  failed=$((failed + 1))
  echo "MISS  census_small_kinds: the kinds differ from $census/small.kinds"
  head -n 10 "$out/census_small_kinds.txt" | sed 's/^/      /'
fi
expect census_unknown_cell 1 census_run --netlist "$out/census_unknown_cell.v" --top census_small
expect census_missing_register 1 census_run --netlist "$out/census_missing_register.v" --top census_small \
  --registers $census/small.registers.tsv
expect census_cut 2 census_run --netlist "$out/census_cut.v" --top census_small
expect census_component_gone 2 census_run --def "$out/census_component_gone.def"
expect census_placed 0 census_run --def "$placed"

# ABSTRACT
# A good abstract is written here from the placed layout: its pins, the M1 to M7 obstructions over the die
# and the M8 power straps, as the hand-off writes them. Each bad copy changes one thing.
rm -f "$out"/abstract_*.lef
python3 - "$placed" "$out" <<'PY'
import re
import sys
placed, out = sys.argv[1:]
try:
    text = open(placed).read()
except OSError as error:
    sys.exit(f"no placed DEF to write an abstract from: {error}")
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
um = lambda *values: " ".join(f"{v / units:.4f}" for v in values)
pins = []
pin_text = text[text.index("\nPINS "):text.index("\nEND PINS")]
for statement in pin_text.split(";")[1:]:
    name = re.search(r"- (\S+)", statement)
    if not name:
        continue
    x, y = map(int, re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", statement).groups())
    direction = re.search(r"DIRECTION (\S+)", statement).group(1)
    use = re.search(r"USE (\S+)", statement).group(1)
    lines = [f"  PIN {name.group(1)}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
    for layer, x0, y0, x1, y1 in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        lines += [f"      LAYER {layer} ;",
                  f"        RECT  {um(x + int(x0), y + int(y0), x + int(x1), y + int(y1))} ;"]
    pins += lines + ["    END", f"  END {name.group(1)}"]
straps = []
special = text[text.index("\nSPECIALNETS "):text.index("\nEND SPECIALNETS")]
for width, x0, y, x1 in re.findall(r"M8 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) \3 \)", special):
    half = int(width) // 2
    straps.append(f"     RECT  {um(int(x0), int(y) - half, int(x1), int(y) + half)} ;")
if not straps:
    sys.exit("no M8 straps in the placed DEF")
cover = f"     RECT  0 0 {die[2]:.4f} {die[3]:.4f} ;"
obstructions = [line for level in range(1, 8) for line in (f"    LAYER M{level} ;", cover)]
lef = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", f"    DATABASE MICRONS {units} ;",
       "END UNITS", "", "MACRO scilly_icic", "  CLASS BLOCK ;", f"  SIZE {die[2]:.4f} BY {die[3]:.4f} ;"]
lef += pins + ["  OBS"] + obstructions + ["    LAYER M8 ;"] + straps + ["  END", "END scilly_icic", "END LIBRARY", ""]
good = "\n".join(lef)
open(f"{out}/abstract_good.lef", "w").write(good)

def pin_block(name):
    start = good.index(f"  PIN {name}\n")
    return start, good.index(f"  END {name}\n", start) + len(f"  END {name}\n")

def bad(case, text):
    if text == good:
        sys.exit(f"the bad copy {case} equals the good abstract")
    open(f"{out}/abstract_{case}.lef", "w").write(text)

# tone_valid moved from the west edge to the east edge
start, end = pin_block("tone_valid")
moved = re.sub(r"RECT  (\S+) (\S+) (\S+) (\S+)", lambda m: f"RECT  {die[2] - float(m[3]):.4f} {m[2]} {die[2]:.4f} {m[4]}",
               good[start:end])
bad("pin_east", good[:start] + moved + good[end:])

# llr_data[0] on M8
start, end = pin_block("llr_data[0]")
bad("pin_m8", good[:start] + good[start:end].replace("LAYER M4 ;", "LAYER M8 ;") + good[end:])

# no M5 obstruction
bad("no_m5", good.replace(f"    LAYER M5 ;\n{cover}\n", ""))

# M8 straps not blocked
bad("no_m8", good[:good.index("    LAYER M8 ;\n")] + "  END\nEND scilly_icic\nEND LIBRARY\n")

# M8 blocked over the whole die, as the abstract writer leaves it
bad("m8_whole", good.replace("    LAYER M8 ;\n", f"    LAYER M8 ;\n{cover}\n", 1))

# chest_valid left out
start, end = pin_block("chest_valid")
bad("pin_missing", good[:start] + good[end:])

# a shape that the check cannot read
start, end = pin_block("hsel")
bad("polygon", good[:start] + re.sub(r"RECT ", "POLYGON ", good[start:end], count=1) + good[end:])
PY
[ $? -eq 0 ] || echo "could not write the abstracts from $placed"

abstract() {
  python3 scripts/check_abstract.py --lef "$1" --def "$2" --outline flow/outline.frozen
}
# because NAME TEXT: the check failed for the reason that its bad copy was made for
because() {
  if grep -qF -- "$2" "$out/$1.txt"; then
    passed=$((passed + 1))
    echo "ok    $1 gives '$2'"
  else
    failed=$((failed + 1))
    echo "MISS  $1 does not give '$2'"
  fi
}
expect abstract_good 0 abstract "$out/abstract_good.lef" "$placed"
for case in pin_east pin_m8 no_m5 no_m8 m8_whole pin_missing; do
  expect "abstract_$case" 1 abstract "$out/abstract_$case.lef" "$placed"
done
because abstract_pin_east "FAIL pins: tone_valid at (265.272"
because abstract_pin_m8 "FAIL pins: signal pin llr_data[0] is on M8, which only power may use"
because abstract_no_m5 "FAIL obstructions: M5 is not blocked over the whole die"
because abstract_no_m8 "FAIL obstructions: 35 of 35 power straps on M8 are neither blocked nor pins"
because abstract_m8_whole "FAIL obstructions: 1 of 36 on M8 lie off the power straps"
because abstract_pin_missing "FAIL pins: chest_valid is in the layout but not in the abstract"
expect abstract_polygon 2 abstract "$out/abstract_polygon.lef" "$placed"
because abstract_polygon "cannot read 'POLYGON"

# ROUTED LAYOUT
if [ -n "$routed" ]; then
  expect slvt_routed 0 python3 scripts/check_slvt.py --def "$routed"
  expect outline_routed 0 python3 scripts/check_outline.py --def "$routed" --lef $cell_lefs $macro_lefs \
    --outline flow/outline.frozen
  expect clock_layers_routed 0 python3 scripts/check_clock_layers.py --def "$routed" \
    --lef $tech_lef $cell_lefs $macro_lefs
else
  echo "note: ROUTED_DEF is not set, so no routed layout was checked"
fi
if [ -n "$routed" ] && [ -n "${HANDOFF_LEF:-}" ]; then
  expect abstract_handoff 0 abstract "$HANDOFF_LEF" "$routed"
else
  echo "note: HANDOFF_LEF and ROUTED_DEF are not both set, so no hand-off abstract was checked"
fi

# RELEASED HASHES
# The released hashes against layouts that differ from the released ones: one stand-in file changed by a
# byte, and one missing. Both must fail.
released=$out/released
rm -rf "$released"
mkdir -p "$released"/build/scilly_icic/final "$released"/build/scilly_icic_eco1/final
for file in $(cut -d ' ' -f 3 views/released.sha256); do
  printf 'not the released layout\n' > "$released/$file"
done
expect released_changed 1 bash -c "cd '$released' && sha256sum --strict -c '$PWD/views/released.sha256'"
rm "$released/build/scilly_icic_eco1/final/scilly_icic.gds"
expect released_missing 1 bash -c "cd '$released' && sha256sum --strict -c '$PWD/views/released.sha256'"

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
