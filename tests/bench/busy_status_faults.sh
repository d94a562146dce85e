#!/usr/bin/env bash
# ============================================================================
# busy_status_faults.sh
# Engine busy test and erratum 1 fault directions
# ============================================================================

set -u

# test runs each revision's bench in its own mode; faults also runs revision
# B's RTL in revision C mode and revision C's RTL in revision A mode, and
# passes only when both fail on the erratum check.
mode=${1:-faults}
repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUSY_BUILD:-$repo/build/busy_status}
jobs=${BUSY_JOBS:-3}
PYTHON=${PYTHON:-python3}
cd "$repo" || exit 1
export TMPDIR=${TMPDIR:-/tmp}

fail() {
  echo "BUSY STATUS FAIL $*"
  exit 1
}

case $mode in
  test | faults) ;;
  *) fail "unknown mode $mode, expected test or faults" ;;
esac

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

command -v verilator >/dev/null || fail "verilator not found"
command -v make >/dev/null || fail "make not found"
mkdir -p "$build" || fail "cannot create $build"

declare -A design=([A]=designs/gusto_dpi.json [B]=designs/gusto_dpi_revb.json [C]=designs/gusto_dpi_revc.json)

# plusargs REVISION: the busy_status entry of that revision's design
plusargs() {
  $PYTHON - "${design[$1]}" <<'EOF'
import json
import sys

entries = json.load(open(sys.argv[1]))["bench"]["plusargs"]
found = [entry for entry in entries if "+test=busy_status" in entry.split()]
if len(found) != 1:
    sys.exit(f"{sys.argv[1]} lists busy_status {len(found)} times")
print(found[0])
EOF
}

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

# Verilator as the sign-off bench uses it, without optimisation, because the
# run is short and the C++ compile dominates.
build_revision() {
  local revision=$1 json=${design[$1]} files bench_files file
  local obj=$build/$revision/obj
  files=$($PYTHON scripts/design_files.py "$json" files) || fail "cannot read the files of $json"
  bench_files=$($PYTHON scripts/design_files.py "$json" bench.files) || fail "cannot read the bench of $json"
  for file in $files $bench_files; do
    [ -f "$file" ] || fail "revision $revision: $file is missing (make revb-rtl revc-rtl writes the patched RTL)"
  done
  rm -rf "$obj"
  mkdir -p "$obj"
  verilator --cc --exe --main --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
    --Mdir "$obj" --prefix Vbench --top-module gusto_dpi_tb -o bench \
    tb/models/*.sv $files $bench_files >"$build/$revision/build.log" 2>&1 \
    || fail "revision $revision: verilator rejected the sources (log $build/$revision/build.log)"
  make -s -C "$obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
    >>"$build/$revision/build.log" 2>&1 \
    || fail "revision $revision: C++ build failed (log $build/$revision/build.log)"
  [ -x "$obj/bench" ] || fail "revision $revision: no bench binary in $obj"
  echo "built revision $revision from $json"
}

for revision in A B C; do
  build_revision "$revision"
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# run NAME RTL MODE: revision RTL's bench with the busy_status plusargs of
# revision MODE, log in $build/NAME.log. Returns 0 only for a clean pass.
run() {
  local name=$1 rtl=$2 args log=$build/$1.log status
  args=$(plusargs "$3") || fail "$name: no busy_status run in ${design[$3]}"
  # A failing run ends on $fatal, whose abort the subshell keeps off the console.
  # shellcheck disable=SC2086
  (timeout 300 "$build/$rtl/obj/bench" +verilator+seed+1 $args +period_ns=1.111 >"$log" 2>&1) 2>/dev/null
  status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    return 0
  fi
  return 1
}

failed=0
for revision in A B C; do
  if run "good_$revision" "$revision" "$revision"; then
    echo "revision $revision RTL in revision $revision mode: BENCH PASS"
  else
    grep -m3 "BENCH FAIL\|%Error" "$build/good_$revision.log"
    echo "revision $revision RTL in revision $revision mode: did not pass (log $build/good_$revision.log)"
    failed=1
  fi
done

if [ "$mode" = test ]; then
  [ $failed -eq 0 ] || fail "a revision failed in its own mode"
  echo "BUSY STATUS PASS revisions A, B and C"
  exit 0
fi
[ $failed -eq 0 ] || fail "a revision fails in its own mode, so no fault can be judged"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# fault NAME RTL MODE: must fail with the erratum check's own message
fault() {
  local name=$1 line
  if run "$@"; then
    echo "FAULT TEST FAIL $name: revision $2 RTL passed in revision $3 mode"
    failed=1
    return
  fi
  line=$(grep -m1 "^BENCH FAIL: busy_status: erratum 1:" "$build/$name.log")
  if [ -n "$line" ]; then
    echo "$name: caught, $line"
  else
    grep -m3 "BENCH FAIL\|%Error" "$build/$name.log"
    echo "FAULT TEST FAIL $name: failed, but not on the erratum check (log $build/$name.log)"
    failed=1
  fi
}

# a revision C without change 3, and a revision A with it
fault revc_without_change B C
fault reva_with_change C A

[ $failed -eq 0 ] || fail "a fault direction was not caught"
echo "FAULT TEST PASS 2 faults caught"
