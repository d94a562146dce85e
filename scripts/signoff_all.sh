#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh
# Every revision and level to GDS, sign-off and own checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
THREADS=${THREADS:-8}
LOG_DIR=build/signoff_all
rm -rf "$LOG_DIR"
mkdir -p "$LOG_DIR"

# Memory. Two engine routes, two sign-off runs and the tops' flows used all
# of a 47 GB machine and at least 5 GB of swap in run 40, so the run stops
# here, before any flow, where memory and swap together hold less than
# SIGNOFF_MEMORY_GB (64 by default).
memory_kb=$(awk '/^(MemTotal|SwapTotal):/ {sum += $2} END {print sum + 0}' /proc/meminfo 2>/dev/null)
memory_gb=$(( ${memory_kb:-0} / 1048576 ))
if [ "$memory_gb" -lt "${SIGNOFF_MEMORY_GB:-64}" ]; then
  echo "signoff_all: memory and swap hold ${memory_gb} GB, less than the ${SIGNOFF_MEMORY_GB:-64} GB that the run needs; add swap"
  exit 1
fi

# Steps may run in the background, so each leaves its exit status in
# LOG_DIR/NAME.status and the verdicts are read from those at the end.
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"$LOG_DIR/$name.log" 2>&1
  local status=$?
  echo "$status" >"$LOG_DIR/$name.status"
  if [ "$status" -eq 0 ]; then
    echo "signoff_all: $name passed after $((SECONDS - start)) s"
  else
    echo "signoff_all: $name FAILED after $((SECONDS - start)) s (see $LOG_DIR/$name.log)"
  fi
  return "$status"
}

# ----------------------------------------------------------------------------
# Sign-off run of one level
# ----------------------------------------------------------------------------
# A level without a row in runs/signoff.csv is run with --record, and its
# row is then committed. A level with a row and nothing pending is run with
# --release, which runs every check and compares the figures with the row.
# Any other level gets a plain run.
signoff_level() {
  local name=$1 config=$2 cores=$3
  local stem
  stem=$(basename "$config" .toml)
  if ! grep -q "^$name," runs/signoff.csv 2>/dev/null; then
    echo "signoff_all: $name has no record row, so it is recorded and not released"
    signoff run "$config" -j "$cores" --record
  elif grep -Eq "^($name|$stem)(:|[[:space:]]|$)" signoff/pending 2>/dev/null; then
    echo "signoff_all: $name has pending rows, so it is not released"
    signoff run "$config" -j "$cores"
  else
    signoff run "$config" -j "$cores" --release
  fi
}

# ----------------------------------------------------------------------------
# Own checks on one revision
# ----------------------------------------------------------------------------
# They read the databases and the parasitics and netlists of that
# revision's sign-off runs. Revision C has revision B's engine, whose
# hand-off views revision B writes.
own_checks() {
  local revision=$1 engine_suffix=$2 top_suffix=$3
  step "spares_$revision" make spares-check CHECK_REVISION="$revision" FLOW_THREADS=4
  step "layout_$revision" make layout-check CHECK_REVISION="$revision" FLOW_THREADS=4
  step "skip_loop_$revision" make skip-loop CHECK_REVISION="$revision"
  step "scan_sim_$revision" env SCAN_BUILD="$PWD/build/scan_$revision" make scan-sim CHECK_REVISION="$revision" \
    SCAN_ENGINE_NETLIST="build/signoff/gusto_engine$engine_suffix/layout/final.v" \
    SCAN_TOP_NETLIST="build/signoff/gusto_dpi$top_suffix/layout/final.v"
  step "flat_timing_$revision" env FLAT_WORK="build/flat/revision_$revision" CHECK_REVISION="$revision" \
    FLAT_ENGINE_NETLIST="build/signoff/gusto_engine$engine_suffix/layout/final.v" \
    FLAT_TOP_NETLIST="build/signoff/gusto_dpi$top_suffix/layout/final.v" \
    FLAT_ENGINE_SPEF_SS="build/signoff/gusto_engine$engine_suffix/parasitics/SS.spef" \
    FLAT_ENGINE_SPEF_FF="build/signoff/gusto_engine$engine_suffix/parasitics/FF.spef" \
    FLAT_TOP_SPEF_SS="build/signoff/gusto_dpi$top_suffix/parasitics/SS.spef" \
    FLAT_TOP_SPEF_FF="build/signoff/gusto_dpi$top_suffix/parasitics/FF.spef" \
    make flat-timing
  if [ "$revision" != C ]; then
    step "handoff_${revision}_engine" make "handoff-$revision-gusto_engine" FLOW_THREADS=4
  fi
  step "handoff_${revision}_top" make "handoff-$revision-gusto_dpi" FLOW_THREADS=4
}

# wait_for NAME...: until each step has left its status file
wait_for() {
  local name
  for name in "$@"; do
    until [ -f "$LOG_DIR/$name.status" ]; do
      sleep 30
    done
  done
}

# ----------------------------------------------------------------------------
# Simulations of the RTL, at low priority beside the flows
# ----------------------------------------------------------------------------
# The edge check comes first, as it writes the patched sources of revisions B
# and C that revision B's engine later reads.
{
  step xsim_edges nice make xsim-edges
  step xsim nice make xsim
  step xsim_D env XSIM_DESIGN=designs/gusto_dpi_revd.json XSIM_BUILD=build/xsim_revd nice make xsim
  step xsim_E env XSIM_DESIGN=designs/gusto_dpi_reve.json XSIM_BUILD=build/xsim_reve nice make xsim
  step lockstep_E nice make lockstep
  step lockstep_fault_E nice make lockstep-fault
  step lockstep_phases_E nice make lockstep-phases
} &
rtl_pid=$!

# ----------------------------------------------------------------------------
# Revisions D and E, each on its own from the start
# ----------------------------------------------------------------------------
# Revisions A, D and E build their engines side by side. Every detailed route
# takes a slot first (scripts/route_slot.sh): an engine's route peaks near
# 17 GB, so at most two engine routes, revision B's change stage among them,
# and one top route run at once. Each level's sign-off runs while the top is
# built, and the top's sign-off, which reads the engine's verdict, waits for
# it. The own checks of each revision follow its sign-off, and each drop-in
# comparison waits for the hand-off views that it reads.
REVD_THREADS=${REVD_THREADS:-8}
{
  engine_signoff_pid=
  if step engine_revd make engine-revd-abstract FLOW_THREADS="$REVD_THREADS" REVD_THREADS="$REVD_THREADS"; then
    step signoff_engine_revd signoff_level gusto_engine-revd signoff/gusto_engine_revd.toml 4 &
    engine_signoff_pid=$!
  fi
  step top_revd make top-revd-final FLOW_THREADS="$REVD_THREADS" REVD_THREADS="$REVD_THREADS"
  top_status=$?
  [ -n "$engine_signoff_pid" ] && wait "$engine_signoff_pid"
  [ "$top_status" -eq 0 ] &&
    step signoff_top_revd signoff_level gusto_dpi-revd signoff/gusto_dpi_revd.toml 5
  step spares_D make spares-check-revd FLOW_THREADS=4
  step layout_D make layout-check-revd FLOW_THREADS=4
  step skip_loop_D make skip-loop-revd
  step scan_sim_D env SCAN_BUILD="$PWD/build/scan_D" make scan-sim CHECK_REVISION=D
  step flat_timing_D env FLAT_WORK=build/flat/revision_D CHECK_REVISION=D make flat-timing
  step handoff_D_engine make handoff-D-gusto_engine FLOW_THREADS=4
  step handoff_D_top make handoff-D-gusto_dpi FLOW_THREADS=4
  wait_for handoff_B_engine handoff_C_top
  step abstract_compare make abstract-compare
  step abstract_compare_test make abstract-compare-test
} &
revd_pid=$!

REVE_THREADS=${REVE_THREADS:-8}
{
  engine_signoff_pid=
  if step engine_reve make engine-reve-abstract FLOW_THREADS="$REVE_THREADS" REVE_THREADS="$REVE_THREADS"; then
    step signoff_engine_reve signoff_level gusto_engine-reve signoff/gusto_engine_reve.toml 4 &
    engine_signoff_pid=$!
  fi
  step top_reve make top-reve-final FLOW_THREADS="$REVE_THREADS" REVE_THREADS="$REVE_THREADS"
  top_status=$?
  [ -n "$engine_signoff_pid" ] && wait "$engine_signoff_pid"
  [ "$top_status" -eq 0 ] &&
    step signoff_top_reve signoff_level gusto_dpi-reve signoff/gusto_dpi_reve.toml 5
  step spares_E make spares-check-reve FLOW_THREADS=4
  step layout_E make layout-check-reve FLOW_THREADS=4
  step skip_loop_E make skip-loop-reve
  step scan_sim_E env SCAN_BUILD="$PWD/build/scan_E" make scan-sim CHECK_REVISION=E
  step flat_timing_E env FLAT_WORK=build/flat/revision_E CHECK_REVISION=E make flat-timing
  step registers_phases_E make registers-phases-netlist
  step registers_phases_test_E make registers-phases-netlist-test
  step handoff_E_engine make handoff-E-gusto_engine FLOW_THREADS=4
  step handoff_E_top make handoff-E-gusto_dpi FLOW_THREADS=4
  # Revision E's drop-in check reads revision D's hand-off views
  wait_for handoff_D_engine handoff_D_top
  step abstract_compare_E make abstract-compare-reve
  step abstract_compare_test_E make abstract-compare-reve-test
} &
reve_pid=$!

# ----------------------------------------------------------------------------
# Revision A engine, then its sign-off beside revision B's change stage
# ----------------------------------------------------------------------------
step engine_flow make engine-abstract FLOW_THREADS="$THREADS"

step signoff_engine signoff_level gusto_engine signoff/gusto_engine.toml 4 &
engine_a_pid=$!

{
  step engine_revb make engine-revb FLOW_THREADS=4 &&
    step signoff_engine_revb signoff_level gusto_engine-revb signoff/gusto_engine_revb.toml 4
} &
engine_b_pid=$!

# ----------------------------------------------------------------------------
# Revision A top
# ----------------------------------------------------------------------------
# The top's sign-off reads the engine's verdict, so it waits for it.
step top_flow make top-final FLOW_THREADS="$THREADS"
wait "$engine_a_pid"

{
  step signoff_top signoff_level gusto_dpi signoff/gusto_dpi.toml 5
  own_checks A "" ""
  step handoff_keepout_test make handoff-keepout-test
  step skip_loop_test make skip-loop-test
} &
top_a_pid=$!

# ----------------------------------------------------------------------------
# Revision B top, once revision B's engine views are written
# ----------------------------------------------------------------------------
# The change stage needs only the engine's views. The sign-offs of the tops
# of revisions B and C read the engine's verdict, so they wait for it.
wait_for engine_revb
if [ "$(cat "$LOG_DIR/engine_revb.status")" = 0 ]; then
  step top_revb make top-revb FLOW_THREADS=4
fi
{
  [ "$(cat "$LOG_DIR/top_revb.status" 2>/dev/null)" = 0 ] &&
    wait_for signoff_engine_revb &&
    step signoff_top_revb signoff_level gusto_dpi-revb signoff/gusto_dpi_revb.toml 5
} &
top_b_pid=$!

# ----------------------------------------------------------------------------
# Revision C top, from the routed revision B top
# ----------------------------------------------------------------------------
[ "$(cat "$LOG_DIR/top_revb.status" 2>/dev/null)" = 0 ] &&
  step top_revc make top-revc FLOW_THREADS=4 &&
  wait_for signoff_engine_revb &&
  step signoff_top_revc signoff_level gusto_dpi-revc signoff/gusto_dpi_revc.toml 5
wait "$engine_b_pid"
wait "$top_b_pid"
wait "$top_a_pid"
own_checks B -revb -revb
own_checks C -revb -revc

# ----------------------------------------------------------------------------
# Checks across revisions A to C
# ----------------------------------------------------------------------------
step layer_compare make layer-compare FLOW_THREADS=4
step layer_compare_revc make layer-compare-revc FLOW_THREADS=4
step layer_compare_test make layer-compare-test FLOW_THREADS=4

wait "$rtl_pid"
wait "$revd_pid"
wait "$reve_pid"

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
# A step that never ran has no status file and counts as failed.
failed=()
for name in engine_flow signoff_engine engine_revb signoff_engine_revb top_flow signoff_top \
            top_revb signoff_top_revb top_revc signoff_top_revc \
            spares_A layout_A skip_loop_A scan_sim_A flat_timing_A \
            spares_B layout_B skip_loop_B scan_sim_B flat_timing_B \
            spares_C layout_C skip_loop_C scan_sim_C flat_timing_C \
            handoff_A_engine handoff_A_top handoff_B_engine handoff_B_top handoff_C_top \
            handoff_keepout_test skip_loop_test layer_compare layer_compare_revc layer_compare_test xsim xsim_edges \
            engine_revd signoff_engine_revd top_revd signoff_top_revd \
            spares_D layout_D skip_loop_D scan_sim_D flat_timing_D xsim_D handoff_D_engine handoff_D_top \
            abstract_compare abstract_compare_test \
            lockstep_E lockstep_fault_E lockstep_phases_E engine_reve signoff_engine_reve top_reve signoff_top_reve \
            spares_E layout_E skip_loop_E scan_sim_E flat_timing_E xsim_E registers_phases_E registers_phases_test_E \
            handoff_E_engine handoff_E_top abstract_compare_E abstract_compare_test_E; do
  if [ "$(cat "$LOG_DIR/$name.status" 2>/dev/null)" != 0 ]; then
    failed+=("$name")
  fi
done
for name in signoff_engine signoff_engine_revb signoff_top signoff_top_revb signoff_top_revc \
            signoff_engine_revd signoff_top_revd signoff_engine_reve signoff_top_reve; do
  verdict=$(grep -h '^SIGNOFF' "$LOG_DIR/$name.log" 2>/dev/null | tail -1)
  echo "signoff_all: $name: ${verdict:-no verdict}"
  [[ $verdict == "SIGNOFF PASS "* ]] || failed+=("$name verdict")
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff_all: not signed off, failed: ${failed[*]}"
  exit 1
fi
echo "signoff_all: every revision and level and every own check passed"
