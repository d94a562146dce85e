#!/usr/bin/env bash
# ============================================================================
# edges.sh
# Edge-bound reset outputs on every revision
# ============================================================================

set -u

# An optional source root with rtl/, tb/models/ and designs/ replaces the
# repository's own, as for scripts/xsim.sh.
repo=$(cd "$(dirname "$0")/../.." && pwd)
root=${1:-$repo}
out=${XSIM_EDGES_BUILD:-$repo/build/xsim_edges}
failed=0

revisions=(
  "a  designs/gusto_dpi.json"
  "b  designs/gusto_dpi_revb.json"
  "c  designs/gusto_dpi_revc.json"
  "d  designs/gusto_dpi_revd.json"
  "e  designs/gusto_dpi_reve.json"
)

# ----------------------------------------------------------------------------
# Run each revision
# ----------------------------------------------------------------------------

mkdir -p "$out" || { echo "XSIM EDGES FAIL cannot create $out"; exit 1; }

for entry in "${revisions[@]}"; do
  read -r revision design <<<"$entry"
  log=$out/$revision.log
  XSIM_BUILD=$out/$revision \
  XSIM_DESIGN=$design \
  XSIM_BENCH=$repo/tests/xsim/gusto_dpi_edges_tb.sv \
  XSIM_TOP=gusto_dpi_edges_tb \
  XSIM_TAG="XSIM EDGES" \
    bash "$repo/scripts/xsim.sh" "$root" >"$log" 2>&1
  status=$?

  if [ $status -eq 0 ] && grep -q "^XSIM EDGES PASS" "$log"; then
    echo "$revision: $(grep "^XSIM EDGES PASS" "$log" | tail -1)"
  else
    failed=$((failed + 1))
    grep "^XSIM EDGES FAIL" "$log" | sed "s/^/$revision: /"
    grep -q "^XSIM EDGES FAIL" "$log" || echo "$revision: no verdict, exit $status (log $log)"
  fi
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ $failed -ne 0 ]; then
  echo "XSIM EDGES FAIL $failed of ${#revisions[@]} revisions"
  exit 1
fi
echo "XSIM EDGES PASS ${#revisions[@]} revisions"
