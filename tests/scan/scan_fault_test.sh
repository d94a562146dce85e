#!/usr/bin/env bash
# ============================================================================
# scan_fault_test.sh
# Planted chain faults for the scan shift check
# ============================================================================

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
scan=$repo/tests/scan
bad=${SCAN_FAULT_BUILD:-$repo/build/scan/faults}
engine_netlist=${ENGINE_NETLIST:-$repo/build/signoff/gusto_engine/layout/final.v}
top_netlist=${TOP_NETLIST:-$repo/build/signoff/gusto_dpi/layout/final.v}
PYTHON=${PYTHON:-python3}
failed=0

rm -rf "$bad"
mkdir -p "$bad" || { echo "FAULT TEST FAIL cannot create $bad"; exit 1; }

# ----------------------------------------------------------------------------
# Clean netlists
# ----------------------------------------------------------------------------

# The clean netlists must pass first, so that a broken tool or model cannot
# count as a caught fault. Their chain tables also give the fault sites.
ENGINE_NETLIST=$engine_netlist TOP_NETLIST=$top_netlist SCAN_BUILD=$bad/clean \
  "$scan/scan_shift.sh" >"$bad/clean.log" 2>&1
if [ $? -eq 0 ] && grep -q "^SCAN PASS" "$bad/clean.log"; then
  echo "clean: SCAN PASS"
else
  grep "SCAN FAIL" "$bad/clean.log" | head -5
  echo "FAULT TEST FAIL the clean netlists do not pass, so no fault can be judged"
  exit 1
fi
engine_chains=$bad/clean/gusto_engine/chains.json
top_chains=$bad/clean/gusto_dpi/chains.json

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# plant FAULT LEVEL ARGUMENTS: a copy of the level's netlist with one fault
plant() {
  local fault=$1 level=$2
  shift 2
  local source=$engine_netlist chains=$engine_chains
  if [ "$level" = gusto_dpi ]; then
    source=$top_netlist
    chains=$top_chains
  fi
  mkdir -p "$bad/$fault"
  $PYTHON "$scan/plant_fault.py" "$source" "$bad/$fault/netlist.v" --chains "$chains" "$@" \
    >"$bad/$fault.plant" 2>&1
}

# run FAULT LEVEL: the shift check on that level alone, with the planted copy
run() {
  local fault=$1 level=$2 engine=$engine_netlist top=$top_netlist
  if [ "$level" = gusto_dpi ]; then
    top=$bad/$fault/netlist.v
  else
    engine=$bad/$fault/netlist.v
  fi
  ENGINE_NETLIST=$engine TOP_NETLIST=$top SCAN_LEVELS=$level SCAN_BUILD=$bad/$fault/build \
    "$scan/scan_shift.sh" >"$bad/$fault.log" 2>&1
}

# judge FAULT STATUS TEXT: the run must fail with TEXT in a SCAN FAIL or SHIFT FAIL line
judge() {
  local fault=$1 status=$2 text=$3 line
  if [ "$status" -eq 0 ]; then
    echo "FAULT TEST FAIL $fault: the check passed ($(cat "$bad/$fault.plant"))"
    failed=1
    return
  fi
  line=$(grep -m1 -E "^(SCAN|SHIFT) FAIL.*$text" "$bad/$fault.log")
  if [ -n "$line" ]; then
    echo "$fault: caught, $line"
  else
    grep -E "FAIL" "$bad/$fault.log" | head -3
    echo "FAULT TEST FAIL $fault: failed, but not with \"$text\""
    failed=1
  fi
}

# Each fault is planted first, then all run side by side
declare -A level_of text_of job
add() {
  local fault=$1 level=$2 text=$3
  shift 3
  if plant "$fault" "$level" "$@"; then
    level_of[$fault]=$level
    text_of[$fault]=$text
  else
    echo "FAULT TEST FAIL $fault: not planted ($(cat "$bad/$fault.plant"))"
    failed=1
  fi
}

# Scan input of a mid-chain flop on a constant, found by the trace before
# any simulation
add si_constant gusto_engine "chain 1 stops" \
  tie @1:700 SI "1'b1"

# Two neighbours with their scan inputs exchanged: one flop shifts into
# itself and drops out of the chain
add si_swap gusto_engine "scan flops on no chain" \
  swap @2:300 @2:301 SI

# One flop held in capture, which the trace cannot see
add scan_enable gusto_engine "gusto_engine 1 of 4 chains" \
  tie @3:900 SE "1'b0"

# Test-enable of the root clock gate low, so the gate follows the logic
add clock_gate_test_enable gusto_engine "gusto_engine 4 of 4 chains" \
  tie master:ICGx1_ASAP7_75t_R SE "1'b0"

# Clock of one top flop cut
add top_clock gusto_dpi "gusto_dpi 1 of 12 chains" \
  tie @9:100 CLK "1'b0"

# Scan inputs of the second engine crossed at the top
add engine_inputs_crossed gusto_dpi "chain 4 reaches scan_out\[5\]" \
  cross u_engine1 scan_in

# At most four runs at a time
for fault in "${!level_of[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    sleep 1
  done
  run "$fault" "${level_of[$fault]}" &
  job[$fault]=$!
done
for fault in $(printf '%s\n' "${!level_of[@]}" | sort); do
  wait "${job[$fault]}"
  judge "$fault" $? "${text_of[$fault]}"
done

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "FAULT TEST PASS ${#level_of[@]} faults caught"
