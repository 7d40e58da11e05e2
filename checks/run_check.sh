#!/usr/bin/env bash
# Run one check with a log and a time limit

set -u

if [ $# -lt 4 ] || [ "$3" != "--" ]; then
  echo "usage: run_check.sh LOG PASS_LINE -- COMMAND..." >&2
  exit 2
fi
log=$1
pass_line=$2
shift 3
limit=${CHECK_TIMEOUT:-900}

# Run it, showing progress as it comes
mkdir -p "$(dirname "$log")"
start=$(date +%s)
timeout "$limit" "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

# Pass only on exit 0 with the pass line in the log
if [ "$status" -eq 124 ]; then
  echo "check failed: time-out after $limit s, log $log"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "^$pass_line" "$log"; then
  echo "check failed (exit $status, $seconds s), log $log"
  exit 1
fi
echo "check passed in $seconds s, log $log"
