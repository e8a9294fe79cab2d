#!/usr/bin/env python3
"""Deliberate fault for the chain end check: a synchronizer's first stage at the end of chain 0."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: end_on_first_stage.py CHAINS DEF_IN DEF_OUT")
    chains, def_in, def_out = sys.argv[1:]

    # Find the last flop of chain 0 and a scan flop that is a first stage
    last = None
    with open(chains) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 4 and fields[:2] == ["chain", "0"]:
                last = fields[3]
    if last is None:
        sys.exit(f"{chains} gives no last flop of chain 0")
    with open(def_in) as layout:
        text = layout.read()
    stages = re.findall(r"^\s*- (\S*_sync\.stage1\S*) sg13g2_sdf", text, re.MULTILINE)
    if not stages:
        sys.exit(f"{def_in} has no synchronizer first stage among its scan flops")
    stage = stages[0]

    # Swap the two names wherever they stand as whole words
    swapped, count = re.subn(r"(?<=\s)(" + re.escape(last) + "|" + re.escape(stage) + r")(?=\s)",
                             lambda match: stage if match.group(1) == last else last, text)
    if count < 4:
        sys.exit(f"only {count} places of {last} and {stage} in {def_in}")
    with open(def_out, "w") as layout:
        layout.write(swapped)
    print(f"Swapped {last} and {stage} in {count} places")


if __name__ == "__main__":
    main()
