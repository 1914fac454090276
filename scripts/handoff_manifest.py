#!/usr/bin/env python3

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COLUMNS = ("path", "level", "corner", "mode", "kind", "bytes", "sha256", "commit", "run", "note")
CORNERS = "slow typical fast"
MODES = "func bist shift"
LEVEL = r"(?P<level>rtu_lane|rtu)"
CORNER = r"(?P<corner>slow|typical|fast)"

# path pattern, then corner, mode, kind, run and note; {flow} and {views}
# stand for the level's keys
FILES = [
    (rf"{LEVEL}\.gds", "-", "-", "gds", "{level} flow final stage {flow}", ""),
    (rf"{LEVEL}\.v", "-", "-", "netlist", "{level} flow final stage {flow}", ""),
    (rf"{LEVEL}\.spef", CORNERS, "-", "spef", "{level} flow final stage {flow}",
     "one extraction serves every corner since the kit has one rules file"),
    (rf"{LEVEL}\.lef", "-", "-", "lef", "block_views.tcl on {level} views key {views}", ""),
    (rf"{LEVEL}_{CORNER}\.lib", "{corner}", "func", "liberty",
     "block_views.tcl on {level} views key {views} then handoff_copy_liberty.py",
     "die area and pg_pin supplies"),
    (rf"constraints/{LEVEL}_(?P<mode>func|bist|shift)\.sdc", "-", "{mode}", "sdc", "constraints/ at the commit", ""),
    (rf"constraints/{LEVEL}_common\.sdc", "-", MODES, "sdc", "constraints/ at the commit",
     "sourced by the file of each mode"),
    (r"(budgets|bist_map)\.csv", "-", "-", "table", "handoff_tables.py", "copy of work/tables/"),
    (r"work/(?P<level>rtu)_inputs\.sha256", "-", "-", "key", "block_views.tcl on rtu views key {views}",
     "inputs of the top's views"),
    (r"work/(?P<level>rtu)\.lef", "-", "-", "lef", "block_views.tcl on rtu views key {views}", "as written"),
    (rf"work/(?P<level>rtu)_{CORNER}\.lib", "{corner}", "func", "liberty", "block_views.tcl on rtu views key {views}",
     "as written before the copy"),
    (rf"work/(?P<level>rtu)_{CORNER}\.log", "{corner}", "func", "log", "block_views.tcl on rtu views key {views}", ""),
    (rf"work/{LEVEL}\.reference", "-", "-", "reference", "handoff_reference.tcl",
     "pins and die of the routed database"),
    (rf"work/{LEVEL}_reference\.log", "-", "-", "log", "handoff_reference.tcl", ""),
    (rf"work/readback/{LEVEL}(_{CORNER})?[._].*\.(log|v)", "-", "-", "readback", "handoff_readback.py", ""),
    (r"work/readback/readback\.txt", "-", "-", "readback", "handoff_readback.py", "result of every view"),
    (r"work/tables/.+", "-", "-", "tables", "handoff_tables.py", ""),
]


def describe(path, flow, views):
    for pattern, corner, mode, kind, run, note in FILES:
        found = re.fullmatch(pattern, path)
        if found:
            fields = {"level": "-", "corner": "-", "mode": "-"}
            fields.update({name: value for name, value in found.groupdict().items() if value})
            level = fields["level"] if fields["level"] != "-" else "rtu_lane rtu"
            fields.update(flow=flow.get(fields["level"], ""), views=views.get(fields["level"], ""))
            return (level, corner.format(**fields), mode.format(**fields), kind, run.format(**fields), note)
    return None


def digest(path):
    content = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            content.update(block)
    return content.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="lists every file of the hand-off folder")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--flow", action="append", required=True, metavar="LEVEL=RESULTS",
                        help="the level's flow results, whose final stage key names the run")
    parser.add_argument("--views", action="append", required=True, metavar="LEVEL=KEYFILE",
                        help="the key file of the level's views")
    arguments = parser.parse_args()

    flow = {}
    for item in arguments.flow:
        level, results = item.split("=", 1)
        with open(os.path.join(results, "stage_keys.json")) as keys:
            flow[level] = json.load(keys)["final"][:12]
    views = {}
    for item in arguments.views:
        level, key_file = item.split("=", 1)
        views[level] = digest(key_file)[:12]
    if set(flow) != {"rtu_lane", "rtu"} or set(views) != {"rtu_lane", "rtu"}:
        sys.exit("manifest: the flow results and the views keys of rtu_lane and rtu are needed")

    # the commit of the scripts that made the folder, marked dirty with
    # changes that are not committed
    commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"], cwd=REPOSITORY,
                            check=True, capture_output=True, text=True).stdout.strip()
    if not commit:
        sys.exit("manifest: git gives no commit")

    manifest = os.path.join(arguments.folder, "manifest.csv")
    rows = []
    unknown = []
    for root, folders, files in os.walk(arguments.folder):
        folders.sort()
        for name in sorted(files):
            full = os.path.join(root, name)
            path = os.path.relpath(full, arguments.folder)
            if full == manifest:
                continue
            description = describe(path, flow, views)
            if description is None:
                unknown.append(path)
                continue
            level, corner, mode, kind, run, note = description
            rows.append((path, level, corner, mode, kind, os.path.getsize(full), digest(full), commit, run, note))
    if unknown:
        sys.exit(f"manifest: files that the hand-off does not make: {', '.join(unknown)}")

    with open(manifest, "w", newline="") as listing:
        csv.writer(listing).writerows([COLUMNS] + rows)
    print(f"manifest: {len(rows)} files in {manifest}, commit {commit}")


if __name__ == "__main__":
    main()
