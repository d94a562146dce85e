#!/usr/bin/env bash
# ============================================================================
# lef_keepout_faults.sh
# Planted faults that the abstract keep-out check must catch
# ============================================================================
set -u

: "${ENGINE_LEF:?run through make handoff-keepout-test}"
: "${ENGINE_ODB:?run through make handoff-keepout-test}"
TOP_ENGINE_ODB=${TOP_ENGINE_ODB:-$ENGINE_ODB}
OPENROAD=${OPENROAD:-openroad}
PYTHON=${PYTHON_EXE:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
root=$(cd "$(dirname "$0")/../.." && pwd)

for input in "$ENGINE_LEF" "$ENGINE_ODB"; do
  [ -r "$input" ] || { echo "FAULT TEST FAIL: $input can't be read"; exit 1; }
done

# The top's cases run once its hand-off abstract exists
if [ -n "${TOP_LEF:-}" ] && [ -r "$TOP_LEF" ] && [ -r "${TOP_ODB:-}" ] && [ -r "$TOP_ENGINE_ODB" ]; then
  top_cases=1
else
  top_cases=0
fi

check() {
  env CHECK_LEF="$1" CHECK_ODB="$2" ${3:+CHECK_ENGINE_ODB="$3"} \
    "$OPENROAD" -no_init -exit -no_splash -threads 1 "$root/scripts/check_lef_keepout.tcl"
}

# Two cases run side by side, each on one thread. A case's verdict goes to
# NAME.result.
wait_for_slot() {
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
}

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  wait_for_slot
  (
    if "$@" >"$work/$name.log" 2>&1; then
      echo "MISSED  $name: the check passed"
    elif ! grep -q -E -- "$pattern" "$work/$name.log"; then
      echo "MISSED  $name: no line matching '$pattern'"
    else
      echo "CAUGHT  $name: $(grep -m1 -E -- "$pattern" "$work/$name.log")"
    fi >"$work/$name.result"
  ) &
}

expect_pass() {
  local name=$1
  shift
  wait_for_slot
  (
    if "$@" >"$work/$name.log" 2>&1 && grep -q "^LEF KEEP-OUT CHECK PASS" "$work/$name.log"; then
      echo "PASSED  $name"
    else
      echo "WRONG   $name: the clean abstract failed"
      grep -E '^FAIL ' "$work/$name.log" | head -5
    fi >"$work/$name.result"
  ) &
}

# ----------------------------------------------------------------------------
# Planting
# ----------------------------------------------------------------------------
# lef_plant INPUT OUTPUT OPERATION ARGUMENTS, with the operations
#   cut LAYERS X1 Y1 X2 Y2   obstructions on the layers less the box
#   add LAYER X1 Y1 X2 Y2    one more obstruction
#   drop LAYER               no obstruction on the layer
#   pin LAYER X1 Y1 X2 Y2    one more port shape on the first pin
lef_plant() {
  "$PYTHON" - "$@" <<'EOF' || { echo "FAULT TEST FAIL: could not plant $3 in $2"; exit 1; }
import re, sys

source, target, operation, *arguments = sys.argv[1:]
lines = open(source).read().split("\n")

def number(value):
    return ("%.4f" % value).rstrip("0").rstrip(".")

def subtract(rect, hole):
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    ix1, iy1, ix2, iy2 = max(x1, hx1), max(y1, hy1), min(x2, hx2), min(y2, hy2)
    if ix1 >= ix2 or iy1 >= iy2:
        return [rect]
    pieces = []
    if iy1 > y1: pieces.append((x1, y1, x2, iy1))
    if ix1 > x1: pieces.append((x1, iy1, ix1, iy2))
    if x2 > ix2: pieces.append((ix2, iy1, x2, iy2))
    if y2 > iy2: pieces.append((x1, iy2, x2, y2))
    return pieces

output, in_obs, layer, done = [], False, "", False
for line in lines:
    if re.match(r"^\s*OBS\s*$", line):
        in_obs = True
    elif in_obs and re.match(r"^\s*END\s*$", line):
        in_obs = False
        if operation == "add":
            output.append("    LAYER %s ;" % arguments[0])
            output.append("     RECT  %s ;" % " ".join(arguments[1:5]))
            done = True
    elif in_obs and (match := re.match(r"^\s*LAYER\s+(\S+)", line)):
        layer = match.group(1)
        if operation == "drop" and layer == arguments[0]:
            done = True
            continue
    elif in_obs and (match := re.match(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$", line)):
        if operation == "drop" and layer == arguments[0]:
            continue
        if operation == "cut" and layer in arguments[0].split(","):
            rects = [tuple(float(value) for value in match.group(2, 3, 4, 5))]
            hole = tuple(float(value) for value in arguments[1:5])
            pieces = [piece for rect in rects for piece in subtract(rect, hole)]
            if pieces != rects:
                done = True
            for piece in pieces:
                output.append(match.group(1) + " ".join(number(value) for value in piece) + match.group(6))
            continue
    elif operation == "pin" and not done and re.match(r"^\s*PORT\s*$", line):
        output.append(line)
        output.append("      LAYER %s ;" % arguments[0])
        output.append("        RECT  %s ;" % " ".join(arguments[1:5]))
        done = True
        continue
    output.append(line)
if not done:
    sys.exit("nothing planted")
open(target, "w").write("\n".join(output))
EOF
}

# Holes and keep-outs in micrometers as the clean run prints them
boxes() {
  grep -E "^$1 " "$2" | sed -E 's/^[a-z-]+ +\(([-0-9.]+), ([-0-9.]+)\) to \(([-0-9.]+), ([-0-9.]+)\).*/\1 \2 \3 \4/'
}

widen_west() {
  awk -v d="$2" '{ printf "%s %s %s %s\n", $1 - d, $2, $3, $4 }' <<<"$1"
}

shift_east() {
  awk -v d="$2" '{ printf "%s %s %s %s\n", $1 + d, $2, $3 + d, $4 }' <<<"$1"
}

# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
check "$ENGINE_LEF" "$ENGINE_ODB" >"$work/engine_reference.log" 2>&1
engine_hole=$(boxes hole "$work/engine_reference.log" | head -1)
[ -n "$engine_hole" ] || { echo "FAULT TEST FAIL: the clean engine run gave no hole"; tail -5 "$work/engine_reference.log"; exit 1; }

lef_plant "$ENGINE_LEF" "$work/engine_closed.lef" add M1 $engine_hole
lef_plant "$ENGINE_LEF" "$work/engine_wide.lef" cut M2 $(widen_west "$engine_hole" 0.2)
lef_plant "$work/engine_closed.lef" "$work/engine_shifted.lef" cut M1 $(shift_east "$engine_hole" 1)
lef_plant "$ENGINE_LEF" "$work/engine_m3_closed.lef" add M3 $engine_hole
lef_plant "$ENGINE_LEF" "$work/engine_via.lef" add V2 $engine_hole
lef_plant "$ENGINE_LEF" "$work/engine_no_m2.lef" drop M2
lef_plant "$ENGINE_LEF" "$work/engine_pin.lef" pin M4 $engine_hole

expect_pass    clean_engine     check "$ENGINE_LEF" "$ENGINE_ODB"
expect_failure engine_closed    "OBS shape .* on M1 enters the keep-out hole" check "$work/engine_closed.lef" "$ENGINE_ODB"
expect_failure engine_wide      "M2 is open over .* outside the keep-out holes" check "$work/engine_wide.lef" "$ENGINE_ODB"
expect_failure engine_shifted   "on M1 enters the keep-out hole" check "$work/engine_shifted.lef" "$ENGINE_ODB"
expect_failure engine_m3_closed "on M3 enters the keep-out hole" check "$work/engine_m3_closed.lef" "$ENGINE_ODB"
expect_failure engine_via       "on V2 enters the keep-out hole" check "$work/engine_via.lef" "$ENGINE_ODB"
expect_failure engine_no_m2     "M2 has no obstruction" check "$work/engine_no_m2.lef" "$ENGINE_ODB"
expect_failure engine_pin       "PIN shape .* on M4 enters the keep-out hole" check "$work/engine_pin.lef" "$ENGINE_ODB"
expect_failure engine_no_lef    "is missing" check "$work/no_such.lef" "$ENGINE_ODB"
engine_cases=9

# The abstract that the flow writes before it is cut
if [ -n "${ENGINE_UNCUT_LEF:-}" ]; then
  expect_failure engine_uncut "OBS shape .* on M1 enters the keep-out hole" check "$ENGINE_UNCUT_LEF" "$ENGINE_ODB"
  engine_cases=$((engine_cases + 1))
fi

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The second engine's hole and the first's access strip across the margin,
# between the die's south edge and the keep-out
if [ $top_cases -eq 1 ]; then
  check "$TOP_LEF" "$TOP_ODB" "$TOP_ENGINE_ODB" >"$work/top_reference.log" 2>&1
  top_hole0=$(boxes hole "$work/top_reference.log" | sed -n 1p)
  top_hole1=$(boxes hole "$work/top_reference.log" | sed -n 2p)
  keepout0=$(boxes keep-out "$work/top_reference.log" | sed -n 1p)
  [ -n "$top_hole1" ] && [ -n "$keepout0" ] || { echo "FAULT TEST FAIL: the clean top run gave no holes"; tail -5 "$work/top_reference.log"; exit 1; }
  read -r strip_x1 strip_y1 strip_x2 _ <<<"$top_hole0"
  read -r _ keepout_y1 _ _ <<<"$keepout0"
  strip="$strip_x1 $strip_y1 $strip_x2 $keepout_y1"

  lef_plant "$TOP_LEF" "$work/top_closed.lef" add M1 $top_hole1
  lef_plant "$TOP_LEF" "$work/top_strip_closed.lef" add M2 $strip
  lef_plant "$TOP_LEF" "$work/top_strip_wide.lef" cut M3 $(widen_west "$strip" 0.5)

  expect_pass    clean_top         check "$TOP_LEF" "$TOP_ODB" "$TOP_ENGINE_ODB"
  expect_failure top_closed        "on M1 enters the keep-out hole" \
    check "$work/top_closed.lef" "$TOP_ODB" "$TOP_ENGINE_ODB"
  expect_failure top_strip_closed  "on M2 enters the keep-out hole" check "$work/top_strip_closed.lef" "$TOP_ODB" "$TOP_ENGINE_ODB"
  expect_failure top_strip_wide    "M3 is open over" check "$work/top_strip_wide.lef" "$TOP_ODB" "$TOP_ENGINE_ODB"
  expect_failure top_no_engine_db  "engine database .* is missing" check "$TOP_LEF" "$TOP_ODB" "$work/no_such.odb"
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
wait
cases=$((engine_cases + 5 * top_cases))
cat "$work"/*.result
if [ "$(ls "$work"/*.result | wc -l)" -ne "$cases" ]; then
  echo "FAULT TEST FAIL: only $(ls "$work"/*.result | wc -l) of $cases cases gave a verdict"
  exit 1
fi
failures=$(cat "$work"/*.result | grep -c -E '^(MISSED|WRONG)')
if [ "$failures" -ne 0 ]; then
  echo "FAULT TEST FAIL: $failures cases went wrong"
  exit 1
fi
[ $top_cases -eq 1 ] || echo "top cases not run: no top abstract (TOP_LEF, TOP_ODB)"
echo "FAULT TEST PASS"
