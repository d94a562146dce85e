#!/usr/bin/env bash
# ============================================================================
# route_slot.sh
# Runs a detailed-route stage while it holds one slot of a pool
# ============================================================================
#
# Usage: route_slot.sh POOL SLOTS COMMAND [ARGUMENTS...]
#
# An engine's detailed route peaks near 17 GB, so make signoff lets at most
# two of them, and one route of a top, run at once, whatever else runs
# beside them. Each slot is a lock file under build/route_slots. The lock is
# held by this shell's open file and ends with it, so a stopped run leaves
# no slot taken. COMMAND runs without the file open, and its exit status is
# this script's. The stage's inputs, settings and results are not touched.

set -u

if [ $# -lt 3 ] || ! [[ $2 =~ ^[1-9][0-9]*$ ]]; then
  echo "route_slot: usage: route_slot.sh POOL SLOTS COMMAND [ARGUMENTS...]" >&2
  exit 2
fi
pool=$1
slots=$2
shift 2
command -v flock >/dev/null 2>&1 || { echo "route_slot: flock is not installed" >&2; exit 2; }

dir=${ROUTE_SLOT_DIR:-$(cd "$(dirname "$0")/.." && pwd)/build/route_slots}
mkdir -p "$dir" || { echo "route_slot: cannot create $dir" >&2; exit 2; }

announced=0
while :; do
  for ((slot = 0; slot < slots; slot++)); do
    exec {lock}>"$dir/$pool.$slot" || { echo "route_slot: cannot open $dir/$pool.$slot" >&2; exit 2; }
    if flock -n "$lock"; then
      echo "route_slot: $(date '+%F %T') $pool slot $slot taken by: $*"
      "$@" {lock}>&-
      status=$?
      echo "route_slot: $(date '+%F %T') $pool slot $slot given back, exit status $status"
      exit "$status"
    fi
    exec {lock}>&-
  done
  if [ "$announced" -eq 0 ]; then
    echo "route_slot: $(date '+%F %T') all $slots $pool slots are taken, waiting"
    announced=1
  fi
  sleep 15
done
