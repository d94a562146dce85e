#!/usr/bin/env bash
# ============================================================================
# netlist_phases_faults.sh
# Planted faults that the netlist phase runs must catch
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
script=$root/tests/lockstep/netlist_phases.sh
mkdir -p /tmp/netlist_phases
work=$(mktemp -d /tmp/netlist_phases/faults.XXXXXX)
trap 'rm -rf "$work"' EXIT

# ----------------------------------------------------------------------------
# Stand-in benches
# ----------------------------------------------------------------------------
# bench KIND writes a script that answers like the gate-level bench, with
# one fault per kind, and a sign-off folder whose registers command runs it.
bench() {
  local kind=$1 folder=$work/$1
  mkdir -p "$folder"
  cat >"$folder/bench.sh" <<EOF
#!/usr/bin/env bash
# the first +seed counts, as in the bench
seed=
for word in "\$@"; do
  case \$word in +seed=*) [ -n "\$seed" ] || seed=\${word#+seed=} ;; esac
done
seed=\${seed:-1}
kind=$kind
[ \$kind = ignored ] && seed=-118286513
phase=\$(awk -v seed=\$seed 'BEGIN { printf "%.3f", 0.2 + (seed % 60) / 100 }')
echo "run registers, revision C: core 1.000 ns, fabric 2.0000 ns, phase \$phase ns, seed \$seed"
if [ \$kind = failing ] && [ \$seed = 83 ]; then
  echo "BENCH FAIL register read mismatch"
  exit 1
fi
[ \$kind = rtl ] || echo "SIGNOFF netlist"
[ \$kind = silent ] || echo "BENCH PASS"
exit 0
EOF
  chmod +x "$folder/bench.sh"
  if [ "$kind" = no_binary ]; then
    rm "$folder/bench.sh"
  fi
  echo "cd $folder && $folder/bench.sh +verilator+seed+1 +test=registers +revision=C +period_ns=1.0 +seed=5" \
    >"$folder/run.test=registers,revision=C.seed1.log.cmd"
}

for kind in good ignored failing rtl silent no_binary; do
  bench "$kind"
done
mkdir -p "$work/no_command"
cp "$work/good/run.test=registers,revision=C.seed1.log.cmd" "$work/no_command/run.test=copies,revision=C.seed1.log.cmd"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Each case expects the exit code and a line of the output
results=()
run_case() {
  local name=$1 expected=$2 pattern=$3 folder=$4
  PHASES_GATESIM=$folder PHASES_BUILD=$work/out_$name PHASES_SEEDS="38 83 79" PHASES_JOBS=2 \
    bash "$script" >"$work/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne "$expected" ]; then
    results+=("MISSED  $name: exit $status, expected $expected")
  elif ! grep -q -E -- "$pattern" "$work/$name.log"; then
    results+=("MISSED  $name: no line matches '$pattern'")
  elif [ "$expected" -eq 0 ]; then
    results+=("PASSED  $name")
  else
    results+=("CAUGHT  $name: $(grep -m1 -E -- "$pattern" "$work/$name.log" | cut -c1-120)")
  fi
}

run_case good       0 "^PHASES PASS registers at 3 phases"              "$work/good"
run_case ignored    1 "seed 38: phase unknown, error, no phase line"     "$work/ignored"
run_case failing    1 "seed 83: .*fail, BENCH FAIL"                      "$work/failing"
run_case rtl        1 "did not run on the netlist"                       "$work/rtl"
run_case silent     1 "no BENCH PASS"                                    "$work/silent"
run_case no_binary  1 "^PHASES FAIL a registers run"                     "$work/no_binary"
run_case no_command 1 "^PHASES FAIL 0 registers commands"                "$work/no_command"
run_case no_folder  1 "^PHASES FAIL no gate-level simulation folder"     "$work/absent"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
printf '%s\n' "${results[@]}"
missed=$(printf '%s\n' "${results[@]}" | grep -c '^MISSED')
if [ "$missed" -ne 0 ]; then
  echo "FAULT TEST FAIL: $missed cases went wrong"
  exit 1
fi
echo "FAULT TEST PASS"
