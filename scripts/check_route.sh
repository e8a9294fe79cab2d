#!/bin/bash
# Router violations and global route tracks against the pending list
# Usage: check_route.sh LEVEL ROUTE_LOG DRC_REPORT [GLOBAL_ROUTE_LOG]
# The detailed router's last count and its report must both show no
# violation, unless signoff/pending has a row whose key is route_drc_LEVEL.
# Given the global route stage's log, its final report must leave no gcell
# edge short of its physical tracks, unless signoff/pending has a row whose
# key is route_tracks_LEVEL. Its overflow against the derated capacity is
# printed as a figure and judged by nothing here.
set -euo pipefail
level=$1
log=$2
report=$3
global_log=${4:-}

# Check a key in the pending list
listed_pending() {
  grep -qE "^$1[[:space:]]" signoff/pending 2>/dev/null
}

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

status=0
if [ "$count" -gt 0 ] || [ "$listed" -gt 0 ]; then
  if listed_pending "route_drc_$level"; then
    echo "route $level: violations listed in signoff/pending as route_drc_$level"
  else
    echo "route $level: violations that signoff/pending does not list" >&2
    status=1
  fi
fi

# Read the global route's final report
if [ -n "$global_log" ]; then
  summary=$(python3 "$(dirname "$0")/../tools/route_log.py" "$global_log") || {
    echo "route $level: no final report read from $global_log" >&2
    exit 1
  }
  tracks=$(echo "$summary" | sed -nE 's/.*overflow_tracks=([0-9]+).*/\1/p')
  edges=$(echo "$summary" | sed -nE 's/.*overflow_edges=([0-9-]+).*/\1/p')
  short=$(echo "$summary" | sed -nE 's/.*short_edges=([0-9]+).*/\1/p')
  if [ -z "$tracks" ] || [ -z "$short" ]; then
    echo "route $level: unparsed summary '$summary'" >&2
    exit 1
  fi
  echo "route $level: global route over its derated capacity by $tracks tracks on $edges gcell edges; $short edges short of physical tracks"
  if [ "$short" -gt 0 ]; then
    if listed_pending "route_tracks_$level"; then
      echo "route $level: short edges listed in signoff/pending as route_tracks_$level"
    else
      echo "route $level: gcell edges short of physical tracks that signoff/pending does not list" >&2
      status=1
    fi
  fi
fi
exit $status
