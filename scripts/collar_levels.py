#!/usr/bin/env python3
"""Counts the BIST collar levels on the SRAM pins of a routed netlist.

The collar selects are held at their func value and the constants carried
through the cell functions. A logic cell that a collar register reaches and
that then follows at most one functional input, or still follows a collar
register, is a collar level. Buffers, inverters and hold cells never count.

    collar_levels.py NETLIST --macro INSTANCE ... --select REGISTER=VALUE ...
        [--collar REGISTER ...] [--compare REGISTER ...] [--liberty FILE ...]
"""

import argparse
import collections
import glob
import gzip
import itertools
import os
import re
import sys

GROUPS = {
    "addr_in": "address",
    "ce_in": "enable",
    "we_in": "enable",
    "wd_in": "write data",
    "rd_out": "read data",
}
CLOCK_PINS = {"clk"}
LIMITS = {"address": 1, "enable": 1, "write data": 1, "read data": 0}
ORDER = ["address", "enable", "write data", "read data"]

# Net values with the selects held: a constant, live (follows a functional
# startpoint) or bist (follows collar registers alone).
LIVE = "live"
BIST = "bist"

# What each net carries: its value, whether a collar register is in its
# fan-in, the most collar cells on a functional path to it, the most logic
# levels from a collar register, the last collar cell on the worst functional
# path, and whether a collar register still reaches it with the selects held.
State = collections.namedtuple("State", "value collar levels bist_path last leak")


class CheckError(Exception):
    pass


THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def kit_libraries(cell_names):
    # the SS files of each threshold in use, and a macro's own file where the
    # kit has one
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    files = []
    suffixes = set()
    for name in cell_names:
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if match:
            suffixes.add(match.group(1))
        elif os.path.exists(os.path.join(folder, f"{name}.lib")):
            files.append(os.path.join(folder, f"{name}.lib"))
    for suffix in sorted(suffixes):
        if suffix not in THRESHOLDS:
            raise CheckError(f"no ASAP7 threshold for cells ending in _{suffix}")
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{THRESHOLDS[suffix]}_SS_*.lib*")))
        if not found:
            raise CheckError(f"no ASAP7 {THRESHOLDS[suffix]} liberty in {folder}")
        files += found
    return files


# boolean functions of liberty

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def compile_function(text, context):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text.strip()):
        name, constant, mark = match.groups()
        if name is not None:
            tokens.append(("name", name))
        elif constant is not None:
            tokens.append(("constant", constant))
        elif mark is not None and mark.strip():
            tokens.append(("mark", mark))
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def advance():
        nonlocal position
        position += 1

    def either():
        left = exclusive()
        while peek()[1] in ("+", "|"):
            advance()
            left = f"({left} | {exclusive()})"
        return left

    def exclusive():
        left = product()
        while peek()[1] == "^":
            advance()
            left = f"({left} ^ {product()})"
        return left

    def product():
        left = unary()
        while peek()[1] in ("*", "&") or peek()[0] in ("name", "constant") or peek()[1] in ("!", "("):
            if peek()[1] in ("*", "&"):
                advance()
            left = f"({left} & {unary()})"
        return left

    def unary():
        if peek()[1] == "!":
            advance()
            return f"(1 ^ {unary()})"
        term = primary()
        while peek()[1] == "'":
            advance()
            term = f"(1 ^ {term})"
        return term

    def primary():
        kind, value = peek()
        if kind == "name":
            advance()
            if value not in names:
                names.append(value)
            return f"v[{value!r}]"
        if kind == "constant":
            advance()
            return value
        if value == "(":
            advance()
            inner = either()
            if peek()[1] != ")":
                raise CheckError(f"{context}: function {text!r} not understood")
            advance()
            return inner
        raise CheckError(f"{context}: function {text!r} not understood")

    code = either()
    if position != len(tokens):
        raise CheckError(f"{context}: function {text!r} not understood")
    return eval(f"lambda v: {code}"), names


# liberty

GROUP_HEADER = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*(\\)?\s*$')
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"}


def read_liberty(path, cells):
    if not os.path.exists(path):
        raise CheckError(f"liberty {path} not found")
    opener = gzip.open if path.endswith(".gz") else open
    types = {}
    stack = []
    cell = None
    target = None
    read = {}
    with opener(path, "rt") as text:
        for number, line in enumerate(text, 1):
            opens = line.count("{")
            closes = line.count("}")
            if not opens and not closes:
                if target is not None and len(stack) == 3 or len(stack) == 2:
                    match = ATTRIBUTE.match(line)
                    if not match:
                        continue
                    name, value, continued = match.groups()
                    if continued and name in ("function", "direction", "next_state", "bus_type"):
                        raise CheckError(f"{path}:{number}: {name} continues on the next line, not read")
                    if len(stack) == 3:
                        target[name] = value.strip()
                    elif cell is not None and name == "clock_gating_integrated_cell":
                        cell["sequential"] = True
                    elif stack[-1] == "type" and target is not None:
                        target[name] = value.strip()
                continue
            if opens:
                match = GROUP_HEADER.match(line)
                if not match or opens != 1 or closes:
                    if opens == closes:
                        continue
                    raise CheckError(f"{path}:{number}: liberty line not understood: {line.strip()}")
                group, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(group)
                depth = len(stack)
                if depth == 2 and group == "cell":
                    cell = {"pins": {}, "sequential": False, "state": None}
                    read[name] = cell
                    target = None
                elif depth == 2 and group == "type":
                    target = {}
                    types[name] = target
                elif depth == 3 and cell is not None and group in ("pin", "bus"):
                    target = {"group": group}
                    cell["pins"][name] = target
                elif depth == 3 and cell is not None and group in SEQUENTIAL_GROUPS:
                    cell["sequential"] = True
                    target = {"group": group, "variables": [part.strip().strip('"') for part in name.split(",")]}
                    if group == "ff" and cell["state"] is None:
                        cell["state"] = target
                elif depth == 3:
                    target = None
                continue
            for _ in range(closes):
                if not stack:
                    raise CheckError(f"{path}:{number}: unbalanced braces")
                if len(stack) in (2, 3):
                    target = None
                if len(stack) == 2:
                    cell = None
                stack.pop()
    if stack:
        raise CheckError(f"{path}: liberty ends inside a group")

    # bus widths from the library's types
    for name, cell in read.items():
        for pin_name, pin in cell["pins"].items():
            if pin["group"] != "bus":
                continue
            bus_type = types.get(pin.get("bus_type", ""))
            if bus_type is None or "bit_from" not in bus_type or "bit_to" not in bus_type:
                raise CheckError(f"{path}: bus {name}/{pin_name} has no type with bit_from and bit_to")
            pin["from"] = int(bus_type["bit_from"])
            pin["to"] = int(bus_type["bit_to"])
        cells.setdefault(name, cell)


def bits_of(name, bounds):
    if bounds is None:
        return [name]
    first, last = bounds
    step = -1 if first >= last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def model_of(name, cell):
    inputs = []
    outputs = {}
    buses = {}
    for pin_name, pin in cell["pins"].items():
        direction = pin.get("direction")
        bounds = (pin["from"], pin["to"]) if pin["group"] == "bus" else None
        if bounds is not None:
            buses[pin_name] = bounds
        if direction == "input":
            inputs += bits_of(pin_name, bounds)
        elif direction == "output":
            for bit in bits_of(pin_name, bounds):
                outputs[bit] = pin.get("function")
        elif direction != "internal":
            raise CheckError(f"cell {name} pin {pin_name} has direction {direction}")
    sequential = cell["sequential"] or any(function is None for function in outputs.values())
    model = {"kind": "sequential" if sequential else "logic", "inputs": inputs, "outputs": set(outputs),
             "buses": buses, "functions": {}, "texts": outputs, "state": cell["state"]}
    if sequential:
        return model
    for output, text in outputs.items():
        function, names = compile_function(text, f"{name}/{output}")
        unknown = [term for term in names if term not in inputs]
        if unknown:
            raise CheckError(f"{name}/{output}: function names {' '.join(unknown)}, not an input")
        model["functions"][output] = function
    if len(inputs) == 1 and len(outputs) == 1:
        function = model["functions"][next(iter(outputs))]
        if function({inputs[0]: 0}) == 0 and function({inputs[0]: 1}) == 1:
            model["kind"] = "buffer"
        elif function({inputs[0]: 0}) == 1 and function({inputs[0]: 1}) == 0:
            model["kind"] = "inverter"
    return model


def held_output(name, model, pin, value):
    # output of a flip-flop whose D input took the value, with the scan
    # enable and every other input low
    state = model["state"]
    if state is None or "next_state" not in state or len(state["variables"]) != 2:
        raise CheckError(f"{name} has no flip-flop state to hold")
    if "D" not in model["inputs"]:
        raise CheckError(f"{name} has no D input")
    context = f"{name} next_state"
    next_state, names = compile_function(state["next_state"], context)
    inputs = {term: 0 for term in names}
    inputs["D"] = value
    stored = next_state(inputs)
    text = model["texts"][pin]
    if text is None:
        raise CheckError(f"{name}/{pin} has no function")
    output, _ = compile_function(text, f"{name}/{pin}")
    return output({state["variables"][0]: stored, state["variables"][1]: 1 - stored})


# netlist

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d+'[bB][01]+)|([A-Za-z_][\w$]*)|(\d+)|([()\[\]{}:;,.=])|(.)",
                   re.DOTALL)


def tokenize(text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        escaped, constant, identifier, number, mark, other = match.groups()
        if other is not None:
            raise CheckError(f"netlist line {line}: unexpected character {other!r}")
        if escaped is not None:
            tokens.append(("name", escaped[1:], line))
        elif constant is not None:
            tokens.append(("constant", constant, line))
        elif identifier is not None:
            tokens.append(("name", identifier, line))
        elif number is not None:
            tokens.append(("number", number, line))
        elif mark is not None:
            tokens.append(("mark", mark, line))
        line += match.group(0).count("\n")
    return tokens


class Netlist:
    def __init__(self, path):
        if not os.path.exists(path):
            raise CheckError(f"netlist {path} not found")
        with open(path) as text:
            self.tokens = tokenize(text.read())
        self.position = 0
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.assigns = []
        self.parse()
        del self.tokens

    def peek(self):
        if self.position >= len(self.tokens):
            raise CheckError("netlist ends inside a statement")
        return self.tokens[self.position]

    def take(self, kind=None, value=None):
        token = self.peek()
        if kind is not None and token[0] != kind or value is not None and token[1] != value:
            raise CheckError(f"netlist line {token[2]}: expected {value or kind}, found {token[1]!r}")
        self.position += 1
        return token

    def parse(self):
        self.take("name", "module")
        self.module = self.take("name")[1]
        self.take("mark", "(")
        while self.peek()[1] != ")":
            self.take("name")
            if self.peek()[1] == ",":
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        while True:
            kind, value, line = self.peek()
            if kind != "name":
                raise CheckError(f"netlist line {line}: statement starts with {value!r}")
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.assign()
            else:
                self.instance()
        if self.position != len(self.tokens):
            raise CheckError(f"netlist line {self.peek()[2]}: text after endmodule, only one module is read")

    def declaration(self):
        direction = self.take()[1]
        bounds = None
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take("number")[1])
            self.take("mark", ":")
            last = int(self.take("number")[1])
            self.take("mark", "]")
            bounds = (first, last)
        while True:
            name = self.take("name")[1]
            if bounds is not None:
                self.buses[name] = bounds
            if direction == "inout":
                raise CheckError(f"port {name} is inout")
            if direction != "wire":
                for bit in bits_of(name, bounds):
                    self.ports[bit] = direction
            if self.peek()[1] != ",":
                break
            self.take()
        self.take("mark", ";")

    def bits(self):
        kind, value, line = self.take()
        if kind == "constant":
            return [int(bit) for bit in value.split("'")[1][1:]]
        if kind != "name":
            raise CheckError(f"netlist line {line}: expected a net, found {value!r}")
        if self.peek()[1] == "[":
            self.take()
            index = self.take("number")[1]
            if self.peek()[1] == ":":
                raise CheckError(f"netlist line {line}: part select of {value} not read")
            self.take("mark", "]")
            return [f"{value}[{index}]"]
        return bits_of(value, self.buses.get(value))

    def expression(self):
        if self.peek()[1] != "{":
            return self.bits()
        self.take()
        bits = self.bits()
        while self.peek()[1] == ",":
            self.take()
            bits += self.bits()
        self.take("mark", "}")
        return bits

    def assign(self):
        line = self.take()[2]
        target = self.expression()
        self.take("mark", "=")
        source = self.expression()
        self.take("mark", ";")
        if len(target) != len(source) or any(isinstance(bit, int) for bit in target):
            raise CheckError(f"netlist line {line}: assign not read")
        self.assigns += list(zip(target, source))

    def instance(self):
        _, cell, line = self.take("name")
        name = self.take("name")[1]
        if name in self.instances:
            raise CheckError(f"netlist line {line}: instance {name} appears twice")
        self.take("mark", "(")
        connections = {}
        while self.peek()[1] != ")":
            self.take("mark", ".")
            pin = self.take("name")[1]
            self.take("mark", "(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take("mark", ")")
            if self.peek()[1] == ",":
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        self.instances[name] = (cell, connections, line)


# design

def register_name(instance):
    return re.sub(r"(\[\d+\])?\$.*$", "", instance)


class Design:
    def __init__(self, netlist, cells, selects, collars, compares, macros):
        self.netlist = netlist
        self.models = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.constants = {}
        unknown = sorted({cell for cell, _, _ in netlist.instances.values() if cell not in cells})
        if unknown:
            raise CheckError(f"cells without liberty: {' '.join(unknown[:8])}")
        for name, (cell, connections, line) in netlist.instances.items():
            if cell not in self.models:
                self.models[cell] = model_of(cell, cells[cell])
            model = self.models[cell]
            pins = {}
            for pin, bits in connections.items():
                if pin in model["buses"]:
                    names = bits_of(pin, model["buses"][pin])
                elif pin in model["inputs"] or pin in model["outputs"]:
                    names = [pin]
                else:
                    raise CheckError(f"netlist line {line}: {cell} has no pin {pin}")
                if bits and len(bits) != len(names):
                    raise CheckError(f"netlist line {line}: {name}/{pin} joins {len(bits)} bits to {len(names)}")
                for bit_pin, net in zip(names, bits):
                    if isinstance(net, int):
                        if bit_pin in model["outputs"]:
                            raise CheckError(f"netlist line {line}: output {name}/{bit_pin} tied to a constant")
                        net = f"constant {net}"
                        self.constants[net] = int(net[-1])
                    pins[bit_pin] = net
                    if bit_pin in model["outputs"]:
                        self.drive(net, (name, bit_pin))
                    else:
                        self.loads.setdefault(net, []).append((name, bit_pin))
            self.pins[name] = pins
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.drive(bit, ("port", bit))
            else:
                self.loads.setdefault(bit, []).append(("port", bit))
        for target, source in netlist.assigns:
            if isinstance(source, int):
                source = f"constant {source}"
                self.constants[source] = int(source[-1])
            self.drive(target, ("assign", source))
            self.loads.setdefault(source, []).append(("assign", target))
        for net, value in self.constants.items():
            self.drive(net, ("constant", value))

        self.selects = {}
        for entry in selects:
            name, _, value = entry.partition("=")
            if value not in ("0", "1"):
                raise CheckError(f"select {entry} needs a value of 0 or 1")
            for instance in self.registers(name, "select"):
                self.selects[instance] = int(value)
        self.collars = set(self.selects)
        for name in collars:
            self.collars.update(self.registers(name, "collar"))
        self.compares = set()
        for name in compares:
            self.compares.update(self.registers(name, "compare"))
        self.macros = set(macros)
        self.read_memo = {}
        self.propagate()

    def drive(self, net, driver):
        if net in self.driver:
            raise CheckError(f"net {net} has two drivers")
        self.driver[net] = driver

    def model(self, instance):
        return self.models[self.netlist.instances[instance][0]]

    def kind(self, instance):
        return self.model(instance)["kind"]

    def registers(self, name, role):
        matched = [instance for instance in self.netlist.instances
                   if instance == name or register_name(instance) == name]
        if not matched:
            raise CheckError(f"no {role} register {name}")
        for instance in matched:
            if self.kind(instance) != "sequential":
                raise CheckError(f"{role} register {instance} is a {self.kind(instance)} cell")
        return matched

    def logic_inputs(self, instance):
        inputs = self.model(instance)["inputs"]
        return [(pin, self.pins[instance][pin]) for pin in inputs if pin in self.pins[instance]]

    def propagate(self):
        # nets in topological order of the logic between startpoints
        pending = {}
        users = {}
        ready = []
        for net, driver in self.driver.items():
            if driver[0] in ("port", "constant"):
                ready.append(net)
            elif driver[0] == "assign":
                pending[net] = 1
                users.setdefault(driver[1], []).append(net)
            elif self.kind(driver[0]) == "sequential":
                ready.append(net)
            else:
                instance = driver[0]
                model = self.model(instance)
                missing = [pin for pin in model["inputs"] if pin not in self.pins[instance]]
                if missing:
                    raise CheckError(f"{instance} has input {missing[0]} unconnected")
                sources = {net for _, net in self.logic_inputs(instance)}
                pending[net] = len(sources)
                for source in sources:
                    users.setdefault(source, []).append(net)
                if not sources:
                    ready.append(net)
        undriven = sorted((set(users) | set(self.loads)) - set(self.driver))
        if undriven:
            raise CheckError(f"nets without a driver: {' '.join(undriven[:8])}")

        self.state = {}
        self.sensitive = {}
        self.steps = {}
        while ready:
            net = ready.pop()
            self.state[net] = self.evaluate(net)
            for user in users.get(net, ()):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(self.state) != len(self.driver):
            loop = sorted(net for net in self.driver if net not in self.state)[:8]
            raise CheckError(f"combinational loop through {' '.join(loop)}")

    def evaluate(self, net):
        driver = self.driver[net]
        if driver[0] == "port":
            return State(LIVE, False, 0, None, None, False)
        if driver[0] == "constant":
            return State(driver[1], False, None, None, None, False)
        if driver[0] == "assign":
            return self.state[driver[1]]
        instance, pin = driver
        model = self.model(instance)
        if model["kind"] == "sequential":
            if instance in self.selects:
                value = held_output(instance, model, pin, self.selects[instance])
                return State(value, True, None, 0, None, False)
            if instance in self.collars:
                return State(BIST, True, None, 0, None, True)
            return State(LIVE, False, 0, None, None, False)

        # inputs that the output still follows with the selects held
        inputs = self.logic_inputs(instance)
        values = {}
        live = []
        for input_pin, source in inputs:
            value = self.state[source].value
            if value in (0, 1):
                values[input_pin] = value
            elif source not in live:
                live.append(source)
        function = model["functions"][pin]
        pins_of = {source: [input_pin for input_pin, other in inputs if other == source] for source in live}
        outputs = {}
        for row in itertools.product((0, 1), repeat=len(live)):
            assignment = dict(values)
            for source, bit in zip(live, row):
                for input_pin in pins_of[source]:
                    assignment[input_pin] = bit
            outputs[row] = function(assignment)
        followed = []
        for index, source in enumerate(live):
            if any(outputs[row] != outputs[row[:index] + (1,) + row[index + 1:]]
                   for row in outputs if row[index] == 0):
                followed.append(source)
        self.sensitive[(instance, pin)] = followed

        collar = any(self.state[source].collar for _, source in inputs)
        reach = [self.state[source].bist_path for _, source in inputs if self.state[source].bist_path is not None]
        bist_path = max(reach) + (1 if model["kind"] == "logic" else 0) if reach else None
        if not followed:
            return State(next(iter(outputs.values())), collar, None, bist_path, None, False)
        leak = any(self.state[source].leak for source in followed)
        functional = [source for source in followed if self.state[source].value == LIVE]
        if not functional:
            return State(BIST, collar, None, bist_path, None, leak)
        step = model["kind"] == "logic" and collar and (len(functional) <= 1 or leak)
        self.steps[(instance, pin)] = step
        worst = self.state[max(functional, key=lambda source: self.state[source].levels)]
        return State(LIVE, collar, worst.levels + (1 if step else 0), bist_path,
                     instance if step else worst.last, leak)

    def read_levels(self, start):
        # Most collar cells on a functional path from the net to an endpoint.
        # Paths into compare registers and into the SRAM inputs, whose own
        # collars are counted there, are left out.
        memo = self.read_memo
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            steps = []
            worst = None
            for instance, pin in self.loads.get(net, ()):
                if instance == "port":
                    worst = 0
                elif instance == "assign":
                    steps.append((pin, 0))
                elif self.kind(instance) == "sequential":
                    if instance not in self.compares and instance not in self.macros:
                        worst = 0
                else:
                    model = self.model(instance)
                    for output in model["outputs"]:
                        following = self.pins[instance].get(output)
                        if following is None or net not in self.sensitive[(instance, output)]:
                            continue
                        steps.append((following, 1 if self.steps.get((instance, output)) else 0))
            waiting = [following for following, _ in steps if following not in memo]
            if waiting:
                stack += waiting
                continue
            stack.pop()
            for following, step in steps:
                if memo[following] is not None:
                    worst = max(worst if worst is not None else 0, memo[following] + step)
            memo[net] = worst
        return memo[start]

    def trace(self, net):
        cells = []
        instance = self.state[net].last
        while instance is not None:
            cells.append(instance)
            pin = next(pin for pin, other in self.pins[instance].items()
                       if pin in self.model(instance)["outputs"] and self.state[other].last == instance)
            functional = [source for source in self.sensitive[(instance, pin)] if self.state[source].value == LIVE]
            instance = self.state[max(functional, key=lambda source: self.state[source].levels)].last
        return list(reversed(cells))


def group_pins(macro, model, failures):
    groups = {}
    for pin in model["inputs"] + sorted(model["outputs"]):
        base = pin.split("[")[0]
        if base in CLOCK_PINS:
            continue
        if base not in GROUPS:
            failures.append(f"{macro}/{pin} belongs to no pin group")
            continue
        groups.setdefault(GROUPS[base], []).append(pin)
    return groups


def measure(design, macro, group, pins, failures):
    # worst count, its pin, pins without a functional part, levels on the
    # BIST path
    worst = 0
    worst_pin = pins[0]
    unused = 0
    bist_path = 0
    problems = []
    for pin in pins:
        net = design.pins[macro].get(pin)
        if group == "read data":
            levels = design.read_levels(net) if net is not None else None
            if levels is None:
                unused += 1
        elif net is None:
            problems.append(f"{pin} is unconnected")
            continue
        else:
            state = design.state[net]
            levels = state.levels
            if not state.collar:
                problems.append(f"{pin} has no collar register in its fan-in")
            if state.value == BIST or state.leak:
                problems.append(f"{pin} follows a collar register with the selects held")
            elif state.value != LIVE:
                unused += 1
            bist_path = max(bist_path, state.bist_path or 0)
        if levels is not None and levels > worst:
            worst, worst_pin = levels, pin
    failures += [f"{macro}: {problem}" for problem in problems[:4]]
    if worst > LIMITS[group]:
        failures.append(f"{macro} {group}: {worst} collar levels at {worst_pin}, limit {LIMITS[group]}")
        if group != "read data":
            cells = " ".join(design.trace(design.pins[macro][worst_pin]))
            failures.append(f"{macro} {group}: collar cells on the way to {worst_pin}: {cells}")
    passed = worst <= LIMITS[group] and not problems
    return [str(len(pins)), str(unused), str(worst), "-" if group == "read data" else str(bist_path),
            str(LIMITS[group]), "pass" if passed else "FAIL"]


def check(arguments):
    netlist = Netlist(arguments.netlist)
    cells = {}
    for path in kit_libraries({cell for cell, _, _ in netlist.instances.values()}) + (arguments.liberty or []):
        read_liberty(path, cells)
    design = Design(netlist, cells, arguments.select, arguments.collar or [], arguments.compare or [],
                    arguments.macro)

    failures = []
    rows = []
    for macro in arguments.macro:
        if macro not in netlist.instances:
            failures.append(f"macro {macro} not in the netlist")
            continue
        cell = netlist.instances[macro][0]
        model = design.models[cell]
        if model["kind"] != "sequential":
            failures.append(f"{macro} is a {model['kind']} cell ({cell}), not a macro")
            continue
        others = sorted(name for name, (other, _, _) in netlist.instances.items()
                        if other == cell and name not in arguments.macro)
        if others:
            failures.append(f"{cell} instances not checked: {' '.join(others)}")
        groups = group_pins(macro, model, failures)
        for group in ORDER:
            if group not in groups:
                failures.append(f"{macro} has no {group} pins")
                continue
            rows.append([macro, cell, group] + measure(design, macro, group, groups[group], failures))

    held = " ".join(f"{name}={value}" for name, value in sorted(design.selects.items()))
    print(f"collar_levels: {netlist.module} from {arguments.netlist}")
    print(f"{len(netlist.instances)} instances, {len(design.collars)} collar registers, held at D: {held}")
    header = ["macro", "cell", "group", "pins", "unused", "collar levels", "bist path", "limit", "result"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print("Unused counts inputs that are constant in the functional mode and read-data pins without a "
          "functional load. Bist path is the most logic levels from a collar register, for reference.")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"COLLAR LEVELS {'FAIL' if failures else 'PASS'} {netlist.module}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--macro", action="append", required=True, help="SRAM instance, once for each")
    parser.add_argument("--select", action="append", required=True,
                        help="collar select register and the value that its D input holds in the functional mode")
    parser.add_argument("--collar", action="append", help="register on a BIST input of the collars")
    parser.add_argument("--compare", action="append", help="BIST compare register")
    parser.add_argument("--liberty", action="append", help="liberty file read after the ASAP7 set")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except CheckError as error:
        print(f"FAIL {error}")
        print("COLLAR LEVELS FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
