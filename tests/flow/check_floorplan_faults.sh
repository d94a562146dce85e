#!/usr/bin/env bash
# ============================================================================
# check_floorplan_faults.sh
# Planted faults that the layout checks must catch
# ============================================================================
set -u

: "${ORFS_ENGINE:?run through make floorplan-check-test}"
: "${ENGINE_RESULT:?run through make floorplan-check-test}"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
root=$(cd "$(dirname "$0")/../.." && pwd)

# Each case runs in the background, four at a time, and must make its check
# exit non-zero with the expected line. Its verdict goes to NAME.result.
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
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

plant() {
  local fault=$1 source=$2
  PLANT_FAULT=$fault PLANT_OUTPUT="$work/$fault.odb" \
    openroad -no_init -exit -no_splash <(printf 'read_db %s\nsource %s\n' "$source" "$root/tests/flow/plant_fault.tcl") \
    >"$work/plant_$fault.log" 2>&1 || { echo "could not plant $fault"; exit 1; }
}

# The flow command holds a quoted cell list, so it is parsed again by eval.
# Each check runs on two threads, since four run side by side.
orfs_engine() {
  eval "$ORFS_ENGINE NUM_CORES=2 \"\$@\""
}

floorplan_check() {
  orfs_engine RUN_SCRIPT="$root/scripts/check_floorplan.tcl" RUN_LOG_NAME_STEM="fault_$1" \
    CHECK_ODB="$work/$1.odb" CHECK_FLOORPLAN_ODB="$ENGINE_RESULT/2_1_floorplan.odb" run
}

# The power grid is checked only in its own case, as it is the slowest step
placed_check() {
  local grid=0
  [ "$1" = supply_grid ] && grid=1
  orfs_engine RUN_SCRIPT="$root/flow/common/check_placed.tcl" RUN_LOG_NAME_STEM="fault_$1" \
    CHECK_ODB="$2" CHECK_POWER_GRID=$grid ${3:+GUSTO_SDC=$3} run
}

for fault in macro_orientation pin_side broken_chain macro_overlap supply_pin supply_grid tied_gate any_flag; do
  plant $fault "$ENGINE_RESULT/3_3_place_gp.odb"
done
plant utilization "$ENGINE_RESULT/2_1_floorplan.odb"

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
expect_failure macro_orientation "is R180, only R0 and MY" floorplan_check macro_orientation
expect_failure pin_side          "pin in_valid is on the bottom edge" floorplan_check pin_side
expect_failure broken_chain      "is on no chain" floorplan_check broken_chain
expect_failure utilization       "utilization .* is not within" orfs_engine \
  RUN_SCRIPT="$root/scripts/check_floorplan.tcl" RUN_LOG_NAME_STEM=fault_utilization \
  CHECK_ODB="$ENGINE_RESULT/3_3_place_gp.odb" CHECK_FLOORPLAN_ODB="$work/utilization.odb" run

# ----------------------------------------------------------------------------
# Placement check
# ----------------------------------------------------------------------------
expect_failure macro_overlap "and .* overlap" placed_check macro_overlap "$work/macro_overlap.odb"
expect_failure supply_pin    "is not on a POWER net" placed_check supply_pin "$work/supply_pin.odb"
expect_failure supply_grid   "power grid of VDD" placed_check supply_grid "$work/supply_grid.odb"
expect_failure tied_gate     "OR2 with a tied input" placed_check tied_gate "$work/tied_gate.odb"
expect_failure any_flag      "source_any_flag register" placed_check any_flag "$work/any_flag.odb"

sed 's/^set_output_delay .*$//' "$root/flow/gusto_engine/func.sdc" >"$work/no_outputs.sdc"
expect_failure unconstrained "check_setup reports problems" \
  placed_check unconstrained "$ENGINE_RESULT/3_3_place_gp.odb" "$work/no_outputs.sdc"

cp "$root/flow/gusto_engine/func.sdc" "$work/unmatched.sdc"
printf '\n# planted\nset_false_path -hold -to [get_pins no_such_cell/D]\n' >>"$work/unmatched.sdc"
expect_failure unmatched "constraint matches nothing" \
  placed_check unmatched "$ENGINE_RESULT/3_3_place_gp.odb" "$work/unmatched.sdc"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
wait
cat "$work"/*.result
failures=$(cat "$work"/*.result | grep -c '^MISSED')
if [ "$(ls "$work"/*.result | wc -l)" -ne 11 ]; then
  echo "FAULT TEST FAIL: only $(ls "$work"/*.result | wc -l) of 11 cases gave a verdict"
  exit 1
fi
if [ "$failures" -ne 0 ]; then
  echo "FAULT TEST FAIL: $failures planted faults were missed"
  exit 1
fi
echo "FAULT TEST PASS"
