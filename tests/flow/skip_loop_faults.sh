#!/usr/bin/env bash
# ============================================================================
# skip_loop_faults.sh
# Bad inputs that the skip loop measurement must fail
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${SKIP_NETLIST:-$root/build/signoff/gusto_engine/layout/final.v}
spef=${SKIP_SPEF:-$root/build/signoff/gusto_engine/parasitics/SS.spef}
sdc=$root/flow/gusto_engine/func.sdc
for file in "$netlist" "$spef" "$sdc"; do
  if [ ! -f "$file" ]; then
    echo "FAULT TEST FAIL: $file is missing"
    exit 1
  fi
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# A clock of 800 ps takes 311 ps from every path, far more than the loop's
# margin over its 150 ps reserve.
sed 's/-period 1111/-period 800/' "$sdc" >"$work/fast.sdc"
grep -q -- '-period 800' "$work/fast.sdc" || { echo "FAULT TEST FAIL: no clock period to change"; exit 1; }

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
status=0
run_case() {
  local name=$1 case_netlist=$2 case_spef=$3 case_sdc=$4 expect=$5
  SKIP_NETLIST=$case_netlist SKIP_SPEF=$case_spef SKIP_SDC=$case_sdc SKIP_LIMIT_PS=150 \
    sta -no_init -exit "$root/scripts/skip_loop.tcl" >"$work/$name.log" 2>&1
  local verdict
  verdict=$(grep -Eo 'SKIP LOOP (PASS|FAIL)' "$work/$name.log" | tail -1)
  if [ "$verdict" = "SKIP LOOP $expect" ]; then
    echo "fault test: $name gives $verdict as expected"
  else
    echo "fault test: $name gives '${verdict:-no verdict}', expected SKIP LOOP $expect"
    status=1
  fi
}

run_case clean          "$netlist" "$spef"         "$sdc"            PASS
run_case fast_clock     "$netlist" "$spef"         "$work/fast.sdc"  FAIL
run_case missing_spef   "$netlist" "$work/no.spef" "$sdc"            FAIL

if [ $status -ne 0 ]; then
  echo "FAULT TEST FAIL"
  exit 1
fi
echo "FAULT TEST PASS"
