#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh
# Continuous-integration steps with a pass and fail count
# ============================================================================

set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
FLOW_THREADS=${FLOW_THREADS:-8}
REVD_THREADS=${REVD_THREADS:-7}
SIGNOFF_CORES=${SIGNOFF_CORES:-5}
REVD_SIGNOFF_CORES=${REVD_SIGNOFF_CORES:-4}
REVE_THREADS=${REVE_THREADS:-4}
LOG_DIR=build/ci
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"

# Each step leaves its log in build/ci/NAME.log and its exit status in
# build/ci/NAME.status.
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"$LOG_DIR/$name.log" 2>&1
  echo $? >"$LOG_DIR/$name.status"
  echo "ci: $name finished with status $(cat "$LOG_DIR/$name.status") after $((SECONDS - start)) s"
}

# A sign-off run passes only with a verdict line that is not FAIL or ERROR.
run_signoff() {
  signoff run "$@" || return 1
}

verdict_ok() {
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$1"
}

# ----------------------------------------------------------------------------
# Function checks, beside the flow
# ----------------------------------------------------------------------------

step model make model-test
step cases make cases-check
step xsim make xsim
step xsim_faults make xsim-fault-test
step xsim_edges make xsim-edges
step block_paths python3 scripts/check_block_paths.py designs/gusto_dpi.json build/block_paths

# Revision E's checks follow those of revision A in the same slots, so that
# the machine is not loaded with every bench at once.
{
  step function run_signoff signoff/gusto_dpi.toml --only lock,design,bench,coverage,mutants \
    -j "$SIGNOFF_CORES" --out build/signoff/ci_function
  step reve_function run_signoff signoff/gusto_dpi_reve.toml --only lock,design,bench,coverage,mutants \
    -j "$SIGNOFF_CORES" --out build/signoff/ci_reve_function
} &

{
  step engine_function run_signoff signoff/gusto_engine.toml --only lock,design,bench,coverage \
    -j 2 --out build/signoff/ci_engine_function
  step reve_engine_function run_signoff signoff/gusto_engine_reve.toml --only lock,design,bench,coverage \
    -j 2 --out build/signoff/ci_reve_engine_function
} &

step revd_function run_signoff signoff/gusto_dpi_revd.toml --only lock,design,bench,coverage,mutants \
  -j "$REVD_SIGNOFF_CORES" --out build/signoff/ci_revd_function &

step revd_engine_function run_signoff signoff/gusto_engine_revd.toml --only lock,design,bench,coverage \
  -j 2 --out build/signoff/ci_revd_engine_function &

{
  step busy_status_faults make busy-status-faults
  step table_gate_fault make table-gate-fault
  step lockstep make lockstep
} &

# ----------------------------------------------------------------------------
# Revision D flow, beside revision A's
# ----------------------------------------------------------------------------

# The two flows share the machine, so revision D gets the cores that
# revision A leaves, on every make call. Its flow runs with -k so that a
# failed check still leaves the placed engine's views for the early
# sign-off of the top.
(
  step revd_flow make -k engine-revd-check engine-revd-floorplan-check engine-revd-abstract-gp \
    FLOW_THREADS="$REVD_THREADS" REVD_THREADS="$REVD_THREADS"
  step early_engine_revd run_signoff signoff/gusto_engine_revd.toml --out build/signoff/ci_early_engine_revd \
    --early build/flow/gusto_engine/results/asap7/gusto_engine/revd/3_3_place_gp.odb
  step top_revd_synth make top-revd-synth FLOW_THREADS="$REVD_THREADS" REVD_THREADS="$REVD_THREADS"
  step early_top_revd run_signoff signoff/gusto_dpi_revd.toml --out build/signoff/ci_early_top_revd \
    --early build/flow/gusto_dpi/results/asap7/gusto_dpi/revd/1_2_yosys.v
) &

# ----------------------------------------------------------------------------
# Revision E flow, beside the others
# ----------------------------------------------------------------------------

# Run with -k as revision D's, on four cores by default
(
  step reve_flow make -k engine-reve-check engine-reve-floorplan-check engine-reve-abstract-gp \
    FLOW_THREADS="$REVE_THREADS" REVE_THREADS="$REVE_THREADS"
  step early_engine_reve run_signoff signoff/gusto_engine_reve.toml --out build/signoff/ci_early_engine_reve \
    --early build/flow/gusto_engine/results/asap7/gusto_engine/reve/3_3_place_gp.odb
  step top_reve_synth make top-reve-synth FLOW_THREADS="$REVE_THREADS" REVE_THREADS="$REVE_THREADS"
  step early_top_reve run_signoff signoff/gusto_dpi_reve.toml --out build/signoff/ci_early_top_reve \
    --early build/flow/gusto_dpi/results/asap7/gusto_dpi/reve/1_2_yosys.v
) &

# ----------------------------------------------------------------------------
# Flow through global placement, its checks and the early sign-off
# ----------------------------------------------------------------------------

step flow make flow-ci FLOW_THREADS="$FLOW_THREADS"
step early_engine run_signoff signoff/gusto_engine.toml --out build/signoff/ci_early_engine \
  --early build/flow/gusto_engine/results/asap7/gusto_engine/base/3_3_place_gp.odb
step top_synth make top-synth FLOW_THREADS="$FLOW_THREADS"
step early_top run_signoff signoff/gusto_dpi.toml --out build/signoff/ci_early_top \
  --early build/flow/gusto_dpi/results/asap7/gusto_dpi/base/1_2_yosys.v

wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

passed=0
failed=0
for status_file in "$LOG_DIR"/*.status; do
  name=$(basename "$status_file" .status)
  status=$(cat "$status_file")
  if [ "$status" -eq 0 ] && { [[ $name != *function && $name != early_* ]] || verdict_ok "$LOG_DIR/$name.log"; }; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED, last lines of build/ci/$name.log:"
    tail -n 40 "$LOG_DIR/$name.log"
  fi
done

for name in function engine_function early_engine early_top \
  revd_function revd_engine_function early_engine_revd early_top_revd \
  reve_function reve_engine_function early_engine_reve early_top_reve; do
  [ -f "$LOG_DIR/$name.log" ] && grep -E '^(PASS|FAIL|OPEN|SIGNOFF)' "$LOG_DIR/$name.log"
done

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
