#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(values, what):
    found = {}
    for value in values:
        level, sep, path = value.partition("=")
        if not sep or not path:
            sys.exit(f"handoff_manifest: --{what} wants LEVEL=PATH, not {value}")
        found[level] = path
    return found


parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--run", action="append", default=[], help="LEVEL=FOLDER of the sign-off run")
parser.add_argument("--config", action="append", default=[], help="LEVEL=the run's configuration")
parser.add_argument("--database", action="append", default=[], help="LEVEL=DEF of the layout that the views come from")
parser.add_argument("--design", action="append", default=[], help="LEVEL=design name, which is the view folder")
args = parser.parse_args()

runs = pairs(args.run, "run")
configs = pairs(args.config, "config")
databases = pairs(args.database, "database")
designs = pairs(args.design, "design")
if not runs or set(runs) != set(configs) or set(runs) != set(databases) or set(runs) != set(designs):
    sys.exit("handoff_manifest: every level needs --run, --config, --database and --design")

# COMMIT
root = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True, check=True).stdout.strip()
commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                         check=True).stdout.split("\n")
changed = [line[3:] for line in changed if line.strip()]

# RUNS
levels = {}
for level, run in runs.items():
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        sys.exit(f"handoff_manifest: no record of the {level} run at {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)
    levels[level] = {
        "design": designs[level],
        "run": os.path.realpath(run),
        "report_sha256": sha256(report_path),
        "verdict": report.get("verdict"),
        "signoff_version": report.get("version"),
        "config": os.path.relpath(os.path.realpath(configs[level]), root),
        "database": os.path.realpath(databases[level]),
        "database_sha256": sha256(databases[level]),
    }

# VIEWS
views = []
for top, folders, files in sorted(os.walk(args.folder)):
    folders.sort()
    for name in sorted(files):
        path = os.path.join(top, name)
        relative = os.path.relpath(path, args.folder)
        if relative == "manifest.json":
            continue
        views.append({"file": relative, "sha256": sha256(path), "bytes": os.path.getsize(path)})

manifest = {"commit": commit, "modified": changed, "levels": levels, "views": views}
with open(os.path.join(args.folder, "manifest.json"), "w") as handle:
    json.dump(manifest, handle, indent=1)
    handle.write("\n")
print(f"handoff_manifest: {len(views)} views, commit {commit[:12]}{' with changes' if changed else ''}")
for level, entry in levels.items():
    print(f"handoff_manifest: {level} run {entry['run']}, verdict {entry['verdict']}")
