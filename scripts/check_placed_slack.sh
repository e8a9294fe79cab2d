#!/bin/bash
# Placed setup slack against the pending list
# Usage: check_placed_slack.sh LEVEL TIMING_LOG
# A negative setup slack passes only when signoff/pending has a row whose key
# is placed_setup_LEVEL. Hold is not judged here, because the early SRAM
# clock that meets hold at the memories is built with the clock tree.
set -euo pipefail
level=$1
log=$2

line=$(grep -E '^Setup WNS -?[0-9.]+ ns' "$log" | tail -1 || true)
if [ -z "$line" ]; then
  echo "placed slack $level: no 'Setup WNS' line in $log" >&2
  exit 1
fi
wns=$(echo "$line" | awk '{print $3}')
echo "placed slack $level: $line"

if awk -v value="$wns" 'BEGIN { exit !(value < 0) }'; then
  key="placed_setup_$level"
  if grep -qE "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "placed slack $level: negative, listed in signoff/pending as $key"
  else
    echo "placed slack $level: negative setup slack $wns ns is not listed in signoff/pending" >&2
    exit 1
  fi
fi
