#!/usr/bin/env bash
# ============================================================================
# layer_compare_faults.sh
# Planted layer changes that the comparison must judge
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
gds=${LAYER_GDS:-$root/build/flow/gusto_engine/results/asap7/gusto_engine/base/6_final.gds}
layer_map=${LAYER_MAP:-$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp}
python=${PYTHON_EXE:-python3}
compare="$python $root/scripts/compare_layers.py --layers $layer_map --threads 1"
for file in "$gds" "$layer_map"; do
  if [ ! -f "$file" ]; then
    echo "FAULT TEST FAIL: $file is missing"
    exit 1
  fi
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ----------------------------------------------------------------------------
# Planting
# ----------------------------------------------------------------------------
# Each copy gets one 0.4 x 0.4 um box at the die's lower left corner, where
# no cell stands, on a layer found by its name in the kit's layer properties.
# One copy instead loses the layout of a cell, as a block merged from an
# empty abstract would.
cat >"$work/plant.py" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

source, target, layer_map, kind, wanted = sys.argv[1:6]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
if kind == "clear":
    cell = layout.cell(wanted)
    if cell is None:
        sys.exit(f"no cell {wanted} in {source}")
    cell.clear()
    layout.write(target)
    print(f"cleared cell {wanted}")
    sys.exit(0)
number = None
for properties in ElementTree.parse(layer_map).getroot().iter("properties"):
    name = " ".join((properties.findtext("name") or "").split()[3:])
    match = re.match(r"^\s*([0-9]+)/([0-9]+)", properties.findtext("source") or "")
    if match and name == wanted:
        number = (int(match.group(1)), int(match.group(2)))
if number is None:
    sys.exit(f"no layer named '{wanted}' in {layer_map}")
box = top.dbbox()
index = layout.layer(db.LayerInfo(*number))
top.shapes(index).insert(db.DBox(box.left + 0.05, box.bottom + 0.05, box.left + 0.45, box.bottom + 0.45))
layout.write(target)
print(f"planted a box on {wanted} ({number[0]}/{number[1]})")
EOF

plant() {
  "$python" "$work/plant.py" "$gds" "$work/$1.gds" "$layer_map" "$2" "$3" >"$work/$1.plant.log" 2>&1 \
    || { echo "FAULT TEST FAIL: planting $1 failed"; cat "$work/$1.plant.log"; exit 1; }
}
plant gate_box    box "Gate drawing"
plant active_box  box "Active drawing"
plant metal_box   box "M2 drawing"
plant empty_block clear DECAPx10_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Each case expects the exit code and a line of the printed report. The
# cases run side by side, one thread each.
run_case() {
  local name=$1 expected=$2 pattern=$3 first=$4 second=$5
  shift 5
  (
    $compare "$@" "$first" "$second" >"$work/$name.log" 2>&1
    status=$?
    if [ "$status" -ne "$expected" ]; then
      echo "MISSED  $name: exit $status, expected $expected"
    elif ! grep -q -E -- "$pattern" "$work/$name.log"; then
      echo "MISSED  $name: no line matches '$pattern'"
    else
      echo "CAUGHT  $name: $(grep -m1 -E -- "$pattern" "$work/$name.log" | tr -s ' ' | cut -c1-100)"
    fi >"$work/$name.result"
  ) &
}

run_case identical  0 " 0 differ"                                    "$gds" "$gds"
run_case gate_box   1 "^ *7/0 +Gate .* 0\.160000 um2 +BASE LAYER"    "$gds" "$work/gate_box.gds"
run_case active_box 1 "^ *11/0 +Active .* 0\.160000 um2 +BASE LAYER" "$work/active_box.gds" "$gds"
run_case metal_box  0 "^ *20/0 +M2 .* 0\.160000 um2 +M1 and above"   "$gds" "$work/metal_box.gds"
run_case missing    1 "absent\.gds is missing"                       "$gds" "$work/absent.gds"
run_case empty_block 1 "does not hold the layout of DECAPx10"        "$gds" "$work/empty_block.gds" \
  --require-cell DECAPx10_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
wait
cases=6
cat "$work"/*.result
given=$(cat "$work"/*.result | grep -c -E '^(CAUGHT|MISSED)')
missed=$(cat "$work"/*.result | grep -c '^MISSED')
if [ "$given" -ne $cases ]; then
  echo "FAULT TEST FAIL: only $given of $cases cases gave a verdict"
  exit 1
fi
if [ "$missed" -ne 0 ]; then
  echo "FAULT TEST FAIL: $missed cases went wrong"
  exit 1
fi
echo "FAULT TEST PASS"
