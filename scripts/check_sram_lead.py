#!/usr/bin/env python3
"""SRAM clock lead against the plan's designed lead.

Usage: check_sram_lead.py CLOCK_REPORT [PENDING]

Reads the table "SRAM clock lead on the registers' mean of the same level"
of the slow-corner clock report (make clock-report) and holds every level's
earliest and latest SRAM clock pin to 0.8 +- 0.05 ns, the designed lead of
the plan's section SRAM timing with the tolerance that the ECO stage trims
to. A lead outside it passes only when the pending list has a row whose key
is sram_clock_lead. A report without the table, a row that does not parse or
a table without the top and four partitions fails.
"""

import re
import sys

TARGET = 0.8
TOLERANCE = 0.05
LEVELS = {"aurochs_fb", "u_gather0", "u_gather1", "u_gather2", "u_gather3"}
HEADER = "SRAM clock lead on the registers' mean of the same level"
ROW = re.compile(r"^(\S+) SRAMs\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$")


def fail(message):
    print(f"SRAM clock lead: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: check_sram_lead.py CLOCK_REPORT [PENDING]")
    report = sys.argv[1]
    pending = sys.argv[2] if len(sys.argv) == 3 else "signoff/pending"
    try:
        lines = open(report).read().splitlines()
    except OSError as error:
        fail(f"cannot read {report}: {error}")

    starts = [i for i, line in enumerate(lines) if line.startswith(HEADER)]
    if len(starts) != 1:
        fail(f"{report} has {len(starts)} lead tables, not one")
    rows = {}
    index = starts[0] + 1
    # The table runs from its column header to the next blank line.
    while index < len(lines) and not lines[index].startswith("group"):
        if lines[index].strip():
            fail(f"unexpected line before the lead table's header: {lines[index]!r}")
        index += 1
    if index == len(lines):
        fail("the lead table has no column header")
    for line in lines[index + 1:]:
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            fail(f"unparsed line in the lead table: {line!r}")
        level, pins, _mean, low, _lead_mean, high = match.groups()
        rows[level] = (int(pins), float(low), float(high))
    if set(rows) != LEVELS:
        fail(f"the lead table has levels {sorted(rows)}, not {sorted(LEVELS)}")

    misses = []
    for level in sorted(rows):
        pins, low, high = rows[level]
        if pins < 1:
            fail(f"{level} has no SRAM clock pin")
        inside = TARGET - TOLERANCE <= low and high <= TARGET + TOLERANCE
        print(f"SRAM clock lead {level}: {pins} pins, {low:.3f} to {high:.3f} ns "
              f"({'within' if inside else 'outside'} {TARGET} +- {TOLERANCE} ns)")
        if not inside:
            misses.append(level)
    if not misses:
        print("SRAM clock lead: every level within the designed lead")
        return
    try:
        listed = any(re.match(r"^sram_clock_lead\s", line) for line in open(pending))
    except OSError:
        listed = False
    if listed:
        print(f"SRAM clock lead: {', '.join(misses)} outside, listed in {pending} as sram_clock_lead")
        return
    fail(f"{', '.join(misses)} outside {TARGET} +- {TOLERANCE} ns and not listed in {pending}")


if __name__ == "__main__":
    main()
