#!/usr/bin/env python3
"""Hand-off manifest and slack against sign-off"""

import csv
import hashlib
import json
import re
import sys
from pathlib import Path

SIDES = {"setup": ("setup", "output_setup", "recovery", "gating_setup"),
         "hold": ("hold", "output_hold", "removal", "gating_hold")}


def read_tsv(path):
    with open(path) as stream:
        return list(csv.DictReader((line for line in stream if not line.startswith("#")), delimiter="\t"))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_manifest(handoff):
    rows = read_tsv(handoff / "manifest.tsv")
    faults = []
    for row in rows:
        path = handoff / row["file"]
        if not path.is_file():
            faults.append(f"{row['file']} is missing")
        elif sha256(path) != row["sha256"]:
            faults.append(f"{row['file']} differs from its manifest row")
    listed = {row["file"] for row in rows}
    extra = [str(path.relative_to(handoff)) for path in handoff.rglob("*")
             if path.is_file() and path.name != "manifest.tsv" and str(path.relative_to(handoff)) not in listed]
    faults += [f"{name} is not in the manifest" for name in sorted(extra)]
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(rows)} views in the manifest, {len(faults)} faults")
    return 1 if faults else 0


def signoff_figures(report):
    """{(side, mode, corner): [worst slack, total negative slack, failing endpoints]} from a sign-off report."""
    found = {}
    for name, value in report.get("figures", {}).items():
        match = re.fullmatch(r"(setup|hold)_slack_([a-z]+)_([a-z]+)_\w+_ns", name)
        if match:
            found[match.groups()] = [value, 0.0, 0]
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        parts = item["name"].split("/")
        total = re.search(r"(\d+) of \d+ endpoints miss, by (\S+) ns in all", item.get("text", ""))
        side = next((side for side, kinds in SIDES.items() if parts[0] in kinds), None)
        key = (side, parts[1], parts[2].split("_")[0]) if side and len(parts) == 3 else None
        if total and key in found:
            found[key][1] -= float(total.group(2))
            found[key][2] += int(total.group(1))
    return found


def compare(report_file, manifest_file, limit, slack_files):
    if not Path(report_file).is_file():
        print(f"FAIL no sign-off report {report_file}: run signoff run signoff/aurochs_fb.toml --only slack"
              f" with --out {Path(report_file).parent}, or give its folder as HANDOFF_SIGNOFF")
        return 1
    report = json.loads(Path(report_file).read_text())
    figures = signoff_figures(report)
    faults = []

    # Hold sign-off's inputs to the views
    # Sign-off names each file it read by its path in the project, which the
    # manifest gives as each view's source.
    inputs = report.get("inputs", {})
    matched = 0
    for row in read_tsv(manifest_file):
        if row["source"] in inputs:
            matched += 1
            if inputs[row["source"]] != row["sha256"]:
                faults.append(f"sign-off read another {row['source']} than {row['file']}")
    if not matched:
        faults.append(f"{report_file} names none of the hand-off views among its inputs")
    print(f"Sign-off run: {report.get('name')}, verdict {report.get('verdict')}, {matched} of its inputs are hand-off views")

    # Compare each mode and corner
    print(f"{'mode':8} {'corner':6} {'side':6} {'hand-off WNS':>12} {'sign-off':>9} {'diff':>7}"
          f" {'hand-off TNS':>13} {'sign-off':>9}")
    for slack_file in slack_files:
        for row in read_tsv(slack_file):
            for side in SIDES:
                wns, tns = float(row[f"{side}_wns"]), float(row[f"{side}_tns"])
                key = (side, row["mode"], row["corner"])
                if key not in figures:
                    faults.append(f"no sign-off figure for {side} in {row['mode']} at {row['corner']}")
                    continue
                signoff_wns, signoff_tns, endpoints = figures[key]
                print(f"{row['mode']:8} {row['corner']:6} {side:6} {wns:12.3f} {signoff_wns:9.3f} {wns - signoff_wns:+7.3f}"
                      f" {tns:13.3f} {signoff_tns:9.3f}")
                if abs(wns - signoff_wns) > limit + 1e-6:
                    faults.append(f"{side} WNS {wns:.3f} ns in {row['mode']} at {row['corner']} differs from sign-off's"
                                  f" {signoff_wns:.3f} ns by more than {limit * 1000:.0f} ps")
                # Each failing endpoint may move by the limit
                if abs(tns - signoff_tns) > limit * max(1, endpoints) + 1e-6:
                    faults.append(f"{side} TNS {tns:.3f} ns in {row['mode']} at {row['corner']} differs from sign-off's"
                                  f" {signoff_tns:.3f} ns")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS every hand-off figure lies within {limit * 1000:.0f} ps of sign-off")
    return 0


def control(manifest_file, slack_files):
    """Print a report in sign-off's form that gives the hand-off figures
    themselves, and names the views as its inputs."""
    figures, items = {}, []
    for slack_file in slack_files:
        for row in read_tsv(slack_file):
            for side in SIDES:
                label = f"{row['mode']}_{row['corner']}_handoff"
                figures[f"{side}_slack_{label}_ns"] = float(row[f"{side}_wns"])
                if float(row[f"{side}_tns"]) < 0:
                    items.append({"name": f"{side}/{row['mode']}/{row['corner']}_handoff",
                                  "text": f"1 of 1 endpoints miss, by {-float(row[f'{side}_tns'])} ns in all"})
    inputs = {row["source"]: row["sha256"] for row in read_tsv(manifest_file)}
    print(json.dumps({"name": "control", "verdict": "none", "figures": figures,
                      "checks": {"slack": {"items": items}}, "inputs": inputs}, indent=1))
    return 0


def fault(report_file, slack_file, side, offset=None):
    """Print a sign-off report whose figure for the first row of a slack file
    lies the offset from the hand-off figure, or is taken out."""
    report = json.loads(Path(report_file).read_text())
    row = read_tsv(slack_file)[0]
    pattern = rf"{side}_slack_{row['mode']}_{row['corner']}_\w+_ns"
    names = [name for name in report["figures"] if re.fullmatch(pattern, name)]
    if len(names) != 1:
        sys.exit(f"{report_file} has {len(names)} figures for {side} in {row['mode']} at {row['corner']}")
    if offset is None:
        del report["figures"][names[0]]
    else:
        report["figures"][names[0]] = float(row[f"{side}_wns"]) + offset
    print(json.dumps(report, indent=1))
    return 0


if __name__ == "__main__":
    command, *words = sys.argv[1:]
    if command == "manifest":
        sys.exit(check_manifest(Path(words[0])))
    elif command == "compare":
        sys.exit(compare(words[0], words[1], float(words[2]), words[3:]))
    elif command == "control":
        sys.exit(control(words[0], words[1:]))
    elif command == "fault":
        offset = sum(float(word) for word in words[3:]) if len(words) > 3 else None
        sys.exit(fault(*words[:3], offset))
    sys.exit(f"unknown command {command}")
