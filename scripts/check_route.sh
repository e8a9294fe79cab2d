#!/bin/bash
# Router violations against the pending list
# Usage: check_route.sh LEVEL ROUTE_LOG DRC_REPORT
# The detailed router's last count and its report must both show no
# violation, unless signoff/pending has a row whose key is route_drc_LEVEL.
set -euo pipefail
level=$1
log=$2
report=$3

if [ ! -f "$log" ] || [ ! -f "$report" ]; then
  echo "route $level: missing $log or $report" >&2
  exit 1
fi
line=$(grep -E 'Number of violations = [0-9]+' "$log" | tail -1 || true)
if [ -z "$line" ]; then
  echo "route $level: no violation count in $log" >&2
  exit 1
fi
count=$(echo "$line" | sed -E 's/.*= ([0-9]+).*/\1/')
listed=$(grep -c '^violation type:' "$report" || true)
echo "route $level: $count violations in the router's last count, $listed in $report"

if [ "$count" -gt 0 ] || [ "$listed" -gt 0 ]; then
  key="route_drc_$level"
  if grep -qE "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    echo "route $level: violations listed in signoff/pending as $key"
  else
    echo "route $level: violations that signoff/pending does not list" >&2
    exit 1
  fi
fi
