#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

import yaml

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "final"]

OUTPUTS = {
    "synth": ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v",
              "1_2_yosys.sdc", "1_synth.odb", "1_synth.sdc"],
    "floorplan": ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb",
                  "2_2_floorplan_macro.tcl", "2_3_floorplan_tapcell.odb",
                  "2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"],
    "place": ["3_1_place_gp_skip_io.odb", "scan_chains.txt", "3_2_place_iop.odb",
              "3_2_place_iop.tcl", "3_3_place_gp.odb", "3_4_place_resized.odb",
              "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"],
    "cts": ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
    "grt": ["5_1_grt.odb", "5_1_grt.sdc"],
    "route": ["5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"],
    # The final report's log is a make target, and the netlist, DEF and
    # GDS count from it. Touched out of this order, make reruns the report
    # and the GDS merge, and the new GDS then changes the top's keys.
    "final": ["6_1_fill.odb", "6_1_fill.sdc", "6_final.sdc", "log:6_report.log", "6_final.odb",
              "6_final.def", "6_final.spef", "6_final.v", "6_1_merged.gds", "6_final.gds"],
}

# lists of files that the flow has already made, not inputs
VOLATILE = re.compile(r"^RESULTS_(ODB|DEF|GDS|OAS|V)$")


def read_variables(flow, objects_dir):
    subprocess.run(flow + ["vars"], check=True, stdout=subprocess.DEVNULL)
    variables = {}
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    with open(os.path.join(objects_dir, "vars.sh")) as listing:
        for line in listing:
            found = re.match(r'export (\w+)="(.*)"$', line.rstrip("\n"))
            if found and not VOLATILE.match(found.group(1)):
                variables[found.group(1)] = found.group(2).replace("${FLOW_HOME}", flow_home)
    return variables


def first_stage(variables, flow_home):
    with open(os.path.join(flow_home, "scripts", "variables.yaml")) as table:
        known = yaml.safe_load(table)
    # The make environment also carries the shell's own variables, which
    # change from call to call. Only the flow's variables and those that the
    # design configuration sets are keyed.
    with open(variables["DESIGN_CONFIG"]) as config:
        own = set(re.findall(r"^export\s+(\w+)", config.read(), re.MULTILINE))
    stage_of = {}
    for name in variables:
        if name not in known and name not in own:
            continue
        listed = (known.get(name) or {}).get("stages") or []
        listed = [stage for stage in listed if stage in STAGES]
        # unknown variables and those of all stages count from synthesis
        stage_of[name] = min(listed, key=STAGES.index) if listed else "synth"
    return stage_of


def file_digest(path, cache):
    if path not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as content:
            for block in iter(lambda: content.read(1 << 20), b""):
                digest.update(block)
        cache[path] = digest.hexdigest()
    return cache[path]


def stage_keys(variables, stage_of, extra, threads):
    # files that the flow writes itself are outputs, not inputs
    work = os.path.realpath(variables["WORK_HOME"]) + os.sep
    cache = {}
    keys = {}
    previous = hashlib.sha256(f"NUM_CORES={threads}".encode()).hexdigest()
    for stage in STAGES:
        digest = hashlib.sha256(previous.encode())
        for name in sorted(stage_of):
            if stage_of[name] != stage:
                continue
            value = variables[name]
            digest.update(f"{name}={value}\n".encode())
            for word in value.split():
                if os.path.isfile(word) and not os.path.realpath(word).startswith(work):
                    digest.update(f"{word}:{file_digest(word, cache)}\n".encode())
        for path in sorted(extra.get(stage, [])):
            digest.update(f"{path}:{file_digest(path, cache)}\n".encode())
        keys[stage] = digest.hexdigest()
        previous = keys[stage]
    return keys


def main():
    parser = argparse.ArgumentParser(description="runs a flow target, redoing only stages whose inputs changed")
    parser.add_argument("--flow", required=True, help="the make command of the flow, quoted")
    parser.add_argument("--extra", action="append", default=[],
                        help="STAGE:FILE, a file that a stage reads without a variable naming it")
    parser.add_argument("stage", choices=STAGES, help="the stage that the target belongs to")
    parser.add_argument("target", help="the flow's make target")
    arguments = parser.parse_args()

    # make -n runs every line that names $(MAKE), this one too, so a dry run
    # only prints what would be done and touches no output
    flags = os.environ.get("MAKEFLAGS", "").split()
    if flags and not flags[0].startswith("-") and "n" in flags[0]:
        print(f"stages: dry run, {arguments.stage} {arguments.target}")
        return

    flow = shlex.split(arguments.flow)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    probe = subprocess.run(flow + ["print-RESULTS_DIR", "print-OBJECTS_DIR", "print-LOG_DIR", "print-NUM_CORES"],
                           check=True, capture_output=True, text=True).stdout
    results_dir = re.search(r"RESULTS_DIR: (\S+)", probe).group(1)
    log_dir = re.search(r"LOG_DIR: (\S+)", probe).group(1)
    objects_dir = re.search(r"OBJECTS_DIR: (\S+)", probe).group(1)
    threads = re.search(r"NUM_CORES: (\S+)", probe).group(1)
    variables = read_variables(flow, objects_dir)

    extra = {}
    for item in arguments.extra:
        stage, path = item.split(":", 1)
        extra.setdefault(stage, []).append(path)
    keys = stage_keys(variables, first_stage(variables, flow_home), extra, threads)

    record_file = os.path.join(results_dir, "stage_keys.json")
    recorded = {}
    if os.path.exists(record_file):
        with open(record_file) as record:
            recorded = json.load(record)

    # A stage's key hashes the key before it, the variables that the flow
    # reads first in that stage and the content of the files they name. The
    # outputs of stages whose keys match are touched in flow order, so that
    # make takes them as up to date whatever the dates of their inputs. From
    # the first stage whose key differs on, outputs are deleted.
    stale = False
    now = time.time()
    order = 0
    for stage in STAGES:
        if not stale and recorded.get(stage) != keys[stage]:
            stale = True
            print(f"stages: {stage} and later are redone")
        for name in OUTPUTS[stage]:
            folder = log_dir if name.startswith("log:") else results_dir
            path = os.path.join(folder, name.removeprefix("log:"))
            if not os.path.exists(path):
                continue
            if stale:
                os.remove(path)
            else:
                order += 1
                os.utime(path, (now + order * 0.001, now + order * 0.001))
        if stale:
            recorded.pop(stage, None)

    os.makedirs(results_dir, exist_ok=True)
    with open(record_file, "w") as record:
        json.dump(recorded, record, indent=1)

    # The flow's GDS merge depends on a phony check, so make merges the GDS
    # again whenever the final target runs, and the new file's dates change
    # the keys of a level that reads it. A stage that is up to date, with
    # every output in place, is therefore not run at all.
    done = STAGES[:STAGES.index(arguments.stage) + 1]
    if all(recorded.get(stage) == keys[stage] for stage in done) and all(
            os.path.exists(os.path.join(log_dir if name.startswith("log:") else results_dir,
                                        name.removeprefix("log:")))
            for stage in done for name in OUTPUTS[stage]):
        print(f"stages: {arguments.stage} is up to date")
        return
    status = subprocess.run(flow + [arguments.target]).returncode
    if status:
        sys.exit(status)

    for stage in STAGES[:STAGES.index(arguments.stage) + 1]:
        recorded[stage] = keys[stage]
    with open(record_file, "w") as record:
        json.dump(recorded, record, indent=1)


if __name__ == "__main__":
    main()
