#!/usr/bin/env bash
# ============================================================================
# fault_test.sh
# Planted reset faults for the four-state check
# ============================================================================

set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
root=$(cd "${1:-$repo}" 2>/dev/null && pwd) || { echo "FAULT TEST FAIL source root ${1:-} not found"; exit 1; }
bad=$repo/build/xsim/bad
PYTHON=${PYTHON:-python3}
failed=0

# ----------------------------------------------------------------------------
# Copy and plant
# ----------------------------------------------------------------------------

make_copy() {
  local copy=$bad/$1
  rm -rf "$copy"
  mkdir -p "$copy/tb" || return 1
  cp -r "$root/rtl" "$root/designs" "$copy/" && cp -r "$root/tb/models" "$copy/tb/"
}

# plant FAULT FILE: replaces the first match of a multi-line pattern, and fails
# when the pattern is not found so that a changed RTL cannot hide the fault
plant() {
  local copy=$bad/$1 file=$2 pattern=$3 replacement=$4
  $PYTHON - "$copy/$file" "$pattern" "$replacement" <<'EOF'
import re
import sys

path, pattern, replacement = sys.argv[1:4]
text = open(path).read()
new, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
if count != 1:
    sys.exit(f"pattern not found in {path}")
open(path, "w").write(new)
EOF
}

run_copy() {
  XSIM_BUILD=$bad/$1/build "$repo/scripts/xsim.sh" "$bad/$1" >"$bad/$1.log" 2>&1
}

# ----------------------------------------------------------------------------
# Clean copy
# ----------------------------------------------------------------------------

# The clean copy must pass first, so that a compile error cannot count as a
# caught fault.
if make_copy clean && run_copy clean && grep -q "^XSIM PASS" "$bad/clean.log"; then
  echo "clean: XSIM PASS"
else
  grep "XSIM FAIL" "$bad/clean.log" 2>/dev/null | head -3
  echo "FAULT TEST FAIL the clean copy does not pass, so no fault can be judged"
  exit 1
fi

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# expect_fail FAULT TEXT: the copy must fail with TEXT in an XSIM FAIL line
expect_fail() {
  local line
  if run_copy "$1"; then
    echo "FAULT TEST FAIL $1: the check passed"
    failed=1
    return
  fi
  line=$(grep -m1 "^XSIM FAIL $2" "$bad/$1.log")
  if [ -n "$line" ]; then
    echo "$1: caught, $line"
  else
    grep "XSIM FAIL" "$bad/$1.log" | head -3
    echo "FAULT TEST FAIL $1: failed, but not with \"$2\""
    failed=1
  fi
}

# try FAULT FILE PATTERN REPLACEMENT TEXT
try() {
  if make_copy "$1" && plant "$1" "$2" "$3" "$4"; then
    expect_fail "$1" "$5"
  else
    echo "FAULT TEST FAIL $1: not planted"
    failed=1
  fi
}

# No-engine event register of the dispatcher. Its unknown valid reaches the
# merge, which grants once the credits returned in the idle period reach 2.
try dispatch_event rtl/gusto_dispatcher.sv \
  'if \(rst\) begin\s*ev_valid <= 1.b0;\s*end else if \(drop_start\)' 'if (drop_start)' \
  "ev_valid is"

# credit count of the event merge, seen in the CREDITS read
try merge_credits rtl/gusto_event_merge.sv \
  'if \(rst\) begin\s*credits <= 8.d0;\s*end else if' 'if' \
  "AHB read of 0108"

# transfer state and hreadyout of the AHB slave
try ahb_state rtl/gusto_ahb_slave.sv \
  'if \(rst\) begin\s*state\s*<= IDLE;\s*ahb_hreadyout\s*<= 1.b1;\s*ahb_hresp\s*<= ahb_hresp & !ahb_hreadyout;\s*access_start\s*<= 1.b0;\s*end else begin' \
  "if (rst) begin access_start <= 1'b0; end else begin" \
  "ahb_hreadyout is"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "FAULT TEST PASS 3 faults caught"
