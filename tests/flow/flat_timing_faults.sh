#!/usr/bin/env bash
# ============================================================================
# flat_timing_faults.sh
# Planted faults that flat timing must catch
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=$(realpath -m "${FLAT_FAULT_WORK:-build/flat/faults}")
rm -rf "$work"
mkdir -p "$work"
PYTHON=${PYTHON:-python3}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The sign-off netlists and parasitics are used once they exist. Before
# that, the development run writes netlists from the flow's databases.
engine_netlist=${FLAT_ENGINE_NETLIST:-build/signoff/gusto_engine/layout/final.v}
top_netlist=${FLAT_TOP_NETLIST:-build/signoff/gusto_dpi/layout/final.v}
development=1
if [ -f "$engine_netlist" ] && [ -f "$top_netlist" ] &&
   [ -f "${FLAT_ENGINE_SPEF_SS:-build/signoff/gusto_engine/parasitics/SS.spef}" ] &&
   [ -f "${FLAT_TOP_SPEF_SS:-build/signoff/gusto_dpi/parasitics/SS.spef}" ]; then
  development=0
fi
echo "inputs: $([ $development = 1 ] && echo "flow databases, no parasitics" || echo "sign-off netlists and parasitics")"

flat_timing() {
  local name=$1
  shift
  env FLAT_WORK="$work/$name" "$@" "$root/scripts/flat_timing.sh"
}

# The clean run gives the netlists and the slack that the slow path is
# compared with. Only its verdict line matters here.
if [ $development = 1 ]; then
  flat_timing clean FLAT_DEV=1 >"$work/clean.log" 2>&1
  engine_netlist=$work/clean/netlists/gusto_engine.v
  top_netlist=$work/clean/netlists/gusto_dpi.v
else
  flat_timing clean >"$work/clean.log" 2>&1
fi
echo "clean: $(grep -E '^FLAT (PASS|FAIL)' "$work/clean.log")"
clean_setup=$(awk '$1 == "setup_wns" { print $2 }' "$work/clean/summary_SS_func.txt" 2>/dev/null)
if [ ! -s "$engine_netlist" ] || [ ! -s "$top_netlist" ] || [ -z "$clean_setup" ]; then
  echo "FAULT TEST FAIL: the clean run gave no netlists or no setup slack at SS in func"
  exit 1
fi

# Each case runs flat timing on its own inputs, one case at a time since
# every run already has four sessions, and must end in FLAT FAIL with the
# expected reason
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  if "$@" >"$work/$name.log" 2>&1; then
    echo "MISSED  $name: flat timing passed"
  elif ! grep -q -E -- "$pattern" "$work/$name.log"; then
    echo "MISSED  $name: no line matching '$pattern'"
    grep -E '^FLAT' "$work/$name.log" | head -3
  else
    echo "CAUGHT  $name: $(grep -m1 -E -- "$pattern" "$work/$name.log" | cut -c1-200)"
  fi | tee "$work/$name.result"
}

# ----------------------------------------------------------------------------
# Slow path inside an engine
# ----------------------------------------------------------------------------
# 120 buffers go in front of the D pin of the engine's first scan flop, about
# 1.7 ns at SS. Only a flat run sees the path, since the top times the
# engine by its abstract.
$PYTHON - "$engine_netlist" "$work/slow_engine.v" <<'EOF' || { echo "FAULT TEST FAIL: could not plant the slow path"; exit 1; }
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
flop = re.search(r"\n\s*SDFHx1_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.S)
pin = re.search(r"\.D\(([^()]+)\)", flop.group(2)) if flop else None
if not pin:
    sys.exit("no SDFHx1 with a D connection in the engine netlist")
count = 120
chain = [f"flat_fault_net_{index}" for index in range(count)]
wires = "".join(f" wire {net};\n" for net in chain)
buffers = "".join(
    f" BUFx2_ASAP7_75t_R flat_fault_buffer_{index} (.A({pin.group(1) if index == 0 else chain[index - 1]}),"
    f" .Y({chain[index]}));\n"
    for index in range(count))
start, end = flop.start(2) + pin.start(), flop.start(2) + pin.end()
text = text[:start] + f".D({chain[-1]})" + text[end:]
last = text.rindex("endmodule")
text = text[:last] + wires + buffers + text[last:]
open(target, "w").write(text)
print(f"planted {count} buffers in front of {flop.group(1)}/D")
EOF

slow_path() {
  local options=(FLAT_ENGINE_NETLIST="$work/slow_engine.v" FLAT_TOP_NETLIST="$top_netlist")
  [ $development = 1 ] && options+=(FLAT_DEV=1)
  flat_timing slow_path "${options[@]}"
  local status=$?
  local setup
  setup=$(awk '$1 == "setup_wns" { print $2 }' "$work/slow_path/summary_SS_func.txt" 2>/dev/null)
  if grep -q flat_fault_buffer "$work/slow_path/flat_SS_func.rpt" 2>/dev/null &&
     awk -v planted="${setup:-0}" -v clean="$clean_setup" 'BEGIN { exit !(planted < clean) }'; then
    echo "planted chain on the worst setup paths, SS func setup $clean_setup ps clean, $setup ps planted"
  fi
  return $status
}
expect_failure slow_path "planted chain on the worst setup paths" slow_path
grep -q "FLAT FAIL: .*setup SS/func" "$work/slow_path.log" ||
  echo "MISSED  slow_path_verdict: no setup miss at SS in func in the verdict" | tee "$work/slow_path_verdict.result"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
expect_failure missing_spef "FLAT FAIL: .*missing (top|engine) SPEF" flat_timing missing_spef \
  FLAT_ENGINE_NETLIST="$engine_netlist" FLAT_TOP_NETLIST="$top_netlist" \
  FLAT_TOP_SPEF_SS="$work/none.spef" FLAT_TOP_SPEF_FF="$work/none.spef"

# One annotated net a level, far below what a full extraction gives
write_thin_spef() {
  local design=$1 port=$2 file=$3
  cat >"$file" <<EOF
*SPEF "IEEE 1481-1998"
*DESIGN "$design"
*DATE "0"
*VENDOR "none"
*PROGRAM "flat_timing_faults"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET $port 0.5
*CONN
*P $port I
*CAP
1 $port 0.5
*END
EOF
}
write_thin_spef gusto_dpi core_rst_n "$work/thin_top.spef"
write_thin_spef gusto_engine rst_n "$work/thin_engine.spef"
expect_failure thin_spef "FLAT FAIL: .*unannotated loaded nets" flat_timing thin_spef \
  FLAT_ENGINE_NETLIST="$engine_netlist" FLAT_TOP_NETLIST="$top_netlist" \
  FLAT_ENGINE_SPEF_SS="$work/thin_engine.spef" FLAT_ENGINE_SPEF_FF="$work/thin_engine.spef" \
  FLAT_TOP_SPEF_SS="$work/thin_top.spef" FLAT_TOP_SPEF_FF="$work/thin_top.spef"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
expect_failure missing_netlist "FLAT FAIL: .*missing engine netlist" flat_timing missing_netlist \
  FLAT_DEV=1 FLAT_ENGINE_NETLIST="$work/none.v" FLAT_TOP_NETLIST="$top_netlist"

sed 's/^module gusto_engine /module gusto_engine_renamed /' "$engine_netlist" >"$work/renamed_engine.v"
expect_failure black_box "FLAT FAIL: .*connected black boxes" flat_timing black_box \
  FLAT_DEV=1 FLAT_ENGINE_NETLIST="$work/renamed_engine.v" FLAT_TOP_NETLIST="$top_netlist"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
cases=$(ls "$work"/*.result | wc -l)
missed=$(cat "$work"/*.result | grep -c '^MISSED')
if [ "$cases" -lt 5 ]; then
  echo "FAULT TEST FAIL: only $cases of 5 cases gave a verdict"
  exit 1
fi
if [ "$missed" -ne 0 ]; then
  echo "FAULT TEST FAIL: $missed planted faults were missed"
  exit 1
fi
echo "FAULT TEST PASS"
