#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Interfaces and their budgets outside the unit, as the specification gives
# them, in ps. The script keeps them here rather than reading the SDC, which
# computes them in Tcl; every port's delay in each sign-off run's applied SDC
# must equal them.
TOP_INTERFACES = [
    ("shader", ["sh_in_*", "hit_*"], 500, 5000),
    ("request", ["nc_req_*", "isect_ray_*"], 450, 5000),
    ("result", ["node_res_*"], 550, 5000),
    ("object", ["obj_ray_*"], 600, 5000),
    ("reset and scan", ["rst_n", "scan_*"], 450, 5000),
]
LANE_INTERFACES = [
    ("reset", ["rst_n"]),
    ("scan", ["scan_*"]),
    ("configuration", ["cfg_*"]),
    ("admission", ["adm_*"]),
    ("node results", ["res_*"]),
    ("object rays", ["obj_*"]),
    ("steps", ["step_*"]),
    ("hit records", ["hit_*"]),
    ("status", ["drop", "busy"]),
    ("BIST", ["bist_*"]),
]
LANE_OUTSIDE_SHARE = 0.65
PERIODS_PS = {"func": 1111, "bist": 1111, "shift": 10000}
LANES = 4

# ps of slack that the session may differ from the sign-off's own report
AGREEMENT_PS = 0.01

SESSION = r"""
foreach library $libraries { read_liberty $library }
read_verilog $netlist
link_design $design
read_spef $spef
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc members {scope patterns direction} {
  set found {}
  foreach pattern $patterns {
    if {$scope eq ""} {
      set objects [get_ports -quiet $pattern]
    } else {
      set objects [get_pins -quiet $scope/$pattern]
    }
    foreach object $objects {
      if {[get_property $object direction] eq $direction} { lappend found $object }
    }
  }
  return $found
}

proc record {args} { puts $::out [join $args \t] }

set out [open $result w]
foreach port [get_ports *] {
  record port [get_full_name $port] [get_property $port direction]
}
record worst $side [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]

# outputs and lane inputs are endpoints, the unit's inputs startpoints, and
# lane outputs are passed through
foreach {key scope patterns direction} $groups {
  set objects [members $scope $patterns $direction]
  foreach object $objects { record member $key [get_full_name $object] }
  if {![llength $objects]} continue
  if {$direction eq "output" && $scope ne ""} {
    set selector -through
  } elseif {$direction eq "output" || $scope ne ""} {
    set selector -to
  } else {
    set selector -from
  }
  set best ""
  foreach end [find_timing_paths $selector $objects -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$best eq ""} {
    record path $key none
  } else {
    record path $key [format %.6f [lindex $best 0]] [lindex $best 1] [lindex $best 2]
  }
}
record done
close $out
"""


class TableError(Exception):
    pass


def fail(text):
    raise TableError(text)


def shown(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {what}: {shown(path)}")
    return path.read_text(errors="replace")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def matcher(patterns):
    # only * is a wildcard, since port names hold brackets
    expression = "|".join(".*".join(re.escape(part) for part in pattern.split("*")) for pattern in patterns)
    return re.compile(f"(?:{expression})")


def buses(names):
    widths = {}
    order = []
    for name in names:
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (found.group(1), int(found.group(2))) if found else (name, None)
        if base not in widths:
            widths[base] = []
            order.append(base)
        if index is not None:
            widths[base].append(index)
    words = []
    for base in order:
        indices = sorted(widths[base])
        if not indices:
            words.append(base)
        elif indices == list(range(indices[0], indices[-1] + 1)):
            words.append(f"{base}[{indices[-1]}:{indices[0]}]")
        else:
            words.append(f"{base}[{','.join(str(index) for index in indices)}]")
    return " ".join(words)


# sign-off reports

def read_json(path, what):
    text = read_text(path, what)
    try:
        return json.loads(text)
    except json.JSONDecodeError as error:
        fail(f"{shown(path)} is not readable: {error}")


class Report:
    def __init__(self, folder, design):
        self.folder = Path(os.path.abspath(folder))
        self.design = design
        self.json = read_json(self.folder / "report.json", f"{design} sign-off report")
        if self.json.get("top") != design:
            fail(f"{shown(self.folder)} is a report of {self.json.get('top')}, not of {design}")
        inputs = self.json.get("inputs")
        if not isinstance(inputs, dict):
            fail(f"{shown(self.folder / 'report.json')} lists no inputs")
        self.inputs = inputs
        database = [digest for name, digest in inputs.items() if name.endswith(f"/{design}/base/6_final.odb")]
        self.database = database[0][:12] if database else "not listed"

    def same_sources(self):
        # a report on other constraints or RTL than the checkout's describes another design
        for name, digest in sorted(self.inputs.items()):
            if not name.startswith(("constraints/", "rtl/")):
                continue
            path = ROOT / name
            if not path.is_file():
                fail(f"{shown(self.folder)} was run on {name}, which the checkout lacks")
            if sha256(path) != digest:
                fail(f"{name} has changed since the {self.design} sign-off run in {shown(self.folder)}")

    def effective_sdc(self, mode, corner):
        return self.folder / "timing" / mode / corner / "effective.sdc"

    def label(self):
        return f"{shown(self.folder)} (database {self.database})"


DELAY = re.compile(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max)"
                   r"(?: -add_delay)?(?: -reference_pin \[get_pins \{[^}]+\}\])? \[get_ports \{([^}\s]+)\}\]")
CLOCK = re.compile(r"create_clock -name (\S+) -period ([\d.]+) .*")


def applied_delays(path, mode):
    text = read_text(path, f"applied SDC of {mode}")
    text = re.sub(r"\\\n\s*", " ", text)
    period = None
    delays = {}
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("create_clock"):
            found = CLOCK.fullmatch(line)
            if not found:
                fail(f"{shown(path)}: unparsed clock: {line[:160]}")
            period = round(float(found.group(2)) * 1000, 3)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            found = DELAY.fullmatch(line)
            if not found:
                fail(f"{shown(path)}: unparsed delay: {line[:160]}")
            direction, value, _, side, port = found.groups()
            entry = delays.setdefault(port, {"direction": direction})
            if entry["direction"] != direction:
                fail(f"{shown(path)}: {port} has both input and output delays")
            entry[side] = round(float(value) * 1000, 3)
    if period is None:
        fail(f"{shown(path)} creates no clock")
    if period != PERIODS_PS[mode]:
        fail(f"{shown(path)}: clock period {period:g} ps in {mode}, the specification's is {PERIODS_PS[mode]} ps")
    if not delays:
        fail(f"{shown(path)} sets no port delay")
    return period, delays


# port groups and their budgets

def groups_of(level):
    rows = []
    if level == "rtu":
        for name, patterns, budget, shift in TOP_INTERFACES:
            for direction in ("input", "output"):
                budgets = {"func": budget, "bist": budget, "shift": shift}
                rows.append({"level": level, "interface": name, "direction": direction, "patterns": patterns,
                             "budgets": budgets})
    else:
        for name, patterns in LANE_INTERFACES:
            for direction in ("input", "output"):
                budgets = {mode: round(LANE_OUTSIDE_SHARE * period, 3) for mode, period in PERIODS_PS.items()}
                rows.append({"level": level, "interface": name, "direction": direction, "patterns": patterns,
                             "budgets": budgets})
    for row in rows:
        row["match"] = matcher(row["patterns"])
        row["key"] = f"{level}:{row['interface']}:{row['direction']}"
    return rows


def group_of(groups, port, direction, where):
    found = [group for group in groups if group["direction"] == direction and group["match"].fullmatch(port)]
    if len(found) != 1:
        fail(f"{where}: {direction} {port} falls in {len(found)} port groups")
    return found[0]


def check_budgets(report, groups):
    ports = {}
    for mode, corner in (("func", "SS"), ("func", "FF"), ("bist", "SS"), ("shift", "SS")):
        path = report.effective_sdc(mode, corner)
        period, delays = applied_delays(path, mode)
        seen = {group["key"]: [] for group in groups}
        for port, entry in delays.items():
            group = group_of(groups, port, entry["direction"], shown(path))
            budget = group["budgets"][mode]
            for side in ("max", "min"):
                if side not in entry:
                    fail(f"{shown(path)}: {port} has no -{side} delay")
            if abs(entry["max"] - budget) > 0.001:
                fail(f"{shown(path)}: {port} has {entry['max']:g} ps outside the {report.design} in {mode}, "
                     f"the {group['interface']} budget is {budget:g} ps")
            if entry["min"] != 0:
                fail(f"{shown(path)}: {port} has a -min delay of {entry['min']:g} ps in {mode}, not 0")
            seen[group["key"]].append(port)
        for group in groups:
            group.setdefault("periods", {})[mode] = period
        ports[(mode, corner)] = seen
    reference = ports[("func", "SS")]
    for key, names in ports.items():
        if {group: sorted(found) for group, found in names.items()} != \
                {group: sorted(found) for group, found in reference.items()}:
            fail(f"{shown(report.folder)}: the ports with delays in {key[0]} at {key[1]} differ from those in func at SS")
    for group in groups:
        group["ports"] = reference[group["key"]]
    return [group for group in groups if group["ports"]]


# memory BIST map, from the RTL

def rtl(name):
    text = read_text(ROOT / "rtl" / f"{name}.sv", f"RTL of {name}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def instances(module):
    text = rtl(module)
    found = []
    for match in re.finditer(r"^\s*(\w+)\s+(u_\w+)\s*\((.*?)\);", text, re.M | re.S):
        found.append((match.group(1), match.group(2), match.group(3)))
    return found


def macro_paths(module, prefix=""):
    paths = []
    for child, name, _ in instances(module):
        path = f"{prefix}{name}"
        if child.startswith("fakeram"):
            paths.append((path, child))
        elif re.fullmatch(r"\w+_ASAP7_75t_[RLS]+", child):
            continue
        elif (ROOT / "rtl" / f"{child}.sv").is_file():
            paths.extend(macro_paths(child, path + "."))
        else:
            fail(f"rtl/{module}.sv instantiates {child}, which is neither a module of rtl/ nor a macro")
    return paths


def connection(body, port):
    found = re.search(rf"\.{port}\s*\(\s*([^)]*?)\s*\)", body)
    if not found:
        fail(f"no connection of .{port} in {body[:80]}")
    return found.group(1)


def bist_map():
    macros = dict(macro_paths("rtu"))
    if len(macros) != 14:
        fail(f"the RTL holds {len(macros)} macros, not 14")

    # the ray store's pair: read-data slice into the store, slice compare in rtu_mbist
    mbist = rtl("rtu_mbist")
    slices = {}
    for upper, lower, bit in re.findall(r"store_read_data\[(\d+):(\d+)\] != \{\d+\{store_expect\}\}\) begin\s*"
                                        r"fail\[(\d+)\] <= 1'b1;", mbist):
        slices[(upper, lower)] = int(bit)
    rows = []
    for _, name, body in instances("rtu_ray_store"):
        read = re.fullmatch(r"read_ray\[(\d+):(\d+)\]", connection(body, "read_data"))
        if not read or read.groups() not in slices:
            fail(f"rtu_ray_store's {name} reads a slice that rtu_mbist does not compare")
        index = slices[read.groups()]
        path = f"u_ray_store.{name}.u_macro"
        rows.append({"index": index, "level": "rtu", "path": path, "netlist": f"u_ray_store/{name}.u_macro",
                     "lane_inputs": "none", "lane_fail": "none"})

    # lane macros: the lane's compare per SRAM, the lane's bist_fail into the top
    lane = rtl("rtu_lane")
    fail_bits = {}
    for data, bit in re.findall(r"if \((\w+) != \{RAY_W\{check_value\}\}\) begin\s*bist_fail\[(\d)\] <= 1'b1;", lane):
        fail_bits[data] = int(bit)
    top = rtl("rtu")
    mbist_lanes = re.search(r"fail\[MACROS-1:2\] <= fail\[MACROS-1:2\] \| lane_fail;", mbist)
    packed = re.search(r"logic \[LANES-1:0\]\[2:0\]\s+lane_bist_fail;", top)
    if not mbist_lanes or not packed or connection(top, "lane_fail") != "lane_bist_fail":
        fail("rtu_mbist's fail[MACROS-1:2] no longer takes lane_bist_fail[k][j] as bit 3k+j")
    lane_inputs = [name for name in ("bist_en", "bist_we", "bist_addr", "bist_data", "bist_cmp")
                   if re.search(rf"input\s+logic\s+(\[[^]]+\]\s+)?{name},", lane)]
    if len(lane_inputs) != 5 or not re.search(r"output\s+logic\s+\[2:0\]\s+bist_fail", lane):
        fail("rtl/rtu_lane.sv does not declare the BIST ports bist_en, bist_we, bist_addr, bist_data, bist_cmp "
             "and bist_fail[2:0]")
    for module, lane_name, body in instances("rtu"):
        if module != "rtu_lane":
            continue
        copy = re.fullmatch(r"u_lane(\d)", lane_name)
        wired = re.fullmatch(r"lane_bist_fail\[(\d)\]", connection(body, "bist_fail"))
        if not copy or not wired or copy.group(1) != wired.group(1):
            fail(f"{lane_name} drives {connection(body, 'bist_fail')}, not its own lane_bist_fail entry")
        k = int(copy.group(1))
        for module_name, name, sram in instances("rtu_lane"):
            if not module_name.startswith("rtu_sram_"):
                continue
            data = connection(sram, "rdata")
            if data not in fail_bits:
                fail(f"rtu_lane compares no read data of {name} ({data})")
            j = fail_bits[data]
            rows.append({"index": 2 + 3 * k + j, "level": "rtu_lane", "path": f"{lane_name}.{name}.u_ram",
                         "netlist": f"{lane_name}/{name}.u_ram",
                         "lane_inputs": "bist_en, bist_we, bist_addr[5:0], bist_data, bist_cmp",
                         "lane_fail": f"bist_fail[{j}]"})

    rows.sort(key=lambda row: row["index"])
    if [row["index"] for row in rows] != list(range(14)):
        fail(f"the BIST indices from the RTL are {[row['index'] for row in rows]}, not 0 to 13")
    for row in rows:
        if row["path"] not in macros:
            fail(f"{row['path']} is not a macro instance of the RTL")
        row["macro"] = macros[row["path"]]
        row["status_bit"] = f"hit_data[{4 + row['index']}]"
    return rows


def netlist_macros(report, lane):
    text = read_text(report.folder / "layout" / "final.v", f"{report.design} netlist")
    found = {}
    for master, name in re.findall(r"^\s*(fakeram\w*)\s+(\\\S+|\w+)\s*\(", text, re.M):
        found[name.lstrip("\\")] = master
    if lane:
        return found
    copies = re.findall(r"^\s*rtu_lane\s+(u_lane\d)\s*\(", text, re.M)
    if sorted(copies) != [f"u_lane{k}" for k in range(LANES)]:
        fail(f"{shown(report.folder / 'layout/final.v')} holds the lanes {copies}, not u_lane0 to u_lane3")
    return found


def check_netlists(rows, top, lane):
    top_macros = netlist_macros(top, False)
    lane_macros = netlist_macros(lane, True)
    for row in rows:
        if row["level"] == "rtu":
            name, held = row["netlist"], top_macros
        else:
            name, held = row["netlist"].split("/", 1)[1], lane_macros
        if held.get(name) != row["macro"]:
            fail(f"{row['netlist']} ({row['macro']}) is not a macro of the {row['level']} netlist")
    if len(top_macros) != 2 or len(lane_macros) != 3:
        fail(f"the netlists hold {len(top_macros)} macros at the top and {len(lane_macros)} in the lane, not 2 and 3")


BENCH_RUN = "test=bist,inject=all"


def check_bench(folder, rows):
    report = read_json(Path(folder) / "report.json", "bench report")
    items = report.get("checks", {}).get("bench", {}).get("items", [])
    verdicts = [item.get("status") for item in items if item.get("name") == f"run/{BENCH_RUN}"]
    if verdicts != ["pass"]:
        fail(f"the bench run {BENCH_RUN} in {shown(folder)} reads {verdicts or 'nothing'}, not pass")
    log = read_text(Path(folder) / "bench" / f"run.{BENCH_RUN}.log", "stuck-bit run log")
    lines = [line.strip() for line in log.splitlines()]
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line or "stuck bit" in line for line in lines):
        fail(f"{shown(Path(folder) / 'bench' / f'run.{BENCH_RUN}.log')} does not end in BENCH PASS alone")
    for row in rows:
        row["bench_run"] = "+test=bist +inject=all"
        row["bench_select"] = f"+test=bist +inject={row['index']}"
        row["bench_result"] = f"passed in {shown(folder)}"


# slack sessions

def libraries(report, corner):
    script = read_text(report.folder / "timing" / "func" / corner / "sta.tcl", f"{report.design} timing script at {corner}")
    found = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    if not found:
        fail(f"no Liberty list in {shown(report.folder / 'timing/func' / corner / 'sta.tcl')}")
    names = re.findall(r'"([^"]+)"', found.group(1))
    root = re.search(r'^set ::so::root "([^"]+)"$', script, re.M)
    if not root:
        fail(f"no project root in {shown(report.folder / 'timing/func' / corner / 'sta.tcl')}")
    for name in names:
        if not Path(name).is_file():
            fail(f"missing {name}, which the {report.design} sign-off timed {corner} with")
        listed = os.path.relpath(name, root.group(1))
        if listed in report.inputs and sha256(name) != report.inputs[listed]:
            fail(f"{name} has changed since the {report.design} sign-off run in {shown(report.folder)}")
    return names


def available_gb():
    for line in Path("/proc/meminfo").read_text().splitlines():
        if line.startswith("MemAvailable:"):
            return int(line.split()[1]) / 1048576
    return 0.0


def session(report, corner, groups, work, threads, timeout, memory_gb):
    side = "max" if corner == "SS" else "min"
    netlist = report.folder / "layout" / "final.v"
    spef = report.folder / "parasitics" / f"{corner}.spef"
    sdc = report.effective_sdc("func", corner)
    for path in (netlist, spef, sdc):
        if not path.is_file():
            fail(f"missing {shown(path)}")

    folder = work / f"{report.design}_func_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    result = folder / "slack.tsv"
    result.unlink(missing_ok=True)
    group_words = []
    for group in groups:
        scope = "" if group["level"] == report.design else "u_lane*"
        group_words += [group["key"], scope, group["patterns"], group["direction"]]
    settings = {"libraries": libraries(report, corner), "netlist": str(netlist), "design": report.design,
                "spef": str(spef), "sdc": str(sdc), "side": side, "result": str(result),
                "groups": group_words}
    script = folder / "slack.tcl"
    with open(script, "w") as stream:
        for name, value in settings.items():
            stream.write(f"set {name} {tcl_word(value)}\n")
        stream.write(SESSION)

    if available_gb() < memory_gb + 8:
        fail(f"{available_gb():.1f} GB available, fewer than the {memory_gb} GB of the {report.design} session "
             f"and 8 GB to spare")
    log = folder / "slack.log"
    started = time.time()
    with open(log, "w") as output:
        try:
            code = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)],
                                  cwd=folder, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except FileNotFoundError:
            fail("sta, the OpenSTA command, is not on PATH")
        except subprocess.TimeoutExpired:
            fail(f"the {report.design} session at {corner} ran past {timeout} s, see {shown(log)}")
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("Error") or re.search(r"Warning.* not found", line)]
    if code or errors:
        fail(f"the {report.design} session at {corner} failed ({errors[:2] or f'exit {code}'}), see {shown(log)}")
    print(f"{report.design} func {corner}: session took {time.time() - started:.0f} s")
    return read_session(result, side)


def tcl_word(value):
    if isinstance(value, list):
        return "[list " + " ".join(tcl_word(item) for item in value) + "]"
    return "{" + str(value) + "}"


def read_session(path, side):
    measured = {"ports": {}, "members": {}, "paths": {}, "worst": None}
    lines = read_text(path, "session result").splitlines()
    if not lines or lines[-1] != "done":
        fail(f"{shown(path)} ends before the session did")
    for line in lines[:-1]:
        words = line.split("\t")
        if words[0] == "port" and len(words) == 3:
            measured["ports"][words[1]] = words[2]
        elif words[0] == "member" and len(words) == 3:
            measured["members"].setdefault(words[1], []).append(words[2])
        elif words[0] == "worst" and len(words) == 3 and words[1] == side:
            measured["worst"] = float(words[2]) * 1000
        elif words[0] == "path" and len(words) == 3 and words[2] == "none":
            measured["paths"][words[1]] = None
        elif words[0] == "path" and len(words) == 5:
            measured["paths"][words[1]] = (float(words[2]) * 1000, words[3], words[4])
        else:
            fail(f"{shown(path)}: unparsed line: {line[:160]}")
    if measured["worst"] is None:
        fail(f"{shown(path)} gives no worst slack")
    return measured


def signoff_slacks(report, corner):
    path = report.folder / "timing" / "func" / corner / "sta.tsv"
    side = "max" if corner == "SS" else "min"
    worst = None
    ends = []
    for line in read_text(path, f"{report.design} sign-off timing facts").splitlines():
        words = line.split("\t")
        if words[0] == "worst" and len(words) == 3 and words[1] == side:
            worst = float(words[2]) * 1000
        elif words[0] == "slack" and len(words) == 7 and words[1] == side:
            ends.append((float(words[4]) * 1000, words[5], words[6]))
    if worst is None or not ends:
        fail(f"{shown(path)} gives no {side} slack")
    return worst, ends


def agree(report, corner, groups, measured):
    # the session must time the design as the sign-off did
    worst, ends = signoff_slacks(report, corner)
    if abs(measured["worst"] - worst) > AGREEMENT_PS:
        fail(f"the {report.design} session at {corner} finds {measured['worst']:.3f} ps worst slack, "
             f"the sign-off {worst:.3f} ps")
    for group in groups:
        members = set(measured["members"].get(group["key"], []))
        if not members:
            fail(f"{group['key']}: no {group['direction']} matches {' '.join(group['patterns'])} in the {report.design} session")
        path = measured["paths"].get(group["key"], "missing")
        if path == "missing":
            fail(f"{group['key']}: the {report.design} session at {corner} gives no figure")
        at_lane_pins = group["level"] != report.design
        if group["direction"] == "output" and at_lane_pins:
            continue
        by_end = group["direction"] == "output" or at_lane_pins
        reported = [slack for slack, end, start in ends if (end if by_end else start) in members]
        if by_end and reported and (path is None or abs(path[0] - min(reported)) > AGREEMENT_PS):
            fail(f"{group['key']}: the session gives {path and round(path[0], 3)} ps at {corner}, "
                 f"the sign-off's endpoints {min(reported):.3f} ps")
        if not by_end and reported and (path is None or path[0] > min(reported) + AGREEMENT_PS):
            fail(f"{group['key']}: the session gives {path and round(path[0], 3)} ps at {corner}, "
                 f"more than the sign-off's {min(reported):.3f} ps from these ports")


def check_ports(report, groups, measured):
    clocks = {"clk"}
    for port, direction in measured["ports"].items():
        if port in clocks or direction not in ("input", "output"):
            continue
        group = group_of([group for group in groups if group["level"] == report.design], port, direction,
                         f"{report.design} netlist")
        if port not in group["ports"]:
            fail(f"{direction} {port} of {report.design} has no delay in the applied SDC")


# output

def ps(value):
    return f"{value:.1f}" if value is not None else "none"


def fixed(value):
    return f"{value:g}"


def budget_rows(groups, figures):
    rows = []
    for group in groups:
        for timed_at in ([group["level"]] if group["level"] == "rtu" else ["rtu_lane", "rtu"]):
            setup = figures[(timed_at, "SS")]["paths"].get(group["key"])
            hold = figures[(timed_at, "FF")]["paths"].get(group["key"])
            period = group["periods"]["func"]
            shift_period = group["periods"]["shift"]
            rows.append({
                "port_group": f"{group['interface']}, {group['direction']}",
                "level": group["level"],
                "ports": buses(sorted(group["ports"], key=port_order)),
                "outside_func_bist_ps": fixed(group["budgets"]["func"]),
                "inside_func_bist_ps": fixed(round(period - group["budgets"]["func"], 3)),
                "outside_shift_ps": fixed(group["budgets"]["shift"]),
                "inside_shift_ps": fixed(round(shift_period - group["budgets"]["shift"], 3)),
                "timed_at": "rtu_lane ports" if timed_at == "rtu_lane" else
                            ("rtu ports" if group["level"] == "rtu" else "u_lane0 to u_lane3 pins in rtu"),
                "setup_slack_func_ss_ps": ps(setup and setup[0]),
                "setup_path": f"{setup[1]} to {setup[2]}" if setup else "no timed path",
                "hold_slack_func_ff_ps": ps(hold and hold[0]),
                "hold_path": f"{hold[1]} to {hold[2]}" if hold else "no timed path",
                "measured_by": figures[(timed_at, "SS")]["label"],
            })
    return rows


def port_order(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


BUDGET_COLUMNS = ["port_group", "level", "ports", "outside_func_bist_ps", "inside_func_bist_ps", "outside_shift_ps",
                  "inside_shift_ps", "timed_at", "setup_slack_func_ss_ps", "setup_path", "hold_slack_func_ff_ps",
                  "hold_path", "measured_by"]
BIST_COLUMNS = ["bist_index", "level", "instance", "macro", "lane_bist_inputs", "lane_fail_output", "status_bit",
                "bench_run", "bench_select", "bench_result"]


def write_csv(path, columns, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=columns, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {cell}")
    return "\n".join(lines)


def literal(text):
    return " ".join(f"``{word}``" for word in text.split())


def rst(budgets, bist):
    top = [row for row in budgets if row["level"] == "rtu"]
    lane = {}
    for row in budgets:
        if row["level"] == "rtu_lane":
            lane.setdefault(row["port_group"], {})[row["timed_at"]] = row
    top_rows = [[row["port_group"], literal(row["ports"]), f"{row['outside_func_bist_ps']} ps",
                 f"{float(row['outside_shift_ps']) / 1000:g} ns", row["setup_slack_func_ss_ps"],
                 row["hold_slack_func_ff_ps"]] for row in top]
    lane_rows = []
    for name, timed in lane.items():
        inside, outside = timed["rtu_lane ports"], timed["u_lane0 to u_lane3 pins in rtu"]
        lane_rows.append([name, literal(inside["ports"]),
                          f"{inside['outside_func_bist_ps']} / {inside['inside_func_bist_ps']} ps",
                          f"{float(inside['outside_shift_ps']) / 1000:g} ns", inside["setup_slack_func_ss_ps"],
                          inside["hold_slack_func_ff_ps"], outside["setup_slack_func_ss_ps"],
                          outside["hold_slack_func_ff_ps"]])
    bist_rows = [[str(row["bist_index"]), f"``{row['instance']}``", row["macro"],
                  f"``{row['lane_fail_output']}``" if row["lane_fail_output"] != "none" else "none",
                  f"``{row['status_bit']}``", f"``{row['bench_select']}``"] for row in bist]
    return "\n\n".join([
        list_table(["ports", "names", "outside, func and bist", "outside, shift", "setup slack (ps)",
                    "hold slack (ps)"], top_rows, [16, 36, 12, 12, 12, 12]),
        list_table(["lane ports", "names", "outside / inside, func and bist", "outside, shift", "lane setup (ps)",
                    "lane hold (ps)", "top setup (ps)", "top hold (ps)"], lane_rows, [14, 30, 12, 8, 9, 9, 9, 9]),
        list_table(["index", "instance", "macro", "lane fail output", "status record bit", "stuck-bit run alone"],
                   bist_rows, [8, 32, 18, 14, 14, 14]),
    ]) + "\n"


def arguments():
    parser = argparse.ArgumentParser(description="Port budgets with their sign-off slack, and the map of macros to "
                                                 "BIST ports, as CSV for chip integration.")
    parser.add_argument("--out", required=True, help="folder for budgets.csv and bist_map.csv")
    parser.add_argument("--top-report", default=str(ROOT / "build/signoff/rtu"),
                        help="report folder of the top's signoff run")
    parser.add_argument("--lane-report", default=str(ROOT / "build/signoff/rtu_lane"),
                        help="report folder of the lane's signoff run")
    parser.add_argument("--bench", help="report folder whose bench check holds the stuck-bit run (default: the top's)")
    parser.add_argument("--work", help="folder for the slack sessions (default: OUT/slack)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--rst", action="store_true", help="print the tables of the integration notes as well")
    return parser.parse_args()


def main():
    options = arguments()
    out = Path(os.path.abspath(options.out))
    work = Path(os.path.abspath(options.work)) if options.work else out / "slack"
    bench = os.path.abspath(options.bench or options.top_report)
    try:
        top = Report(options.top_report, "rtu")
        lane = Report(options.lane_report, "rtu_lane")
        top.same_sources()
        lane.same_sources()

        bist = bist_map()
        check_netlists(bist, top, lane)
        check_bench(bench, bist)

        groups = check_budgets(top, groups_of("rtu")) + check_budgets(lane, groups_of("rtu_lane"))
        lane_groups = [group for group in groups if group["level"] == "rtu_lane"]

        figures = {}
        for report, memory_gb in ((lane, 2), (top, 6)):
            for corner in ("SS", "FF"):
                timed = groups if report is top else lane_groups
                measured = session(report, corner, timed, work, options.threads, options.timeout, memory_gb)
                check_ports(report, groups, measured)
                agree(report, corner, timed, measured)
                measured["label"] = f"scripts/handoff_tables.py, OpenSTA on {report.label()}"
                figures[(report.design, corner)] = measured
    except TableError as error:
        print(f"HANDOFF TABLES FAIL: {error}")
        return 1

    budgets = budget_rows(groups, figures)
    out.mkdir(parents=True, exist_ok=True)
    write_csv(out / "budgets.csv", BUDGET_COLUMNS, budgets)
    macros = [{"bist_index": row["index"], "level": row["level"], "instance": row["netlist"], "macro": row["macro"],
               "lane_bist_inputs": row["lane_inputs"], "lane_fail_output": row["lane_fail"],
               "status_bit": row["status_bit"], "bench_run": row["bench_run"], "bench_select": row["bench_select"],
               "bench_result": row["bench_result"]} for row in bist]
    write_csv(out / "bist_map.csv", BIST_COLUMNS, macros)
    print(f"wrote {shown(out / 'budgets.csv')} ({len(budgets)} rows) and {shown(out / 'bist_map.csv')} ({len(macros)} rows)")
    if options.rst:
        print(rst(budgets, macros))
    print("HANDOFF TABLES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
