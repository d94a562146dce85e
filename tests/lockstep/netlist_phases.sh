#!/usr/bin/env bash
# ============================================================================
# netlist_phases.sh
# Gate-level registers run at several fabric phases
# ============================================================================

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
gatesim=${PHASES_GATESIM:-$repo/build/signoff/gusto_dpi-reve/gatesim/final}
seeds=${PHASES_SEEDS:-38 83 79 21 26 88 63}
jobs=${PHASES_JOBS:-3}
limit=${PHASES_TIMEOUT:-900}
build=${PHASES_BUILD:-$repo/build/reve/phases_netlist}
started=$SECONDS

fail() {
  echo "PHASES FAIL $*"
  exit 1
}

[[ $jobs =~ ^[1-6]$ ]] || fail "PHASES_JOBS must be 1 to 6, not $jobs"
[ -n "$seeds" ] || fail "no seeds in PHASES_SEEDS"
for seed in $seeds; do
  [[ $seed =~ ^-?[0-9]+$ ]] || fail "seed '$seed' is not a number"
done

# ----------------------------------------------------------------------------
# Command of the sign-off run
# ----------------------------------------------------------------------------
# The sign-off command leaves each bench run's command line beside its log.
# The registers run with random register fill is taken, and its own +seed
# (if any) is dropped, because the bench reads the first +seed it is given.
[ -d "$gatesim" ] || fail "no gate-level simulation folder $gatesim"
shopt -s nullglob
commands=("$gatesim"/run.test=registers,*.seed1.log.cmd)
shopt -u nullglob
[ ${#commands[@]} -eq 1 ] || fail "${#commands[@]} registers commands (*.seed1.log.cmd) in $gatesim, expected one"
source_cmd=${commands[0]}
command=$(sed 's/ +seed=[-0-9]*//g' "$source_cmd")
[ -n "$command" ] || fail "empty command in $source_cmd"
[[ $command == *"+test=registers"* ]] || fail "$source_cmd does not run test=registers"
period=$(grep -o '+period_ns=[0-9.]*' <<<"$command" | head -1)
[ -n "$period" ] || fail "$source_cmd gives no +period_ns"
echo "command from $source_cmd"
echo "core period ${period#+period_ns=} ns"

rm -rf "$build"
mkdir -p "$build" || fail "cannot create $build"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
run() {
  local seed=$1 begun=$SECONDS
  (timeout "$limit" bash -c "$command +seed=$seed" >"$build/seed$seed.log" 2>&1) 2>/dev/null
  echo "$? $((SECONDS - begun))" >"$build/seed$seed.status"
}

for seed in $seeds; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  run "$seed" &
done
wait

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
# A run passes with exit status 0, BENCH PASS, the netlist marker of the
# gate-level bench and a phase line that carries the seed asked for.
failed=0
phases=()
for seed in $seeds; do
  log=$build/seed$seed.log
  status=$(cut -d' ' -f1 "$build/seed$seed.status" 2>/dev/null || echo missing)
  seconds=$(cut -s -d' ' -f2 "$build/seed$seed.status" 2>/dev/null)
  phase=$(grep -m1 -o "phase [0-9.]* ns, seed [-0-9]*" "$log" 2>/dev/null)
  if [[ $phase =~ ^phase\ ([0-9.]+)\ ns,\ seed\ (-?[0-9]+)$ ]] && [ "${BASH_REMATCH[2]}" = "$seed" ]; then
    phase=${BASH_REMATCH[1]}
    phases+=("$phase")
  else
    phase=unknown
  fi
  if [ "$phase" = unknown ]; then
    result="error, no phase line for seed $seed"
  elif [ "$status" = 124 ] || [ "$status" = 137 ]; then
    result="timeout after $limit s"
  elif grep -q "^BENCH FAIL" "$log"; then
    result="fail, $(grep -m1 '^BENCH FAIL' "$log")"
  elif [ "$status" != 0 ] || ! grep -q "^BENCH PASS" "$log"; then
    result="error, exit status $status and no BENCH PASS"
  elif ! grep -q "^SIGNOFF netlist" "$log"; then
    result="error, the bench did not run on the netlist"
  else
    result=pass
  fi
  [ "$result" = pass ] || failed=1
  [ "$phase" = unknown ] || phase="$phase ns"
  echo "registers seed $seed: phase $phase, $result (${seconds:-?} s)"
done
echo "elapsed $((SECONDS - started)) s, logs in $build"

[ $failed -eq 0 ] || fail "a registers run failed or gave no verdict"

# Runs that all land on one phase mean the seed did not reach the bench
distinct=$(printf '%s\n' "${phases[@]}" | sort -u | wc -l)
seed_count=$(printf '%s\n' $seeds | sort -u | wc -l)
if [ "$seed_count" -gt 1 ] && [ "$distinct" -lt 2 ]; then
  fail "every seed gave phase ${phases[0]} ns"
fi
echo "PHASES PASS registers at $distinct phases from $(printf '%s\n' "${phases[@]}" | sort -n | head -1)" \
  "to $(printf '%s\n' "${phases[@]}" | sort -n | tail -1) ns on the netlist"
