#!/usr/bin/env python3
"""Outline at RTL freeze from the synthesized cell areas."""

import argparse
import re
import sys


def chip_area(report, module):
    pattern = re.compile(r"Chip area for module '\\?%s': ([0-9.]+)" % re.escape(module))
    with open(report) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                return float(match.group(1)) / 1e6
    sys.exit(f"outline: no chip area for {module} in {report}")


def solve(partition_area, top_area, channel, aspect):
    # Two columns and two rows of partitions, one channel each way, and the
    # top's share as a strip across the south edge. Bisect on the partition's
    # width until the die has the asked aspect.
    low, high = 0.3, 3.0
    for _ in range(200):
        width = (low + high) / 2
        height = partition_area / width
        die_width = 2 * width + channel
        strip = top_area / die_width
        die_height = 2 * height + channel + strip
        if die_width / die_height > aspect:
            high = width
        else:
            low = width
    return width, height, die_width, die_height, strip


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition_report")
    parser.add_argument("top_report")
    parser.add_argument("--partition-utilization", type=float, default=0.63)
    parser.add_argument("--top-utilization", type=float, default=0.62)
    parser.add_argument("--channel-um", type=float, default=20.0)
    parser.add_argument("--aspect", type=float, default=1.5)
    args = parser.parse_args()

    partition_cells = chip_area(args.partition_report, "fb_gather")
    top_cells = chip_area(args.top_report, "aurochs_fb")
    partition_area = partition_cells / args.partition_utilization
    top_area = top_cells / args.top_utilization
    channel = args.channel_um / 1000
    width, height, die_width, die_height, strip = solve(partition_area, top_area, channel, args.aspect)
    rows = [
        ("partition cells and macros, synthesized", f"{partition_cells:.3f} mm2"),
        ("top cells and macros, synthesized", f"{top_cells:.3f} mm2"),
        (f"partition at {args.partition_utilization:.0%}", f"{partition_area:.3f} mm2"),
        (f"top's share at {args.top_utilization:.0%}", f"{top_area:.3f} mm2"),
        ("partition outline", f"{width:.3f} x {height:.3f} mm"),
        ("channels", f"{args.channel_um:.0f} um"),
        ("south strip", f"{strip:.3f} mm"),
        ("die", f"{die_width:.3f} x {die_height:.3f} mm"),
        ("die area", f"{die_width * die_height:.3f} mm2"),
        ("aspect", f"{die_width / die_height:.3f}"),
    ]
    for name, value in rows:
        print(f"{name:42s} {value}")


if __name__ == "__main__":
    main()
