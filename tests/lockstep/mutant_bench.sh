#!/usr/bin/env bash
# ============================================================================
# mutant_bench.sh
# Plain bench on the sources and cases of a mutant run
# ============================================================================

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${LOCKSTEP_BUILD:-$repo/build/lockstep}
limit=${LOCKSTEP_TIMEOUT:-600}
json=designs/gusto_dpi_revd.json
PYTHON=${PYTHON:-python3}
cd "$repo" || exit 1

fail() {
  echo "MUTANT BENCH FAIL $*"
  exit 1
}

# Sources and cases of an earlier 'lockstep.sh mutant NAME' in the same folder.
snapshot=$build/mutant/reve_snapshot
cases=$build/mutant/cases
[ -d "$snapshot" ] || fail "no snapshot in $snapshot, run lockstep.sh mutant first"
[ -d "$cases" ] || fail "no cases in $cases"
revd_files=$($PYTHON scripts/design_files.py "$json" files) || fail "cannot read the files of $json"
bench_files=$($PYTHON scripts/design_files.py "$json" bench.files) || fail "cannot read the bench of $json"
# shellcheck disable=SC2086
reve_files=$($PYTHON tests/lockstep/lockstep_sources.py reve "$snapshot" $revd_files) || fail "no file list"

# Verilator as lockstep.sh builds its benches, with one job
obj=$build/plain/obj
rm -rf "$obj"
mkdir -p "$obj"
begun=$SECONDS
# shellcheck disable=SC2046,SC2086
verilator --cc --exe --main --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-groups 1 --output-split-cfuncs 1000 \
  --Mdir "$obj" --prefix Vbench --top-module gusto_dpi_tb -o bench \
  $(ls tb/models/*.sv) $reve_files $bench_files >"$build/plain/build.log" 2>&1 \
  || fail "verilator rejected the sources (log $build/plain/build.log)"
make -s -C "$obj" -f Vbench.mk -j 1 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >>"$build/plain/build.log" 2>&1 \
  || fail "C++ build failed (log $build/plain/build.log)"
echo "built plain in $((SECONDS - begun)) s"

# random cases of every seed, zeros fill
failures=0
for folder in "$cases"/seed*; do
  for test in random1 random2; do
    name=$test.$(basename "$folder")
    log=$build/plain/$name.log
    (timeout "$limit" "$obj/bench" +verilator+seed+1 +test=$test +revision=C +cases="$folder" +period_ns=1.0 \
      +verilator+rand+reset+0 >"$log" 2>&1) 2>/dev/null
    result=$(grep -m1 "^BENCH FAIL" "$log" || grep -m1 "^BENCH PASS" "$log" || echo "no verdict")
    echo "$name: $result"
    [[ $result == BENCH\ PASS* ]] || failures=$((failures + 1))
  done
done
echo "MUTANT BENCH DONE $failures runs failed"
