#!/usr/bin/env bash
# ============================================================================
# xsim.sh
# Four-state reset simulation of gusto_dpi in Icarus
# ============================================================================

set -u

# An optional source root with rtl/, tb/models/ and designs/ replaces the
# repository's own, which lets the fault test run on planted copies.
# XSIM_BENCH and XSIM_TOP select another bench, whose verdict lines start
# with XSIM_TAG instead of XSIM.
repo=$(cd "$(dirname "$0")/.." && pwd)
tag=${XSIM_TAG:-XSIM}
root=$(cd "${1:-$repo}" 2>/dev/null && pwd) || { echo "$tag FAIL source root ${1:-} not found"; exit 1; }
build=${XSIM_BUILD:-$repo/build/xsim}
bench=${XSIM_BENCH:-$repo/tests/xsim/gusto_dpi_xsim_tb.sv}
top=${XSIM_TOP:-gusto_dpi_xsim_tb}
PYTHON=${PYTHON:-python3}

fail() {
  echo "$tag FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -f "$bench" ] || fail "bench $bench not found"
mkdir -p "$build" || fail "cannot create $build"

# XSIM_DESIGN names another revision's design file, such as designs/gusto_dpi_revd.json
design=${XSIM_DESIGN:-designs/gusto_dpi.json}
files=$(cd "$root" && $PYTHON "$repo/scripts/design_files.py" "$design" files) \
  || fail "cannot read the file list of $root/$design"
[ -n "$files" ] || fail "empty file list in $root/$design"

sources=()
for file in $files; do
  [ -f "$root/$file" ] || fail "missing source $root/$file"
  sources+=("$root/$file")
done
models=("$root"/tb/models/*.sv)
[ -f "${models[0]}" ] || fail "no models in $root/tb/models"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

# Icarus warns for every constant select in an always_comb, which is harmless,
# so those lines are kept out of the console and left in the log.
rm -f "$build/xsim.vvp"
iverilog -g2012 -o "$build/xsim.vvp" -s "$top" \
  "${sources[@]}" "${models[@]}" "$bench" >"$build/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects in always_\* processes" "$build/compile.log"
if [ $status -ne 0 ] || [ ! -s "$build/xsim.vvp" ]; then
  fail "compile: iverilog -g2012 rejected the sources (exit $status, errors above, log $build/compile.log)"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

timeout 600 vvp -n "$build/xsim.vvp" >"$build/run.log" 2>&1
status=$?
cat "$build/run.log"

if grep -q "^$tag FAIL" "$build/run.log"; then
  exit 1
fi
if [ $status -ne 0 ]; then
  fail "run: vvp ended with exit $status (log $build/run.log)"
fi
grep -q "^$tag PASS" "$build/run.log" || fail "run: no verdict in $build/run.log"
exit 0
