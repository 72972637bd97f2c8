#!/usr/bin/env python3
# =============================================================================
# scan_chains.py  scan chain trace, stimulus and response check
# =============================================================================

import argparse
import itertools
import json
import pathlib
import random
import re
import sys

CHAIN_COUNT = 8
X = 2
MARGIN = 64
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
WALK = [0] * 8 + [1] * 8 + [0, 1] * 8 + [0, 0, 1, 1] * 4 + ([1] + [0] * 15) * 2 + ([0] + [1] * 15) * 2


class NetlistError(Exception):
    pass


# =============================================================================
# Liberty
# =============================================================================

# Liberty function as a function of 0/1 pin values
def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^']|\s+", text)
    if "".join(tokens) != text:
        raise NetlistError(f"unparsed Liberty function {text!r}")
    tokens = [token for token in tokens if not token.isspace()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            inner = operand()
            node = lambda env: 1 - inner(env)
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise NetlistError(f"unbalanced Liberty function {text!r}")
        elif token in ("0", "1"):
            node = (lambda value: lambda env: value)(int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = (lambda name: lambda env: env[name])(token)
        else:
            raise NetlistError(f"unparsed Liberty function {text!r}")
        while peek() == "'":
            take()
            node = (lambda inner: lambda env: 1 - inner(env))(node)
        return node

    def exclusive():
        node = operand()
        while peek() == "^":
            take()
            left, right = node, operand()
            node = (lambda a, b: lambda env: a(env) ^ b(env))(left, right)
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            left, right = node, exclusive()
            node = (lambda a, b: lambda env: a(env) & b(env))(left, right)
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            left, right = node, conjunction()
            node = (lambda a, b: lambda env: a(env) | b(env))(left, right)
        return node

    result = disjunction()
    if position != len(tokens):
        raise NetlistError(f"unparsed Liberty function {text!r}")
    names = sorted(set(token for token in tokens if re.match(r"[A-Za-z_]", token)))
    return result, names


# A result is X only when some choice of the X inputs changes it.
def exact(function, names, values):
    unknown = [name for name in names if values[name] == X]
    results = set()
    for choice in itertools.product((0, 1), repeat=len(unknown)):
        env = dict(values)
        env.update(zip(unknown, choice))
        results.add(function(env))
        if len(results) > 1:
            return X
    return results.pop()


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.directions = {}
        self.functions = {}
        self.state = {}
        self.tables = {}

    def build(self):
        if "int_GATE" in " ".join(self.functions.values()):
            self.kind = "gate"
        if self.kind == "flop":
            for key in ("next_state", "clocked_on", "clear", "preset"):
                if key in self.state:
                    self.state[key] = parse_expression(self.state[key])
            return
        if self.kind != "comb":
            return
        self.inputs = sorted(pin for pin, direction in self.directions.items() if direction == "input")
        for pin, text in self.functions.items():
            function, names = parse_expression(text)
            missing = set(names) - set(self.inputs)
            if missing:
                raise NetlistError(f"{self.name}/{pin}: function uses {sorted(missing)}")
            table = []
            for combination in itertools.product((0, 1, X), repeat=len(self.inputs)):
                table.append(exact(function, names, dict(zip(self.inputs, combination))))
            self.tables[pin] = table


def read_liberty(path):
    cells = {}
    cell = None
    group = None
    depth = 0
    cell_depth = pin_depth = state_depth = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", line)
        if match and cell is None:
            cell = Cell(match.group(1))
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", line)
            if match and pin_depth is None:
                group = match.group(1)
                pin_depth = depth
            match = re.match(r"\s*(ff|latch|statetable)\s*\(", line)
            if match:
                cell.kind = {"ff": "flop", "latch": "latch", "statetable": "gate"}[match.group(1)]
                state_depth = depth
            match = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if match:
                key, value = match.groups()
                if pin_depth is not None and depth == pin_depth + 1:
                    if key == "direction":
                        cell.directions[group] = value.strip()
                    elif key == "function":
                        cell.functions[group] = value.strip()
                    elif key == "three_state":
                        cell.kind = "tristate"
                elif state_depth is not None and depth == state_depth + 1:
                    cell.state[key] = value.strip()
                elif key == "clock_gating_integrated_cell":
                    cell.kind = "gate"
        depth += line.count("{") - line.count("}")
        if cell is not None:
            if pin_depth is not None and depth <= pin_depth:
                pin_depth = None
            if state_depth is not None and depth <= state_depth:
                state_depth = None
            if depth <= cell_depth:
                cell.build()
                cells[cell.name] = cell
                cell = None
    if not cells:
        raise NetlistError(f"no cells in {path}")
    return cells


# =============================================================================
# Netlist
# =============================================================================

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<integer>\d+)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X | re.S)


def constant_bits(text):
    width, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        value = bin(int(digits))[2:]
    else:
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += "x" * bits_per_digit
            else:
                value += format(int(digit, 16), f"0{bits_per_digit}b")
    width = int(width) if width else len(value)
    value = value.rjust(width, "0")[-width:]
    return ["#" + bit for bit in value]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                line = text.count("\n", 0, match.start()) + 1
                raise NetlistError(f"{path}: unparsed character {match.group()!r} near line {line}")
            value = match.group(kind)
            # An escaped name is a net of its own, even when it reads like a
            # bit of a bus, unless it is a plain identifier.
            if kind == "escaped" and not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", value):
                value = "\\" + value
            self.tokens.append((kind, value))
        self.position = 0
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.parse()

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("netlist ends early")
        kind, value = self.tokens[self.position]
        self.position += 1
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} at token {self.position}")
        return kind, value

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def parse(self):
        while self.position < len(self.tokens):
            kind, value = self.take()
            if value == "module":
                if self.module is not None:
                    raise NetlistError("more than one module: a flat netlist is expected")
                self.module = self.take()[1]
                while self.take()[1] != ";":
                    pass
            elif value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
                for target, source in zip(left, right):
                    self.instances.append(("$assign", f"$assign {target}", {"A": [source], "X": [target]}))
            elif value == "endmodule":
                continue
            elif kind in ("name", "escaped"):
                self.instance(value)
            else:
                raise NetlistError(f"unexpected {value!r} at token {self.position}")

    def declaration(self, direction):
        width = None
        if self.peek() == "wire":
            self.take()
        if self.peek() == "[":
            self.take()
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()[1]
            if width is not None:
                self.widths[name] = width
            if direction != "wire":
                self.ports[name] = direction
            if self.take()[1] == ";":
                break

    def bus_bits(self, name):
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, value = self.take()
        if value == "{":
            if self.tokens[self.position][0] == "integer" and self.tokens[self.position + 1][1] == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = self.concatenation()
                self.take("}")
                return inner * count
            self.position -= 1
            self.take("{")
            return self.concatenation()
        if kind == "number":
            return constant_bits(value)
        if kind == "integer":
            return constant_bits("'d" + value)
        if kind in ("name", "escaped"):
            if self.peek() == "[":
                self.take()
                high = int(self.take()[1])
                low = high
                if self.peek() == ":":
                    self.take()
                    low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            if value in self.widths:
                return self.bus_bits(value)
            return [value]
        raise NetlistError(f"unexpected {value!r} in an expression at token {self.position}")

    def concatenation(self):
        bits = []
        while True:
            bits += self.expression()
            if self.take()[1] == "}":
                return bits

    def instance(self, master):
        if self.peek() == "#":
            raise NetlistError(f"parameters on an instance of {master}")
        name = self.take()[1].lstrip("\\")
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((master, name, connections))


# =============================================================================
# Design view
# =============================================================================

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.net_ids = {}
        self.net_names = []
        self.drivers = {}
        self.loads = {}
        self.instances = []
        self.problems = []

        identity = Cell("$assign")
        identity.directions = {"A": "input", "X": "output"}
        identity.functions = {"X": "A"}
        identity.build()
        self.cells["$assign"] = identity

        for name, direction in netlist.ports.items():
            bits = netlist.bus_bits(name) if name in netlist.widths else [name]
            for bit in bits:
                net = self.net(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))

        unknown = set()
        for index, (master, name, connections) in enumerate(netlist.instances):
            cell = self.cells.get(master)
            kind = cell.kind if cell else ("macro" if master.startswith("RM_IHPSG13") else None)
            if kind is None:
                unknown.add(master)
                continue
            pins = {}
            for pin, bits in connections.items():
                ids = [self.net(bit) for bit in bits]
                pins[pin] = ids
                if kind == "macro":
                    direction = "output" if "DOUT" in pin else "input"
                else:
                    direction = cell.directions.get(pin)
                    if direction is None:
                        raise NetlistError(f"{name}: {master} has no pin {pin}")
                    if len(ids) > 1:
                        raise NetlistError(f"{name}/{pin}: {len(ids)} bits on a one-bit pin")
                for net in ids:
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((len(self.instances), pin))
            self.instances.append((master, name, kind, pins))
        if unknown:
            raise NetlistError(f"cells without a Liberty model: {' '.join(sorted(unknown))}")

        for net, drivers in self.drivers.items():
            if len(drivers) > 1 and not self.net_names[net].startswith("#"):
                self.problems.append(f"net {self.net_names[net]} has {len(drivers)} drivers")
        floating = sorted(self.net_names[net] for net in self.loads
                          if net not in self.drivers and not self.net_names[net].startswith("#"))
        if floating:
            self.problems.append(f"{len(floating)} nets are read but never driven, first {floating[0]}")

    def net(self, bit):
        net = self.net_ids.get(bit)
        if net is None:
            net = len(self.net_names)
            self.net_ids[bit] = net
            self.net_names.append(bit)
        return net

    def pin_net(self, instance, pin):
        ids = self.instances[instance][3].get(pin)
        return ids[0] if ids else None

    def cell(self, instance):
        return self.cells[self.instances[instance][0]]

    # parity of a buffer or inverter, None for any other cell
    def repeater(self, instance):
        master, name, kind, pins = self.instances[instance]
        cell = self.cells.get(master)
        if kind != "comb" or len(cell.inputs) != 1 or len(cell.tables) != 1:
            return None
        table = next(iter(cell.tables.values()))
        if table[:2] == [0, 1]:
            return 0
        if table[:2] == [1, 0]:
            return 1
        return None

    def output_net(self, instance):
        cell = self.cell(instance)
        pin = next(iter(cell.tables))
        return self.pin_net(instance, pin)

    def input_net(self, instance):
        return self.pin_net(instance, self.cell(instance).inputs[0])

    # input port behind a net, through repeaters and clock gates
    def driving_port(self, net):
        parity = 0
        gates = []
        for _ in range(256):
            if net is None:
                return None, parity, gates
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, parity, gates
            instance, pin = drivers[0]
            if instance == "port":
                return pin, parity, gates
            kind = self.instances[instance][2]
            if kind == "gate":
                gates.append(instance)
                net = self.pin_net(instance, "CLK")
                continue
            step = self.repeater(instance)
            if step is None:
                return None, parity, gates
            parity ^= step
            net = self.input_net(instance)
        return None, parity, gates


# =============================================================================
# Chains
# =============================================================================

def is_scan_flop(design, instance):
    cell = design.cell(instance)
    return cell.kind == "flop" and "SCD" in cell.directions and "SCE" in cell.directions


def flop_outputs(design, instance):
    cell = design.cell(instance)
    outputs = []
    for pin, function in cell.functions.items():
        parity = {"IQ": 0, "IQN": 1}.get(function)
        if parity is None:
            raise NetlistError(f"{cell.name}/{pin}: output function {function!r}")
        net = design.pin_net(instance, pin)
        if net is not None:
            outputs.append((net, parity))
    return outputs


# SCD pins and scan_out ports behind repeaters
def scan_loads(design, net, parity):
    found = []
    pending = [(net, parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, parity))
            elif pin == "SCD" and is_scan_flop(design, instance):
                found.append(("flop", instance, parity))
            else:
                step = design.repeater(instance)
                if step is None and is_test_gate(design, instance, pin):
                    step = 0
                if step is not None:
                    pending.append((design.output_net(instance), parity ^ step))
    return found


# The AND gate that holds scan_out low outside test mode passes the chain
# while test_mode is high
def is_test_gate(design, instance, pin):
    master = design.instances[instance][0]
    if not master.startswith("sg13g2_and2_"):
        return False
    other = "B" if pin == "A" else "A"
    port, parity, gates = design.driving_port(design.pin_net(instance, other))
    return port == "test_mode" and parity == 0


def trace_chains(design):
    chains = []
    on_chain = {}
    for chain in range(CHAIN_COUNT):
        record = {"chain": chain, "flops": [], "names": [], "links": [], "out_parity": None, "error": None}
        net = design.net_ids.get(f"scan_in[{chain}]")
        sources = [(net, 0)] if net is not None else []
        while True:
            loads = []
            for source, parity in sources:
                loads += scan_loads(design, source, parity)
            if len(loads) != 1:
                record["error"] = f"{len(loads)} scan loads after {len(record['flops'])} flip-flops"
                break
            kind, target, parity = loads[0]
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    record["error"] = f"ends at {target}"
                else:
                    record["out_parity"] = parity
                break
            if target in on_chain:
                record["error"] = f"{design.instances[target][1]} is already on chain {on_chain[target]}"
                break
            on_chain[target] = chain
            record["flops"].append(target)
            record["names"].append(design.instances[target][1])
            record["links"].append(parity)
            sources = flop_outputs(design, target)
        chains.append(record)
    return chains, on_chain


# =============================================================================
# Evaluation
# =============================================================================

class Evaluator:
    def __init__(self, design):
        self.design = design
        count = len(design.net_names)
        self.constants = {net: {"#0": 0, "#1": 1}.get(name, X)
                          for net, name in enumerate(design.net_names) if name.startswith("#")}

        order = []
        waiting = {}
        users = {}
        for instance, (master, name, kind, pins) in enumerate(design.instances):
            if kind != "comb":
                continue
            cell = design.cells[master]
            inputs = [pins[pin][0] if pins.get(pin) else None for pin in cell.inputs]
            outputs = [(pins[pin][0], cell.tables[pin]) for pin in cell.tables if pins.get(pin)]
            if not outputs:
                continue
            item = (inputs, outputs)
            blocking = 0
            for net in set(net for net in inputs if net is not None):
                for driver, _ in design.drivers.get(net, []):
                    if driver != "port" and design.instances[driver][2] == "comb":
                        blocking += 1
                        users.setdefault(driver, []).append(instance)
            waiting[instance] = [blocking, item]
        ready = [instance for instance, (blocking, _) in waiting.items() if blocking == 0]
        while ready:
            instance = ready.pop()
            order.append(waiting[instance][1])
            for user in users.get(instance, []):
                waiting[user][0] -= 1
                if waiting[user][0] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            raise NetlistError(f"combinational loop through {len(waiting) - len(order)} cells")
        self.order = order
        self.count = count

        self.flops = [instance for instance, item in enumerate(design.instances) if item[2] == "flop"]
        self.macro_outputs = [net for master, name, kind, pins in design.instances if kind == "macro"
                              for pin, ids in pins.items() if "DOUT" in pin for net in ids]

    def evaluate(self, ports, state, macro_value=X):
        design = self.design
        values = bytearray([X]) * self.count
        for net, value in self.constants.items():
            values[net] = value
        for bit, value in ports.items():
            net = design.net_ids.get(bit)
            if net is not None:
                values[net] = value
        for instance in self.flops:
            for net, parity in flop_outputs(design, instance):
                value = state.get(instance, X)
                values[net] = value if value == X else value ^ parity
        for net in self.macro_outputs:
            values[net] = macro_value
        for inputs, outputs in self.order:
            index = 0
            for net in inputs:
                index = index * 3 + (X if net is None else values[net])
            for net, table in outputs:
                values[net] = table[index]
        return values

    def pin_values(self, instance, values):
        cell = self.design.cell(instance)
        result = {}
        for pin, direction in cell.directions.items():
            if direction == "input":
                net = self.design.pin_net(instance, pin)
                result[pin] = X if net is None else values[net]
        return result

    def flop_term(self, instance, key, values):
        cell = self.design.cell(instance)
        if key not in cell.state:
            return 0
        function, names = cell.state[key]
        return exact(function, names, self.pin_values(instance, values))


# clk edge at a flop in a capture cycle: 1, 0 for none, or X
def clock_edge(design, evaluator, instance, values):
    port, parity, gates = design.driving_port(design.pin_net(instance, "CLK"))
    if port == "jtag_tck":
        return 0
    if port != "clk" or parity != 0:
        return X
    edge = 1
    for gate in gates:
        pins = evaluator.pin_values(gate, values)
        enable = exact(lambda env: env["GATE"] | env["SCE"], ["GATE", "SCE"], pins)
        if enable == 0:
            return 0
        if enable == X:
            edge = X
    return edge


# =============================================================================
# Stimulus
# =============================================================================

# Vector fields from the most significant bit down, as the testbench reads them.
FIELDS = [("rst_n", 1), ("test_mode", 1), ("jtag_trst_n", 1), ("jtag_tms", 1), ("jtag_tdi", 1),
          ("in_valid", 1), ("in_last", 1), ("out_ready", 1), ("scan_en", 1), ("scan_in", 8), ("in_data", 64)]


def pack(fields):
    word = 0
    for name, width in FIELDS:
        word = (word << width) | fields[name]
    return word


def port_values(fields):
    values = {"clk": 0, "jtag_tck": 0}
    for name, width in FIELDS:
        if width == 1:
            values[name] = fields[name]
        else:
            for bit in range(width):
                values[f"{name}[{bit}]"] = (fields[name] >> bit) & 1
    return values


def prbs(seed, count):
    state = seed & 0x7FFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    return bits


def prepare(args):
    cells = read_liberty(args.liberty)
    design = Design(Netlist(args.netlist), cells)
    problems = list(design.problems)

    chains, on_chain = trace_chains(design)
    for record in chains:
        if record["error"]:
            problems.append(f"chain {record['chain']}: {record['error']}")
        for instance in record["flops"]:
            sce = design.pin_net(instance, "SCE")
            if design.driving_port(sce)[0] != "scan_en":
                problems.append(f"chain {record['chain']}: {design.instances[instance][1]}/SCE not from scan_en")

    clk_flops = 0
    off_chain = 0
    tied_clock = 0
    misplaced = {}
    for instance, (master, name, kind, pins) in enumerate(design.instances):
        if kind != "flop":
            continue
        # spare flip-flops sit off the chains with their clock tied low
        clock_drivers = design.drivers.get(design.pin_net(instance, "CLK"), [])
        if instance not in on_chain and len(clock_drivers) == 1 and clock_drivers[0][0] != "port" \
                and design.instances[clock_drivers[0][0]][0] in TIE_CELLS:
            tied_clock += 1
            continue
        port, parity, _ = design.driving_port(design.pin_net(instance, "CLK"))
        if port == "clk":
            clk_flops += 1
            if parity:
                misplaced.setdefault("clocked on the falling edge of clk", []).append(name)
        if instance not in on_chain:
            off_chain += 1
            if port != "jtag_tck":
                misplaced.setdefault(f"off the chains, clocked from {port or 'no port'}", []).append(name)
        elif port != "clk":
            misplaced.setdefault(f"on a chain, clocked from {port or 'no port'}", []).append(name)
    for what, names in misplaced.items():
        problems.append(f"{len(names)} flip-flops {what}, first {names[0]}")
    if any(design.instances[instance][2] == "latch" for instance in range(len(design.instances))):
        problems.append("the netlist holds latches, which the capture model does not cover")

    lengths = [len(record["flops"]) for record in chains]
    longest = max(lengths + [-(-clk_flops // CHAIN_COUNT)])
    shift_cycles = 2 * longest + MARGIN
    generator = random.Random(args.seed)

    # shift test, then each capture loaded by a full shift and unloaded by the next
    base = {"rst_n": 1, "test_mode": 1, "jtag_trst_n": 0, "jtag_tms": 1, "jtag_tdi": 1,
            "in_valid": 0, "in_last": 0, "out_ready": 1, "scan_en": 1, "scan_in": 0, "in_data": 0}
    streams = [WALK + prbs(0x1D0F + 977 * chain, shift_cycles - len(WALK)) for chain in range(CHAIN_COUNT)]
    vectors = []
    for cycle in range(shift_cycles):
        fields = dict(base)
        fields["scan_in"] = sum(streams[chain][cycle] << chain for chain in range(CHAIN_COUNT))
        vectors.append(fields)
    captures = []
    for _ in range(args.captures):
        for _ in range(longest):
            fields = dict(base)
            fields["scan_in"] = generator.getrandbits(8)
            vectors.append(fields)
        fields = dict(base)
        fields.update(scan_en=0, scan_in=generator.getrandbits(8), in_data=generator.getrandbits(64),
                      in_valid=generator.getrandbits(1), in_last=generator.getrandbits(1),
                      out_ready=generator.getrandbits(1), jtag_tms=generator.getrandbits(1),
                      jtag_tdi=generator.getrandbits(1))
        captures.append(len(vectors))
        vectors.append(fields)
    for _ in range(longest + MARGIN):
        fields = dict(base)
        fields["scan_in"] = generator.getrandbits(8)
        vectors.append(fields)

    # expected response, with X for unknown bits
    evaluator = Evaluator(design)
    state = {}
    expected = [[] for _ in range(CHAIN_COUNT)]
    masked = set()
    capture_reports = []
    for cycle, fields in enumerate(vectors):
        for record in chains:
            if record["error"] or not record["flops"]:
                expected[record["chain"]].append(X)
                continue
            value = state.get(record["flops"][-1], X)
            expected[record["chain"]].append(value if value == X else value ^ record["out_parity"])
        if fields["scan_en"]:
            for record in chains:
                if record["error"]:
                    continue
                incoming = (fields["scan_in"] >> record["chain"]) & 1
                shifted = {}
                for instance, parity in zip(record["flops"], record["links"]):
                    shifted[instance] = incoming if incoming == X else incoming ^ parity
                    incoming = state.get(instance, X)
                state.update(shifted)
            continue

        ports = port_values(fields)
        for instance in evaluator.flops:
            if instance not in on_chain:
                state[instance] = X
        values = evaluator.evaluate(ports, state)
        for instance in evaluator.flops:
            if instance not in on_chain:
                clear = evaluator.flop_term(instance, "clear", values)
                preset = evaluator.flop_term(instance, "preset", values)
                state[instance] = 0 if (clear, preset) == (1, 0) else 1 if (clear, preset) == (0, 1) else X
        values = evaluator.evaluate(ports, state)
        known = evaluator.evaluate(ports, state, macro_value=0)
        captured = {}
        unknown_other = []
        reset_flops = []
        for instance in on_chain:
            result = []
            for view in (values, known):
                clear = evaluator.flop_term(instance, "clear", view)
                preset = evaluator.flop_term(instance, "preset", view)
                if (clear, preset) != (0, 0):
                    reset_flops.append(design.instances[instance][1])
                edge = clock_edge(design, evaluator, instance, view)
                following = evaluator.flop_term(instance, "next_state", view)
                old = state.get(instance, X)
                if edge == 1:
                    result.append(following)
                elif edge == 0:
                    result.append(old)
                else:
                    result.append(old if old == following and old != X else X)
            captured[instance] = result[0]
            if result[0] == X:
                if result[1] == X:
                    unknown_other.append(design.instances[instance][1])
                else:
                    masked.add(instance)
        changed = sum(1 for instance in on_chain
                      if captured[instance] != X and captured[instance] != state.get(instance))
        state.update(captured)
        for name in sorted(set(reset_flops))[:10]:
            problems.append(f"capture at cycle {cycle}: {name} is held in reset")
        for name in unknown_other[:10]:
            problems.append(f"capture at cycle {cycle}: {name} captures X that no memory output explains")
        if len(unknown_other) > 10:
            problems.append(f"capture at cycle {cycle}: {len(unknown_other)} flip-flops capture unexplained X")
        capture_reports.append({"cycle": cycle, "known": sum(1 for value in captured.values() if value != X),
                                "masked": sum(1 for value in captured.values() if value == X),
                                "changed": changed})

    # flops that take a macro output through repeaters alone
    direct = set()
    for instance in on_chain:
        net = design.pin_net(instance, "D")
        for _ in range(64):
            drivers = design.drivers.get(net, [])
            if len(drivers) != 1 or drivers[0][0] == "port":
                break
            driver, pin = drivers[0]
            if design.instances[driver][2] == "macro":
                direct.add(instance)
                break
            if design.repeater(driver) is None:
                break
            net = design.input_net(driver)
    if masked - direct:
        names = sorted(design.instances[instance][1] for instance in masked - direct)
        problems.append(f"{len(names)} flip-flops take memory X through logic, first {names[0]}")

    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    with open(output / "stimulus.hex", "w") as handle:
        for fields in vectors:
            handle.write(f"{pack(fields):021x}\n")
    with open(output / "chains.txt", "w") as handle:
        handle.write(f"{'chain':<6} {'flops':>6} {'parity':>6}  first / last\n")
        for record in chains:
            names = record["names"]
            ends = f"{names[0]} / {names[-1]}" if names else "-"
            handle.write(f"{record['chain']:<6} {len(names):>6} {str(record['out_parity']):>6}  {ends}"
                         f"{'  ERROR ' + record['error'] if record['error'] else ''}\n")
        for record in chains:
            handle.write(f"\nchain {record['chain']}\n")
            for position, name in enumerate(record["names"], 1):
                handle.write(f"  {position:5d} {name}\n")
    summary = {
        "netlist": str(args.netlist),
        "cycles": len(vectors),
        "shift_cycles": shift_cycles,
        "captures": capture_reports,
        "lengths": lengths,
        "out_parity": [record["out_parity"] for record in chains],
        "names": [record["names"] for record in chains],
        "streams": ["".join(str(bit) for bit in stream) for stream in streams],
        "expected": ["".join("01x"[value] for value in stream) for stream in expected],
        "problems": problems,
        "clk_flops": clk_flops,
        "off_chain": off_chain,
        "tied_clock": tied_clock,
        "masked_flops": len(masked),
        "memory_capture_flops": len(direct),
    }
    (output / "expected.json").write_text(json.dumps(summary))
    print(f"scan_chains: {len(design.instances)} cells, {clk_flops} flip-flops on clk, {off_chain} off the chains, "
          f"{tied_clock} spare flip-flops with their clock tied")
    print(f"scan_chains: lengths {lengths}, {len(vectors)} cycles, captures at {captures}")
    print(f"scan_chains: {len(masked)} captured bits masked as memory outputs, {len(problems)} problems")
    for problem in problems[:20]:
        print(f"  {problem}")


# =============================================================================
# Response check
# =============================================================================

def read_response(path, cycles):
    lines = open(path).read().split()
    if len(lines) != cycles:
        raise NetlistError(f"{path}: {len(lines)} cycles, {cycles} expected")
    streams = [[] for _ in range(CHAIN_COUNT)]
    for line in lines:
        if len(line) != CHAIN_COUNT or set(line) - set("01xzXZ"):
            raise NetlistError(f"{path}: unparsed line {line!r}")
        for chain in range(CHAIN_COUNT):
            character = line[CHAIN_COUNT - 1 - chain]
            streams[chain].append(int(character) if character in "01" else X)
    return streams


# delays and polarities that give back the stream exactly
def measure_length(stream, response, shift_cycles):
    if X in response[:shift_cycles]:
        bits = [value if value != X else 0 for value in response[:shift_cycles]]
    else:
        bits = response[:shift_cycles]
    sent = sum(bit << cycle for cycle, bit in enumerate(stream[:shift_cycles]))
    seen = sum(bit << cycle for cycle, bit in enumerate(bits))
    unknown = sum(1 << cycle for cycle, value in enumerate(response[:shift_cycles]) if value == X)
    matches = []
    for delay in range(1, shift_cycles - MARGIN + 1):
        window = shift_cycles - delay
        mask = (1 << window) - 1
        for polarity in (0, 1):
            difference = ((seen >> delay) ^ sent ^ (mask if polarity else 0)) & mask
            difference |= (unknown >> delay) & mask
            if difference == 0:
                matches.append((delay, polarity))
    return matches


def check(args):
    summary = json.loads(pathlib.Path(args.expected).read_text())
    cycles = summary["cycles"]
    shift_cycles = summary["shift_cycles"]
    problems = summary["problems"]
    failures = []
    responses = [read_response(path, cycles) for path in args.response]

    measured = {}
    for chain in range(CHAIN_COUNT):
        stream = [int(bit) for bit in summary["streams"][chain]]
        length = summary["lengths"][chain]
        parity = summary["out_parity"][chain]
        for run, response in zip(args.response, responses):
            matches = measure_length(stream, response[chain], shift_cycles)
            if len(matches) != 1:
                failures.append(f"chain {chain}: shift pattern found at {len(matches)} delays in {run}")
                continue
            delay, polarity = matches[0]
            measured.setdefault(chain, set()).add(delay)
            if delay != length or polarity != parity:
                failures.append(f"chain {chain}: shifts through {delay} flip-flops (inverted {polarity}),"
                                f" netlist has {length} (inverted {parity})")

    checked = 0
    unknown_differ = 0
    for chain in range(CHAIN_COUNT):
        expected = summary["expected"][chain]
        length = summary["lengths"][chain]
        names = summary["names"][chain]
        for run, response in zip(args.response, responses):
            wrong = []
            for cycle, want in enumerate(expected):
                if want == "x":
                    continue
                got = response[chain][cycle]
                if got != int(want):
                    wrong.append(cycle)
            if wrong:
                first = wrong[0]
                where = "shift test" if first < shift_cycles else "capture unload"
                for capture in summary["captures"]:
                    if capture["cycle"] < first <= capture["cycle"] + length:
                        where = f"capture of {names[length - (first - capture['cycle'] - 1) - 1]}"
                failures.append(f"chain {chain}: {len(wrong)} wrong bits in {run}, first at cycle {first} ({where})")
        checked += sum(1 for want in expected if want != "x")
        if len(responses) > 1:
            for cycle, want in enumerate(expected):
                if want == "x" and len(set(response[chain][cycle] for response in responses)) > 1:
                    unknown_differ += 1

    if args.report:
        reported = {}
        for line in open(args.report):
            match = re.match(r"(\d+)\s+(\d+)\s", line)
            if match:
                reported[int(match.group(1))] = int(match.group(2))
        if sorted(reported) != list(range(CHAIN_COUNT)):
            failures.append(f"{args.report}: chains {sorted(reported)} listed, 0 to {CHAIN_COUNT - 1} expected")
        for chain, flops in sorted(reported.items()):
            if chain < len(summary["lengths"]) and flops != summary["lengths"][chain]:
                failures.append(f"chain {chain}: {summary['lengths'][chain]} flip-flops in the netlist,"
                                f" {flops} in the stitching report")
        print(f"stitching report: {args.report}, lengths {[reported.get(chain) for chain in range(CHAIN_COUNT)]}")
    else:
        print("stitching report: none given, lengths not compared with it")

    if len(responses) > 1 and unknown_differ == 0:
        failures.append("no unknown bit differs between the runs, so they did not start from different states")

    lengths = summary["lengths"]
    runs = len(responses)
    found = ["/".join(str(delay) for delay in sorted(measured.get(chain, []))) or "-" for chain in range(CHAIN_COUNT)]
    print(f"chains: lengths {lengths} from the netlist, [{', '.join(found)}] measured in simulation")
    print(f"flip-flops: {summary['clk_flops']} on clk, {summary['off_chain']} off the chains")
    for capture in summary["captures"]:
        print(f"capture at cycle {capture['cycle']}: {capture['known']} bits predicted, {capture['changed']} of them"
              f" changed by the capture, {capture['masked']} masked")
    print(f"masked: {summary['masked_flops']} flip-flops taking memory outputs "
          f"({summary['memory_capture_flops']} at a macro pin), {unknown_differ} masked bits differ between runs")
    print(f"compared: {checked} bits in each of {runs} runs")
    if problems or failures:
        for problem in problems[:20]:
            print(f"  netlist: {problem}")
        if len(problems) > 20:
            print(f"  netlist: {len(problems) - 20} more problems")
        for failure in failures:
            print(f"  {failure}")
        first = (failures + problems)[0]
        print(f"SCAN FAIL {len(failures)} simulation failures, {len(problems)} netlist problems, first: {first}")
        sys.exit(1)
    print(f"SCAN PASS {CHAIN_COUNT} chains, lengths {min(lengths)}..{max(lengths)}, "
          f"{len(summary['captures'])} captures, {checked} bits in each of {runs} runs, "
          f"{summary['masked_flops']} memory capture flops masked")


# =============================================================================
# Planted faults
# =============================================================================

# one pin of one instance tied to a constant
def rewire(text, instance, pin, net):
    name = re.escape(instance)
    pattern = re.compile(r"(\s\\?" + name + r"\s*\((?:(?!\);).)*?\." + pin + r"\s*\()([^()]*)(\))", re.S)
    matches = pattern.findall(text)
    if len(matches) != 1:
        raise NetlistError(f"{instance}/{pin}: {len(matches)} matches in the netlist")
    return pattern.sub(lambda match: match.group(1) + net + match.group(3), text)


def plant(args):
    summary = json.loads(pathlib.Path(args.expected).read_text())
    text = open(args.netlist).read()
    held = summary["names"][2][len(summary["names"][2]) // 2]
    cut = summary["names"][5][len(summary["names"][5]) // 3]
    text = rewire(text, held, "RESET_B", "1'b0")
    text = rewire(text, cut, "SCD", "1'b0")
    pathlib.Path(args.output).write_text(text)
    print(f"plant: chain 2 {held} held in reset, chain 5 cut ahead of {cut}")


def main():
    parser = argparse.ArgumentParser(description="scan chain stimulus and response check")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare", help="trace the chains and write stimulus and expected response")
    command.add_argument("netlist")
    command.add_argument("--liberty", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--captures", type=int, default=2)
    command.add_argument("--seed", type=int, default=1)
    command = commands.add_parser("check", help="compare simulated responses with the expected one")
    command.add_argument("expected")
    command.add_argument("response", nargs="+")
    command.add_argument("--report", help="the stitching step's chain report, to compare lengths with")
    command = commands.add_parser("plant", help="write a netlist copy with a flop held in reset and a cut link")
    command.add_argument("netlist")
    command.add_argument("expected")
    command.add_argument("output")
    args = parser.parse_args()
    try:
        {"prepare": prepare, "check": check, "plant": plant}[args.command](args)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"SCAN FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
