#!/bin/sh
# Runs one of the project's own checks and prints "CHECK: STATUS". A check with a row
# NAME:own:CHECK:ITEM in signoff/pending is open where it fails and every FAIL line of its log names
# ITEM, and then exits 0. A pending check that passes fails, because its row must be removed.
check=$1
log=$2
pending=signoff/pending

make --no-print-directory "$check" > "$log" 2>&1
status=$?
row=$(grep -E "^[a-z_*]+:own:$check:[a-z_]+[[:space:]]" "$pending" 2>/dev/null | head -1)
if [ -z "$row" ]; then
  echo "$check: $status"
  [ $status -eq 0 ]
  exit
fi

item=$(echo "$row" | sed -E 's/^[^:]+:own:[^:]+:([a-z_]+).*/\1/')
reason=$(echo "$row" | sed -E 's/^[^[:space:]]+[[:space:]]+//')
if [ $status -eq 0 ]; then
  echo "$check: passes, but signoff/pending still lists it"
  exit 1
fi
failures=$(grep -c '^FAIL:' "$log")
others=$(grep '^FAIL:' "$log" | grep -c -v "$item")
if [ "$failures" -eq 0 ] || [ "$others" -ne 0 ]; then
  echo "$check: $status ($others failures besides the pending $item)"
  exit 1
fi
echo "$check: open ($item: $reason)"
