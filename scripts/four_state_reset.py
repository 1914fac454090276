#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

from scan_flush import CheckError, write_cell_models

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(REPOSITORY, "tb", "scan", "four_state_reset_tb.sv")
FAULTS = os.path.join(REPOSITORY, "tests", "cases", "four_state_faults.txt")
MACRO_MODELS = os.path.join(REPOSITORY, "tb", "macros")
FAULT_PACKAGE = os.path.join(REPOSITORY, "tb", "rtu_fault_pkg.sv")

OUTPUT_LINE = {
    "check": re.compile(r"CHECK (port|status|lane) (\w+) (\d+) from edge (\d+)$"),
    "unknown": re.compile(r"UNKNOWN edge (\d+) (port|status|lane) (\w+) (\S+)$"),
    "finished": re.compile(r"FINISHED edges (\d+) samples (\d+) unknown (\d+)$"),
    "finish": re.compile(r"\S+: \$finish called at \d+ \(\d+[a-z]*s\)$"),
}


def read_fault(name):
    if not os.path.exists(FAULTS):
        raise CheckError(f"{FAULTS} not found")
    with open(FAULTS) as cases:
        for number, line in enumerate(cases, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.rstrip("\n").split("|")]
            if len(fields) != 5:
                raise CheckError(f"{FAULTS}:{number}: cannot read {line.rstrip()!r}")
            if fields[0] == name:
                return {"name": fields[0], "file": fields[1], "find": fields[2], "replace": fields[3],
                        "signal": fields[4]}
    raise CheckError(f"no fault {name} in {FAULTS}")


def apply_fault(fault, files, work):
    copies = os.path.join(work, "rtl")
    os.makedirs(copies, exist_ok=True)
    target = os.path.join(REPOSITORY, fault["file"])
    if target not in files:
        raise CheckError(f"fault {fault['name']}: {fault['file']} is not a design file")
    with open(target) as source:
        lines = source.read().split("\n")
    hits = [index for index, line in enumerate(lines) if line.strip() == fault["find"]]
    if len(hits) != 1:
        raise CheckError(f"fault {fault['name']}: {len(hits)} lines of {fault['file']} read {fault['find']!r}")
    indent = lines[hits[0]][:len(lines[hits[0]]) - len(lines[hits[0]].lstrip())]
    lines[hits[0]] = indent + fault["replace"] if fault["replace"] else ""
    copy = os.path.join(copies, os.path.basename(target))
    with open(copy, "w") as broken:
        broken.write("\n".join(lines))
    print(f"four-state reset: fault {fault['name']}, {fault['file']} line {hits[0] + 1} "
          f"{fault['find']!r} -> {fault['replace']!r} in a copy in {copies}")
    return [copy if path == target else path for path in files]


def handshake_outputs(top_file):
    with open(top_file) as source:
        text = source.read()
    header = text[:text.index(");")]
    outputs = re.findall(r"output\s+logic\s+(?:\[[^\]]*\]\s*)?(\w+)", header)
    if not outputs:
        raise CheckError(f"{top_file}: no outputs found")
    return [name for name in outputs if name.endswith("_valid") or name.endswith("_ready")]


def main():
    parser = argparse.ArgumentParser(description="Four-state Icarus run of the RTL through a minimum reset.")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "scan", "four_state"))
    parser.add_argument("--edges", type=int, default=300)
    parser.add_argument("--reset-edges", type=int, default=1, help="edges with rst_n low, 1 being the minimum")
    parser.add_argument("--fault", help=f"name of a case in {os.path.relpath(FAULTS, REPOSITORY)}, applied to a copy")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    started = time.time()
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    with open(os.path.join(REPOSITORY, "design.json")) as description:
        design = json.load(description)
    files = [os.path.join(REPOSITORY, path) for path in design["files"]]
    for path in files + [BENCH, FAULT_PACKAGE]:
        if not os.path.exists(path):
            raise CheckError(f"{path} not found")
    top_file = next((path for path in files if os.path.basename(path) == design["top"] + ".sv"), None)
    if top_file is None:
        raise CheckError(f"no file for the top {design['top']} in design.json")

    os.makedirs(args.work, exist_ok=True)
    if args.fault:
        files = apply_fault(read_fault(args.fault), files, args.work)

    # library cells that the wrappers instantiate, and no initialiser that would hide an unknown
    cells = set()
    for path in files:
        with open(path) as source:
            text = source.read()
        cells.update(re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s+\w+\s*\(", text, re.MULTILINE))
        for found in re.finditer(r"^[ \t]*(?:logic|reg|bit)\b[^;()]*[^=!<>]=[^=][^;]*;", text, re.MULTILINE):
            line = text.count("\n", 0, found.start()) + 1
            raise CheckError(f"{os.path.relpath(path, REPOSITORY)}:{line}: declaration with an initialiser")
    models = os.path.join(args.work, "cells.v")
    write_cell_models(cells, models)

    image = os.path.join(args.work, "four_state_reset.vvp")
    macros = sorted(glob.glob(os.path.join(MACRO_MODELS, "*.sv")))
    command = ["iverilog", "-g2012", "-o", image, "-s", "four_state_reset_tb",
               f"-Pfour_state_reset_tb.EDGES={args.edges}",
               f"-Pfour_state_reset_tb.RESET_EDGES={args.reset_edges}", models, FAULT_PACKAGE] + macros + files + [BENCH]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.work, "compile.log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout)
    # Icarus says "sorry" where it leaves a construct out, which would make the run meaningless
    if result.returncode != 0 or re.search(r"\bsorry\b|error", result.stdout, re.IGNORECASE):
        raise CheckError(f"iverilog failed, see {args.work}/compile.log:\n{result.stdout[-2000:]}")

    try:
        result = subprocess.run(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran past {args.timeout} s")
    with open(os.path.join(args.work, "simulation.log"), "w") as log:
        log.write(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"vvp exited with {result.returncode}, see {args.work}/simulation.log")

    checked = {}
    unknown = []
    finished = None
    for number, line in enumerate(result.stdout.splitlines(), 1):
        kind = next((kind for kind, pattern in OUTPUT_LINE.items() if pattern.match(line)), None)
        if kind is None:
            raise CheckError(f"simulation.log:{number}: cannot read {line!r}")
        found = OUTPUT_LINE[kind].match(line)
        if kind == "check":
            checked[(found.group(1), found.group(2))] = int(found.group(4))
        elif kind == "unknown":
            unknown.append((int(found.group(1)), found.group(2), found.group(3), found.group(4)))
        elif kind == "finished":
            finished = [int(value) for value in found.groups()]
    if finished is None or finished[0] != args.edges:
        raise CheckError(f"simulation did not finish, see {args.work}/simulation.log")

    failed = 0
    for name in handshake_outputs(top_file):
        if ("port", name) not in checked:
            failed += 1
            print(f"FAIL {name} is a handshake output of {design['top']} that the bench does not check")
    first_unknown = {}
    for edge, group, name, value in unknown:
        first_unknown.setdefault((group, name), (edge, value, 0))
        start, first_value, count = first_unknown[(group, name)]
        first_unknown[(group, name)] = (start, first_value, count + 1)
    for (group, name), (edge, value, count) in sorted(first_unknown.items(), key=lambda item: item[1][0]):
        failed += 1
        print(f"FAIL {group} {name} unknown after edge {edge} ({value.lstrip('0') or '0'}), {count} of "
              f"{args.edges - checked[(group, name)]} samples")

    groups = {}
    for group, _ in checked:
        groups[group] = groups.get(group, 0) + 1
    print(f"four-state reset {design['top']}: rst_n low for {args.reset_edges} edge{'s' if args.reset_edges != 1 else ''}, {args.edges} edges, "
          f"{len(checked)} signals checked ({', '.join(f'{count} {group}' for group, count in groups.items())}), "
          f"{finished[1]} samples, {finished[2]} unknown, {time.time() - started:.0f} s")
    print("FOUR STATE RESET " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"four-state reset: {error}")
        print("FOUR STATE RESET FAIL")
        sys.exit(1)
