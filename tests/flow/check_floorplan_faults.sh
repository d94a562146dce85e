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

# The keep-out is judged on the legalized placement, since global placement
# still leaves a few cells inside the blockage.
engine_placed=$ENGINE_RESULT/3_place.odb
for input in "$engine_placed" "$ENGINE_RESULT/3_3_place_gp.odb" "$ENGINE_RESULT/2_1_floorplan.odb"; do
  [ -r "$input" ] || { echo "FAULT TEST FAIL: $input can't be read"; exit 1; }
done

# The top's cases run once the top is placed (ORFS_TOP and TOP_RESULT)
top_placed=${TOP_RESULT:+$TOP_RESULT/3_place.odb}
if [ -n "${ORFS_TOP:-}" ] && [ -n "$top_placed" ] && [ -r "$top_placed" ]; then
  top_cases=1
else
  top_cases=0
fi

# Each case runs in the background, four at a time, and must make its check
# exit non-zero with the expected line. Its verdict goes to NAME.result.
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
    else
      echo "CAUGHT  $name: $(grep -m1 -E -- "$pattern" "$work/$name.log")"
    fi >"$work/$name.result"
  ) &
}

expect_pass() {
  local name=$1 verdict=$2
  shift 2
  wait_for_slot
  (
    if "$@" >"$work/$name.log" 2>&1 && grep -q -E -- "^$verdict" "$work/$name.log"; then
      echo "PASSED  $name"
    else
      echo "WRONG   $name: the clean database failed"
      grep -E '^FAIL ' "$work/$name.log" | head -5
    fi >"$work/$name.result"
  ) &
}

plant() {
  local fault=$1 source=$2
  PLANT_FAULT=$fault PLANT_OUTPUT="$work/$fault.odb" \
    openroad -no_init -exit -no_splash <(printf 'read_db %s\nsource %s\n' "$source" "$root/tests/flow/plant_fault.tcl") \
    >"$work/plant_$fault.log" 2>&1 || { echo "FAULT TEST FAIL: could not plant $fault"; tail -5 "$work/plant_$fault.log"; exit 1; }
}

# The flow command holds a quoted cell list, so it is parsed again by eval.
# Each check runs on two threads, since four run side by side.
orfs_engine() {
  eval "$ORFS_ENGINE NUM_CORES=2 \"\$@\""
}

orfs_top() {
  eval "$ORFS_TOP NUM_CORES=2 \"\$@\""
}

floorplan_check() {
  orfs_engine RUN_SCRIPT="$root/scripts/check_floorplan.tcl" RUN_LOG_NAME_STEM="fault_$1" \
    CHECK_ODB="$2" CHECK_FLOORPLAN_ODB="$ENGINE_RESULT/2_1_floorplan.odb" run
}

# The engine's database that the top reads defaults to its floorplan
top_floorplan_check() {
  orfs_top RUN_SCRIPT="$root/scripts/check_floorplan.tcl" RUN_LOG_NAME_STEM="fault_$1" \
    CHECK_ODB="$2" ${3:+CHECK_ENGINE_ODB=$3} run
}

# The power grid is checked only in its own case, as it is the slowest step
placed_check() {
  local grid=0
  [ "$1" = supply_grid ] && grid=1
  orfs_engine RUN_SCRIPT="$root/flow/common/check_placed.tcl" RUN_LOG_NAME_STEM="fault_$1" \
    CHECK_ODB="$2" CHECK_POWER_GRID=$grid ${3:+GUSTO_SDC=$3} run
}

for fault in macro_orientation pin_side broken_chain keepout_cell keepout_wire keepout_supply keepout_missing; do
  plant $fault "$engine_placed"
done
for fault in macro_overlap supply_pin supply_grid tied_gate any_flag; do
  plant $fault "$ENGINE_RESULT/3_3_place_gp.odb"
done
plant utilization "$ENGINE_RESULT/2_1_floorplan.odb"
if [ $top_cases -eq 1 ]; then
  for fault in top_keepout_cell top_keepout_wire top_keepout_supply engine_centred; do
    plant $fault "$top_placed"
  done
  plant keepout_north "$ENGINE_RESULT/2_1_floorplan.odb"
fi

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
expect_pass    clean_engine      "FLOORPLAN CHECK PASS" floorplan_check clean_engine "$engine_placed"
expect_failure macro_orientation "is R180, only R0 and MY" floorplan_check macro_orientation "$work/macro_orientation.odb"
expect_failure pin_side          "pin in_valid is on the bottom edge" floorplan_check pin_side "$work/pin_side.odb"
expect_failure broken_chain      "is on no chain" floorplan_check broken_chain "$work/broken_chain.odb"
expect_failure utilization       "utilization .* is not within" orfs_engine \
  RUN_SCRIPT="$root/scripts/check_floorplan.tcl" RUN_LOG_NAME_STEM=fault_utilization \
  CHECK_ODB="$engine_placed" CHECK_FLOORPLAN_ODB="$work/utilization.odb" run

# ----------------------------------------------------------------------------
# Keep-out of the engine
# ----------------------------------------------------------------------------
expect_failure keepout_cell    "instance .* lies in the keep-out" floorplan_check keepout_cell "$work/keepout_cell.odb"
expect_failure keepout_wire    "wire shapes on M2 enter the keep-out" floorplan_check keepout_wire "$work/keepout_wire.odb"
expect_failure keepout_supply  "supply shapes on M3 enter the keep-out" floorplan_check keepout_supply "$work/keepout_supply.odb"
expect_failure keepout_missing "expected one placement blockage for the keep-out, found 0" \
  floorplan_check keepout_missing "$work/keepout_missing.odb"

# ----------------------------------------------------------------------------
# Keep-outs at the top
# ----------------------------------------------------------------------------
if [ $top_cases -eq 1 ]; then
  expect_pass    clean_top          "FLOORPLAN CHECK PASS" top_floorplan_check clean_top "$top_placed"
  expect_failure top_keepout_cell   "instance .* lies in the keep-out of u_engine0" \
    top_floorplan_check top_keepout_cell "$work/top_keepout_cell.odb"
  expect_failure top_keepout_wire   "wire shapes on M2 enter the keep-out of u_engine1" \
    top_floorplan_check top_keepout_wire "$work/top_keepout_wire.odb"
  expect_failure top_keepout_supply "supply shapes on M3 enter the keep-out of u_engine0" \
    top_floorplan_check top_keepout_supply "$work/top_keepout_supply.odb"
  expect_failure engine_centred     "keep-out of u_engine0 .* covers the core's center" \
    top_floorplan_check engine_centred "$work/engine_centred.odb"
  expect_failure engine_north       "keep-out of u_engine0 .* is not in the south half" \
    top_floorplan_check engine_north "$top_placed" "$work/keepout_north.odb"
  expect_failure engine_no_keepout  "holds 0 placement blockages" \
    top_floorplan_check engine_no_keepout "$top_placed" "$work/keepout_missing.odb"
else
  echo "top cases not run: no placed top (ORFS_TOP, TOP_RESULT/3_place.odb)"
fi

# ----------------------------------------------------------------------------
# Placement check
# ----------------------------------------------------------------------------
expect_failure macro_overlap "and .* overlap" placed_check macro_overlap "$work/macro_overlap.odb"
expect_failure supply_pin    "is not on a POWER net" placed_check supply_pin "$work/supply_pin.odb"
expect_failure supply_grid   "power grid of VDD" placed_check supply_grid "$work/supply_grid.odb"
expect_failure tied_gate     "no gate of the skip select has an input on a tie-low cell" placed_check tied_gate "$work/tied_gate.odb"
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
cases=$((16 + 7 * top_cases))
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
[ $top_cases -eq 1 ] || echo "top cases not run: no placed top (ORFS_TOP, TOP_RESULT/3_place.odb)"
echo "FAULT TEST PASS"
