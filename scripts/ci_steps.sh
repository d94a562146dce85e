#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh
# Continuous-integration steps with a pass and fail count
# ============================================================================

set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
THREADS=${THREADS:-8}
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"

passed=0
failed=0
failed_names=()

# Each step runs to the end; its log goes to build/ci/NAME.log.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$LOG_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    echo "ci: $name FAILED ($((SECONDS - start)) s), last lines:"
    tail -n 30 "$LOG_DIR/$name.log"
  fi
}

# A verdict line must be present: a missing one is a failure.
signoff_ok() {
  local log=$1
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

run_signoff() {
  local name=$1
  shift
  signoff run "$@" | tee "$LOG_DIR/$name.verdict"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && signoff_ok "$LOG_DIR/$name.verdict"
}

step model       make model-test
step cases       make cases-check
step bench       run_signoff bench signoff/gusto_dpi.toml --only lock,design,bench,mutants
step engine_gp   make engine-check FLOW_THREADS=$THREADS
step floorplan   make floorplan-check FLOW_THREADS=$THREADS
step floorplan_faults make floorplan-check-test FLOW_THREADS=$THREADS
step early_engine run_signoff early_engine signoff/gusto_engine.toml --early build/flow/gusto_engine/results/asap7/gusto_engine/base/3_3_place_gp.odb
step top_synth   make top-synth FLOW_THREADS=$THREADS
step early_top   run_signoff early_top signoff/gusto_dpi.toml --early build/flow/gusto_dpi/results/asap7/gusto_dpi/base/1_synth.v

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
