#!/usr/bin/env python3
"""Functional ECO patch from the base's final netlist and the revised synthesized netlist."""

import argparse
import fnmatch
import hashlib
import json
import random
import re
import sys
from collections import defaultdict, deque


def fail(message):
    sys.exit(f"eco_patch: {message}")


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return LIBERTY_TOKEN.findall(text)


def parse_group(tokens, index):
    kind = tokens[index]
    index += 2
    args = []
    while tokens[index] != ")":
        if tokens[index] != ",":
            args.append(tokens[index].strip('"'))
        index += 1
    group = {"kind": kind, "args": args, "attrs": {}, "groups": []}
    index += 2
    while tokens[index] != "}":
        name = tokens[index]
        if tokens[index + 1] == ":":
            end = index + 2
            while tokens[end] != ";" and tokens[end] != "}":
                end += 1
            group["attrs"][name] = " ".join(token.strip('"') for token in tokens[index + 2:end])
            index = end + 1 if tokens[end] == ";" else end
        elif tokens[index + 1] == "(":
            close = index + 2
            while tokens[close] != ")":
                close += 1
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                child, index = parse_group(tokens, index)
                group["groups"].append(child)
            else:
                index = close + 2 if tokens[close + 1] == ";" else close + 1
        else:
            index += 1
    return group, index + 1


def read_liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        with open(path) as library:
            text = library.read()
        starts = [(match.group(1), match.start()) for match in LIBERTY_CELL.finditer(text)]
        for number, (name, start) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1][1] if number + 1 < len(starts) else len(text)
            tokens = liberty_tokens(text[start:end])
            tokens.append("}")
            cells[name], _ = parse_group(tokens, 0)
    return cells


# Boolean functions of Liberty, compiled to Python over bit-parallel ints

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()&*|+^])")


def compile_function(text):
    tokens = [token for token in FUNCTION_TOKEN.findall(text)]
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read function '{text}'")
    position = [0]
    names = []

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def factor():
        token = take()
        if token == "!":
            result = f"(MASK^{factor()})"
        elif token == "(":
            result = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            result = f"v[{names.index(token)}]"
        else:
            raise ValueError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            result = f"(MASK^{result})"
        return result

    def exclusive():
        result = factor()
        while peek() == "^":
            take()
            result = f"({result}^{factor()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            result = f"({result}&{exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("|", "+"):
            take()
            result = f"({result}|{conjunction()})"
        return result

    body = disjunction()
    if peek() is not None:
        raise ValueError(f"cannot read function '{text}'")
    return names, body


class CellType:
    def __init__(self, name, group, macro):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.functions = {}
        self.kind = "sink"
        self.next_state = self.clear = self.preset = None
        self.state_outputs = {}
        buses = {}
        for child in group["groups"]:
            if child["kind"] == "type" and "bit_width" in child["attrs"]:
                buses[child["args"][0]] = int(child["attrs"]["bit_width"])
        flop = next((child for child in group["groups"] if child["kind"] == "ff"), None)
        stateful = any(child["kind"] in ("latch", "statetable") for child in group["groups"])
        stateful = stateful or "clock_gating_integrated_cell" in group["attrs"]
        for child in group["groups"]:
            if child["kind"] not in ("pin", "bus"):
                continue
            direction = child["attrs"].get("direction")
            if direction not in ("input", "output"):
                continue
            pin = child["args"][0]
            (self.inputs if direction == "input" else self.outputs).append(pin)
            if child["attrs"].get("clock") == "true":
                self.clocks.add(pin)
            if direction == "output" and "function" in child["attrs"]:
                self.functions[pin] = child["attrs"]["function"]
        if macro:
            self.kind = "macro"
        elif flop is not None:
            self.kind = "flop"
            state, inverse = flop["args"][0], flop["args"][1]
            self.next_state = compile_function(flop["attrs"]["next_state"])
            self.clocks.update(re.findall(r"[A-Za-z_]\w*", flop["attrs"].get("clocked_on", "")))
            if "clear" in flop["attrs"]:
                self.clear = compile_function(flop["attrs"]["clear"])
            if "preset" in flop["attrs"]:
                self.preset = compile_function(flop["attrs"]["preset"])
            self.state_functions = {label: (compiled[0], eval(f"lambda v, MASK: {compiled[1]}"))
                                    for label, compiled in (("next", self.next_state), ("clear", self.clear),
                                                            ("preset", self.preset)) if compiled is not None}
            for pin, function in self.functions.items():
                if function.strip("() ") == state:
                    self.state_outputs[pin] = False
                elif function.strip("() ") == inverse:
                    self.state_outputs[pin] = True
                else:
                    raise ValueError(f"{name}: output {pin} is '{function}'")
            for pin in self.outputs:
                if pin not in self.state_outputs:
                    raise ValueError(f"{name}: output {pin} has no function")
        elif stateful:
            self.kind = "gate"
        elif self.outputs:
            self.kind = "comb"
            compiled = {}
            for pin in self.outputs:
                if pin not in self.functions:
                    raise ValueError(f"{name}: output {pin} has no function")
                names, body = compile_function(self.functions[pin])
                for input_name in names:
                    if input_name not in self.inputs:
                        raise ValueError(f"{name}: function of {pin} reads '{input_name}'")
                compiled[pin] = (names, eval(f"lambda v, MASK: {body}"))
            self.compiled = compiled
        self.buffer = (self.kind == "comb" and len(self.inputs) == 1 and len(self.outputs) == 1
                       and re.sub(r"[()\s]", "", self.functions[self.outputs[0]]) == self.inputs[0])


# Structural Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")


def odb_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.port_order = []
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        self.ranges = {}
        self.parse()
        del self.tokens

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            fail(f"{self.path}: expected '{expected}', found '{token}'")
        return token

    def peek(self):
        return self.tokens[self.position]

    def parse(self):
        while self.take() != "module":
            pass
        self.take()
        while self.take() != ";":
            pass
        assign_count = 0
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                span = None
                if self.peek() == "[":
                    self.take()
                    msb = int(self.take())
                    self.take(":")
                    lsb = int(self.take())
                    self.take("]")
                    span = (msb, lsb)
                while True:
                    name = odb_name(self.take())
                    if span is not None:
                        self.ranges[name] = span
                    if token in ("input", "output", "inout"):
                        self.port_order.append(name)
                        for bit in self.bits_of(name):
                            self.ports[bit] = token
                    separator = self.take()
                    if separator == ";":
                        break
            elif token == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                for left, right in zip(target, source):
                    assign_count += 1
                    self.cells[f"assign#{assign_count}"] = ("assign", {"A": right, "X": left})
            else:
                master = token
                instance = odb_name(self.take())
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = self.expression() if self.peek() != ")" else []
                    self.take(")")
                    if len(bits) == 1:
                        connections[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                self.cells[instance] = (master, connections)

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()
                if separator == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                fail(f"{self.path}: constant {token} has unknown bits")
            number = int(digits, base)
            return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
        name = odb_name(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return self.bits_of(name)


ASSIGN = CellType("assign", {"groups": [
    {"kind": "pin", "args": ["A"], "attrs": {"direction": "input"}, "groups": []},
    {"kind": "pin", "args": ["X"], "attrs": {"direction": "output", "function": "A"}, "groups": []}],
    "attrs": {}}, False)


# Circuit graph of one netlist

class Circuit:
    def __init__(self, netlist, types):
        self.netlist = netlist
        self.types = types
        self.cells = {name: (master, dict(pins)) for name, (master, pins) in netlist.cells.items()}
        self.port_nets = {bit: bit for bit in netlist.ports}
        self.keys = {}
        self.index()

    def key(self, cell):
        return self.keys.get(cell, cell)

    def type_of(self, cell):
        return self.types[self.cells[cell][0]]

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            cell_type = self.types[master]
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                if base_pin in cell_type.outputs:
                    if net in self.driver and not net.startswith("1'b"):
                        fail(f"{self.netlist.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif base_pin in cell_type.inputs:
                    self.loads[net].append((name, pin))
                else:
                    fail(f"{self.netlist.path}: {name} ({master}) has no pin {pin}")

    def order(self):
        pending = {}
        ready = deque()
        users = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            cell_type = self.types[master]
            if cell_type.kind != "comb":
                continue
            inputs = {net for pin, net in pins.items() if pin in cell_type.inputs and net in self.driver
                      and self.type_of(self.driver[net][0]).kind == "comb"}
            pending[name] = len(inputs)
            for net in inputs:
                users[net].append(name)
            if not inputs:
                ready.append(name)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            master, pins = self.cells[name]
            for pin, net in pins.items():
                if pin in self.types[master].outputs:
                    for user in users[net]:
                        pending[user] -= 1
                        if pending[user] == 0:
                            ready.append(user)
        if len(order) != len(pending):
            looped = sorted(name for name, count in pending.items() if count > 0)
            fail(f"{self.netlist.path}: combinational loop through {len(looped)} cells, first {looped[:5]}")
        return order

    def simulate(self, free):
        values = {"1'b0": 0, "1'b1": free.mask}
        mask = free.mask
        for bit, direction in self.netlist.ports.items():
            if direction == "input":
                values[self.port_nets[bit]] = free.value("port", bit)
        for name, (master, pins) in self.cells.items():
            cell_type = self.types[master]
            if cell_type.kind == "flop":
                for pin, inverted in cell_type.state_outputs.items():
                    if pin in pins:
                        value = free.value("flop", self.key(name))
                        values[pins[pin]] = (mask ^ value) if inverted else value
            elif cell_type.kind in ("gate", "macro"):
                for pin, net in pins.items():
                    if pin.split("[")[0] in cell_type.outputs:
                        values[net] = free.value("output", f"{name}/{pin}")
        for name in self.order():
            master, pins = self.cells[name]
            for pin, (names, function) in self.types[master].compiled.items():
                if pin in pins:
                    values[pins[pin]] = function([values.get(pins.get(input_name), 0) for input_name in names], mask)
        return values

    def compare_points(self, values, mask, excluded_outputs):
        points = {}
        for name, (master, pins) in self.cells.items():
            cell_type = self.types[master]
            if cell_type.kind == "flop":
                for label, (names, function) in cell_type.state_functions.items():
                    points[f"{label} {self.key(name)}"] = function([values.get(pins.get(pin), 0) for pin in names], mask)
            elif cell_type.kind in ("gate", "macro"):
                for pin, net in pins.items():
                    base_pin = pin.split("[")[0]
                    if base_pin in cell_type.inputs and base_pin not in cell_type.clocks:
                        points[f"pin {name}/{pin}"] = values.get(net, 0)
        for bit, direction in self.netlist.ports.items():
            if direction == "output" and not any(fnmatch.fnmatchcase(bit, pattern) for pattern in excluded_outputs):
                points[f"port {bit}"] = values.get(self.port_nets[bit], 0)
        return points

    def cells_by_key(self):
        return {key: cell for cell, key in self.keys.items()}

    def point_pin(self, point):
        kind, name = point.split(" ", 1)
        if kind == "port":
            return None, self.port_nets[name]
        if kind == "pin":
            cell, pin = name.rsplit("/", 1)
            return (cell, pin), self.cells[cell][1].get(pin)
        name = self.cells_by_key().get(name, name)
        cell_type = self.type_of(name)
        compiled = {"next": cell_type.next_state, "clear": cell_type.clear, "preset": cell_type.preset}[kind]
        pins = self.cells[name][1]
        live = [pin for pin in compiled[0] if pin not in ("SCE", "SCD")]
        if len(live) != 1:
            fail(f"cannot tell the data pin of {point}")
        return (name, live[0]), pins.get(live[0])


# Weighted random patterns
#
# Wide compares (area equality, address decodes) almost never fire under
# uniform inputs, so each bus takes a mode per group of 64 patterns: uniform,
# sparse, dense, low (only its lowest bits random), counting (the pattern's
# index within the group, shifted by 0 to 2 bits) or shared (bit i equal to
# bit i of every other shared bus in the group, so that buses meet as equal).

MODES = ["uniform"] * 6 + ["sparse"] * 2 + ["dense"] * 2 + ["low"] * 2 + ["count"] * 3 + ["shared"] * 5
COUNT_WORDS = [sum(((index >> step) & 1) << index for index in range(64)) for step in range(6)]


class FreeInputs:
    def __init__(self, patterns, seed, holds, fixed=None):
        self.groups = patterns // 64
        self.mask = (1 << patterns) - 1
        self.seed = seed
        self.holds = holds
        self.fixed = fixed or {}
        self.cache = {}
        self.modes = {}
        self.shared = {}

    def random(self, *parts):
        digest = hashlib.blake2b(":".join(str(part) for part in (self.seed,) + parts).encode(), digest_size=8)
        return random.Random(int.from_bytes(digest.digest(), "little"))

    def bus_modes(self, bus):
        if bus not in self.modes:
            generator = self.random("mode", bus)
            self.modes[bus] = [(generator.choice(MODES), generator.randrange(3), generator.randrange(1, 4))
                               for _ in range(self.groups)]
        return self.modes[bus]

    def holding(self, fixed):
        other = FreeInputs(self.groups * 64, self.seed, self.holds, fixed)
        other.cache, other.modes, other.shared = self.cache, self.modes, self.shared
        return other

    def shared_word(self, group, bit):
        if (group, bit) not in self.shared:
            self.shared[(group, bit)] = self.random("shared", group, bit).getrandbits(64)
        return self.shared[(group, bit)]

    def value(self, kind, name):
        key = (kind, name)
        if key in self.fixed:
            return self.fixed[key]
        if kind == "port" and name in self.holds:
            return self.mask if self.holds[name] else 0
        if key in self.cache:
            return self.cache[key]
        match = re.match(r"^(.*?)(?:\\?\[(\d+)\\?\])?(\$_[A-Za-z0-9_]+_)?$", name)
        bus, bit = match.group(1), int(match.group(2) or 0)
        generator = self.random(kind, name)
        value = 0
        for group, (mode, shift, width) in enumerate(self.bus_modes(f"{kind}:{bus}")):
            if mode == "uniform":
                word = generator.getrandbits(64)
            elif mode == "sparse":
                word = generator.getrandbits(64) & generator.getrandbits(64) & generator.getrandbits(64)
            elif mode == "dense":
                word = generator.getrandbits(64) | generator.getrandbits(64) | generator.getrandbits(64)
            elif mode == "low":
                word = generator.getrandbits(64) if bit < width else 0
            elif mode == "count":
                word = COUNT_WORDS[bit - shift] if shift <= bit < shift + 6 else 0
            else:
                word = self.shared_word(group, bit)
            value |= word << (64 * group)
        self.cache[key] = value
        return value


# Patch

def clock_nets(circuit):
    nets = set()
    pending = deque()
    for master, pins in circuit.cells.values():
        for pin, net in pins.items():
            if pin.split("[")[0] in circuit.types[master].clocks:
                pending.append(net)
    while pending:
        net = pending.popleft()
        if net is None or net in nets:
            continue
        nets.add(net)
        if net in circuit.driver:
            master, pins = circuit.cells[circuit.driver[net][0]]
            cell_type = circuit.types[master]
            if cell_type.kind == "comb" and len(cell_type.inputs) == 1:
                pending.append(pins.get(cell_type.inputs[0]))
            elif cell_type.kind == "gate":
                pending.extend(pins.get(pin) for pin in cell_type.clocks)
    return nets


def fanout_nets(circuit, starts):
    reached = set()
    pending = deque(starts)
    while pending:
        net = pending.popleft()
        if net in reached:
            continue
        reached.add(net)
        for cell, _ in circuit.loads.get(net, []):
            master, pins = circuit.cells[cell]
            cell_type = circuit.types[master]
            if cell_type.kind == "comb":
                pending.extend(output for pin, output in pins.items() if pin in cell_type.outputs)
    return reached


def fanin_nets(circuit, starts):
    reached = set()
    pending = deque(starts)
    while pending:
        net = pending.popleft()
        if net is None or net in reached:
            continue
        reached.add(net)
        if net in circuit.driver:
            master, pins = circuit.cells[circuit.driver[net][0]]
            cell_type = circuit.types[master]
            if cell_type.kind == "comb":
                pending.extend(pins.get(pin) for pin in cell_type.inputs)
    return reached


def real_loads(circuit, net):
    return [load for load in circuit.loads.get(net, []) if circuit.type_of(load[0]).kind != "sink"]


class Builder:
    """Copies revised cones into the base, down to base nets of equal signature."""

    def __init__(self, base, revised, signatures, new_q, forbidden, bans, args):
        self.base = base
        self.revised = revised
        self.revised_values = signatures.revised
        self.new_q = new_q
        self.bans = bans
        self.mask = args.mask
        self.prefix = args.prefix
        self.cells = []
        self.memo = {}
        self.reuses = []
        self.by_value = defaultdict(list)
        inputs = {bit for bit, direction in base.netlist.ports.items() if direction == "input"}
        outputs = {bit for bit, direction in base.netlist.ports.items() if direction == "output"}
        for net, value in signatures.base.items():
            if value in (0, args.mask) or net in forbidden or net in outputs \
                    or (net not in base.driver and net not in inputs):
                continue
            self.by_value[value].append(net)
        for nets in self.by_value.values():
            nets.sort(key=lambda net: (net in base.driver and base.type_of(base.driver[net][0]).buffer, net))

    def reusable(self, net, inverted=False):
        value = self.revised_values.get(net, 0) ^ (self.mask if inverted else 0)
        return [candidate for candidate in self.by_value.get(value, [])
                if (net, candidate, inverted) not in self.bans][:200]

    def reusable_value(self, value):
        return self.by_value.get(value, [])[:200]

    def new_cell(self, master, inputs, pin, revised=None):
        number = len(self.cells) + 1
        cell = {"name": f"{self.prefix}{number}", "master": master, "inputs": inputs,
                "output": {"pin": pin, "net": f"{self.prefix}net_{number}"}}
        if revised is not None:
            cell["revised"] = revised
        self.cells.append(cell)
        return {"patch": cell["output"]["net"]}

    def realize(self, net, depth=0):
        if net in self.memo:
            return self.memo[net]
        revised = self.revised
        if depth > 400:
            fail(f"cone of {net} is deeper than 400 cells")
        driver = revised.driver.get(net)
        if net in self.new_q:
            reference = {"patch": net}
        elif revised.netlist.ports.get(net) == "input":
            # Input ports have buffers of their own, so a copy behind one is preferred.
            copies = [candidate for candidate in self.reusable(net) if candidate != net]
            reference = {"base": copies or [net]}
            self.reuses.extend((net, candidate, False) for candidate in copies)
        elif net.startswith("1'b") or (driver and revised.cells[driver[0]][0] == "sky130_fd_sc_hd__conb_1"):
            high = net == "1'b1" or (driver is not None and driver[1] == "HI")
            reference = self.new_cell("sky130_fd_sc_hd__conb_1", {}, "HI" if high else "LO")
        elif driver is None:
            fail(f"revised net {net} has no driver")
        else:
            master, pins = revised.cells[driver[0]]
            cell_type = revised.types[master]
            direct = self.reusable(net)
            if direct:
                reference = {"base": direct}
                self.reuses.extend((net, candidate, False) for candidate in direct)
            elif cell_type.kind != "comb":
                fail(f"revised net {net} comes from {driver[0]} ({master}), and no base net carries its value")
            elif cell_type.buffer:
                reference = self.realize(pins[cell_type.inputs[0]], depth + 1)
            else:
                inverse = self.reusable(net, True)
                unmatched = [pin for pin in cell_type.inputs
                             if pins.get(pin) not in self.new_q and not self.reusable(pins.get(pin))]
                if inverse and unmatched:
                    reference = self.new_cell("sky130_fd_sc_hd__inv_1", {"A": {"base": inverse}}, "Y")
                    self.reuses.extend((net, candidate, True) for candidate in inverse)
                else:
                    inputs = {pin: self.realize(pins[pin], depth + 1) for pin in cell_type.inputs}
                    reference = self.new_cell(master, inputs, driver[1], driver[0])
        self.memo[net] = reference
        return reference


def apply_patch(base, cells, registers, substitutions):
    patched = Circuit.__new__(Circuit)
    patched.netlist = base.netlist
    patched.types = base.types
    patched.cells = {name: (master, dict(pins)) for name, (master, pins) in base.cells.items()}
    patched.port_nets = dict(base.port_nets)
    patched.keys = dict(base.keys)

    def net_of(reference):
        return reference["patch"] if "patch" in reference else reference["base"][0]

    for cell in cells:
        pins = {pin: net_of(reference) for pin, reference in cell["inputs"].items()}
        pins[cell["output"]["pin"]] = cell["output"]["net"]
        patched.cells[cell["name"]] = (cell["master"], pins)
    for register in registers:
        pins = {pin: net_of(reference) for pin, reference in register["inputs"].items()}
        pins["CLK"] = register["clock"]
        pins["Q"] = register["q"]
        patched.cells[register["name"]] = (register["revised_master"], pins)
    for substitution in substitutions:
        target = net_of(substitution["net"])
        for cell, pin in substitution["loads"]:
            patched.cells[cell][1][pin] = target
    patched.index()
    return patched


def dead_cells(circuit, protected):
    removed = set()
    while True:
        found = []
        for name, (master, pins) in circuit.cells.items():
            cell_type = circuit.types[master]
            if name in removed or name in protected or cell_type.kind != "comb":
                continue
            outputs = [net for pin, net in pins.items() if pin in cell_type.outputs]
            if all(net not in circuit.port_nets.values()
                   and all(load in removed for load, _ in real_loads(circuit, net)) for net in outputs):
                found.append(name)
        if not found:
            return removed
        removed.update(found)


def clock_root(circuit, net):
    for _ in range(64):
        if net in circuit.netlist.ports:
            return net
        if net not in circuit.driver:
            return None
        master, pins = circuit.cells[circuit.driver[net][0]]
        cell_type = circuit.types[master]
        if cell_type.kind != "comb" or len(cell_type.inputs) != 1:
            return None
        net = pins.get(cell_type.inputs[0])
    return None


def point_cell(point):
    kind, name = point.split(" ", 1)
    if kind == "port":
        return None
    return name.rsplit("/", 1)[0] if kind == "pin" else name


class Signatures:
    """Values of every net in both netlists, for one set of patterns."""

    def __init__(self, base, revised, added, holds, seed, args):
        self.free = FreeInputs(args.patterns, seed, holds)
        self.base = base.simulate(self.free)
        self.revised = revised.simulate(self.free)
        self.revised_zero = revised.simulate(self.free.holding({("flop", name): 0 for name in added}))
        self.base_points = base.compare_points(self.base, args.mask, args.exclude_output)
        self.revised_points = revised.compare_points(self.revised, args.mask, args.exclude_output)
        self.revised_zero_points = revised.compare_points(self.revised_zero, args.mask, args.exclude_output)


class Search:
    """Substitution points, direct cones and new registers for one set of bans."""

    def __init__(self, base, revised, signatures, added, new_q, types, args):
        self.base = base
        self.revised = revised
        self.signatures = signatures
        self.added = added
        self.new_q = new_q
        self.types = types
        self.args = args
        mask = args.mask

        # Changed revised nets, and the values that the revised netlist still
        # uses unchanged somewhere, which cannot move as a whole
        self.changed = {net for net, value in signatures.revised.items() if value != signatures.revised_zero.get(net)}
        point_nets = [revised.point_pin(point)[1] for point in signatures.base_points]
        self.useful = fanin_nets(revised, point_nets)
        still_used = set()
        pending = deque(net for net in point_nets if net not in self.changed)
        while pending:
            net = pending.popleft()
            if net is None or net in still_used or net in self.changed:
                continue
            still_used.add(net)
            if net in revised.driver:
                master, pins = revised.cells[revised.driver[net][0]]
                if revised.types[master].kind == "comb":
                    pending.extend(pins.get(pin) for pin in revised.types[master].inputs)
        self.kept_values = {signatures.revised[net] for net in still_used if net in signatures.revised}
        clocks = clock_nets(base)
        inputs = {bit for bit, direction in base.netlist.ports.items() if direction == "input"}
        outputs = {bit for bit, direction in base.netlist.ports.items() if direction == "output"}
        self.differences = True
        self.cofactor_values = {}
        self.by_value = defaultdict(list)
        for net, value in signatures.base.items():
            if value not in (0, mask) and net not in clocks and net not in outputs \
                    and (net in base.driver or net in inputs):
                self.by_value[value].append(net)

    def cofactors(self, flop):
        if flop not in self.cofactor_values:
            self.cofactor_values[flop] = [
                self.revised.simulate(self.signatures.free.holding({("flop", flop): level}))
                for level in (0, self.args.mask)]
        return self.cofactor_values[flop]

    def combine(self, builder, net, base_value, value):
        mask = self.args.mask
        difference = base_value ^ value
        term = builder.reusable_value(difference)
        if term:
            if difference & (mask ^ base_value) == 0:
                return builder.new_cell("sky130_fd_sc_hd__and2b_1", {"A_N": {"base": term}, "B": {"base": [net]}}, "X")
            if difference & base_value == 0:
                return builder.new_cell("sky130_fd_sc_hd__or2_1", {"A": {"base": [net]}, "B": {"base": term}}, "X")
            return builder.new_cell("sky130_fd_sc_hd__xor2_1", {"A": {"base": [net]}, "B": {"base": term}}, "X")
        term = builder.reusable_value(mask ^ difference)
        if term and difference & (mask ^ base_value) == 0:
            return builder.new_cell("sky130_fd_sc_hd__and2_1", {"A": {"base": [net]}, "B": {"base": term}}, "X")
        if term and difference & base_value == 0:
            return builder.new_cell("sky130_fd_sc_hd__or2b_1", {"A": {"base": [net]}, "B_N": {"base": term}}, "X")
        return None

    def difference_fix(self, builder, point, net):
        """A compare point whose revised value differs from its base net by a
        term that base nets carry, at most through one new register, becomes
        one or two cells on that net instead of a whole cone."""
        mask = self.args.mask
        revised_net = self.revised.point_pin(point)[1]
        base_value = self.signatures.base[net]
        value = self.signatures.revised[revised_net]
        fixed = self.combine(builder, net, base_value, value)
        if fixed is not None:
            return fixed
        cone = fanin_nets(self.revised, [revised_net])
        flops = [q for q in self.new_q if q in cone]
        if len(flops) != 1:
            return None
        q = flops[0]
        low, high = self.cofactors(self.new_q[q])
        q_value = self.signatures.revised[q]
        if value != (q_value & high[revised_net]) | ((mask ^ q_value) & low[revised_net]):
            return None
        added_term = high[revised_net] ^ low[revised_net]
        term = builder.reusable_value(added_term)
        if not term or added_term & low[revised_net]:
            return None
        below = {"base": [net]}
        if low[revised_net] != base_value:
            below = self.combine(builder, net, base_value, low[revised_net])
            if below is None:
                return None
        return builder.new_cell("sky130_fd_sc_hd__a21o_1", {"A1": {"patch": q}, "A2": {"base": term}, "B1": below}, "X")

    def roots(self, net, bans):
        base_values = self.signatures.base
        mask = self.args.mask
        value = self.signatures.revised_zero[net]
        found = []
        for inverted, wanted in ((False, value), (True, mask ^ value)):
            for candidate in self.by_value.get(wanted, []):
                if candidate in self.base.driver:
                    cell, _ = self.base.driver[candidate]
                    cell_type = self.base.type_of(cell)
                    source = self.base.cells[cell][1].get(cell_type.inputs[0]) if len(cell_type.inputs) == 1 else None
                    if cell_type.kind == "comb" and source is not None and base_values.get(source) in (value, mask ^ value):
                        continue
                if (net, candidate, inverted) not in bans:
                    found.append((candidate, inverted))
        return found

    def run(self, bans):
        base, revised, args = self.base, self.revised, self.args
        signatures = self.signatures
        excluded = set()
        pin_fixes = set()
        for attempt in range(1, 41):
            # First candidate on each path from the new registers
            points = []
            seen = set()
            pending = deque(self.new_q)
            while pending:
                net = pending.popleft()
                for cell, _ in revised.loads.get(net, []):
                    master, pins = revised.cells[cell]
                    cell_type = revised.types[master]
                    if cell_type.kind != "comb":
                        continue
                    for pin, output in pins.items():
                        if pin not in cell_type.outputs or output in seen or output not in self.changed \
                                or output not in self.useful:
                            continue
                        seen.add(output)
                        value = signatures.revised_zero[output]
                        found = []
                        if output not in excluded and value not in self.kept_values \
                                and (args.mask ^ value) not in self.kept_values:
                            found = self.roots(output, bans)
                        if found:
                            points.append((output, found))
                        else:
                            pending.append(output)

            # Compare points that take their revised cone directly, at the top
            # of their buffer chain
            fixes = []
            for point in sorted(pin_fixes):
                place, net = base.point_pin(point)
                if place is None and net in base.driver and base.type_of(base.driver[net][0]).buffer:
                    cell, _ = base.driver[net]
                    source_pin = base.type_of(cell).inputs[0]
                    place, net = (cell, source_pin), base.cells[cell][1].get(source_pin)
                while place is not None and net in base.driver:
                    cell, _ = base.driver[net]
                    cell_type = base.type_of(cell)
                    if not cell_type.buffer or len(real_loads(base, net)) != 1:
                        break
                    source = base.cells[cell][1].get(cell_type.inputs[0])
                    if source is None or len(real_loads(base, source)) != 1:
                        break
                    place, net = (cell, cell_type.inputs[0]), source
                if place is None:
                    fail(f"{point} has no buffer to take the patch")
                fixes.append((point, place, net))

            targets = [root for _, found in points for root, _ in found] + [net for _, _, net in fixes]
            forbidden = fanout_nets(base, targets) - set(targets)
            builder = Builder(base, revised, signatures, self.new_q, forbidden, bans, args)

            # New registers
            registers = []
            for name in self.added:
                master, pins = revised.cells[name]
                cell_type = revised.types[master]
                root = clock_root(revised, pins["CLK"])
                if root is None:
                    fail(f"the clock of new register {name} does not come from a port")
                twin = re.sub(r"__(df[a-z]+)_\d+$", r"__s\1_1", master)
                if twin not in self.types or self.types[twin].kind != "flop":
                    fail(f"new register {name} ({master}) has no scan twin")
                register_inputs = {pin: builder.realize(pins[pin]) for pin in cell_type.inputs
                                   if pin not in cell_type.clocks and pin in pins}
                q = next(net for net, flop in self.new_q.items() if flop == name)
                registers.append({"name": name, "master": twin, "revised_master": master, "clock": root, "q": q,
                                  "inputs": register_inputs})

            # Substitutions
            substitutions = []
            for net, found in points:
                reference = builder.realize(net)
                inverse = None
                for root, inverted in found:
                    if inverted and inverse is None:
                        inverse = builder.new_cell("sky130_fd_sc_hd__inv_1", {"A": reference}, "Y")
                    substitutions.append({"net": inverse if inverted else reference, "replaces": root,
                                          "inverted": inverted, "revised": net,
                                          "loads": [list(load) for load in base.loads.get(root, [])]})
            for point, place, net in fixes:
                reference = self.difference_fix(builder, point, net) if self.differences else None
                if reference is None:
                    reference = builder.realize(revised.point_pin(point)[1])
                substitutions.append({"net": reference, "replaces": net, "point": point, "loads": [list(place)]})

            # Check
            patched = apply_patch(base, builder.cells, registers, substitutions)
            failing = differing_points(patched, signatures, args)
            print(f"attempt {attempt}: {len(points)} substitution points, {len(fixes)} direct cones, "
                  f"{len(builder.cells)} gates, {len(registers)} registers, {len(failing)} compare points differ")
            if args.verbose:
                for net, found in points:
                    roots = ", ".join(("~" if inverted else "") + root for root, inverted in found)
                    print(f"  substitution {net} for {roots}")
                for point in failing:
                    print(f"  differs: {point}")
            if not failing:
                self.builder, self.registers, self.substitutions = builder, registers, substitutions
                self.points, self.patched = points, patched
                return
            if any(point_cell(point) in self.added for point in failing):
                fail(f"new registers differ from the revised netlist: "
                     f"{', '.join(point for point in failing if point_cell(point) in self.added)}")
            failing_nets = {base.point_pin(point)[1]: point for point in failing}
            suspects = set()
            covered = set()
            for net, found in points:
                reach = fanout_nets(base, [root for root, _ in found])
                hit = [point for failing_net, point in failing_nets.items() if failing_net in reach]
                if hit:
                    suspects.add(net)
                    covered.update(hit)
            uncovered = [point for point in failing if point not in covered]
            if not suspects and set(uncovered) <= pin_fixes:
                fail(f"no patch found: {len(failing)} compare points still differ, first {', '.join(failing[:5])}")
            excluded.update(suspects)
            pin_fixes.update(uncovered)
            print(f"  {len(suspects)} substitution points feed differing compare points and give way to later "
                  f"ones, {len(uncovered)} compare points take their revised cone")
        fail("no patch found after 40 attempts")


def differing_points(patched, signatures, args):
    values = patched.simulate(signatures.free)
    points = patched.compare_points(values, args.mask, args.exclude_output)
    return sorted(point for point, value in signatures.revised_points.items() if points.get(point) != value)


def false_matches(search, signatures, args):
    """Matches of the main patterns that another set of patterns tells apart."""
    mask = args.mask
    bad = set()
    for net, candidate, inverted in search.builder.reuses:
        if signatures.revised.get(net, 0) ^ (mask if inverted else 0) != signatures.base.get(candidate, 0):
            bad.add((net, candidate, inverted))
    for net, found in search.points:
        for root, inverted in found:
            if signatures.revised_zero.get(net, 0) ^ (mask if inverted else 0) != signatures.base.get(root, 0):
                bad.add((net, root, inverted))
    return bad


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="final netlist of the routed base")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the revised RTL")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty views of the macros")
    parser.add_argument("--out", required=True, help="patch file (JSON)")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--validations", type=int, default=2, help="further pattern sets that every match must pass")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE, held in both netlists")
    parser.add_argument("--exclude-output", action="append", default=[], help="outputs that are not compared")
    parser.add_argument("--changed", action="append", default=[],
                        help="compare points that may differ from the base with the new registers at 0")
    parser.add_argument("--prefix", default="revb_")
    parser.add_argument("--max-cells", type=int, default=150)
    parser.add_argument("--verbose", action="store_true", help="print substitution points and differing points")
    args = parser.parse_args()
    if args.patterns < 2048 or args.patterns % 64:
        fail("--patterns must be a multiple of 64, at least 2048")
    args.mask = (1 << args.patterns) - 1
    holds = {}
    for hold in args.hold:
        port, value = hold.split("=")
        holds[port] = int(value)

    # Netlists and cell functions
    base_netlist = Netlist(args.base)
    revised_netlist = Netlist(args.revised)
    masters = {master for netlist in (base_netlist, revised_netlist) for master, _ in netlist.cells.values()}
    masters.discard("assign")
    masters.update(f"sky130_fd_sc_hd__{cell}_1" for cell in ("inv", "conb", "and2", "and2b", "or2", "or2b", "xor2", "a21o"))
    masters.update(re.sub(r"__(df[a-z]+)_\d+$", r"__s\1_1", master) for master in list(masters))
    groups = read_liberty_cells([args.liberty], masters)
    macro_groups = read_liberty_cells(args.macro_liberty, masters)
    types = {"assign": ASSIGN}
    for master in sorted(masters):
        try:
            if master in groups:
                types[master] = CellType(master, groups[master], False)
            elif master in macro_groups:
                types[master] = CellType(master, macro_groups[master], True)
        except ValueError as error:
            fail(str(error))
    for netlist in (base_netlist, revised_netlist):
        for name, (master, _) in netlist.cells.items():
            if master not in types:
                fail(f"{netlist.path}: {name} is a {master}, which is in no Liberty file")
    # A revised register whose instance name a base gate holds is renamed, so
    # that it can still be matched by its output net.
    for name in list(revised_netlist.cells):
        if name in base_netlist.cells and types[revised_netlist.cells[name][0]].kind == "flop" \
                and types[base_netlist.cells[name][0]].kind != "flop":
            revised_netlist.cells[f"{name}$revised"] = revised_netlist.cells.pop(name)
    base = Circuit(base_netlist, types)
    revised = Circuit(revised_netlist, types)
    kinds = defaultdict(int)
    for master, _ in base.cells.values():
        kinds[types[master].kind] += 1
    print(f"base: {len(base.cells)} cells ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"revised: {len(revised.cells)} cells")

    # Registers, by instance name and else by output net
    base_flops = {name for name in base.cells if base.type_of(name).kind == "flop"}
    revised_flops = {name for name in revised.cells if revised.type_of(name).kind == "flop"}
    revised_by_q = {revised.cells[name][1].get("Q"): name for name in revised_flops - base_flops}
    for name in sorted(base_flops - revised_flops):
        twin = revised_by_q.get(base.cells[name][1].get("Q"))
        if twin is not None and twin not in base.cells:
            base.keys[name] = twin
    base_flops = {base.key(name) for name in base_flops}
    lost = sorted(base_flops - revised_flops)
    if lost:
        fail(f"{len(lost)} base registers are not in the revised netlist, first {lost[:5]}")
    added = sorted(revised_flops - base_flops)
    if not added:
        fail("the revised netlist adds no register")
    print(f"registers matched by output net: {len(base.keys)}; new: {', '.join(added)}")
    new_q = {}
    for name in added:
        master, pins = revised.cells[name]
        for pin, inverted in revised.type_of(name).state_outputs.items():
            if pin in pins:
                if inverted:
                    fail(f"new register {name} uses {pin}")
                if pins[pin] in base.driver or pins[pin] in base.loads:
                    fail(f"net {pins[pin]} of new register {name} already exists in the base")
                new_q[pins[pin]] = name

    # Signatures
    main_set = Signatures(base, revised, added, holds, args.seed, args)
    missing = sorted(point for point in main_set.base_points if point not in main_set.revised_points)
    if missing:
        fail(f"{len(missing)} compare points of the base are not in the revised netlist, first {missing[:5]}")

    # Differences that the new registers do not explain must be declared
    differing = sorted(point for point, value in main_set.base_points.items()
                       if value != main_set.revised_points[point])
    unexplained = sorted(point for point, value in main_set.base_points.items()
                         if value != main_set.revised_zero_points[point])
    undeclared = [point for point in unexplained
                  if not any(fnmatch.fnmatchcase(point.split(" ", 1)[1], pattern) for pattern in args.changed)]
    print(f"compare points: {len(main_set.base_points)}, {len(differing)} differ, "
          f"{len(unexplained)} with the new registers at 0 ({', '.join(unexplained[:8])})")
    if undeclared:
        fail(f"{len(undeclared)} compare points differ from the base with the new registers at 0 and are not "
             f"declared as changed: {', '.join(undeclared[:8])}")
    exercised = 0
    for point in differing:
        exercised |= main_set.base_points[point] ^ main_set.revised_points[point]
    print(f"patterns that show a difference: {bin(exercised).count('1')} of {args.patterns}")

    # Patch, checked again on further pattern sets
    search = Search(base, revised, main_set, added, new_q, types, args)
    print(f"revised nets changed by the new registers: {len(search.changed)}, "
          f"of which {len(search.changed & search.useful)} reach a base compare point")
    checks = [Signatures(base, revised, added, holds, args.seed + number, args)
              for number in range(1, args.validations + 1)]
    bans = set()
    for round_number in range(1, 11):
        search.run(bans)
        found = set()
        for number, signatures in enumerate(checks, 1):
            found |= false_matches(search, signatures, args)
        if not found:
            break
        bans |= found
        print(f"round {round_number}: {len(found)} matches fail the other pattern sets and are dropped")
    else:
        fail("matches still fail the other pattern sets after 10 rounds")
    for number, signatures in enumerate(checks, 1):
        failing = differing_points(search.patched, signatures, args)
        if failing and search.differences:
            print(f"pattern set {number + 1}: {len(failing)} compare points differ; direct cones without differences")
            search.differences = False
            search.run(bans)
            failing = differing_points(search.patched, signatures, args)
        if failing:
            fail(f"pattern set {number + 1}: {len(failing)} compare points differ, first {', '.join(failing[:5])}")
    print(f"check: every compare point equals the revised netlist on {1 + len(checks)} sets of "
          f"{args.patterns} patterns")

    # Base cells that the patch leaves without loads
    builder, registers, substitutions = search.builder, search.registers, search.substitutions
    removed = sorted(dead_cells(search.patched, {cell["name"] for cell in builder.cells}) - dead_cells(base, set()))
    moved = sum(len(substitution["loads"]) for substitution in substitutions)
    added_count = len(builder.cells) + len(registers)
    print(f"patch: {added_count} cells added ({len(builder.cells)} gates, {len(registers)} registers), "
          f"{moved} loads moved, {len(removed)} base cells left without loads")
    if added_count > args.max_cells:
        fail(f"the patch adds {added_count} cells, more than {args.max_cells}")

    result = {
        "base": args.base,
        "revised": args.revised,
        "patterns": args.patterns,
        "seed": args.seed,
        "validations": args.validations,
        "compare_points": len(main_set.base_points),
        "differing_points": len(differing),
        "exercising_patterns": bin(exercised).count("1"),
        "registers": registers,
        "cells": builder.cells,
        "substitutions": substitutions,
        "removed": removed,
    }
    with open(args.out, "w") as output:
        json.dump(result, output, indent=1)
        output.write("\n")


if __name__ == "__main__":
    main()
