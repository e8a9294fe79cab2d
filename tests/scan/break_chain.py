#!/usr/bin/env python3
"""Scan chain faults in a netlist copy."""

import argparse
import re
import sys

CONNECTION = re.compile(r"\.(\w+)\((.*)\)")


def scan_flops(lines):
    """Return each scan flop's name, its pin lines and their nets."""
    flops = []
    index = 0
    while index < len(lines):
        if lines[index].startswith(" sg13g2_sdf"):
            name = lines[index].split()[1]
            pins = {}
            end = index
            while True:
                for match in CONNECTION.finditer(lines[end]):
                    pins[match.group(1)] = (end, match.group(2).strip())
                if lines[end].rstrip().endswith(");"):
                    break
                end += 1
            flops.append((name, pins))
            index = end
        index += 1
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["cut", "bypass"],
                        help="cut leaves one flop's scan input open, bypass links around one flop")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", type=int, default=1000, help="position of the flop in the netlist")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        lines = netlist.read().split("\n")
    flops = scan_flops(lines)
    if arguments.flop >= len(flops):
        sys.exit(f"Only {len(flops)} scan flops in {arguments.netlist}")
    name, pins = flops[arguments.flop]
    line, net = pins["SCD"]

    # Leave the scan input open
    if arguments.mode == "cut":
        lines[line] = lines[line].replace(f".SCD({net}", ".SCD(", 1)
        print(f"Scan input of {name} left open (was {net})")

    # Feed the next flop from this flop's own scan input
    # The flop is the first from --flop on whose output drives a scan input
    # directly, since a link through a hold buffer leaves no input to move.
    else:
        followers = {}
        for other, other_pins in flops:
            followers.setdefault(other_pins["SCD"][1], (other, other_pins))
        for name, pins in flops[arguments.flop:]:
            if pins.get("Q", (0, None))[1] in followers:
                break
        else:
            sys.exit(f"No scan flop from position {arguments.flop} on feeds another directly")
        net = pins["SCD"][1]
        output = pins["Q"][1]
        other, other_pins = followers[output]
        other_line = other_pins["SCD"][0]
        lines[other_line] = lines[other_line].replace(f".SCD({output}", f".SCD({net}", 1)
        print(f"Scan input of {other} moved from {output} to {net}, around {name}")

    with open(arguments.output, "w") as copy:
        copy.write("\n".join(lines))


if __name__ == "__main__":
    main()
