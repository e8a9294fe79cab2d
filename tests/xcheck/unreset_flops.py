#!/usr/bin/env python3
"""Netlist copy in which some flops lose their reset."""

import argparse
import re
import sys

FLOP = re.compile(r"^\s*sg13g2_s?dfrbp\w*\s+(\S+)")
RESET = re.compile(r"\.RESET_B\([^)]*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("prefix", help="start of the instance names, such as '\\u_ingest.state['")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        lines = netlist.read().split("\n")

    # Tie the reset pin of every matching flop inactive
    changed = []
    index = 0
    while index < len(lines):
        match = FLOP.match(lines[index])
        if match and match.group(1).startswith(arguments.prefix):
            end = index
            while not RESET.search(lines[end]) and not lines[end].rstrip().endswith(");"):
                end += 1
            if not RESET.search(lines[end]):
                sys.exit(f"{match.group(1)} has no RESET_B connection")
            lines[end] = RESET.sub(".RESET_B(1'b1)", lines[end], count=1)
            changed.append(match.group(1))
            index = end
        index += 1

    if not changed:
        sys.exit(f"No flop of {arguments.netlist} starts with {arguments.prefix}")
    for name in changed:
        print(f"Reset of {name} tied inactive")

    with open(arguments.output, "w") as copy:
        copy.write("\n".join(lines))


if __name__ == "__main__":
    main()
