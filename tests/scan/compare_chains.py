#!/usr/bin/env python3
"""Compare scan chain lengths measured in simulation with the flow's reports."""

import re
import sys

TOP_CHAINS = 8
PARTITIONS = 4
PARTITION_CHAINS = 8


def read_report(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 2 and fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[1])
    return lengths


def read_measured(path):
    pattern = re.compile(r"^Chain (\d+) \(\S+ chain \d+\): (\d+) flops")
    lengths = {}
    with open(path) as log:
        for line in log:
            match = pattern.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: compare_chains.py SIM_LOG TOP_REPORT PARTITION_REPORT")
    try:
        measured = read_measured(sys.argv[1])
        top = read_report(sys.argv[2])
        partition = read_report(sys.argv[3])
    except OSError as error:
        sys.exit(f"FAIL: {error}")

    # Pair every port chain with its report line
    expected = {}
    for chain in range(TOP_CHAINS):
        expected[chain] = ("aurochs_fb", chain, top.get(chain))
    for instance in range(PARTITIONS):
        for chain in range(PARTITION_CHAINS):
            port = TOP_CHAINS + instance * PARTITION_CHAINS + chain
            expected[port] = (f"u_gather{instance}", chain, partition.get(chain))

    print(f"{'scan_in':>7}  {'level':<10} {'chain':>5}  {'report':>6}  {'measured':>8}")
    failures = 0
    for port, (level, chain, reported) in sorted(expected.items()):
        found = measured.get(port)
        if reported is None or found is None or reported != found:
            failures += 1
            verdict = "FAIL"
        else:
            verdict = ""
        print(f"{port:>7}  {level:<10} {chain:>5}  {reported if reported is not None else '-':>6}  "
              f"{found if found is not None else '-':>8}  {verdict}")

    extra = len(top) - TOP_CHAINS, len(partition) - PARTITION_CHAINS
    if extra != (0, 0):
        failures += 1
        print(f"FAIL: the reports list {len(top)} top and {len(partition)} partition chains")

    print(f"Chain lengths: {len(expected) - failures} agree with the reports, {failures} do not")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
