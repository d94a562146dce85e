#!/usr/bin/env bash
# ============================================================================
# lockstep.sh
# Revision E against revision D, cycle by cycle
# ============================================================================

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
mode=${1:-compare}
mutant=${2:-}
build=${LOCKSTEP_BUILD:-$repo/build/lockstep}
jobs=${LOCKSTEP_JOBS:-3}
limit=${LOCKSTEP_TIMEOUT:-600}
fills=${LOCKSTEP_FILLS:-0 1}
case_seeds=${LOCKSTEP_CASE_SEEDS:-101 202 303 404}
edit=${LOCKSTEP_FAULT:-on}
fault_runs=${LOCKSTEP_FAULT_RUNS:-copies workload}
phase_seeds=${LOCKSTEP_PHASE_SEEDS:-38 83 79 21 26 88 63}
case_kind=${LOCKSTEP_CASES:-random}
period=1.0
json=designs/gusto_dpi_revd.json
PYTHON=${PYTHON:-python3}
sources="$PYTHON tests/lockstep/lockstep_sources.py"
cd "$repo" || exit 1
started=$SECONDS

fail() {
  echo "LOCKSTEP FAIL $*"
  exit 1
}

case $mode in
  compare | self | fault | phases) ;;
  mutant)
    [ "$case_kind" = random ] || [ "$case_kind" = directed ] || fail "LOCKSTEP_CASES takes random or directed, not $case_kind"
    $PYTHON tests/lockstep/lockstep_mutants.py list | tr ' ' '\n' | grep -qx -- "$mutant" \
      || fail "mutant mode needs one of: $($PYTHON tests/lockstep/lockstep_mutants.py list)"
    ;;
  *) fail "unknown mode $mode, expected compare, self, fault, phases or mutant" ;;
esac
[[ $jobs =~ ^[1-3]$ ]] || fail "LOCKSTEP_JOBS must be 1 to 3, not $jobs"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

for tool in verilator make timeout cmp sha256sum "$PYTHON"; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
mkdir -p "$build" || fail "cannot create $build"
verilator --version

revd_files=$($PYTHON scripts/design_files.py "$json" files) || fail "cannot read the files of $json"
bench_files=$($PYTHON scripts/design_files.py "$json" bench.files) || fail "cannot read the bench of $json"
models=$(ls tb/models/*.sv 2>/dev/null)
[ -n "$models" ] || fail "no simulation models in tb/models"
for file in $revd_files $bench_files $models tests/lockstep/gusto_lockstep.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

# Revision E is written while this runs, so its files are copied once and
# every build of this run reads the copies.
snapshot=$build/$mode/reve_snapshot
rm -rf "$snapshot"
mkdir -p "$snapshot" || fail "cannot create $snapshot"
reve_count=0
for file in rtl/reve/*.sv; do
  [ -f "$file" ] || continue
  cp "$file" "$snapshot/" || fail "cannot copy $file"
  reve_count=$((reve_count + 1))
done
if [ "$mode" = mutant ]; then
  $PYTHON tests/lockstep/lockstep_mutants.py "$mutant" "$snapshot" || fail "mutant $mutant did not apply"
  reve_count=$(ls "$snapshot"/*.sv | wc -l)
fi
if [ "$mode" = self ]; then
  echo "revision D in both slots"
elif [ $reve_count -eq 0 ]; then
  echo "rtl/reve holds no files, so revision E equals revision D"
else
  echo "revision E from $reve_count files of rtl/reve:"
  (cd "$snapshot" && sha256sum -- *.sv | sed 's/^\(.\{12\}\)[^ ]*/  \1/')
fi
# shellcheck disable=SC2086
reve_files=$($sources reve "$snapshot" $revd_files) || fail "cannot form the file list of revision E"

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

# build NAME FILES...: Verilator as the bench checks build the bench
build() {
  local name=$1 obj=$build/$1/obj
  shift
  rm -rf "$obj"
  mkdir -p "$obj"
  local begun=$SECONDS
  verilator --cc --exe --main --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
    --Mdir "$obj" --prefix Vbench --top-module gusto_dpi_tb -o bench \
    $models "$@" $bench_files >"$build/$name/build.log" 2>&1 \
    || fail "$name: verilator rejected the sources (log $build/$name/build.log)"
  make -s -C "$obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
    >>"$build/$name/build.log" 2>&1 \
    || fail "$name: C++ build failed (log $build/$name/build.log)"
  [ -x "$obj/bench" ] || fail "$name: no bench binary in $obj"
  echo "built $name in $((SECONDS - begun)) s"
}

# pair NAME REVE_FILES REVD_FILES: both slots behind the gusto_dpi wrapper
pair() {
  local name=$1 folder=$build/$1
  mkdir -p "$folder"
  tr ' ' '\n' <<<"$2" >"$folder/reve.list"
  tr ' ' '\n' <<<"$3" >"$folder/revd.list"
  $sources prepare "$folder/src" "$folder/reve.list" "$folder/revd.list" \
    || fail "$name: cannot prepare the prefixed sources"
  # shellcheck disable=SC2046
  build "$name" $(cat "$folder/src/files.txt") tests/lockstep/gusto_lockstep.sv
}

case $mode in
  compare)
    pair reve "$reve_files" "$revd_files"
    ;;
  mutant)
    pair mutant "$reve_files" "$revd_files"
    ;;
  self)
    pair self "$revd_files" "$revd_files"
    ;;
  fault)
    # Revision E's copy unit, else revision D's, with the head slip.
    copy_unit=$(grep '/gusto_copy_unit\.sv$' <<<"$(tr ' ' '\n' <<<"$reve_files")")
    [ "$(wc -l <<<"$copy_unit")" -eq 1 ] && [ -f "$copy_unit" ] || fail "no single copy unit in revision E"
    mkdir -p "$build/fault/edit"
    fault_unit=$build/fault/edit/gusto_copy_unit.sv
    $sources fault "$copy_unit" "$fault_unit" "$edit" || fail "fault edit of $copy_unit did not apply"
    if [ "$edit" = off ]; then
      cmp -s "$copy_unit" "$fault_unit" || fail "fault copy differs from $copy_unit with the edit off"
      echo "fault edit off: the fault copy equals $copy_unit"
    else
      [ "$(grep -c "head_hold" "$fault_unit")" -eq 5 ] || fail "fault copy does not hold the head as planned"
      echo "fault edit on: first head cycle of each copy held in $copy_unit"
    fi
    fault_files=$(for file in $reve_files; do [ "$file" = "$copy_unit" ] && echo "$fault_unit" || echo "$file"; done)
    pair fault "$(echo $fault_files)" "$revd_files"
    ;;
  phases)
    pair phases "$reve_files" "$revd_files"
    # shellcheck disable=SC2086
    build plain $reve_files
    ;;
esac

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Random bodies from the case generator, one folder per seed.
cases=$build/$mode/cases
if [ "$mode" = mutant ] && [ "$case_kind" = directed ]; then
  for seed in $case_seeds; do
    $PYTHON tests/lockstep/lockstep_cases.py "$cases/seed$seed" "$seed" \
      || fail "cannot generate the directed cases of seed $seed"
  done
elif [ "$mode" = compare ] || [ "$mode" = self ] || [ "$mode" = mutant ]; then
  for seed in $case_seeds; do
    $PYTHON - "$cases/seed$seed" "$seed" <<'EOF' || fail "cannot generate the random cases of seed $seed"
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, "tests/gen")
from builder import summary, verify_files, write_case  # noqa: E402
import case_mixed  # noqa: E402

folder, seed = sys.argv[1], int(sys.argv[2])
for name in ("random1", "random2"):
    case = case_mixed.build_random(name, seed)
    result = case.run()
    write_case(case, result, os.path.join(folder, name))
    verify_files(os.path.join(folder, name))
    print(f"seed {seed}: {summary(case, result)}")
EOF
  done
fi

# One line a run: name, binary and plusargs.
runs=$build/$mode/runs
: >"$runs"
case $mode in
  compare | self | mutant)
    case $mode in
      compare) binary=reve ;;
      *) binary=$mode ;;
    esac
    $PYTHON - "$json" >"$build/$mode/bench.args" <<'EOF' || fail "cannot read the bench runs of $json"
import json
import sys

entries = json.load(open(sys.argv[1]))["bench"]["plusargs"]
if len(entries) != 12:
    sys.exit(f"{sys.argv[1]} lists {len(entries)} bench runs, expected 12")
for entry in entries:
    tests = [word[6:] for word in entry.split() if word.startswith("+test=")]
    if len(tests) != 1:
        sys.exit(f"{sys.argv[1]}: no single test in {entry}")
    print(f"{tests[0]}|{entry}")
EOF
    # Zeros, the bench's own fill, are compared strictly. Ones find a reset
    # that one revision lacks, with payloads compared under their valids.
    for fill in $fills; do
      case $fill in
        0) options="+verilator+rand+reset+0" ;;
        1) options="+verilator+rand+reset+1 +lockstep_qualify" ;;
        *) fail "LOCKSTEP_FILLS takes 0 and 1, not $fill" ;;
      esac
      # Directed cases add nothing to the bench's own runs.
      if [ "$mode" != mutant ] || [ "$case_kind" != directed ]; then
        while IFS='|' read -r test args; do
          echo "$test.fill$fill|$binary|$args +period_ns=$period $options" >>"$runs"
        done <"$build/$mode/bench.args"
      fi
      for seed in $case_seeds; do
        for test in random1 random2; do
          echo "$test.seed$seed.fill$fill|$binary|+test=$test +revision=C +cases=$cases/seed$seed" \
            "+period_ns=$period $options" >>"$runs"
        done
      done
    done
    ;;
  fault)
    for test in $fault_runs; do
      echo "$test|fault|+test=$test +revision=C +period_ns=$period" >>"$runs"
    done
    ;;
  phases)
    for seed in $phase_seeds; do
      for binary in phases plain; do
        echo "registers.seed$seed|$binary|+test=registers +revision=C +period_ns=$period +seed=$seed" >>"$runs"
      done
    done
    ;;
esac
[ -s "$runs" ] || fail "no runs chosen"

# run NAME BINARY ARGS: one bench run, its log and exit status in $build/BINARY/
run() {
  local log=$build/$2/$1.log begun=$SECONDS
  # A failing run ends on $fatal, whose abort the subshell keeps off the console.
  # shellcheck disable=SC2086
  (timeout "$limit" "$build/$2/obj/bench" +verilator+seed+1 $3 >"$log" 2>&1) 2>/dev/null
  echo "$? $((SECONDS - begun))" >"$build/$2/$1.status"
}

# Logs of an earlier mutant run in the same folder would stop this one.
if [ "$mode" = mutant ]; then
  find "$build/mutant" -maxdepth 1 \( -name '*.status' -o -name '*.log' \) ! -name build.log -delete
fi

run_started=$SECONDS
while IFS='|' read -r name binary args; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  # A mutant needs one difference, so no run starts after the first.
  if [ "$mode" = mutant ] && grep -qs "^LOCKSTEP DIFF" "$build/$binary"/*.log; then
    break
  fi
  rm -f "$build/$binary/$name.status" "$build/$binary/$name.log"
  run "$name" "$binary" "$args" &
done <"$runs"
wait
run_time=$((SECONDS - run_started))

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# verdict BINARY NAME: pass, difference, bench failure, timeout or error
verdict() {
  local log=$build/$1/$2.log status difference bench checked
  status=$(cut -d' ' -f1 "$build/$1/$2.status" 2>/dev/null || echo missing)
  [ -f "$log" ] || { echo "error, no log"; return; }
  difference=$(grep -m1 "^LOCKSTEP DIFF" "$log")
  bench=$(grep -m1 "^BENCH FAIL" "$log")
  checked=$(grep -m1 "^LOCKSTEP CHECKED" "$log")
  if [ -n "$difference" ]; then
    echo "difference, ${difference#LOCKSTEP DIFF }"
  elif [ "$status" = 124 ] || [ "$status" = 137 ]; then
    echo "timeout after $limit s"
  elif [ -n "$bench" ]; then
    echo "bench failure, $bench"
  elif [ "$status" != 0 ] || ! grep -q "^BENCH PASS" "$log"; then
    echo "error, exit status $status and no BENCH PASS"
  elif [ "$1" = plain ]; then
    echo "pass"
  elif [[ $checked =~ ^LOCKSTEP\ CHECKED\ ([0-9]+)\ core\ cycles\ and\ ([0-9]+)\ fabric\ cycles,\ 0\ differences$ ]] \
       && [ "${BASH_REMATCH[1]}" -gt 0 ] && [ "${BASH_REMATCH[2]}" -gt 0 ]; then
    echo "pass, ${BASH_REMATCH[1]} core and ${BASH_REMATCH[2]} fabric cycles"
  else
    echo "error, no count of compared cycles"
  fi
}

failed=0
skipped=0
caught=()
core_total=0
while IFS='|' read -r name binary args; do
  if [ "$mode" = mutant ] && [ ! -f "$build/$binary/$name.status" ]; then
    skipped=$((skipped + 1))
    continue
  fi
  result=$(verdict "$binary" "$name")
  seconds=$(cut -s -d' ' -f2 "$build/$binary/$name.status" 2>/dev/null)
  if [ "$mode" = phases ]; then
    phase=$(grep -m1 -o "phase [0-9.]* ns, seed [-0-9]*" "$build/$binary/$name.log" 2>/dev/null)
    [[ $phase == *", seed ${name#registers.seed}" ]] || { phase="phase unknown"; failed=1; }
    echo "$name $binary: ${phase%%, seed*}, $result (${seconds:-?} s)"
  else
    echo "$name: $result (${seconds:-?} s)"
  fi
  if [[ $result =~ ^pass,\ ([0-9]+)\ core ]]; then
    core_total=$((core_total + BASH_REMATCH[1]))
  fi
  case $mode:$result in
    fault:difference*) caught+=("$name") ;;
    mutant:difference*) caught+=("$name, ${result#difference, }") ;;
    fault:pass* | fault:bench*) ;;
    mutant:bench*) caught+=("$name, ${result}") ;;
    *:pass*) ;;
    *) failed=1 ;;
  esac
done <"$runs"
total=$(wc -l <"$runs")
echo "elapsed $((SECONDS - started)) s, runs $run_time s"

if [ "$mode" = fault ]; then
  [ $failed -eq 0 ] || fail "a fault run could not be judged (logs in $build/fault)"
  [ ${#caught[@]} -gt 0 ] || fail "the comparison caught no head slip in $fault_runs (edit $edit)"
  echo "LOCKSTEP PASS head slip caught by ${caught[*]}"
  exit 0
fi
if [ "$mode" = mutant ] && [ "$mutant" = none ]; then
  [ $failed -eq 0 ] && [ ${#caught[@]} -eq 0 ] || fail "revision E without a mutant differs or fails (logs in $build/mutant)"
  echo "LOCKSTEP PASS no mutant: $total runs, $core_total core cycles compared"
  exit 0
fi
if [ "$mode" = mutant ]; then
  grep -qs "^LOCKSTEP MUTANT $mutant in " "$build/mutant"/*.log || fail "mutant $mutant was not active in any run"
  [ $failed -eq 0 ] || fail "mutant $mutant: a run could not be judged (logs in $build/mutant)"
  [ ${#caught[@]} -gt 0 ] || fail "mutant $mutant not caught: $((total - skipped)) runs, $core_total core cycles compared"
  echo "LOCKSTEP PASS mutant $mutant caught by ${caught[0]} ($skipped runs not started)"
  exit 0
fi
[ $failed -eq 0 ] || fail "$mode: a run failed or differed (logs in $build)"
case $mode in
  phases) echo "LOCKSTEP PASS registers at $total phase runs" ;;
  *) echo "LOCKSTEP PASS $mode: $total runs, $core_total core cycles compared" ;;
esac
