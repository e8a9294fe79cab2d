#!/usr/bin/env python3
"""Hand-off views and their manifest"""

import datetime
import hashlib
import shutil
import subprocess
import sys
from pathlib import Path


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


handoff = Path(sys.argv[1])
manifest = Path(sys.argv[2])
rows = [entry.split(",") for entry in sys.argv[3:]]

# Read the checkout
head = git("rev-parse", "--short=12", "HEAD")
head_time = int(git("show", "-s", "--format=%ct", "HEAD"))
changed = git("status", "--porcelain", "--untracked-files=no").splitlines()
tree = f"dirty, {len(changed)} tracked files differ from {head}" if changed else "clean"

# Copy each view, keeping its build time
missing = [path for _, source, _, _, log in rows for path in (source, log) if path != "-" and not Path(path).is_file()]
if missing:
    sys.exit(f"missing views: {' '.join(missing)}")
lines = []
for name, source, target, stage, log in rows:
    destination = handoff / name
    destination.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy2(source, destination)
    built = int(Path(source).stat().st_mtime)

    # Name the checkout that built the view
    # A view that make found current may be older than this commit, and is
    # then given the last commit before it was written. A committed file is
    # dirty when it differs from that commit.
    if target == "committed":
        commit = head
        state = "dirty" if git("status", "--porcelain", "--", source) else "clean"
        run = f"committed {source}"
    else:
        commit = head if built >= head_time else git("rev-list", "-1", "--abbrev-commit", "--abbrev=12",
                                                      f"--before=@{built}", "HEAD") or "none"
        state = ("dirty" if changed else "clean") if commit == head else "unknown"
        run = f"make {target}, {stage}"
    lines.append("\t".join([name, sha256(destination), str(destination.stat().st_size), utc(built),
                            commit, state, run, log, source]))
    print(f"{name:34} {commit} {state:8} {run}")

# Write the manifest
with open(manifest, "w") as output:
    output.write(f"# checkout {head} ({tree}), collected {utc(datetime.datetime.now().timestamp())} UTC\n")
    output.write("# commit and tree name the checkout that wrote each view; built is the view's own time (UTC)\n")
    output.write("\t".join(["file", "sha256", "bytes", "built", "commit", "tree", "run", "log", "source"]) + "\n")
    output.write("\n".join(lines) + "\n")
print(f"Wrote {manifest} ({len(lines)} views)")
