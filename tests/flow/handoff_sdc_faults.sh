#!/usr/bin/env bash
# ============================================================================
# handoff_sdc_faults.sh
# Planted faults that the hand-off SDC check must catch
# ============================================================================
set -u

: "${CHECK_NETLIST:?run through make handoff-sdc-test}"
: "${CHECK_DESIGN:?run through make handoff-sdc-test}"
: "${CHECK_LIBS:?run through make handoff-sdc-test}"
: "${HANDOFF_SDC:?run through make handoff-sdc-test}"
: "${FLOW_SDC:?run through make handoff-sdc-test}"
STA=${STA:-sta}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
root=$(cd "$(dirname "$0")/../.." && pwd)

for input in "$CHECK_NETLIST" "$HANDOFF_SDC" "$FLOW_SDC"; do
  [ -r "$input" ] || { echo "FAULT TEST FAIL: $input can't be read"; exit 1; }
done

check() {
  env CHECK_SDC="$1" CHECK_NETLIST="${2:-$CHECK_NETLIST}" CHECK_DESIGN="$CHECK_DESIGN" CHECK_LIBS="$CHECK_LIBS" \
    "$STA" -no_init -no_splash -exit "$root/scripts/check_handoff_sdc.tcl"
}

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if "$@" >"$work/$name.log" 2>&1; then
    echo "MISSED  $name: the check passed"
  elif ! grep -q -E -- "$pattern" "$work/$name.log"; then
    echo "MISSED  $name: no line matching '$pattern'"
    tail -3 "$work/$name.log"
  else
    echo "CAUGHT  $name: $(grep -m1 -E -- "$pattern" "$work/$name.log")"
  fi
}

expect_pass() {
  local name=$1
  shift
  if "$@" >"$work/$name.log" 2>&1 && grep -q "^HANDOFF SDC CHECK PASS" "$work/$name.log"; then
    echo "PASSED  $name"
  else
    echo "WRONG   $name: the clean SDC failed"
    grep -E '^FAIL ' "$work/$name.log" | head -5
  fi
}

# ----------------------------------------------------------------------------
# Planting
# ----------------------------------------------------------------------------
# The flow's own SDC, copied as the hand-off once was
cp "$FLOW_SDC" "$work/copied.sdc"

# A port name that matches nothing, in the first input delay
port=$(grep -m1 -oE '^set_input_delay .*\[get_ports \{[^}]+\}\]' "$HANDOFF_SDC" | sed -E 's/.*\[get_ports \{([^}]+)\}\]$/\1/')
[ -n "$port" ] || { echo "FAULT TEST FAIL: no input delay in $HANDOFF_SDC"; exit 1; }
awk -v port="$port" '
  !done && /^set_input_delay / && (at = index($0, "{" port "}")) {
    $0 = substr($0, 1, at + length(port)) "_spare" substr($0, at + length(port) + 1)
    done = 1
  }
  { print }' "$HANDOFF_SDC" >"$work/unmatched.sdc"
cmp -s "$HANDOFF_SDC" "$work/unmatched.sdc" && { echo "FAULT TEST FAIL: could not rename $port"; exit 1; }

# A budget tied to a register clock pin
register=$(grep -m1 -oE '^ *S?DF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ +[A-Za-z_][A-Za-z0-9_]* *\(' "$CHECK_NETLIST" | awk '{print $2}')
[ -n "$register" ] || { echo "FAULT TEST FAIL: no register in $CHECK_NETLIST"; exit 1; }
sed -E "0,/^set_output_delay /s|^(set_output_delay [^ ]+ -clock \[get_clocks \{[^}]+\}\])|\1 -reference_pin [get_pins {$register/CLK}]|" \
  "$HANDOFF_SDC" >"$work/inner_pin.sdc"
cmp -s "$HANDOFF_SDC" "$work/inner_pin.sdc" && { echo "FAULT TEST FAIL: could not add a reference pin"; exit 1; }

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
{
  expect_pass    clean           check "$HANDOFF_SDC"
  expect_failure copied_flow_sdc "sources .*sdc.tcl, so it does not read alone" check "$work/copied.sdc"
  expect_failure unmatched_port  "port '${port//[/\\[}_spare' not found" check "$work/unmatched.sdc"
  expect_failure inner_pin       "uses -reference_pin" check "$work/inner_pin.sdc"
  expect_failure no_netlist      "is missing" check "$HANDOFF_SDC" "$work/no_such.v"
} | tee "$work/results"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
cases=5
if [ "$(grep -c -E '^(PASSED|CAUGHT|MISSED|WRONG) ' "$work/results")" -ne "$cases" ]; then
  echo "FAULT TEST FAIL: not every one of the $cases cases gave a verdict"
  exit 1
fi
failures=$(grep -c -E '^(MISSED|WRONG)' "$work/results")
if [ "$failures" -ne 0 ]; then
  echo "FAULT TEST FAIL: $failures cases went wrong"
  exit 1
fi
echo "FAULT TEST PASS"
