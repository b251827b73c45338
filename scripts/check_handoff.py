#!/usr/bin/env python3
import hashlib
import json
import os
import sys
import tomllib

# Parasitics by the sign-off command's corner names
CORNERS = ("SS", "FF", "TT")
LEVELS = ("top", "chan")

failures = []
hashes = {}


def sha256(path):
    real = os.path.realpath(path)
    if real not in hashes:
        digest = hashlib.sha256()
        with open(real, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        hashes[real] = digest.hexdigest()
    return hashes[real]


def fail(text):
    failures.append(text)
    print(f"FAIL handoff: {text}")


def compare(what, path, expected, judged):
    if not os.path.isfile(path):
        fail(f"{what}: no file {path}")
        return
    if expected is None:
        fail(f"{what}: {judged} is missing, so {path} cannot be compared")
        return
    found = sha256(path)
    if found != expected:
        fail(f"{what}: {path} has sha256 {found[:16]}, {judged} has {expected[:16]}")
    else:
        print(f"PASS handoff: {what} equals {judged} ({found[:16]})")


def file_hash(path):
    return sha256(path) if os.path.isfile(path) else None


# The configuration's paths, with its [vars] put in, as the run's record names them
def configured(config):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    names = settings.get("vars", {})

    def expand(path):
        for name in sorted(names, key=len, reverse=True):
            path = path.replace(f"${name}", names[name])
        return path

    files = {key: expand(value) for key, value in settings.get("files", {}).items()}
    macros = {}
    for macro in settings.get("macro", []):
        views = {}
        for kind in ("lef", "gds"):
            if kind in macro:
                views[kind] = expand(macro[kind])
        for corner, path in macro.get("lib", {}).items():
            views[f"lib_{corner}"] = expand(path)
        if views:
            macros[macro["name"]] = views
    return files, macros


if len(sys.argv) != 2:
    sys.exit("usage: check_handoff.py HANDOFF_FOLDER")
folder = sys.argv[1]

# MANIFEST
manifest_path = os.path.join(folder, "manifest.json")
try:
    with open(manifest_path) as handle:
        manifest = json.load(handle)
except (OSError, ValueError) as error:
    print(f"FAIL handoff: no readable manifest at {manifest_path} ({error})")
    sys.exit(1)
print(f"handoff: {folder}, commit {manifest.get('commit')}")

listed = {view["file"]: view["sha256"] for view in manifest.get("views", [])}
for name, expected in listed.items():
    compare(f"view {name}", os.path.join(folder, name), expected, "the manifest")
for top, _, files in os.walk(folder):
    for name in files:
        relative = os.path.relpath(os.path.join(top, name), folder)
        if relative != "manifest.json" and relative not in listed:
            fail(f"view {relative} is not in the manifest")

# EACH LEVEL AGAINST ITS RUN
levels = manifest.get("levels", {})
designs = {level: entry.get("design") for level, entry in levels.items()}
for level in LEVELS:
    if level not in levels:
        fail(f"{level}: the manifest names no run")
        continue
    entry = levels[level]
    design = entry["design"]
    run = entry["run"]
    print(f"handoff: {level} run {run}, verdict {entry.get('verdict')}")

    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{level}: the run has no record at {report_path}")
        continue
    if sha256(report_path) != entry.get("report_sha256"):
        fail(f"{level}: {report_path} has changed since the hand-off was built")
    with open(report_path) as handle:
        inputs = json.load(handle).get("inputs", {})
    files, macros = configured(entry["config"])
    record = f"the {level} run's record of"

    # GDS and layout
    compare(f"{level} GDS", os.path.join(folder, design, f"{design}.gds"), inputs.get(files.get("gds")),
            f"{record} {files.get('gds')}")
    compare(f"{level} layout", entry["database"], inputs.get(files.get("def")), f"{record} {files.get('def')}")

    # Netlist and parasitics that the run wrote from that layout
    compare(f"{level} netlist", os.path.join(folder, design, f"{design}.v"),
            file_hash(os.path.join(run, "layout", "final.v")), f"the {level} run's layout/final.v")
    for name in CORNERS:
        compare(f"{level} {name} SPEF", os.path.join(folder, design, f"{design}_{name}.spef"),
                file_hash(os.path.join(run, "parasitics", f"{name}.spef")), f"the {level} run's parasitics/{name}.spef")

    # Views of the lower level that this run read
    for macro, views in macros.items():
        if macro not in designs.values():
            continue
        for kind, path in views.items():
            if kind.startswith("lib_"):
                name, label = f"{macro}_{kind[4:]}.lib", f"{kind[4:]} Liberty"
            else:
                name, label = f"{macro}.{kind}", kind.upper()
            compare(f"{level} {macro} {label}", os.path.join(folder, macro, name), inputs.get(path), f"{record} {path}")

if failures:
    print(f"FAIL handoff: {len(failures)} of the checks above")
    sys.exit(1)
print("PASS handoff: every view equals what the sign-off runs judged")
