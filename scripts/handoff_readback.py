#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("slow", "typical", "fast")
TIMEOUT = 900


def sessions(folder, work, level, reference):
    """(view, tool, command, environment) of every read-back of one level."""
    lef = os.path.join(folder, f"{level}.lef")
    yield lef, "openroad", ["openroad", "-no_init", "-exit", "-threads", "1",
                            os.path.join(SCRIPTS, "handoff_lef.tcl")], {
        "HANDOFF_LEF": lef, "HANDOFF_REFERENCE": reference}
    gds = os.path.join(folder, f"{level}.gds")
    yield gds, "klayout", [os.environ.get("PYTHON_EXE", "python3"), os.path.join(SCRIPTS, "handoff_gds.py"),
                           gds, "--reference", reference], {}
    for corner in CORNERS:
        liberty = os.path.join(folder, f"{level}_{corner}.lib")
        yield liberty, "sta", ["sta", "-no_init", "-exit", os.path.join(SCRIPTS, "handoff_liberty.tcl")], {
            "HANDOFF_LIBERTY": liberty, "HANDOFF_REFERENCE": reference,
            "HANDOFF_WRAPPER": os.path.join(work, f"{level}_{corner}_wrapper.v")}


def read_back(view, command, environment, log):
    """PASS, or FAIL with its first reason. Only a session that exits 0 and
    ends on its own pass line passes."""
    if not os.path.isfile(view):
        return "FAIL", "view not found"
    try:
        result = subprocess.run(command, env=dict(os.environ, **environment), stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT)
        output = result.stdout
        status = result.returncode
    except FileNotFoundError as error:
        output, status = f"{error}\n", None
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") + f"timed out after {TIMEOUT} s\n"
        status = None
    with open(log, "w") as record:
        record.write(output)
    lines = [line for line in output.splitlines() if line.strip()]
    if status == 0 and lines and lines[-1].startswith("readback: PASS"):
        return "PASS", lines[-1].removeprefix("readback: PASS ")
    faults = [line.removeprefix("readback: ") for line in lines
              if line.startswith("readback: ") and line != "readback: FAIL"]
    reason = faults[0] if faults else (lines[-1] if lines else "no output")
    return "FAIL", f"{reason} (exit {status})"


def main():
    parser = argparse.ArgumentParser(description="reads every view of the hand-off back, each in a session of its own")
    parser.add_argument("--folder", required=True, help="the hand-off folder")
    parser.add_argument("--work", required=True, help="folder for logs, wrappers and the summary")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=REFERENCE",
                        help="a level and the pins and die of its routed database")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    rows = []
    for item in arguments.level:
        level, reference = item.split("=", 1)
        for view, tool, command, environment in sessions(arguments.folder, arguments.work, level, reference):
            log = os.path.join(arguments.work, os.path.basename(view) + ".log")
            verdict, detail = read_back(view, command, environment, log)
            rows.append((os.path.relpath(view, arguments.folder), tool, verdict, detail))
            print(f"readback: {verdict} {rows[-1][0]} ({tool}): {detail}")

    with open(os.path.join(arguments.work, "readback.txt"), "w") as summary:
        for row in rows:
            summary.write("\t".join(row) + "\n")
    failed = [row for row in rows if row[2] != "PASS"]
    if failed:
        print(f"readback: {len(failed)} of {len(rows)} views failed")
        sys.exit(1)
    print(f"readback: all {len(rows)} views read back")


if __name__ == "__main__":
    main()
