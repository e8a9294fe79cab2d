#!/bin/sh
# Cell total of a synthesis cell report, less the named black boxes
report=$1
shift
awk -v boxes="$*" '
  BEGIN { n = split(boxes, list, " "); for (i = 1; i <= n; i++) skip[list[i]] = 1 }
  $NF == "cells" && $1 ~ /^[0-9]+$/ && total == "" { total = $1; next }
  total != "" && ($NF in skip) { total -= $1 }
  END { print total }
' "$report"
