#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of both levels
# ============================================================================

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
scan=$repo/tests/scan
build=${SCAN_BUILD:-$repo/build/scan}
engine_netlist=${ENGINE_NETLIST:-$repo/build/signoff/gusto_engine/layout/final.v}
top_netlist=${TOP_NETLIST:-$repo/build/signoff/gusto_dpi/layout/final.v}
levels=${SCAN_LEVELS:-gusto_engine gusto_dpi}
PYTHON=${PYTHON:-python3}

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in iverilog vvp yosys "$PYTHON"; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for level in $levels; do
  case $level in
    gusto_engine) needed=("$engine_netlist") ;;
    gusto_dpi)    needed=("$top_netlist" "$engine_netlist") ;;
    *)            fail "unknown level $level" ;;
  esac
  for file in "${needed[@]}"; do
    [ -s "$file" ] || fail "netlist $file not found (set ENGINE_NETLIST or TOP_NETLIST)"
  done
done
mkdir -p "$build/models" || fail "cannot create $build"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's Verilog models drive their data through the delayed nets of
# timing checks, which stay unknown without a timing simulation. Behavioural
# models are made from the Liberty functions instead. Yosys leaves out the
# clock gate, whose function is a state table, so the testbench model is used.
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
read_commands=""
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    liberty=$(ls "$liberty_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -1)
    [ -n "$liberty" ] || fail "no $group $vt Liberty in $liberty_dir"
    read_commands+="read_liberty -ignore_miss_func $liberty; "
  done
done
cells=$build/models/asap7_cells.v
rm -f "$cells"
yosys -q -l "$build/models/yosys.log" -p "$read_commands opt_clean; write_verilog -noattr $cells" \
  >/dev/null 2>&1
[ -s "$cells" ] || fail "yosys wrote no cell models (log $build/models/yosys.log)"

models=("$cells" "$repo/tb/models/ICGx1_ASAP7_75t_R.sv" "$repo/tests/scan/models/ICGx5_ASAP7_75t_R.sv" \
        "$repo/tb/models/fakeram7_256x256.sv" "$repo/tb/models/fakeram7_128x64.sv")
for model in "${models[@]}"; do
  [ -s "$model" ] || fail "model $model not found"
done
model_arguments=()
for model in "${models[@]}"; do
  model_arguments+=(--models "$model")
done

# ----------------------------------------------------------------------------
# One level: trace, testbench, compile, shift
# ----------------------------------------------------------------------------

run_level() {
  local level=$1 clocks=$2 resets=$3
  shift 3
  local directory=$build/$level netlists=("$@") netlist_arguments=() start=$SECONDS
  rm -rf "$directory"
  mkdir -p "$directory"
  for netlist in "${netlists[@]}"; do
    netlist_arguments+=(--netlist "$netlist")
  done

  $PYTHON "$scan/scan_chains.py" "${netlist_arguments[@]}" "${model_arguments[@]}" \
    --top "$level" --json "$directory/chains.json" --stubs "$directory/stubs.v" || return 1

  $PYTHON "$scan/scan_bench.py" --json "$directory/chains.json" \
    --out "$directory/${level}_shift_tb.sv" --clocks $clocks --resets $resets || return 1

  iverilog -g2012 -o "$directory/shift.vvp" -s "${level}_shift_tb" \
    "$directory/${level}_shift_tb.sv" "${netlists[@]}" "${models[@]}" "$directory/stubs.v" \
    >"$directory/compile.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || [ ! -s "$directory/shift.vvp" ]; then
    head -20 "$directory/compile.log"
    echo "SCAN FAIL $level: iverilog ended with exit $status (log $directory/compile.log)"
    return 1
  fi

  timeout 900 vvp -n "$directory/shift.vvp" >"$directory/shift.log" 2>&1
  status=$?
  grep -v "\$finish called" "$directory/shift.log"
  if [ $status -ne 0 ]; then
    echo "SCAN FAIL $level: vvp ended with exit $status (log $directory/shift.log)"
    return 1
  fi
  grep -q "^SHIFT PASS $level" "$directory/shift.log" || return 1
  echo "$level: $((SECONDS - start)) s"
}

# ----------------------------------------------------------------------------
# Both levels side by side
# ----------------------------------------------------------------------------

declare -A job
for level in $levels; do
  case $level in
    gusto_engine)
      run_level gusto_engine clk rst_n "$engine_netlist" >"$build/$level.log" 2>&1 & ;;
    gusto_dpi)
      run_level gusto_dpi "core_clk fabric_clk" "core_rst_n fabric_rst_n" \
        "$top_netlist" "$engine_netlist" >"$build/$level.log" 2>&1 & ;;
  esac
  job[$level]=$!
done

failed=0
for level in $levels; do
  wait "${job[$level]}"
  status=$?
  echo "---- $level"
  cat "$build/$level.log"
  if [ $status -ne 0 ]; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "SCAN FAIL"
  exit 1
fi
echo "SCAN PASS"
