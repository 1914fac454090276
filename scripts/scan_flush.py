#!/usr/bin/env python3

import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
BENCH = os.path.join(REPOSITORY, "tb", "scan", "scan_flush_tb.sv")
MACRO_MODELS = os.path.join(REPOSITORY, "tb", "macros")
FAULT_PACKAGE = os.path.join(REPOSITORY, "tb", "rtu_fault_pkg.sv")
CHAIN_LIMIT = 500
THRESHOLD_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Each chain takes a single one, its own number in binary so that crossed
# chains show, and 0011 repeated for both transitions at every stage.
HEAD = [1, 0, 0, 0, 0, 0, 0, 0]
TAIL = [0, 0, 1, 1] * 6 + [1]


class CheckError(Exception):
    pass


# liberty reading

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.|\\\n)*"|[{}():;,]|[^\s{}():;,"]+', re.DOTALL)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise CheckError(f"liberty: cannot read {text[position:position + 40]!r}")
        token = found.group(0)
        position = found.end()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token)
    return tokens


def unquote(token):
    if token.startswith('"'):
        return token[1:-1].replace("\\\n", " ")
    return token


def parse_group(tokens, index, kind, arguments):
    group = Group(kind, arguments)
    while True:
        if index >= len(tokens):
            raise CheckError(f"liberty: group {kind} ({', '.join(arguments)}) is not closed")
        name = tokens[index]
        if name == "}":
            return group, index + 1
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            group.attributes[name] = unquote(tokens[index + 2])
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif following == "(":
            close = tokens.index(")", index + 2)
            values = [unquote(token) for token in tokens[index + 2:close] if token != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                child, index = parse_group(tokens, index + 1, name, values)
                group.groups.append(child)
            else:
                group.attributes.setdefault(name, values)
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise CheckError(f"liberty: unexpected {name!r} {following!r} in {kind} ({', '.join(arguments)})")


def liberty_files(threshold):
    files = sorted(glob.glob(os.path.join(LIBERTY_DIR, f"asap7sc7p5t_*_{threshold}_TT_nldm_*.lib*")))
    if not files:
        raise CheckError(f"no {threshold} Liberty files in {LIBERTY_DIR}")
    return files


def read_cells(names):
    wanted = {}
    for name in names:
        found = re.search(r"_ASAP7_75t_([A-Z]+)$", name)
        if not found or found.group(1) not in THRESHOLD_SUFFIX:
            raise CheckError(f"{name} is not an ASAP7 standard cell")
        wanted.setdefault(THRESHOLD_SUFFIX[found.group(1)], set()).add(name)

    cells = {}
    start = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
    for threshold, names_here in sorted(wanted.items()):
        for path in liberty_files(threshold):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as liberty:
                block = None
                depth = 0
                for line in liberty:
                    if block is None:
                        found = start.match(line)
                        if found and found.group(1) in names_here and found.group(1) not in cells:
                            block = [line]
                            depth = line.count("{") - line.count("}")
                        continue
                    block.append(line)
                    depth += line.count("{") - line.count("}")
                    if depth == 0:
                        text = "".join(block)
                        tokens = tokenize(text[text.index("{") + 1:])
                        name = start.match(block[0]).group(1)
                        cells[name], _ = parse_group(tokens, 0, "cell", [name])
                        block = None
                if block is not None:
                    raise CheckError(f"{path}: cell block not closed at end of file")
    missing = sorted(set(names) - set(cells))
    if missing:
        raise CheckError(f"no Liberty cell for {', '.join(missing)}")
    return cells


# boolean functions in liberty syntax, to verilog

def convert_function(text, known, cell):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()^*&|+]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token == "(":
            take()
            inner = disjunction()
            if take() != ")":
                raise CheckError(f"{cell}: unbalanced function {text!r}")
            result = f"({inner})"
        elif token == "!":
            take()
            result = f"(~{primary()})"
        elif token in ("0", "1"):
            take()
            result = f"1'b{token}"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            take()
            if token not in known:
                raise CheckError(f"{cell}: function {text!r} names {token}, which is no pin or state")
            result = token
        else:
            raise CheckError(f"{cell}: cannot read function {text!r}")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    verilog = disjunction()
    if position != len(tokens):
        raise CheckError(f"{cell}: cannot read function {text!r}")
    return verilog


def clock_event(expression, known, cell):
    text = expression.replace(" ", "")
    if re.fullmatch(r"[A-Za-z_]\w*", text) and text in known:
        return f"posedge {text}"
    found = re.fullmatch(r"!([A-Za-z_]\w*)|([A-Za-z_]\w*)'", text)
    if found and (found.group(1) or found.group(2)) in known:
        return f"negedge {found.group(1) or found.group(2)}"
    raise CheckError(f"{cell}: clock {expression!r} is not a single pin")


def clock_gate_latch(cell, pins, table):
    # Only the precontrol latch of a gate is modelled: transparent while the
    # clock is low, passing enable or test enable, and holding while high.
    role = {}
    for pin in pins:
        for attribute, name in (("clock_gate_clock_pin", "clock"), ("clock_gate_enable_pin", "enable"),
                                ("clock_gate_test_pin", "test")):
            if pin.attributes.get(attribute) == "true":
                role[name] = pin.arguments[0]
    if cell.attributes.get("clock_gating_integrated_cell") != "latch_posedge_precontrol" or len(role) != 3:
        raise CheckError(f"{cell.arguments[0]}: statetable of an unknown kind")
    inputs = table.arguments[0].split()
    if inputs != [role["clock"], role["enable"], role["test"]] and inputs != [role["clock"], role["test"], role["enable"]]:
        raise CheckError(f"{cell.arguments[0]}: statetable inputs {inputs} are not clock, enable, test")
    rows = [row.split() for row in table.attributes["table"].split(",")]
    low_rows = set()
    for row in rows:
        if len(row) != 7 or row[3] != ":" or row[5] != ":":
            raise CheckError(f"{cell.arguments[0]}: cannot read statetable row {' '.join(row)}")
        if row[0] == "L":
            expected = "H" if "H" in row[1:3] else "L"
            if row[6] != expected:
                raise CheckError(f"{cell.arguments[0]}: statetable row {' '.join(row)} is no latch of enable or test")
            low_rows.add((row[1], row[2]))
        elif row[:3] != ["H", "-", "-"] or row[6] != "N":
            raise CheckError(f"{cell.arguments[0]}: statetable row {' '.join(row)} is no latch of enable or test")
    if len(low_rows) != 4:
        raise CheckError(f"{cell.arguments[0]}: statetable leaves a case open")
    return role, table.arguments[1]


def cell_model(cell):
    name = cell.arguments[0]
    pins = cell.children("pin")
    ports = [pin for pin in pins if pin.attributes.get("direction") in ("input", "output", "inout")]
    if not ports:
        raise CheckError(f"{name}: no signal pins")
    lines = [f"module {name} ({', '.join(pin.arguments[0] for pin in ports)});"]
    for pin in ports:
        lines.append(f"  {pin.attributes['direction']} {pin.arguments[0]};")

    known = {pin.arguments[0] for pin in pins}
    sequential = cell.children("ff") + cell.children("latch")
    for group in sequential:
        known.update(group.arguments)
    body = []
    for group in cell.children("ff"):
        for key in ("clear", "preset", "clear_preset_var1", "clear_preset_var2"):
            if key in group.attributes:
                raise CheckError(f"{name}: flip-flop with {key} is not modelled")
        state, inverse = group.arguments
        event = clock_event(group.attributes["clocked_on"], known, name)
        body.append(f"  reg {state};")
        body.append(f"  always @({event}) {state} <= {convert_function(group.attributes['next_state'], known, name)};")
        body.append(f"  wire {inverse} = ~{state};")
    for group in cell.children("latch"):
        for key in ("clear", "preset", "clear_preset_var1", "clear_preset_var2"):
            if key in group.attributes:
                raise CheckError(f"{name}: latch with {key} is not modelled")
        state, inverse = group.arguments
        enable = convert_function(group.attributes["enable"], known, name)
        data = convert_function(group.attributes["data_in"], known, name)
        body.append(f"  reg {state};")
        body.append(f"  always @(*) if ({enable}) {state} = {data};")
        body.append(f"  wire {inverse} = ~{state};")
    for table in cell.children("statetable"):
        role, state = clock_gate_latch(cell, pins, table)
        known.add(state)
        body.append(f"  reg {state};")
        body.append(f"  always @(*) if (!{role['clock']}) {state} = {role['enable']} | {role['test']};")

    for pin in ports:
        if pin.attributes["direction"] == "input":
            continue
        function = pin.attributes.get("function") or pin.attributes.get("state_function")
        if function is None:
            raise CheckError(f"{name}: output {pin.arguments[0]} has no function")
        body.append(f"  assign {pin.arguments[0]} = {convert_function(function, known, name)};")
    lines.extend(body)
    lines.append("endmodule")
    return "\n".join(lines) + "\n", bool(cell.children("ff"))


def write_cell_models(names, path, physical=()):
    cells = read_cells(sorted(set(names) - set(physical)))
    flops = set()
    with open(path, "w") as models:
        models.write(f"// generated by scripts/scan_flush.py from the ASAP7 Liberty files in {LIBERTY_DIR}\n")
        for name in sorted(physical):
            models.write(f"module {name} ();\nendmodule\n")
        for name in sorted(cells):
            text, is_flop = cell_model(cells[name])
            models.write(text)
            if is_flop:
                flops.add(name)
    return flops


# netlists

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) ?\(", re.MULTILINE)
PORT = re.compile(r"^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);", re.MULTILINE)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "supply0", "supply1"}


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as source:
            self.text = source.read()
        self.modules = re.findall(r"^module (\S+)", self.text, re.MULTILINE)
        if len(self.modules) != 1:
            raise CheckError(f"{path}: {len(self.modules)} modules, expected one flat module")
        self.name = self.modules[0]
        self.masters = {}
        self.instances = {}
        for found in INSTANCE.finditer(self.text):
            master, instance = found.group(1), found.group(2)
            if master in KEYWORDS:
                continue
            self.masters.setdefault(master, []).append(instance)
            self.instances[plain_name(instance)] = master
        # tap and filler cells have no connections and get empty models
        self.physical = set(re.findall(r"^ (\S+) \S+ \(\);$", self.text, re.MULTILINE))
        self.widths = {}
        for found in PORT.finditer(self.text):
            width = abs(int(found.group(2)) - int(found.group(3))) + 1 if found.group(2) else 1
            self.widths[found.group(4)] = width
        for port in ("clk", "scan_en", "scan_in", "scan_out"):
            if port not in self.widths:
                raise CheckError(f"{path}: no port {port}")
        if self.widths["scan_in"] != self.widths["scan_out"]:
            raise CheckError(f"{path}: scan_in and scan_out differ in width")


def plain_name(name):
    return name.replace("\\", "").strip()


def write_netlist(source, work, stem):
    if source.endswith(".v"):
        return source
    if not source.endswith(".odb"):
        raise CheckError(f"{source}: give a netlist (.v) or a database (.odb)")
    if shutil.which("openroad") is None:
        raise CheckError("openroad not found")
    netlist = os.path.join(work, f"{stem}.v")
    script = os.path.join(work, f"{stem}_write.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {{{os.path.abspath(source)}}}\nwrite_verilog {{{netlist}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(netlist) or "[ERROR" in result.stdout:
        raise CheckError(f"openroad could not write {netlist}:\n{result.stdout[-2000:]}")
    return netlist


def read_chains(path):
    if not os.path.exists(path):
        raise CheckError(f"chain list {path} not found")
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{path}:{number}: cannot read {line.rstrip()!r}")
            chain, position = int(fields[0]), int(fields[1])
            members = chains.setdefault(chain, [])
            if position != len(members):
                raise CheckError(f"{path}:{number}: position {position} of chain {chain} out of order")
            members.append(plain_name(fields[2]))
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains are not numbered from 0 without gaps")
    return [chains[chain] for chain in range(len(chains))]


def chain_beside(source):
    return os.path.join(os.path.dirname(os.path.abspath(source)), "scan_chains.txt")


# a broken chain, for the fault cases

def instance_block(netlist, name):
    for candidate in (re.escape(name), re.escape("\\" + name + " ")):
        found = re.search(r"^ \S+ " + candidate + r" ?\(.*?\);$", netlist.text, re.MULTILINE | re.DOTALL)
        if found:
            return found
    raise CheckError(f"{netlist.path}: instance {name} not found")


def break_chain(netlist, members, position, mode, path):
    if not 0 <= position < len(members):
        raise CheckError(f"position {position} is not on a chain of {len(members)}")
    block = instance_block(netlist, members[position])
    scan_input = re.search(r"\.SI\(([^()]*)\)", block.group(0))
    if not scan_input:
        raise CheckError(f"{members[position]} has no SI connection to break")
    if mode == "open":
        start, end = block.start() + scan_input.start(), block.start() + scan_input.end()
        text = netlist.text[:start] + ".SI()" + netlist.text[end:]
    elif mode == "skip":
        if position == len(members) - 1:
            raise CheckError("skip needs a flop after the one that is skipped")
        following = instance_block(netlist, members[position + 1])
        target = re.search(r"\.SI\(([^()]*)\)", following.group(0))
        start, end = following.start() + target.start(), following.start() + target.end()
        text = netlist.text[:start] + f".SI({scan_input.group(1)})" + netlist.text[end:]
    else:
        raise CheckError(f"unknown break {mode}, use open or skip")
    with open(path, "w") as faulty:
        faulty.write(text)
    return Netlist(path)


# stimulus and response

def chain_pattern(chain):
    return HEAD + [int(bit) for bit in f"{chain:08b}"] + TAIL


def analyse(chain, stimulus, observed, expected):
    cycles = len(observed)
    pattern = len(chain_pattern(chain))

    def shifted(length):
        flip = length % 2
        return "".join(str(bit ^ flip) for bit in stimulus[:cycles - length])

    def matches(length):
        return observed[length:] == shifted(length)

    if matches(expected):
        return expected, None
    for length in range(1, cycles - pattern + 1):
        if matches(length):
            return length, f"shifts in {length} cycles, expected {expected}"
        if observed[length:] == "".join("10"[int(bit)] for bit in shifted(length)):
            return None, f"shifts in {length} cycles with the wrong inversion, expected {expected}"
    unknown = sum(1 for value in observed[expected:] if value not in "01")
    if unknown:
        return None, f"{unknown} unknown values at scan_out after {expected} cycles"
    settled = set(observed[expected:])
    if len(settled) == 1:
        return None, f"scan_out stuck at {settled.pop()}"
    return None, "scan_out does not follow scan_in at any length"


def simulate(args, design, lane, models, chains, cycles, work):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise CheckError("iverilog or vvp not found")
    stimulus = []
    for chain in range(chains):
        bits = chain_pattern(chain)
        stimulus.append(bits + [0] * (cycles - len(bits)))
    stimulus_file = os.path.join(work, "stimulus.mem")
    with open(stimulus_file, "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(str(stimulus[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    sources = [models, FAULT_PACKAGE]
    sources += sorted(glob.glob(os.path.join(MACRO_MODELS, "*.sv")))
    sources += [design.path] + ([lane.path] if lane else []) + [BENCH]
    image = os.path.join(work, "scan_flush.vvp")
    compile_command = ["iverilog", "-g2012", "-o", image, "-s", "scan_flush_tb",
                       f"-DSCAN_TOP={design.name}", f"-Pscan_flush_tb.CHAINS={chains}",
                       f"-Pscan_flush_tb.CYCLES={cycles}"] + sources
    result = subprocess.run(compile_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "compile.log"), "w") as log:
        log.write(" ".join(compile_command) + "\n" + result.stdout)
    # Icarus says "sorry" where it leaves a construct out
    if result.returncode != 0 or re.search(r"\bsorry\b|error", result.stdout, re.IGNORECASE):
        raise CheckError(f"iverilog failed, see {work}/compile.log:\n{result.stdout[-2000:]}")

    observed_file = os.path.join(work, "observed.txt")
    if os.path.exists(observed_file):
        os.remove(observed_file)
    try:
        result = subprocess.run(["vvp", "-n", image, f"+stimulus={stimulus_file}", f"+observed={observed_file}"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran past {args.timeout} s")
    with open(os.path.join(work, "simulation.log"), "w") as log:
        log.write(result.stdout)
    finished = False
    for number, line in enumerate(result.stdout.splitlines(), 1):
        if line == f"scan_flush_tb finished {cycles} cycles":
            finished = True
        elif not re.fullmatch(r"\S+: \$finish called at \d+ \(\d+[a-z]*s\)", line):
            raise CheckError(f"{work}/simulation.log:{number}: cannot read {line!r}")
    if result.returncode != 0 or not finished:
        raise CheckError(f"simulation did not finish, see {work}/simulation.log:\n{result.stdout[-2000:]}")

    observed = [[] for _ in range(chains)]
    with open(observed_file) as samples:
        for number, line in enumerate(samples, 1):
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit() or len(fields[1]) != chains \
                    or int(fields[0]) != number - 1 or not re.fullmatch(r"[01xz]+", fields[1]):
                raise CheckError(f"{observed_file}:{number}: cannot read {line.rstrip()!r}")
            for chain, value in enumerate(reversed(fields[1])):
                observed[chain].append(value)
    if any(len(values) != cycles for values in observed):
        raise CheckError(f"{observed_file}: {len(observed[0])} samples, expected {cycles}")
    return ["".join(str(bit) for bit in bits) for bits in stimulus], ["".join(values) for values in observed]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("design", help="netlist (.v) or database (.odb) of rtu_lane or rtu")
    parser.add_argument("--lane", help="rtu_lane netlist or database, for a top whose lanes are black boxes")
    parser.add_argument("--chains", help="the flow's chain list (default: scan_chains.txt beside the design)")
    parser.add_argument("--lane-chains", help="the lane's chain list (default: scan_chains.txt beside the lane)")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "scan", "flush"))
    parser.add_argument("--break", dest="faults", metavar="CHAIN:POSITION:MODE", action="append", default=[],
                        help="break a chain in a copy of the netlist, to see the check fail: POSITION is a "
                             "number or last, MODE is open or skip")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    for source in [args.design] + ([args.lane] if args.lane else []):
        if not os.path.exists(source):
            raise CheckError(f"{source} not found")

    design = Netlist(write_netlist(args.design, args.work, "design"))
    lane = Netlist(write_netlist(args.lane, args.work, "lane")) if args.lane else None
    own_chains = read_chains(args.chains or chain_beside(args.design))
    lane_chains = read_chains(args.lane_chains or chain_beside(args.lane)) if lane else []

    # chain numbering: the design's own chains first, then each lane's in turn
    chains = design.widths["scan_in"]
    lanes = len(design.masters.get(lane.name, [])) if lane else 0
    if lane and not lanes:
        raise CheckError(f"{design.path} has no instance of {lane.name}")
    if chains != len(own_chains) + lanes * len(lane_chains):
        raise CheckError(f"{chains} scan ports, but {len(own_chains)} own chains and {lanes} lanes "
                         f"of {len(lane_chains)} chains")
    if lane and lane.widths["scan_in"] != len(lane_chains):
        raise CheckError(f"{lane.path}: {lane.widths['scan_in']} scan ports, {len(lane_chains)} chains listed")
    owner = [(design.name, chain, own_chains[chain]) for chain in range(len(own_chains))]
    for copy in range(lanes):
        owner += [(f"lane {copy}", chain, lane_chains[chain]) for chain in range(len(lane_chains))]

    for fault in args.faults:
        found = re.fullmatch(r"(\d+):(\d+|last):(open|skip)", fault)
        if not found or int(found.group(1)) >= chains:
            raise CheckError(f"--break {fault}: give CHAIN:POSITION:open or CHAIN:POSITION:skip")
        where, local, members = owner[int(found.group(1))]
        position = len(members) - 1 if found.group(2) == "last" else int(found.group(2))
        if where == design.name:
            design = break_chain(design, members, position, found.group(3), os.path.join(args.work, "design_broken.v"))
        else:
            lane = break_chain(lane, members, position, found.group(3), os.path.join(args.work, "lane_broken.v"))
        print(f"scan flush: chain {found.group(1)} ({where} chain {local}) broken at position {position} "
              f"({found.group(3)}) in a copy of the netlist")

    # cell models for every master that no netlist or macro model defines
    netlists = [design] + ([lane] if lane else [])
    defined = {netlist.name for netlist in netlists}
    macros = {os.path.basename(path)[:-3] for path in glob.glob(os.path.join(MACRO_MODELS, "*.sv"))}
    cells = set()
    physical = set()
    for netlist in netlists:
        cells.update(master for master in netlist.masters if master not in defined and master not in macros)
        physical.update(netlist.physical)
    blocks = sorted(master for master in cells if "_ASAP7_75t_" not in master)
    if blocks:
        raise CheckError(f"no netlist or model for {', '.join(blocks)}, give a lane's netlist with --lane")
    models = os.path.join(args.work, "cells.v")
    flop_masters = write_cell_models(cells, models, physical)

    # every listed member must be a flip-flop of its netlist
    for netlist, listed in ((design, own_chains), (lane, lane_chains)):
        for members in listed:
            for member in members:
                if netlist.instances.get(member) not in flop_masters:
                    raise CheckError(f"{netlist.path}: chain member {member} is no flip-flop of the netlist")

    def flop_count(netlist):
        return sum(len(netlist.masters[master]) for master in flop_masters if master in netlist.masters)

    flops = flop_count(design) + (lanes * flop_count(lane) if lane else 0)
    expected = [len(members) for _, _, members in owner]
    longest = max(max(expected), CHAIN_LIMIT)
    cycles = longest + len(chain_pattern(0)) + 16
    stimulus, observed = simulate(args, design, lane, models, chains, cycles, args.work)

    failed = []
    total = 0
    measured = []
    for chain in range(chains):
        length, problem = analyse(chain, [int(bit) for bit in stimulus[chain]], observed[chain], expected[chain])
        where, local, _ = owner[chain]
        if length is not None:
            measured.append(length)
            total += length
        if problem is None and length > CHAIN_LIMIT:
            problem = f"{length} flip-flops, over {CHAIN_LIMIT}"
        if problem:
            failed.append(chain)
            print(f"FAIL chain {chain} ({where} chain {local}): {problem}")

    # With every chain a path of its own, equal counts put every flop on one.
    counted = total == flops
    if not counted and not failed:
        print(f"FAIL {total} flip-flops shifted on the chains, but the netlists hold {flops}")
    lanes_text = f" with {lanes} x {lane.name}" if lane else ""
    print(f"scan flush {design.name}{lanes_text}: {chains} chains, {chains - len(failed)} flushed, "
          f"{len(failed)} failed")
    if measured:
        print(f"chain lengths {min(measured)} to {max(measured)}, {total} of {flops} flip-flops shifted, "
              f"{cycles} shift cycles, {time.time() - started:.0f} s")
    failed = failed or not counted
    print("SCAN FLUSH " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan flush: {error}")
        print("SCAN FLUSH FAIL")
        sys.exit(1)
