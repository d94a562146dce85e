#!/usr/bin/env bash
# ============================================================================
# compare_abstracts_faults.sh
# Planted abstract changes that the drop-in check must catch
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON:-python3}
compare="$python $root/scripts/compare_abstracts.py"
if [ -z "${ABSTRACT_LEF:-}" ]; then
  for candidate in $root/build/handoff/B/gusto_engine/gusto_engine.lef \
                   $root/build/flow/gusto_engine/results/asap7/gusto_engine/revb/gusto_engine.lef \
                   $root/build/flow/gusto_engine/results/asap7/gusto_engine/base/gusto_engine.lef; do
    if [ -f "$candidate" ]; then
      ABSTRACT_LEF=$candidate
      break
    fi
  done
fi
if [ ! -f "${ABSTRACT_LEF:-}" ]; then
  echo "FAULT TEST FAIL: no abstract to plant faults in"
  exit 1
fi
lef=$ABSTRACT_LEF
mkdir -p /tmp/abstract_compare
work=$(mktemp -d /tmp/abstract_compare/faults.XXXXXX)
trap 'rm -rf "$work"' EXIT
echo "abstract: $lef"

# ----------------------------------------------------------------------------
# Planting
# ----------------------------------------------------------------------------
# lef_plant NAME FAULT writes NAME.lef and prints what it changed. Pin moves
# are one database unit, the kit's manufacturing grid. The M2 box covers
# the largest cell that no M2 obstruction covers, found apart from the
# check under test.
lef_plant() {
  "$python" - "$lef" "$work/$1.lef" "$2" >"$work/$1.plant" 2>&1 <<'EOF' \
    || { echo "FAULT TEST FAIL: could not plant $2"; cat "$work/$1.plant"; exit 1; }
import re
import sys
from decimal import Decimal

source, target, fault = sys.argv[1:4]
lines = open(source).read().split("\n")
units = Decimal(re.search(r"DATABASE\s+MICRONS\s+(\d+)", "\n".join(lines)).group(1))
step = 1 / units
rect = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def pin_spans():
    """Pin name, USE, first line and END line of every pin."""
    spans = []
    for number, line in enumerate(lines):
        match = re.match(r"^\s*PIN\s+(\S+)", line)
        if match:
            name = match.group(1)
            end = next(index for index in range(number, len(lines)) if lines[index].split() == ["END", name])
            body = " ".join(lines[number:end])
            use = re.search(r"\bUSE\s+(\w+)", body)
            spans.append((name, use.group(1) if use else "SIGNAL", number, end))
    return spans


def first_rect(start, end):
    return next(index for index in range(start, end) if rect.match(lines[index]))


def open_m2_cell():
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", "\n".join(lines), re.M)
    width, height = Decimal(size.group(1)), Decimal(size.group(2))
    boxes = []
    layer = None
    start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
    for line in lines[start:]:
        match = re.match(r"^\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        match = rect.match(line)
        if match and layer == "M2":
            boxes.append(tuple(Decimal(value) for value in match.groups()[1:5]))
    xs = sorted({Decimal(0), width} | {box[0] for box in boxes} | {box[2] for box in boxes})
    ys = sorted({Decimal(0), height} | {box[1] for box in boxes} | {box[3] for box in boxes})
    cells = []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            inside = 0 < x < width and 0 < y < height
            if inside and not any(b[0] < x < b[2] and b[1] < y < b[3] for b in boxes):
                cells.append(((x2 - x1) * (y2 - y1), (x1, y1, x2, y2)))
    if not cells:
        sys.exit("M2 has no opening to cover")
    return max(cells)[1], start


spans = pin_spans()
signal = next(span for span in spans if span[1] == "SIGNAL")
supply = next(span for span in spans if span[1] in ("POWER", "GROUND"))
if fault == "pin_moved":
    index = first_rect(signal[2], signal[3])
    prefix, x1, y1, x2, y2, suffix = rect.match(lines[index]).groups()
    lines[index] = f"{prefix}{Decimal(x1) + step} {y1} {Decimal(x2) + step} {y2}{suffix}"
    print(f"pin {signal[0]} moved by {step} um")
elif fault == "pin_renamed":
    lines[signal[2]] = lines[signal[2]].replace(signal[0], signal[0] + "_renamed")
    lines[signal[3]] = lines[signal[3]].replace(signal[0], signal[0] + "_renamed")
    print(f"pin {signal[0]} renamed {signal[0]}_renamed")
elif fault == "supply_shape":
    index = first_rect(supply[2], supply[3])
    print(f"pin {supply[0]} lost {lines.pop(index).strip()}")
elif fault == "size":
    index = next(index for index, line in enumerate(lines) if re.match(r"^\s*SIZE\s", line))
    match = re.match(r"^(\s*SIZE\s+)(\S+)(\s+BY\s+.*)$", lines[index])
    lines[index] = f"{match.group(1)}{Decimal(match.group(2)) + step}{match.group(3)}"
    print(f"width grown by {step} um")
elif fault == "obs_m2":
    box, start = open_m2_cell()
    index = next(index for index in range(start, len(lines)) if lines[index].split() == ["LAYER", "M2", ";"])
    lines.insert(index + 1, "     RECT  " + " ".join(str(value) for value in box) + " ;")
    print("M2 obstruction added over " + " ".join(str(value) for value in box))
elif fault == "polygon":
    index = first_rect(signal[2], signal[3])
    x1, y1, x2, y2 = rect.match(lines[index]).groups()[1:5]
    lines[index] = f"        POLYGON {x1} {y1} {x2} {y1} {x2} {y2} {x1} {y2} ;"
    print(f"pin {signal[0]} drawn as a polygon")
elif fault == "no_pins":
    for name, use, start, end in reversed(spans):
        del lines[start:end + 1]
    print(f"{len(spans)} pins removed")
else:
    sys.exit(f"unknown fault {fault}")
open(target, "w").write("\n".join(lines))
EOF
}

for fault in pin_moved pin_renamed supply_shape size obs_m2 polygon no_pins; do
  lef_plant "$fault" "$fault"
  echo "planted $fault: $(cat "$work/$fault.plant")"
done
cp "$lef" "$work/copy.lef"
signal=$(sed -n 's/^pin \(.*\) moved by .*/\1/p' "$work/pin_moved.plant")
supply=$(sed -n 's/^pin \(\S*\) lost .*/\1/p' "$work/supply_shape.plant")
quoted=$(printf '%s' "$signal" | sed 's/[][]/\\&/g')

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Each case expects the exit code and a line of the report: 0 for a match,
# 1 for differences, 2 for a file that can't be compared
results=()
run_case() {
  local name=$1 expected=$2 pattern=$3 old=$4 new=$5
  $compare "$old" "$new" >"$work/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne "$expected" ]; then
    results+=("MISSED  $name: exit $status, expected $expected")
  elif ! grep -q -E -- "$pattern" "$work/$name.log"; then
    results+=("MISSED  $name: no line matches '$pattern'")
  elif [ "$expected" -eq 0 ]; then
    results+=("PASSED  $name")
  else
    results+=("CAUGHT  $name: $(grep -m1 -E -- "$pattern" "$work/$name.log" | cut -c1-140)")
  fi
}

run_case itself       0 "^compare_abstracts: PASS"                             "$lef" "$lef"
run_case copy         0 "^compare_abstracts: PASS"                             "$lef" "$work/copy.lef"
run_case pin_moved    1 "^DIFF pin $quoted: shape .* only in new"              "$lef" "$work/pin_moved.lef"
run_case pin_renamed  1 "^DIFF pin ${quoted}_renamed: only in new"             "$lef" "$work/pin_renamed.lef"
run_case supply_shape 1 "^DIFF pin $supply: shape .* missing in new"           "$lef" "$work/supply_shape.lef"
run_case size         1 "^DIFF SIZE: "                                         "$lef" "$work/size.lef"
run_case obs_m2       1 "^DIFF OBS M2: opening differs .* open in old and covered in new" \
                                                                               "$lef" "$work/obs_m2.lef"
run_case polygon      2 "FAIL, .*POLYGON"                                      "$lef" "$work/polygon.lef"
run_case no_pins      2 "FAIL, .*has no pins"                                  "$lef" "$work/no_pins.lef"
run_case missing      2 "FAIL, .*absent\.lef is missing"                       "$lef" "$work/absent.lef"

# The moved pin must be the only difference, so that a planted fault
# can't pass on a side effect
if [ "$(grep -c '^DIFF' "$work/pin_moved.log")" -ne 2 ]; then
  results+=("MISSED  pin_moved: $(grep -c '^DIFF' "$work/pin_moved.log") differences, expected 2")
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
printf '%s\n' "${results[@]}"
missed=$(printf '%s\n' "${results[@]}" | grep -c '^MISSED')
if [ "$missed" -ne 0 ]; then
  echo "FAULT TEST FAIL: $missed cases went wrong"
  exit 1
fi
echo "FAULT TEST PASS"
