#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh
# Flat timing of both levels per corner and mode
# ============================================================================

set -u
cd "$(dirname "$0")/.."
ROOT=$PWD

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
STA=${STA:-sta}
OPENROAD=${OPENROAD:-openroad}
FLAT_WORK=$(realpath -m "${FLAT_WORK:-build/flat/run}")
FLAT_JOBS=${FLAT_JOBS:-4}
FLAT_UNANNOTATED_LIMIT=${FLAT_UNANNOTATED_LIMIT:-10}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Sign-off runs of each revision. Revision C's top holds revision B's engine.
# Revision E runs at 1.000 ns and has its own functional constraints.
SDC_FOLDER=flow/gusto_dpi
case ${CHECK_REVISION:-A} in
  A) ENGINE_SIGNOFF=build/signoff/gusto_engine      TOP_SIGNOFF=build/signoff/gusto_dpi ;;
  B) ENGINE_SIGNOFF=build/signoff/gusto_engine-revb TOP_SIGNOFF=build/signoff/gusto_dpi-revb ;;
  C) ENGINE_SIGNOFF=build/signoff/gusto_engine-revb TOP_SIGNOFF=build/signoff/gusto_dpi-revc ;;
  D) ENGINE_SIGNOFF=build/signoff/gusto_engine-revd TOP_SIGNOFF=build/signoff/gusto_dpi-revd ;;
  E) ENGINE_SIGNOFF=build/signoff/gusto_engine-reve TOP_SIGNOFF=build/signoff/gusto_dpi-reve
     SDC_FOLDER=flow/gusto_dpi_reve ;;
  *) echo "FLAT FAIL: CHECK_REVISION is '$CHECK_REVISION', not A, B, C, D or E"; exit 1 ;;
esac
FLAT_DEV=${FLAT_DEV:-0}
ENGINE_NETLIST_GIVEN=${FLAT_ENGINE_NETLIST:+1}
TOP_NETLIST_GIVEN=${FLAT_TOP_NETLIST:+1}
FLAT_ENGINE_NETLIST=${FLAT_ENGINE_NETLIST:-$ENGINE_SIGNOFF/layout/final.v}
FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$TOP_SIGNOFF/layout/final.v}
FLAT_ENGINE_SPEF_SS=${FLAT_ENGINE_SPEF_SS:-$ENGINE_SIGNOFF/parasitics/SS.spef}
FLAT_ENGINE_SPEF_FF=${FLAT_ENGINE_SPEF_FF:-$ENGINE_SIGNOFF/parasitics/FF.spef}
FLAT_TOP_SPEF_SS=${FLAT_TOP_SPEF_SS:-$TOP_SIGNOFF/parasitics/SS.spef}
FLAT_TOP_SPEF_FF=${FLAT_TOP_SPEF_FF:-$TOP_SIGNOFF/parasitics/FF.spef}
FLAT_SDC_FUNC=${FLAT_SDC_FUNC:-$SDC_FOLDER/func.sdc}
FLAT_SDC_SHIFT=${FLAT_SDC_SHIFT:-flow/gusto_dpi/shift.sdc}

# Results of an earlier run must not be read as this run's
mkdir -p "$FLAT_WORK"
rm -rf "$FLAT_WORK"/summary_* "$FLAT_WORK"/flat_* "$FLAT_WORK"/sta_* "$FLAT_WORK"/liberty_* "$FLAT_WORK/netlists"

# Development runs read no parasitics and always end in a failure, never in
# a pass. Each netlist that is not given is written from the flow's database.
if [ "$FLAT_DEV" = 1 ]; then
  FLAT_ENGINE_ODB=${FLAT_ENGINE_ODB:-build/keep/engine_7731c9b/5_1_grt.odb}
  FLAT_TOP_ODB=${FLAT_TOP_ODB:-build/flow/gusto_dpi/results/asap7/gusto_dpi/base/3_place.odb}
  mkdir -p "$FLAT_WORK/netlists"

  # Tap and filler cells have no signal pins and no Liberty view
  cat >"$FLAT_WORK/netlists/write_netlist.tcl" <<'EOF'
read_db $::env(NETLIST_ODB)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
  if {!$signals} { lappend physical [$master getName] }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST_FILE)
EOF

  for level in engine top; do
    if [ $level = engine ]; then
      [ -n "$ENGINE_NETLIST_GIVEN" ] && continue
      odb=$FLAT_ENGINE_ODB
      FLAT_ENGINE_NETLIST=$FLAT_WORK/netlists/gusto_engine.v
      netlist=$FLAT_ENGINE_NETLIST
    else
      [ -n "$TOP_NETLIST_GIVEN" ] && continue
      odb=$FLAT_TOP_ODB
      FLAT_TOP_NETLIST=$FLAT_WORK/netlists/gusto_dpi.v
      netlist=$FLAT_TOP_NETLIST
    fi
    if [ ! -f "$odb" ]; then
      echo "FLAT FAIL: missing $level database $odb"
      exit 1
    fi
    if ! NETLIST_ODB=$odb NETLIST_FILE=$netlist $OPENROAD -no_init -no_splash -exit -threads 1 \
         "$FLAT_WORK/netlists/write_netlist.tcl" >"$FLAT_WORK/netlists/$level.log" 2>&1 ||
       [ ! -s "$netlist" ]; then
      echo "FLAT FAIL: no $level netlist from $odb, see $FLAT_WORK/netlists/$level.log"
      exit 1
    fi
  done
fi

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One sta session for each corner and mode, so that each reads the Liberty
# of its own corner only
run_session() {
  local corner=$1 mode=$2
  local engine_spef=FLAT_ENGINE_SPEF_$corner top_spef=FLAT_TOP_SPEF_$corner
  local sdc=FLAT_SDC_${mode^^}
  FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_WORK=$FLAT_WORK \
  FLAT_ENGINE_NETLIST=$(realpath -m "$FLAT_ENGINE_NETLIST") \
  FLAT_TOP_NETLIST=$(realpath -m "$FLAT_TOP_NETLIST") \
  FLAT_ENGINE_SPEF=$(realpath -m "${!engine_spef}") \
  FLAT_TOP_SPEF=$(realpath -m "${!top_spef}") \
  FLAT_SDC=$(realpath -m "${!sdc}") \
  FLAT_PARASITICS=$([ "$FLAT_DEV" = 1 ] && echo 0 || echo 1) \
    $STA -no_init -no_splash -threads 1 -exit "$ROOT/scripts/flat_timing.tcl" \
    >"$FLAT_WORK/sta_${corner}_${mode}.log" 2>&1
}

SESSIONS="SS:func SS:shift FF:func FF:shift"
start=$SECONDS
for session in $SESSIONS; do
  while [ "$(jobs -rp | wc -l)" -ge "$FLAT_JOBS" ]; do wait -n; done
  run_session "${session%:*}" "${session#*:}" &
done
wait

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
value() {
  awk -v key="$2" '$1 == key { print $2; found = 1 } END { if (!found) print "-" }' "$1"
}

failures=()
table=$FLAT_WORK/flat_timing.txt
{
  printf '%-6s %-6s %10s %12s %6s %10s %12s %6s %8s %8s %8s\n' \
    Corner Mode "Setup WNS" "Setup TNS" Viol "Hold WNS" "Hold TNS" Viol Unconstr Unannot "Time s"
  printf '%-6s %-6s %10s %12s %6s %10s %12s %6s %8s %8s %8s\n' \
    "" "" ps ps "" ps ps "" "" "" ""
} >"$table"

for session in $SESSIONS; do
  corner=${session%:*} mode=${session#*:}
  summary=$FLAT_WORK/summary_${corner}_${mode}.txt
  if [ ! -s "$summary" ]; then
    failures+=("$corner/$mode gave no result, see $FLAT_WORK/sta_${corner}_${mode}.log")
    continue
  fi

  printf '%-6s %-6s %10s %12s %6s %10s %12s %6s %8s %8s %8s\n' "$corner" "$mode" \
    "$(value "$summary" setup_wns)" "$(value "$summary" setup_tns)" "$(value "$summary" setup_violations)" \
    "$(value "$summary" hold_wns)" "$(value "$summary" hold_tns)" "$(value "$summary" hold_violations)" \
    "$(value "$summary" unconstrained)" "$(value "$summary" unannotated)" "$(value "$summary" seconds)" >>"$table"

  if grep -q '^error ' "$summary"; then
    failures+=("$corner/$mode $(sed -n 's/^error //p' "$summary")")
    continue
  fi

  checks="hold_wns unconstrained unclocked unannotated partial"
  [ "$corner" = SS ] && checks="setup_wns $checks"
  for key in $checks; do
    number=$(value "$summary" "$key")
    if ! [[ $number =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
      failures+=("$corner/$mode has no $key")
      continue
    fi
    case $key in
      setup_wns | hold_wns)
        if awk -v slack="$number" 'BEGIN { exit !(slack < 0) }'; then
          failures+=("${key%_wns} $corner/$mode $number ps")
        fi ;;
      unconstrained | unclocked)
        if [ "$number" -gt 0 ]; then failures+=("$number $key endpoints $corner/$mode"); fi ;;
      unannotated | partial)
        if [ "$number" -gt "$FLAT_UNANNOTATED_LIMIT" ]; then
          failures+=("$number $key loaded nets $corner/$mode")
        fi ;;
    esac
  done
done

[ "$FLAT_DEV" = 1 ] && failures+=("no parasitics")

echo "All sessions took $((SECONDS - start)) s with $FLAT_JOBS in parallel" >>"$table"
cat "$table"
echo "Reports in $FLAT_WORK/flat_CORNER_MODE.rpt"
if [ ${#failures[@]} -eq 0 ]; then
  echo "FLAT PASS"
  exit 0
fi
message=$(printf '%s; ' "${failures[@]}")
echo "FLAT FAIL: ${message%; }"
exit 1
