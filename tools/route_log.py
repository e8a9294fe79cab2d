#!/usr/bin/env python3
"""Global route summary from the layout tool's log."""

import re
import sys

# The router's closing verdict on the adjusted (derated) capacity: all
# edges with free tracks, some short, or both counts in one line
FREE = re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; all have free tracks\.$")
SHORT = re.compile(r"\[WARNING GRT-9012\] .* (\d+) gcell edges short of free tracks")
OVER_SHORT = re.compile(r"\[WARNING GRT-9016\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks, and (\d+) have more wires than free tracks;")
TABLE_TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: route_log.py GLOBAL_ROUTE_LOG")
    path = sys.argv[1]
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        sys.exit(f"route_log: cannot read {path}: {error}")

    # Find the last verdict and the tables after it
    verdict = None
    tables_after = []
    in_table = False
    for number, line in enumerate(lines, 1):
        if "GRT-9010" in line:
            match = FREE.search(line)
            if not match:
                sys.exit(f"route_log: {path}:{number}: unparsed verdict: {line}")
            verdict = (number, int(match.group(2)), int(match.group(1)), 0)
            tables_after = []
        elif "GRT-9012" in line:
            match = SHORT.search(line)
            if not match:
                sys.exit(f"route_log: {path}:{number}: unparsed verdict: {line}")
            total = tables_after[-1] if tables_after else None
            verdict = (number, total, None, int(match.group(1)))
            tables_after = []
        elif "GRT-9016" in line:
            match = OVER_SHORT.search(line)
            if not match:
                sys.exit(f"route_log: {path}:{number}: unparsed verdict: {line}")
            verdict = (number, int(match.group(2)), int(match.group(1)), int(match.group(3)))
            tables_after = []
        elif "GRT-0096" in line:
            in_table = True
        elif in_table and line.startswith("Total"):
            match = TABLE_TOTAL.match(line)
            if not match:
                sys.exit(f"route_log: {path}:{number}: unparsed congestion total: {line}")
            tables_after.append(int(match.group(1)))
            in_table = False

    # Take a table with no overflow as its own verdict
    if verdict is None:
        if tables_after and tables_after[-1] == 0:
            print(f"overflow_tracks=0 overflow_edges=0 short_edges=0 line=table")
            return
        sys.exit(f"route_log: {path}: no verdict on the global route's capacity")
    number, tracks, edges, short = verdict
    for total in tables_after:
        if tracks is not None and total != tracks:
            sys.exit(f"route_log: {path}: a later congestion total of {total} tracks has no verdict")
    if tracks is None:
        sys.exit(f"route_log: {path}:{number}: no congestion total before the verdict")
    print(f"overflow_tracks={tracks} overflow_edges={'-' if edges is None else edges} "
          f"short_edges={short} line={number}")


if __name__ == "__main__":
    main()
