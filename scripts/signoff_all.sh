#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh
# Both levels to GDS, sign-off and own checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
THREADS=${THREADS:-8}
LOG_DIR=build/signoff_all
mkdir -p "$LOG_DIR"
failed=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$LOG_DIR/$name.log" 2>&1; then
    echo "signoff_all: $name passed after $((SECONDS - start)) s"
  else
    echo "signoff_all: $name FAILED after $((SECONDS - start)) s (see $LOG_DIR/$name.log)"
    failed+=("$name")
  fi
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
step engine_flow make engine-abstract FLOW_THREADS="$THREADS"
step top_flow make top-final FLOW_THREADS="$THREADS"

# ----------------------------------------------------------------------------
# Sign-off, the engine first
# ----------------------------------------------------------------------------
step signoff_engine signoff run signoff/gusto_engine.toml -j "$THREADS"
step spares_check make spares-check FLOW_THREADS="$THREADS"
step signoff_top signoff run signoff/gusto_dpi.toml -j "$THREADS"

# ----------------------------------------------------------------------------
# Own checks on the sign-off netlists and parasitics
# ----------------------------------------------------------------------------
step layout_check make layout-check FLOW_THREADS="$THREADS"
step scan_sim make scan-sim
step flat_timing make flat-timing
step xsim make xsim

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
for log in signoff_engine signoff_top; do
  grep -h '^SIGNOFF' "$LOG_DIR/$log.log" || echo "signoff_all: no verdict in $log"
  grep -q '^SIGNOFF PASS' "$LOG_DIR/$log.log" || failed+=("$log verdict")
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff_all: not signed off, failed: ${failed[*]}"
  exit 1
fi
echo "signoff_all: every level and own check passed"
