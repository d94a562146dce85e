#!/usr/bin/env bash
# ============================================================================
# check_layout_faults.sh
# Planted faults that the routed-layout check must catch
# ============================================================================
set -u

: "${LAYOUT_ENGINE_ODB:?name the routed engine database}"
: "${LAYOUT_ENGINE_SPEF:?name the SS parasitics of the engine}"
: "${LAYOUT_TOP_ODB:?name the routed top database}"
: "${LAYOUT_TOP_SPEF:?name the SS parasitics of the top}"
: "${ENGINE_LIB:?name the SS Liberty view of the engine}"
: "${FLOW_HOME:?name the ORFS flow directory}"
export FLOW_HOME ENGINE_LIB
root=$(cd "$(dirname "$0")/../.." && pwd)

# The top finds the keep-outs in the engine's database that it was built
# with, by default the routed engine above
top_engine_odb=${LAYOUT_TOP_ENGINE_ODB:-$LAYOUT_ENGINE_ODB}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for input in "$LAYOUT_ENGINE_ODB" "$LAYOUT_ENGINE_SPEF" "$LAYOUT_TOP_ODB" "$LAYOUT_TOP_SPEF" "$ENGINE_LIB" "$top_engine_odb"; do
  [ -r "$input" ] || { echo "FAULT TEST FAIL: $input can't be read"; exit 1; }
done

# ----------------------------------------------------------------------------
# Check runs
# ----------------------------------------------------------------------------
# Each case runs in the background, four at a time, on two threads each.
# Its verdict goes to NAME.result.
check_engine() {
  CHECK_ODB=$1 CHECK_SPEF=$2 CHECK_CORNER=SS CHECK_SDC="$root/flow/gusto_engine/func.sdc" \
    openroad -no_init -exit -no_splash -threads 2 "$root/scripts/check_layout.tcl"
}

# TOP_SKEW_PS can raise the top's skew bound while the top has no tree
check_top() {
  CHECK_ODB=$1 CHECK_SPEF=$2 CHECK_CORNER=SS CHECK_SDC="$root/flow/gusto_dpi/func.sdc" CHECK_ENGINE_ODB=${3:-$top_engine_odb} \
    env ${TOP_SKEW_PS:+CHECK_SKEW_PS=$TOP_SKEW_PS} openroad -no_init -exit -no_splash -threads 2 "$root/scripts/check_layout.tcl"
}

wait_for_slot() {
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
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
    elif ! tail -n 1 "$work/$name.log" | grep -q '^LAYOUT FAIL: '; then
      echo "MISSED  $name: the last line is not the verdict"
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
    if "$@" >"$work/$name.log" 2>&1 && tail -n 1 "$work/$name.log" | grep -q '^LAYOUT PASS$'; then
      echo "PASSED  $name"
    else
      echo "WRONG   $name: the clean copy failed"
      grep -E '^FAIL ' "$work/$name.log" | head -5
    fi >"$work/$name.result"
  ) &
}

# ----------------------------------------------------------------------------
# Planting
# ----------------------------------------------------------------------------
# Each fault is a short odb script run on a copy of the database
plant() {
  local name=$1 source=$2
  {
    printf 'read_db %s\nset block [ord::get_db_block]\nset tech [ord::get_db_tech]\n' "$source"
    cat
    printf '\nwrite_db %s\n' "$work/$name.odb"
  } >"$work/plant_$name.tcl"
  openroad -no_init -exit -no_splash "$work/plant_$name.tcl" >"$work/plant_$name.log" 2>&1 ||
    { echo "FAULT TEST FAIL: could not plant $name"; tail -5 "$work/plant_$name.log"; exit 1; }
}

# SLVT twins for 40% of the logic cells
plant slvt_share "$LAYOUT_ENGINE_ODB" <<'EOF'
set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} continue
  lappend logic $inst
  if {$vt eq "SL"} { incr slvt }
}
set needed [expr {int(0.40 * [llength $logic]) - $slvt}]
foreach inst $logic {
  if {$needed <= 0} break
  set name [[$inst getMaster] getName]
  if {![string match *_R $name] || [$inst isDoNotTouch]} continue
  set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr needed -1 }
}
if {$needed > 0} { error "only part of the cells could be swapped" }
EOF

# The free core shrunk below the engine's cells
plant utilization "$LAYOUT_ENGINE_ODB" <<'EOF'
set core [$block getCoreArea]
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + int(0.55 * [$core dy])}]
$block setCoreArea $smaller
EOF

plant engine_pin_side "$LAYOUT_ENGINE_ODB" <<'EOF'
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} break
}
puts "moved [$bterm getName]"
foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
set die [$block getDieArea]
set bpin [odb::dbBPin_create $bterm]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin [$tech findLayer M5] $x [$die yMin] [expr {$x + 24}] [expr {[$die yMin] + 200}]
$bpin setPlacementStatus FIRM
EOF

plant sram_orientation "$LAYOUT_ENGINE_ODB" <<'EOF'
foreach inst [$block getInsts] {
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    break
  }
}
EOF

plant engine_orientation "$LAYOUT_TOP_ODB" <<'EOF'
set engine [$block findInst u_engine1]
$engine setPlacementStatus PLACED
$engine setOrient R180
EOF

plant top_pin_side "$LAYOUT_TOP_ODB" <<'EOF'
set bterm [$block findBTerm ev_valid]
foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
set die [$block getDieArea]
set bpin [odb::dbBPin_create $bterm]
set y [expr {[$die yMax] - 5000}]
odb::dbBox_create $bpin [$tech findLayer M4] [$die xMin] $y [expr {[$die xMin] + 200}] [expr {$y + 24}]
$bpin setPlacementStatus FIRM
EOF

# Faults in the keep-out, each planted in the engine and in the top. The
# engine's keep-out is its placement blockage, and the top's lies 10 um
# inside the south-west corner of the named engine.
keepout_plants() {
  cat <<'EOF'
proc keepout_box {block engine_name} {
  if {$engine_name eq ""} {
    set box [[lindex [$block getBlockages] 0] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set box [[$block findInst $engine_name] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$box xMin] + 10 * $dbu}] [expr {[$box yMin] + 10 * $dbu}] \
               [expr {[$box xMin] + 40 * $dbu}] [expr {[$box yMin] + 40 * $dbu}]]
}

# A buffer moved into the middle of the keep-out
proc plant_cell {block engine_name} {
  lassign [keepout_box $block $engine_name] x1 y1 x2 y2
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} break
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

# An M3 supply stripe across the keep-out
proc plant_supply {block engine_name} {
  lassign [keepout_box $block $engine_name] x1 y1 x2 y2
  set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
  set y [expr {($y1 + $y2) / 2}]
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M3] [expr {$x1 - 2000}] $y [expr {$x2 + 2000}] [expr {$y + 500}] STRIPE
}

# A signal wire on M2 with a via up to M3 inside the keep-out
proc plant_wire {block engine_name} {
  lassign [keepout_box $block $engine_name] x1 y1 x2 y2
  set tech [ord::get_db_tech]
  set wire [odb::dbWire_create [odb::dbNet_create $block planted_wire]]
  set encoder [odb::dbWireEncoder]
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M2] ROUTED
  $encoder addPoint [expr {$x1 - 2000}] $y
  $encoder addPoint $x $y
  $encoder addTechVia [$tech findVia VIA23]
  $encoder addPoint $x [expr {$y + 4000}]
  $encoder end
}
EOF
}

{ keepout_plants; echo 'plant_cell $block ""'; } | plant keepout_cell "$LAYOUT_ENGINE_ODB"
{ keepout_plants; echo 'plant_supply $block ""'; } | plant keepout_supply "$LAYOUT_ENGINE_ODB"
{ keepout_plants; echo 'plant_wire $block ""'; } | plant keepout_wire "$LAYOUT_ENGINE_ODB"
{ keepout_plants; echo 'plant_cell $block u_engine0'; } | plant top_keepout_cell "$LAYOUT_TOP_ODB"
{ keepout_plants; echo 'plant_supply $block u_engine0'; } | plant top_keepout_supply "$LAYOUT_TOP_ODB"
{ keepout_plants; echo 'plant_wire $block u_engine1'; } | plant top_keepout_wire "$LAYOUT_TOP_ODB"

plant keepout_missing "$LAYOUT_ENGINE_ODB" <<'EOF'
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
EOF

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The resistance of one leaf net of the clock tree is raised a thousandfold,
# which delays the registers on it.
printf 'read_db %s\n' "$LAYOUT_ENGINE_ODB" >"$work/leaf_net.tcl"
cat >>"$work/leaf_net.tcl" <<'EOF'
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[regexp {^[A-Za-z0-9_]+$} [$net getName]]} {
    puts "LEAF [$net getName]"
    break
  }
}
EOF
leaf=$(openroad -no_init -exit -no_splash "$work/leaf_net.tcl" 2>&1 | sed -n 's/^LEAF //p')
[ -n "$leaf" ] || { echo "FAULT TEST FAIL: no leaf clock net found"; exit 1; }

python3 - "$LAYOUT_ENGINE_SPEF" "$work/slow_leaf.spef" "$leaf" <<'EOF'
import re
import sys

source, target, net = sys.argv[1:]
with open(source) as handle:
    lines = handle.read().split("\n")
name = net
for line in lines:
    if line.startswith("*D_NET"):
        break
    mapped = re.match(r"^(\*\d+)\s+(\S+)$", line)
    if mapped and mapped.group(2) == net:
        name = mapped.group(1)
section = None
inside = False
scaled = 0
for number, line in enumerate(lines):
    fields = line.split()
    if line.startswith("*D_NET"):
        inside = len(fields) > 1 and fields[1] == name
    elif line.startswith("*END"):
        inside = False
    elif line.startswith("*"):
        section = line.split()[0] if fields else None
    elif inside and section == "*RES" and len(fields) == 4:
        fields[3] = "%g" % (float(fields[3]) * 1000)
        lines[number] = " ".join(fields)
        scaled += 1
if not scaled:
    sys.exit("no resistance found for net %s" % net)
with open(target, "w") as handle:
    handle.write("\n".join(lines))
print("scaled %d resistors of %s" % (scaled, net))
EOF
[ -s "$work/slow_leaf.spef" ] || { echo "FAULT TEST FAIL: could not plant the slow leaf net"; exit 1; }
printf 'this is no SPEF\n' >"$work/garbage.spef"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
expect_pass    clean_engine check_engine "$LAYOUT_ENGINE_ODB" "$LAYOUT_ENGINE_SPEF"
expect_pass    clean_top    check_top    "$LAYOUT_TOP_ODB"    "$LAYOUT_TOP_SPEF"

expect_failure slvt_share         "SLVT share .* is above 28 %" check_engine "$work/slvt_share.odb" "$LAYOUT_ENGINE_SPEF"
expect_failure utilization        "cell density .* is above 80 %" check_engine "$work/utilization.odb" "$LAYOUT_ENGINE_SPEF"
expect_failure engine_pin_side    "is on the south edge, expected north" check_engine "$work/engine_pin_side.odb" "$LAYOUT_ENGINE_SPEF"
expect_failure sram_orientation   "is MX, only R0 and MY" check_engine "$work/sram_orientation.odb" "$LAYOUT_ENGINE_SPEF"
expect_failure engine_orientation "u_engine1 is R180, only R0 and MY" check_top "$work/engine_orientation.odb" "$LAYOUT_TOP_SPEF"
expect_failure top_pin_side       "pin ev_valid is on the west edge, expected east" check_top "$work/top_pin_side.odb" "$LAYOUT_TOP_SPEF"
expect_failure keepout_cell       "instance .* lies in the keep-out" check_engine "$work/keepout_cell.odb" "$LAYOUT_ENGINE_SPEF"
expect_failure keepout_supply     "supply shapes on M3 enter the keep-out" check_engine "$work/keepout_supply.odb" "$LAYOUT_ENGINE_SPEF"
expect_failure keepout_wire       "signal shapes on M2 enter the keep-out" check_engine "$work/keepout_wire.odb" "$LAYOUT_ENGINE_SPEF"
expect_failure keepout_missing    "expected one placement blockage for the keep-out, found 0" check_engine "$work/keepout_missing.odb" "$LAYOUT_ENGINE_SPEF"
expect_failure top_keepout_cell   "instance .* lies in the keep-out of u_engine0" check_top "$work/top_keepout_cell.odb" "$LAYOUT_TOP_SPEF"
expect_failure top_keepout_supply "supply shapes on M3 enter the keep-out of u_engine0" check_top "$work/top_keepout_supply.odb" "$LAYOUT_TOP_SPEF"
expect_failure top_keepout_wire   "signal shapes on M2 enter the keep-out of u_engine1" check_top "$work/top_keepout_wire.odb" "$LAYOUT_TOP_SPEF"
expect_failure engine_no_keepout  "holds 0 placement blockages" check_top "$LAYOUT_TOP_ODB" "$LAYOUT_TOP_SPEF" "$work/keepout_missing.odb"
expect_failure no_engine_odb      "CHECK_ENGINE_ODB must name" check_top "$LAYOUT_TOP_ODB" "$LAYOUT_TOP_SPEF" "$work/absent.odb"
expect_failure slow_leaf          "register skew of core_clk is .* above" check_engine "$LAYOUT_ENGINE_ODB" "$work/slow_leaf.spef"
expect_failure garbage_spef       "without parasitics|could not run" check_engine "$LAYOUT_ENGINE_ODB" "$work/garbage.spef"
expect_failure foreign_spef       "FAIL the SPEF leaves [0-9]+ loaded nets" check_engine "$LAYOUT_ENGINE_ODB" "$LAYOUT_TOP_SPEF"
expect_failure no_spef            "CHECK_SPEF is not set" env -u CHECK_SPEF \
  CHECK_ODB="$LAYOUT_ENGINE_ODB" CHECK_CORNER=SS CHECK_SDC="$root/flow/gusto_engine/func.sdc" \
  openroad -no_init -exit -no_splash -threads 2 "$root/scripts/check_layout.tcl"
expect_failure no_database        "no database" check_engine "$work/missing.odb" "$LAYOUT_ENGINE_SPEF"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
wait
cases=22
cat "$work"/*.result
if [ "$(ls "$work"/*.result | wc -l)" -ne "$cases" ]; then
  echo "FAULT TEST FAIL: only $(ls "$work"/*.result | wc -l) of $cases cases gave a verdict"
  exit 1
fi
failures=$(grep -c -E '^(MISSED|WRONG)' "$work"/*.result | awk -F: '{ sum += $2 } END { print sum }')
if [ "$failures" -ne 0 ]; then
  echo "FAULT TEST FAIL: $failures cases went wrong"
  exit 1
fi
echo "FAULT TEST PASS"
