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
failures=0

# Each case must make its check exit non-zero and print the expected line
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if "$@" >"$work/$name.log" 2>&1; then
    echo "MISSED  $name: the check passed"
    failures=$((failures + 1))
  elif ! grep -q -E -- "$pattern" "$work/$name.log"; then
    echo "MISSED  $name: no line matching '$pattern'"
    failures=$((failures + 1))
  else
    echo "CAUGHT  $name: $(grep -m1 -E -- "$pattern" "$work/$name.log")"
  fi
}

plant() {
  local fault=$1 source=$2
  PLANT_FAULT=$fault PLANT_OUTPUT="$work/$fault.odb" \
    openroad -no_init -exit -no_splash <(printf 'read_db %s\nsource %s\n' "$source" "$root/tests/flow/plant_fault.tcl") \
    >"$work/plant_$fault.log" 2>&1 || { echo "could not plant $fault"; exit 1; }
}

floorplan_check() {
  $ORFS_ENGINE RUN_SCRIPT="$root/scripts/check_floorplan.tcl" RUN_LOG_NAME_STEM=check_floorplan_fault \
    CHECK_ODB="$1" CHECK_FLOORPLAN_ODB="$ENGINE_RESULT/2_1_floorplan.odb" run
}

placed_check() {
  $ORFS_ENGINE RUN_SCRIPT="$root/flow/common/check_placed.tcl" RUN_LOG_NAME_STEM=check_placed_fault \
    CHECK_ODB="$1" ${2:+GUSTO_SDC=$2} run
}

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
for fault in macro_orientation pin_side broken_chain; do
  plant $fault "$ENGINE_RESULT/3_3_place_gp.odb"
done
expect_failure macro_orientation "is R180, only R0 and MY" floorplan_check "$work/macro_orientation.odb"
expect_failure pin_side          "pin in_valid is on the bottom edge" floorplan_check "$work/pin_side.odb"
expect_failure broken_chain      "is on no chain" floorplan_check "$work/broken_chain.odb"
plant utilization "$ENGINE_RESULT/2_1_floorplan.odb"
expect_failure utilization "utilization .* is not within" env CHECK_FLOORPLAN_ODB="$work/utilization.odb" \
  $ORFS_ENGINE RUN_SCRIPT="$root/scripts/check_floorplan.tcl" RUN_LOG_NAME_STEM=check_floorplan_fault \
  CHECK_ODB="$ENGINE_RESULT/3_3_place_gp.odb" run

# ----------------------------------------------------------------------------
# Placement check
# ----------------------------------------------------------------------------
for fault in macro_overlap supply_pin tied_gate; do
  plant $fault "$ENGINE_RESULT/3_3_place_gp.odb"
done
expect_failure macro_overlap "overlap" placed_check "$work/macro_overlap.odb"
expect_failure supply_pin    "is not on a POWER net" placed_check "$work/supply_pin.odb"
expect_failure tied_gate     "OR2 with a tied input" placed_check "$work/tied_gate.odb"

sed 's/^set_output_delay .*$//' "$root/flow/gusto_engine/func.sdc" >"$work/no_outputs.sdc"
expect_failure unconstrained "check_setup reports problems" placed_check "$ENGINE_RESULT/3_3_place_gp.odb" "$work/no_outputs.sdc"

cp "$root/flow/gusto_engine/func.sdc" "$work/unmatched.sdc"
printf '\n# planted\nset_false_path -hold -to [get_pins no_such_cell/D]\n' >>"$work/unmatched.sdc"
expect_failure unmatched "constraint matches nothing" placed_check "$ENGINE_RESULT/3_3_place_gp.odb" "$work/unmatched.sdc"

if [ "$failures" -ne 0 ]; then
  echo "FAULT TEST FAIL: $failures planted faults were missed"
  exit 1
fi
echo "FAULT TEST PASS"
