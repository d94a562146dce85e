#!/usr/bin/env bash
# ============================================================================
# table_gate_fault.sh
# Revision D bench against a gated automaton table
# ============================================================================

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${TABLE_GATE_BUILD:-$repo/build/table_gate}
jobs=${TABLE_GATE_JOBS:-3}
runs=${TABLE_GATE_RUNS:-registers}
edit=${TABLE_GATE_FAULT:-on}
limit=${TABLE_GATE_TIMEOUT:-300}
json=designs/gusto_dpi_revd.json
PYTHON=${PYTHON:-python3}
cd "$repo" || exit 1
started=$SECONDS

fail() {
  echo "TABLE GATE FAULT FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

for tool in verilator make timeout cmp "$PYTHON"; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
mkdir -p "$build/fault" || fail "cannot create $build"

files=$($PYTHON scripts/design_files.py "$json" files) || fail "cannot read the files of $json"
bench_files=$($PYTHON scripts/design_files.py "$json" bench.files) || fail "cannot read the bench of $json"
for file in $files $bench_files tb/models/*.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

# Fault copy of the matcher: u_table clocked by its own gate, open only on a
# write, a step or a restart. TABLE_GATE_FAULT=off leaves the copy unchanged,
# which the check must then report as not caught.
matcher=rtl/revd/gusto_matcher.sv
fault_matcher=$build/fault/gusto_matcher.sv
$PYTHON - "$matcher" "$fault_matcher" "$edit" <<'EOF' || fail "fault edit of $matcher did not apply"
import re
import sys

source, target, edit = sys.argv[1:]
text = open(source).read()
if edit != "off":
    pattern = re.compile(r"(\n[ \t]*gusto_sram_256x256\s+u_table\s*\(\s*\.clk\s*)\(\s*clk\s*\)")
    found = len(pattern.findall(text))
    if found != 1:
        sys.exit(f"{source}: u_table clock connection found {found} times, expected 1")
    gate = """

  logic table_clk;

  gusto_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (tbl_we | step | restart),
    .test_enable (test_mode),
    .gated_clk   (table_clk)
  );
"""
    text = pattern.sub(lambda match: gate + match.group(1) + "(table_clk)", text)
open(target, "w").write(text)
EOF
if [ "$edit" = off ]; then
  cmp -s "$matcher" "$fault_matcher" || fail "fault copy differs from $matcher with the edit off"
  echo "fault edit off: the fault copy equals $matcher"
else
  [ "$(grep -c "u_table_gate" "$fault_matcher")" -eq 1 ] || fail "fault copy has no single u_table_gate"
fi
fault_files=$(for file in $files; do [ "$file" = "$matcher" ] && echo "$fault_matcher" || echo "$file"; done)

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

# build NAME FILES...: Verilator as the busy status check builds the bench
build() {
  local name=$1 obj=$build/$1/obj
  shift
  rm -rf "$obj"
  mkdir -p "$obj"
  verilator --cc --exe --main --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
    --Mdir "$obj" --prefix Vbench --top-module gusto_dpi_tb -o bench \
    tb/models/*.sv "$@" $bench_files >"$build/$name/build.log" 2>&1 \
    || fail "$name: verilator rejected the sources (log $build/$name/build.log)"
  make -s -C "$obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
    >>"$build/$name/build.log" 2>&1 \
    || fail "$name: C++ build failed (log $build/$name/build.log)"
  [ -x "$obj/bench" ] || fail "$name: no bench binary in $obj"
  echo "built $name"
}

# shellcheck disable=SC2086
build good $files
# shellcheck disable=SC2086
build fault $fault_files

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

period=$($PYTHON -c 'import json, sys
clocks = [clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "core_clk"]
print(*clocks)' "$json") || fail "cannot read the clocks of $json"
[[ $period =~ ^[0-9.]+$ ]] || fail "no single core_clk period in $json"

# Plusargs of each chosen run as the JSON gives them. Only registers turns
# the stale row into a wrong event: its directed case reloads the tables over
# the traffic case's rows, and the first body on engine 0 opens with a
# pattern byte. TABLE_GATE_RUNS=all tries every run of the JSON.
plusargs=$($PYTHON - "$json" "$runs" <<'EOF'
import json
import sys

entries = json.load(open(sys.argv[1]))["bench"]["plusargs"]
tests = [[word[6:] for word in entry.split() if word.startswith("+test=")] for entry in entries]
wanted = [name for names in tests for name in names] if sys.argv[2] == "all" else sys.argv[2].split()
for test in wanted:
    found = [entry for entry, names in zip(entries, tests) if names == [test]]
    if len(found) != 1 or "+revision=C" not in found[0].split():
        sys.exit(f"{sys.argv[1]} lists {test} with +revision=C {len(found)} times")
    print(f"{test}|{found[0]}")
EOF
) || fail "cannot read the chosen runs from $json"

# run RTL TEST ARGS: one bench run, its log and exit status in $build/RTL/
run() {
  local log=$build/$1/$2.log
  # A failing run ends on $fatal, whose abort the subshell keeps off the console.
  # shellcheck disable=SC2086
  (timeout "$limit" "$build/$1/obj/bench" +verilator+seed+1 $3 +period_ns="$period" >"$log" 2>&1) 2>/dev/null
  echo $? >"$build/$1/$2.status"
}

for rtl in good fault; do
  while IFS='|' read -r test args; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    rm -f "$build/$rtl/$test.status"
    run "$rtl" "$test" "$args" &
  done <<<"$plusargs"
done
wait

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# verdict RTL TEST: pass, caught, timeout or error, with the first BENCH FAIL
verdict() {
  local log=$build/$1/$2.log status line
  status=$(cat "$build/$1/$2.status" 2>/dev/null || echo missing)
  line=$(grep -m1 "^BENCH FAIL" "$log" 2>/dev/null)
  if [ "$status" = 0 ] && grep -q "^BENCH PASS" "$log" && [ -z "$line" ]; then
    echo "pass"
  elif [ "$status" = 124 ] || [ "$status" = 137 ]; then
    echo "timeout after ${limit} s"
  elif [ -z "$line" ]; then
    echo "error, exit status $status and no BENCH FAIL"
  elif grep -q "^BENCH FAIL: .*watchdog" <<<"$line"; then
    echo "error, $line"
  elif grep -B2 -m1 "^BENCH FAIL" "$log" | sed 's/0x//g' | grep -qE '\b[0-9a-fA-F]*[xXzZ][0-9a-fA-F]*\b'; then
    echo "error, unknown value near $line"
  elif grep -qiE "event|state" <<<"$line"; then
    echo "caught, $line"
  else
    echo "error, $line"
  fi
}

failed=0
caught=()
while IFS='|' read -r test args; do
  good=$(verdict good "$test")
  fault=$(verdict fault "$test")
  echo "$test good RTL: $good"
  echo "$test fault RTL: $fault"
  [ "$good" = pass ] || failed=1
  case $fault in
    caught*) caught+=("$test") ;;
    pass) ;;
    *) failed=1 ;;
  esac
done <<<"$plusargs"
echo "elapsed $((SECONDS - started)) s"

[ $failed -eq 0 ] || fail "a run failed on the good RTL or could not be judged on the fault copy (logs in $build)"
[ ${#caught[@]} -gt 0 ] || fail "no chosen run caught the gated table ($runs)"
echo "TABLE GATE FAULT PASS caught by ${caught[*]}"
