#!/usr/bin/env python3
"""Flat timing summary and run record body."""

import argparse
import csv
import fnmatch
import pathlib
import re
import sys
import tomllib

COLUMNS = [
    ("mode", "mode"),
    ("corner", "corner"),
    ("setup WNS", "setup_wns"),
    ("setup TNS", "setup_tns"),
    ("failing", "setup_failing"),
    ("hold WNS", "hold_wns"),
    ("hold TNS", "hold_tns"),
    ("failing", "hold_failing"),
]


def read_corner(path, modes):
    """Read one corner's slack file"""
    if not path.is_file():
        sys.exit(f"timing_summary: missing {path}")
    settings = {}
    lines = []
    for line in path.read_text().splitlines():
        if line.startswith("# "):
            key, _, value = line[2:].partition(": ")
            settings[key] = value
        elif line.strip():
            lines.append(line)
    rows = list(csv.DictReader(lines, delimiter="\t"))
    missing = [mode for mode in modes if mode not in [row["mode"] for row in rows]]
    if missing:
        sys.exit(f"timing_summary: {path} has no row for {', '.join(missing)}")
    return settings, rows


def table(rows):
    """Lay out rows as a text table"""
    cells = [[label for label, _ in COLUMNS]]
    cells += [[row[key] for _, key in COLUMNS] for row in rows]
    widths = [max(len(line[index]) for line in cells) for index in range(len(COLUMNS))]
    text = []
    for number, line in enumerate(cells):
        text.append("  ".join(cell.ljust(width) if index < 2 else cell.rjust(width)
                              for index, (cell, width) in enumerate(zip(line, widths))).rstrip())
        if number == 0:
            text.append("  ".join("-" * width for width in widths))
    return text


def merge(folder, corners, modes):
    """Write summary.txt from the corners' slack files"""
    folder = pathlib.Path(folder)
    sections = []
    all_rows = []
    for corner in corners:
        settings, rows = read_corner(folder / corner / "slack.tsv", modes)
        sections.append((corner, settings))
        all_rows += rows
    lines = ["Flat timing of aurochs_fb with its four fb_gather instances", ""]
    for corner, settings in sections:
        lines.append(f"{corner} corner: parasitics {settings.get('parasitics', 'unknown')}, "
                     f"{settings.get('antenna diodes not timed', '?')} antenna diodes not timed")
        lines.append(f"  netlists {settings.get('top netlist', '?')}, {settings.get('partition netlist', '?')}")
        lines.append(f"  SPEF {settings.get('top parasitics', '?')}, {settings.get('partition parasitics', '?')}")
    lines += ["", "Slack in ns; failing counts endpoints with negative slack.", ""]
    lines += table(all_rows)
    lines += ["", "Worst paths", ""]
    for row in all_rows:
        lines.append(f"{row['mode']} {row['corner']} setup {row['setup_slack']}: "
                     f"{row['setup_start']} -> {row['setup_end']}")
        lines.append(f"{row['mode']} {row['corner']} hold {row['hold_slack']}: "
                     f"{row['hold_start']} -> {row['hold_end']}")
    output = folder / "summary.txt"
    output.write_text("\n".join(lines) + "\n")
    print(f"timing_summary: wrote {output}")
    print("\n".join(table(all_rows)))


def parse_summary(path):
    """Split a summary into inputs, rows and paths"""
    inputs, rows, paths = [], [], []
    for line in path.read_text().splitlines():
        if re.match(r"^(slow|fast|typ) corner: ", line) or (line.startswith("  ") and inputs):
            inputs.append(line.strip())
        elif re.match(r"^\S+\s+(slow|fast|typ)\s+-?[0-9]", line):
            rows.append(line.split())
        elif re.match(r"^\S+ \S+ (setup|hold) \S+: ", line):
            paths.append(line)
    if not rows:
        sys.exit(f"timing_summary: no table rows in {path}")
    return inputs, rows, paths


def clock_lines(path):
    """Take the clock tables of a clock report"""
    lines = path.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Clock ") and line.endswith("(ns)")]
    if not starts:
        sys.exit(f"timing_summary: no clock table in {path}")
    kept = []
    for line in lines[starts[0]:]:
        if line.startswith("SRAM clock pins"):
            break
        kept.append(line)
    while kept and not kept[-1].strip():
        kept.pop()
    return kept


def record(summary):
    """Print a run record body from a summary"""
    summary = pathlib.Path(summary)
    if not summary.is_file():
        sys.exit(f"timing_summary: missing {summary}")
    inputs, rows, paths = parse_summary(summary)
    out = []
    out += ["Inputs", "------", "", "::", ""]
    out += [f"    {line}" for line in inputs]
    out += ["", "Slack", "-----", ""]
    out.append("Slack is in ns. A failing count is the number of endpoints with negative slack.")
    out.append("")
    headers = [label for label, _ in COLUMNS]
    widths = [max(len(headers[index]), *(len(row[index]) for row in rows)) for index in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    out += [rule, " ".join(header.ljust(width) for header, width in zip(headers, widths)), rule]
    out += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    out += [rule, "", "Worst paths", "-----------", "", "::", ""]
    out += [f"    {line}" for line in paths]

    # Add the clock report of each corner, where there is one
    out += ["", "Clock arrival", "-------------", ""]
    unchecked = []
    for corner in sorted({row[1] for row in rows}, key=["slow", "typ", "fast"].index):
        report = summary.parent / f"clock_{corner}.txt"
        if report.is_file():
            out += [f"{corner.capitalize()} corner, from ``{report.name}``::", ""]
            out += [f"    {line}".rstrip() for line in clock_lines(report)]
            out.append("")
        else:
            unchecked.append(f"No clock report for the {corner} corner ({report.name} is missing).")
    failing = [row for row in rows if float(row[2]) < 0 or float(row[5]) < 0]
    if failing:
        out += ["Failing", "-------", ""]
        out.append("Negative slack remains in "
                   + ", ".join(f"{row[0]} at {row[1]}" for row in failing) + ".")
        out.append("")
    for line in inputs:
        found = re.match(r"^(\w+) corner: parasitics top (\w+), partition (\w+), (\d+) antenna", line)
        if not found:
            continue
        corner, top, partition, diodes = found.groups()
        for level, kind in (("top", top), ("partition", partition)):
            if kind == "estimate":
                unchecked.append(f"The {level}'s parasitics at the {corner} corner are placement "
                                 "estimates, not extracted from routed metal.")
        if int(diodes):
            unchecked.append(f"At the {corner} corner, the pin capacitance of {diodes} antenna diodes "
                             "is not timed, because the routed netlists leave them out.")
    out += ["Not checked", "-----------", ""]
    out += [f"* {line}" for line in unchecked] or ["Nothing was left out of this run."]
    print("\n".join(out))


BOUNDARY_CHECKS = ("setup", "hold")


def read_boundary(path, view, modes):
    """Read one view's slack through the partition pins"""
    if not path.is_file():
        sys.exit(f"timing_summary: missing {path}")
    settings = {}
    lines = []
    for line in path.read_text().splitlines():
        if line.startswith("# "):
            key, _, value = line[2:].partition(": ")
            settings[key] = value
        elif line.strip():
            lines.append(line)
    if settings.get("partition view") != view:
        sys.exit(f"timing_summary: {path} holds the {settings.get('partition view', 'unknown')} view, "
                 f"not the {view} view")
    rows = {}
    for number, row in enumerate(csv.DictReader(lines, delimiter="\t"), start=2):
        key = (row["mode"], row["instance"], row["pin"])
        for check in BOUNDARY_CHECKS:
            value = row.get(check)
            if value is None or not re.fullmatch(r"-|-?\d+\.\d+", value):
                sys.exit(f"timing_summary: {path} line {number}: unreadable {check} slack {value!r}")
        if key in rows:
            sys.exit(f"timing_summary: {path} has {' '.join(key)} twice")
        rows[key] = row
    missing = sorted({mode for mode in modes} - {key[0] for key in rows})
    if missing:
        sys.exit(f"timing_summary: {path} has no pins for {', '.join(missing)}")
    return settings, rows


def load_budgets(path):
    """Give the output load of each port pattern in the partition's budgets, in pF"""
    if not path.is_file():
        sys.exit(f"timing_summary: missing {path}")
    with path.open("rb") as handle:
        ports = tomllib.load(handle).get("timing", {}).get("port", [])
    budgets = []
    for entry in ports:
        if "load_ff" in entry:
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            budgets += [(name, entry["load_ff"] / 1000.0) for name in names]
    if not budgets:
        sys.exit(f"timing_summary: {path} sets no load_ff")
    return budgets


def boundary_loads(path, budgets, misses):
    """Sum up the top's load on each partition output bus, and hold every pin to its budget"""
    if not path.is_file():
        sys.exit(f"timing_summary: missing {path}")
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("# ")]
    buses = {}
    for number, row in enumerate(csv.DictReader(lines, delimiter="\t"), start=2):
        value = row.get("total_cap") or ""
        if not re.fullmatch(r"\d+\.\d+", value):
            sys.exit(f"timing_summary: {path} line {number}: unreadable load {value!r}")
        bus = re.sub(r"\[\d+\]$", "", row["pin"])
        buses.setdefault(bus, []).append((float(value), f"{row['instance']}/{row['pin']}"))
    if not buses:
        sys.exit(f"timing_summary: no loads in {path}")
    rows = []
    for bus, loads in sorted(buses.items()):
        # A named entry can only tighten the one for every port, so the largest load binds
        matching = [load for name, load in budgets if fnmatch.fnmatchcase(bus, name)]
        if not matching:
            sys.exit(f"timing_summary: no load budget matches {bus}")
        budget = max(matching)
        over = [(load, pin) for load, pin in loads if load > budget + 1e-9]
        for load, pin in sorted(over, reverse=True):
            misses.append((float("inf"), f"{path.parent.parent.name} load on {pin}: {load:.4f} pF, "
                                         f"over the partition's budget of {budget:.3f} pF"))
        largest = max(loads)
        rows.append([bus, str(len(loads)), f"{min(loads)[0]:.4f}", f"{sum(load for load, _ in loads) / len(loads):.4f}",
                     f"{largest[0]:.4f}", largest[1], f"{budget:.3f}", str(len(over))])
    return rows


def boundary(folder, corners, modes, limit, budgets_file):
    """Set the netlist view's slack through every partition pin against the model's"""
    folder = pathlib.Path(folder)
    budgets = load_budgets(pathlib.Path(budgets_file))
    summary = []
    misses = []
    load_tables = {}
    table_lines = []
    for corner in corners:
        _, flat = read_boundary(folder / corner / "boundary.tsv", "netlist", modes)
        model_settings, model = read_boundary(folder / corner / "model" / "boundary.tsv", "liberty", modes)
        for key in sorted(set(flat) ^ set(model)):
            side = "netlist" if key in flat else "model"
            misses.append((float("inf"), f"{corner} {' '.join(key)}: only in the {side} view"))
        for mode in modes:
            for check in BOUNDARY_CHECKS:
                keys = sorted(key for key in set(flat) & set(model) if key[0] == mode)
                counted = constrained = over = 0
                worst = None
                worst_flat = worst_model = None
                for key in keys:
                    counted += 1
                    flat_value, model_value = flat[key][check], model[key][check]
                    _, instance, pin = key
                    label = f"{corner} {mode} {check} {instance}/{pin}"
                    if flat_value == "-" and model_value == "-":
                        table_lines.append(f"{label:<52} {'-':>8} {'-':>8} {'-':>8}")
                        continue
                    if "-" in (flat_value, model_value):
                        side = "netlist" if flat_value == "-" else "model"
                        misses.append((float("inf"), f"{label}: unconstrained in the {side} view only "
                                      f"(netlist {flat_value}, model {model_value})"))
                        over += 1
                        table_lines.append(f"{label:<52} {flat_value:>8} {model_value:>8} {'?':>8}  MISS")
                        continue
                    constrained += 1
                    difference = float(model_value) - float(flat_value)
                    miss = abs(difference) > limit + 1e-9
                    table_lines.append(f"{label:<52} {flat_value:>8} {model_value:>8} {difference:>+8.3f}"
                                       + ("  MISS" if miss else ""))
                    if miss:
                        over += 1
                        path = flat[key]["setup_start"] + " -> " + flat[key]["setup_end"] if check == "setup" else ""
                        misses.append((abs(difference), f"{label}: netlist {flat_value}, model {model_value}, "
                                      f"difference {difference:+.3f}" + (f" ({path})" if path else "")))
                    if worst is None or abs(difference) > abs(worst[0]):
                        worst = (difference, f"{instance}/{pin}")
                    worst_flat = min(worst_flat, float(flat_value)) if worst_flat is not None else float(flat_value)
                    worst_model = min(worst_model, float(model_value)) if worst_model is not None else float(model_value)
                summary.append([corner, mode, check, str(counted), str(constrained),
                                "-" if worst_flat is None else f"{worst_flat:.3f}",
                                "-" if worst_model is None else f"{worst_model:.3f}",
                                "-" if worst is None else f"{worst[0]:+.3f}",
                                "-" if worst is None else worst[1], str(over)])
        print(f"timing_summary: {corner} model {model_settings.get('partition', '?')}")
    for corner in corners:
        load_tables[corner] = boundary_loads(folder / corner / "model" / "boundary_loads.tsv", budgets, misses)
    misses = [text for _, text in sorted(misses, key=lambda miss: -miss[0])]
    headers = ["corner", "mode", "check", "pins", "timed", "netlist", "model", "largest", "at", "misses"]
    widths = [max(len(line[index]) for line in [headers] + summary) for index in range(len(headers))]
    text = ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip()
            for line in [headers, ["-" * width for width in widths]] + summary]
    verdict = (f"{len(misses)} boundary misses: slacks that differ by more than {limit * 1000:.0f} ps or are timed "
               "in one view only, and loads over the partition's budget"
               if misses else f"Every boundary slack agrees within {limit * 1000:.0f} ps and every load is within budget")
    report = ["Boundary slack: the partition's netlist against its timing model", "",
              "Worst slack in ns through each partition pin, clock pins aside; netlist and model give the",
              "worst over the pins, largest is the model's slack less the netlist's where it differs most.", ""]
    report += text + ["", verdict, ""]
    for corner in corners:
        headers = ["output", "pins", "least", "mean", "largest", "at", "budget", "over"]
        loads = load_tables[corner]
        widths = [max(len(line[index]) for line in [headers] + loads) for index in range(len(headers))]
        report += [f"Load in pF that the top hangs on the partition outputs, {corner} corner", ""]
        report += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip()
                   for line in [headers, ["-" * width for width in widths]] + loads] + [""]
    if misses:
        report += ["Misses", ""] + misses + [""]
    report += ["Every pin", "", f"{'corner mode check pin':<52} {'netlist':>8} {'model':>8} {'diff':>8}"]
    report += table_lines
    output = folder / "boundary.txt"
    output.write_text("\n".join(report) + "\n")
    print("\n".join(text))
    shown = 40
    for line in misses[:shown]:
        print(f"miss: {line}")
    if len(misses) > shown:
        print(f"miss: {len(misses) - shown} more in {output}")
    print(f"timing_summary: wrote {output}")
    print(verdict)
    if misses:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    merge_parser = commands.add_parser("merge", help="write summary.txt from each corner's slack.tsv")
    merge_parser.add_argument("folder")
    merge_parser.add_argument("corners", nargs="+")
    merge_parser.add_argument("--modes", default="func bist shift capture", help="modes that every corner must have")
    record_parser = commands.add_parser("record", help="print a run record body from summary.txt")
    record_parser.add_argument("summary")
    boundary_parser = commands.add_parser("boundary", help="compare the slack through the partition pins "
                                          "of the netlist and model views, and fail on a difference over the limit")
    boundary_parser.add_argument("folder")
    boundary_parser.add_argument("corners", nargs="+")
    boundary_parser.add_argument("--modes", default="func bist shift capture", help="modes that every view must have")
    boundary_parser.add_argument("--limit", type=float, default=0.050, help="largest difference in ns")
    boundary_parser.add_argument("--budgets", required=True, help="the partition's port budgets, for the output loads")
    arguments = parser.parse_args()
    if arguments.command == "merge":
        merge(arguments.folder, arguments.corners, arguments.modes.split())
    elif arguments.command == "boundary":
        boundary(arguments.folder, arguments.corners, arguments.modes.split(), arguments.limit, arguments.budgets)
    else:
        record(arguments.summary)


if __name__ == "__main__":
    main()
