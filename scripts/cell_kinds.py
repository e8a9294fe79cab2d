#!/usr/bin/env python3
"""Count a netlist's cells by the kind of work they do."""

import argparse
import collections
import re
import sys

KINDS = [
    ("fill", lambda master, name: "fill" in master or "decap" in master),
    ("antenna diode", lambda master, name: "antenna" in master),
    ("tie", lambda master, name: "tie" in master),
    ("register", lambda master, name: re.match(r"sg13g2_s?dfr", master) is not None),
    ("reset and scan enable tree", lambda master, name: re.search(r"(scan_en|rst_n_sync|rst_n|test_mode)_tree", name) is not None),
    ("clock tree", lambda master, name: name.startswith(("clkbuf", "clkload", "sram_clk", "delaybuf"))),
    ("hold", lambda master, name: name.startswith("hold") or "dlygate" in master),
    ("timing repeater", lambda master, name: name.startswith(("rebuffer", "split", "north_input"))),
    ("design repair", lambda master, name: name.startswith(("load_slew", "max_cap", "fanout", "wire", "max_length"))),
    ("port buffer", lambda master, name: name.startswith(("input", "output")) or "port_buffer" in name),
    ("logic", lambda master, name: True),
]


def read_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for master, width, height in re.findall(r"^MACRO (\S+)\s*\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            areas[master] = float(width) * float(height)
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    print(f"Counting cells of {args.netlist}", file=sys.stderr)
    areas = read_areas(args.lef)
    counts = collections.Counter()
    area = collections.Counter()
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\?\S+)\s*\(")
    with open(args.netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            master, name = match.groups()
            if master not in areas:
                sys.exit(f"cell_kinds: no size for {master}")
            kind = next(kind for kind, test in KINDS if test(master, name.lstrip("\\")))
            counts[kind] += 1
            area[kind] += areas[master]
    if not counts:
        sys.exit(f"cell_kinds: no standard cells in {args.netlist}")
    print(f"{'kind':28s} {'cells':>7s} {'area um2':>10s}")
    for kind, _ in KINDS:
        if kind == "fill":
            continue
        print(f"{kind:28s} {counts[kind]:7d} {area[kind]:10.0f}")
    cells = sum(counts[kind] for kind, _ in KINDS if kind != "fill")
    total = sum(area[kind] for kind, _ in KINDS if kind != "fill")
    print(f"{'all but fill':28s} {cells:7d} {total:10.0f}")


if __name__ == "__main__":
    main()
