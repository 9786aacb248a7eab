#!/usr/bin/env bash
# Runs a check into its log, shows the verdict lines, and fails unless the
# command exits 0 and the log holds a CHECK PASS line.
set -u
name=$1
log=$2
shift 2

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?

grep -E '^(FAIL|CHECK|FIGURE|note|chain|control)' "$log"
if [ "$status" -ne 0 ] || ! grep -q '^CHECK PASS' "$log"; then
  echo "--- last lines of $log"
  tail -n 12 "$log"
  if grep -q '^CHECK PASS' "$log"; then
    echo "CHECK FAIL $name: the outputs pass, but the run exits $status on an error or a failed assertion (log $log)"
  else
    echo "CHECK FAIL $name: exit status $status (log $log)"
  fi
  exit 1
fi
