#!/usr/bin/env python3
"""Port budgets in the partition's timing model"""

import argparse
import fnmatch
import re
import sys
import tomllib


def load_budgets(path):
    with open(path, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])
    budgets = []
    for entry in entries:
        if "load_ff" not in entry:
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        budgets.append((names, entry["load_ff"] / 1000.0))
    if not budgets:
        sys.exit(f"{path}: no port with a load budget")
    return budgets


def budget_of(port, budgets):
    # The last entry that names a port decides, as in the budgets file
    found = None
    for names, load in budgets:
        if any(fnmatch.fnmatchcase(port, name) for name in names):
            found = load
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("budgets")
    parser.add_argument("liberty")
    parser.add_argument("output")
    args = parser.parse_args()
    budgets = load_budgets(args.budgets)

    with open(args.liberty) as handle:
        lines = handle.read().split("\n")

    # Lower each output's limit to its budget
    # The top's repairs then buffer any wire that would hang more on a pin
    # than the partition's drivers were sized for.
    pin = None
    output = False
    changed = []
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            output = False
            continue
        if pin is None:
            continue
        if re.match(r"\s*direction\s*:\s*output\s*;", line):
            output = True
            continue
        match = re.match(r"(\s*max_capacitance\s*:\s*)([0-9.eE+-]+)(\s*;.*)", line)
        if match and output:
            port = pin.split("[")[0]
            budget = budget_of(port, budgets)
            if budget is None:
                sys.exit(f"{args.liberty}: no load budget for output {pin}")
            limit = min(float(match.group(2)), budget)
            lines[index] = f"{match.group(1)}{limit:.5f}{match.group(3)}"
            changed.append((pin, limit))
            pin = None

    outputs = sum(1 for line in lines if re.match(r"\s*direction\s*:\s*output\s*;", line))
    if not changed:
        sys.exit(f"{args.liberty}: no output pin with a maximum capacitance")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))

    # Report the limits by port
    limits = {}
    for pin, limit in changed:
        limits.setdefault((pin.split("[")[0], limit), 0)
        limits[(pin.split("[")[0], limit)] += 1
    print(f"Output limits in {args.output} ({len(changed)} pins, {outputs} output declarations):")
    for (port, limit), count in sorted(limits.items()):
        print(f"  {port:<14} {count:>4} pins  max_capacitance {limit:.3f} pF")


if __name__ == "__main__":
    main()
