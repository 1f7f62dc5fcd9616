#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import json
import math
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = "scripts/scan_shift_sim.py"
BENCH = Path(__file__).resolve().parent.parent / "tests" / "scan" / "scan_shift_tb.sv"
KIT = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"

PERIOD = 40.0
RISE = 20.0
APPLY = 25.0
STROBE = 15.0
CLOCK_TO_OUTPUT = 0.1
OBSERVED = 128
BENCH_WIDTH = 8

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv\w*")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp\w*")


def say(text):
    print(f"scan_shift_sim: {text}", flush=True)


class Failure(Exception):
    pass


# Verilog netlists

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<directive>`[^\n]*)
  | (?P<symbol>.)
""", re.S | re.X)


def tokens(text):
    found = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            found.append(("name", value[1:]))
        else:
            found.append((kind, value))
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        value = int(text)
        return [("const", int(bit)) for bit in format(value, "032b")]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:]
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(format(int(digit, 16), f"0{per_digit}b") if digit not in "xXzZ?" else "x" * per_digit
                       for digit in digits)
    bits = bits[-width:].rjust(width, "0")
    return [("const", int(bit) if bit in "01" else "x") for bit in bits]


class Parser:
    def __init__(self, items, source):
        self.items = items
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise Failure(f"{self.source}: unexpected end of file")
        if expected is not None and item[1] != expected:
            raise Failure(f"{self.source}: expected '{expected}' but found '{item[1]}'")
        self.position += 1
        return item[1]

    def integer(self):
        value = self.take()
        if not value.isdigit():
            raise Failure(f"{self.source}: expected a number but found '{value}'")
        return int(value)

    def span(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return (msb, lsb)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                self.take("{")
                inner = self.expression_list(module, "}")
                self.take("}")
                return inner * count
            bits = self.expression_list(module, "}")
            self.take("}")
            return bits
        if kind == "number":
            return constant_bits(self.take())
        if kind == "name":
            name = self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = self.integer()
                if self.peek()[1] == ":":
                    self.take(":")
                    low = self.integer()
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [(name, index) for index in range(high, low + step, step)]
                self.take("]")
                return [(name, high)]
            return module.bits(name)
        raise Failure(f"{self.source}: cannot read the expression at '{value}'")

    def expression_list(self, module, closing):
        bits = []
        while self.peek()[1] != closing:
            bits.extend(self.expression(module))
            if self.peek()[1] == ",":
                self.take(",")
        return bits

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        if self.peek()[1] == "(":
            self.take("(")
            direction, span = None, None
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if value in ("input", "output", "inout"):
                    direction = self.take()
                    if self.peek()[1] in ("wire", "logic", "reg"):
                        self.take()
                    span = self.span()
                elif value == ",":
                    self.take(",")
                elif kind == "name":
                    name = self.take()
                    module.port_order.append(name)
                    if direction:
                        module.directions[name] = direction
                        module.ranges[name] = span
                else:
                    raise Failure(f"{self.source}: cannot read the port list of {module.name} at '{value}'")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.item(module)
        self.take("endmodule")
        return module

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            depth += {"(": 1, ")": -1}.get(value, 0)

    def item(self, module):
        kind, value = self.peek()
        if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
            self.take()
            if self.peek()[1] in ("wire", "reg", "logic"):
                self.take()
            span = self.span()
            while True:
                name = self.take()
                if value in ("input", "output", "inout"):
                    module.directions[name] = value
                    module.ranges[name] = span
                elif name not in module.ranges:
                    module.ranges[name] = span
                if value in ("supply0", "supply1"):
                    for bit in module.bits(name):
                        module.assigns.append(([bit], [("const", int(value == "supply1"))]))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take(";")
                return
        if value == "assign":
            self.take()
            while True:
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                module.assigns.append((left, right))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take(";")
                return
        if value in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
            raise Failure(f"{self.source}: {module.name} is not a plain gate netlist ('{value}')")
        if kind == "name":
            master = self.take()
            if self.peek()[1] == "#":
                self.take("#")
                self.skip_group()
            name = self.take()
            self.take("(")
            pins = {}
            while self.peek()[1] != ")":
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
            self.take(")")
            self.take(";")
            module.instances.append((master, name, pins))
            return
        raise Failure(f"{self.source}: cannot read '{value}' in {module.name}")


def read_verilog(path):
    text = Path(path).read_text(errors="replace")
    parser = Parser(tokens(text), path)
    modules = {}
    while parser.peek()[0] != "end":
        if parser.peek()[1] == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    return modules


# DEF layouts

def def_name(text):
    return text.replace("\\", "")


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def read_def(path):
    text = Path(path).read_text(errors="replace")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design:
        raise Failure(f"{path}: no DESIGN statement")
    module = Module(def_name(design.group(1)))

    def section(title):
        match = re.search(rf"^\s*{title}\s+\d+\s*;(.*?)^\s*END\s+{title}", text, re.M | re.S)
        if not match:
            return []
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]

    # Read the ports, grouping bus bits
    widths = {}
    for entry in section("PINS"):
        words = entry.split()
        name = words[1]
        base, index = split_bit(name) if "\\[" not in name else (def_name(name), None)
        base = def_name(base)
        direction = "input"
        if "DIRECTION" in words:
            direction = words[words.index("DIRECTION") + 1].lower()
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        module.directions[base] = direction
        if base not in module.port_order:
            module.port_order.append(base)
        if index is not None:
            low, high = widths.get(base, (index, index))
            widths[base] = (min(low, index), max(high, index))
        else:
            widths.setdefault(base, None)
    for base, span in widths.items():
        module.ranges[base] = None if span is None else (span[1], span[0])

    # Read the instances and their connections
    masters = {}
    for entry in section("COMPONENTS"):
        words = entry.split()
        masters[def_name(words[1])] = words[2]
    connections = {name: {} for name in masters}
    for entry in section("NETS"):
        head = entry.split("+", 1)[0]
        words = head.split()
        net = ("defnet", def_name(words[1]))
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance == "PIN":
                base, index = split_bit(pin) if "\\[" not in pin else (def_name(pin), None)
                module.assigns.append(([(def_name(base), index)], [net]))
                continue
            name = def_name(instance)
            if name in connections:
                connections[name][split_bit(pin)] = net
    for name, master in masters.items():
        if connections[name]:
            module.instances.append((master, name, connections[name]))
    return {module.name: module}


# Cell models

def read_model_ports(paths):
    ports = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", match.group(2), flags=re.S)
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;()]*);",
                                           body):
                span = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
                for name in declaration.group(5).split(","):
                    if name.strip():
                        pins[name.strip()] = (declaration.group(1), span)
            ports[match.group(1)] = pins
    return ports


def write_cell_models(source, target):
    """Copy the cell models with their timing blocks removed and a clock-to-output delay on every flip-flop.

    The kit's models have zero delays, so a chain would race through a flip-flop whose clock arrives a delta later.
    The delayed copies of the inputs belong to the timing checks and are replaced by the inputs themselves.
    """
    text = Path(source).read_text(errors="replace")
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

    def cell(match):
        body = match.group(0)
        body = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", body, flags=re.M)
        body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
        if re.search(r"\bihp_dff", body):
            body = re.sub(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", rf"buf #{CLOCK_TO_OUTPUT} (\1,", body)
            body = re.sub(r"\bnot\s*\(\s*(Q|Q_N)\s*,", rf"not #{CLOCK_TO_OUTPUT} (\1,", body)
        return body

    text = re.sub(r"\bmodule\b.*?\bendmodule\b", cell, text, flags=re.S)
    Path(target).write_text(f"// Written by {SCRIPT} from the kit's cell models\n" + text)


# Flattening

class Flat:
    def __init__(self):
        self.parent = {}
        self.instances = []
        self.ports = []

    def find(self, key):
        root = key
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while self.parent[key] != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second[0] == "const":
                first, second = second, first
            self.parent[second] = first


def bit_key(prefix, bit):
    if bit[0] == "const":
        return bit
    if bit[0] == "defnet":
        return ("defnet", prefix + bit[1])
    return ("net", prefix + bit[0], bit[1])


def pin_bits(span, pin):
    if span is None:
        return [(pin, None)]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [(pin, index) for index in range(msb, lsb + step, step)]


def connections(module_pins, pins):
    """Map each pin bit of an instance to the parent's bit, for both netlist and layout forms."""
    mapped = {}
    for pin, value in pins.items():
        if isinstance(pin, tuple):
            mapped[pin] = value
            continue
        span = module_pins.get(pin, ("input", None))[1]
        targets = pin_bits(span, pin)
        if span is None and len(value) > 1:
            targets = [(pin, None)]
            value = value[-1:]
        for target, bit in zip(reversed(targets), reversed(value)):
            mapped[target] = bit
    return mapped


def flatten(modules, top, models):
    flat = Flat()
    root = modules[top]

    def module_pins(module):
        return {name: (module.directions.get(name, "input"), module.ranges.get(name)) for name in module.port_order}

    def walk(module, prefix, depth):
        if depth > 8:
            raise Failure(f"{module.name} instantiates itself")
        for left, right in module.assigns:
            for first, second in zip(reversed(left), reversed(right)):
                flat.union(bit_key(prefix, first), bit_key(prefix, second))
        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                child_prefix = f"{prefix}{name}/"
                for (pin, index), bit in connections(module_pins(child), pins).items():
                    flat.union(("net", child_prefix + pin, index), bit_key(prefix, bit))
                walk(child, child_prefix, depth + 1)
            elif not pins:
                continue
            elif master in models:
                mapped = connections(models[master], pins)
                flat.instances.append((master, prefix + name,
                                       {pin: bit_key(prefix, bit) for pin, bit in mapped.items()}))
            else:
                raise Failure(f"no netlist or cell model for {master} (instance {prefix}{name})")

    walk(root, "", 0)
    for name in root.port_order:
        for bit in root.bits(name):
            flat.ports.append((root.directions.get(name, "input"), bit, ("net", bit[0], bit[1])))
    return flat


# Connectivity

class Graph:
    def __init__(self, flat, models):
        self.flat = flat
        self.models = models
        self.drivers = {}
        self.loads = {}
        self.port_of = {}
        for number, (master, name, pins) in enumerate(flat.instances):
            for (pin, index), key in pins.items():
                net = flat.find(key)
                direction = models[master].get(pin, ("input", None))[0]
                target = self.drivers if direction == "output" else self.loads
                target.setdefault(net, []).append((number, pin, index))
        for direction, bit, key in flat.ports:
            net = flat.find(key)
            self.port_of[bit] = net
            if direction == "input":
                self.drivers.setdefault(net, []).append(("port", bit))
            else:
                self.loads.setdefault(net, []).append(("port", bit))

    def master(self, number):
        return self.flat.instances[number][0]

    def name(self, number):
        return self.flat.instances[number][1]

    def pin_net(self, number, pin):
        key = self.flat.instances[number][2].get((pin, None))
        return None if key is None else self.flat.find(key)

    def clock_edge(self, number, cache):
        """Port and edge that clock an instance, following buffers, inverters and clock gates."""
        net = self.pin_net(number, "CLK")
        path = []
        while True:
            if net is None:
                result = (None, "unconnected")
                break
            if net in cache:
                result = cache[net]
                break
            if len(path) > 64:
                result = (None, "too deep")
                break
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                result = (None, "undriven" if not drivers else "driven twice")
                break
            driver = drivers[0]
            if driver[0] == "port":
                result = (driver[1], False)
                cache[net] = result
                break
            master = self.master(driver[0])
            if INVERTER.fullmatch(master):
                path.append((net, True))
                net = self.pin_net(driver[0], "A")
            elif BUFFER.fullmatch(master):
                path.append((net, False))
                net = self.pin_net(driver[0], "A")
            elif CLOCK_GATE.fullmatch(master):
                path.append((net, False))
                net = self.pin_net(driver[0], "CLK")
            else:
                result = (None, f"driven by {master} {self.name(driver[0])}")
                break

        # Record the polarity of every net on the way back
        port, state = result
        for visited, flips in reversed(path):
            if port is not None:
                state = state ^ flips
            cache[visited] = (port, state)
        if port is None:
            return None, state
        return port, "fall" if state else "rise"

    def successors(self, net):
        """Scan data pins and output ports reached from a net through buffers and inverters."""
        found = []
        stack = [(net, False)]
        visited = set()
        while stack:
            current, inverted = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for load in self.loads.get(current, []):
                if load[0] == "port":
                    if load[1][0] == "scan_out":
                        found.append(("port", load[1], inverted))
                    continue
                number, pin, _ = load
                master = self.master(number)
                if SCAN_FLOP.fullmatch(master) and pin == "SCD":
                    found.append(("flop", number, inverted))
                elif BUFFER.fullmatch(master) and pin == "A":
                    stack.append((self.pin_net(number, "X"), inverted))
                elif INVERTER.fullmatch(master) and pin == "A":
                    stack.append((self.pin_net(number, "Y"), not inverted))
        return found


def port_label(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def trace_chains(graph, chains):
    cache = {}
    clocks = set()
    traced = []
    on_chain = set()
    problems = []
    for index in range(chains):
        head = ("scan_in", index)
        if head not in graph.port_of:
            problems.append(f"chain {index}: no port scan_in[{index}]")
            traced.append(None)
            continue
        starts = [(graph.port_of[head], False)]
        members = []
        inverted = False
        tail = None
        while True:
            candidates = [(kind, target, flipped ^ start_flip) for net, start_flip in starts
                          for kind, target, flipped in graph.successors(net)]
            if len(candidates) != 1:
                where = graph.name(members[-1][0]) if members else f"scan_in[{index}]"
                if not candidates:
                    problems.append(f"chain {index}: ends after {where} without reaching a scan output")
                else:
                    listed = ", ".join(graph.name(item[1]) if item[0] == "flop" else port_label(item[1])
                                       for item in candidates[:4])
                    problems.append(f"chain {index}: forks after {where} into {listed}")
                break
            kind, target, flipped = candidates[0]
            inverted ^= flipped
            if kind == "port":
                tail = target
                break
            if target in on_chain:
                problems.append(f"chain {index}: reaches {graph.name(target)} twice")
                break
            on_chain.add(target)
            port, edge = graph.clock_edge(target, cache)
            if edge not in ("rise", "fall"):
                problems.append(f"chain {index}: the clock of {graph.name(target)} is {edge}")
            else:
                clocks.add(port[0])
            members.append((target, edge))
            starts = [(graph.pin_net(target, pin), pin == "Q_N") for pin in ("Q", "Q_N")]
            starts = [(net, flip) for net, flip in starts if net is not None]
            if not starts:
                problems.append(f"chain {index}: {graph.name(target)} drives nothing")
                break
        if tail is not None and tail != ("scan_out", index):
            problems.append(f"chain {index}: ends on {port_label(tail)} instead of scan_out[{index}]")
        traced.append({"members": members, "inverted": inverted, "tail": tail})
    return traced, on_chain, clocks, problems


def expected_offset(members):
    """Strobe index at which the bit applied in cycle 0 appears, walking the chain edge by edge."""
    time_now = APPLY
    for _, edge in members:
        start = RISE if edge == "rise" else PERIOD
        edge_time = start + PERIOD * math.floor((time_now - start) / PERIOD + 1)
        time_now = edge_time + CLOCK_TO_OUTPUT
    return math.ceil((time_now - STROBE) / PERIOD)


# Bench

def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def write_flat(flat, models, top_module, path, sources):
    names = {}

    def net_name(key):
        root = flat.find(key)
        if root[0] == "const":
            return f"1'b{root[1]}" if root[1] in (0, 1) else "1'bx"
        if root not in names:
            names[root] = f"n{len(names)}"
        return names[root]

    lines = [f"// Written by {SCRIPT} from {', '.join(sources)}", "", f"module scan_flat ("]
    lines.append(",\n".join(f"  {verilog_name(name)}" for name in top_module.port_order))
    lines.append(");")
    for name in top_module.port_order:
        span = top_module.ranges.get(name)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"  {top_module.directions.get(name, 'input')}{width} {verilog_name(name)};")
    body = []
    for master, name, pins in flat.instances:
        grouped = []
        model = models[master]
        for pin, (direction, span) in model.items():
            bits = pin_bits(span, pin)
            if not any(bit in pins for bit in bits):
                continue
            parts = []
            for bit in bits:
                if bit in pins:
                    parts.append(net_name(pins[bit]))
                else:
                    names[("open", name, bit)] = f"n{len(names)}"
                    parts.append(names[("open", name, bit)])
            grouped.append(f".{pin}({parts[0] if len(parts) == 1 else '{' + ', '.join(parts) + '}'})")
        body.append(f"  {master} {verilog_name(name)} ({', '.join(grouped)});")
    for direction, bit, key in flat.ports:
        port = verilog_name(bit[0]) + ("" if bit[1] is None else f"[{bit[1]}]")
        if direction == "input":
            root = flat.find(key)
            if root[0] != "const":
                body.append(f"  assign {net_name(key)} = {port};")
        else:
            body.append(f"  assign {port} = {net_name(key)};")
    wires = sorted(set(names.values()), key=lambda item: int(item[1:]))
    for start in range(0, len(wires), 16):
        lines.append("  wire " + ", ".join(wires[start:start + 16]) + ";")
    lines.extend(body)
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_wrapper(top_module, chains, clocks, ties, path):
    lines = [f"// Written by {SCRIPT}", "",
             "module scan_shift_dut (",
             "  input tester_clock,",
             f"  input [{BENCH_WIDTH - 1}:0] scan_in,",
             f"  output [{BENCH_WIDTH - 1}:0] scan_out",
             ");"]
    connections_list = []
    for name in top_module.port_order:
        span = top_module.ranges.get(name)
        width = 1 if span is None else abs(span[0] - span[1]) + 1
        if name in ("scan_in", "scan_out"):
            connections_list.append(f".{verilog_name(name)}({name}[{chains - 1}:0])")
        elif name in clocks:
            connections_list.append(f".{verilog_name(name)}(tester_clock)")
        elif top_module.directions.get(name) == "input":
            value = ties.get(name, 0) if width == 1 else 0
            connections_list.append(f".{verilog_name(name)}({width}'d{value})")
        else:
            connections_list.append(f".{verilog_name(name)}()")
    lines.append("  scan_flat u_flat (\n    " + ",\n    ".join(connections_list) + "\n  );")
    if chains < BENCH_WIDTH:
        lines.append(f"  assign scan_out[{BENCH_WIDTH - 1}:{chains}] = '0;")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def run_simulation(template, work, files, timeout):
    list_file = work / "scan_shift.f"
    list_file.write_text("\n".join(str(path) for path in files) + "\n")
    command = template.format(files=shlex.quote(str(list_file)), top="scan_shift_tb")
    say(f"simulating: {command}")
    started = time.time()
    log = work / "scan_shift_sim.log"
    try:
        result = subprocess.run(command, shell=True, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"the simulation ran past {timeout} s")
    log.write_text(result.stdout)
    say(f"simulation took {time.time() - started:.0f} s, log {log}")
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise Failure(f"the simulator exited with {result.returncode}:\n{tail}")
    samples = {}
    for cycle, bits in re.findall(r"^SHIFT (\d+) ([01xXzZ]+)\s*$", result.stdout, re.M):
        samples[int(cycle)] = bits.lower()
    return samples


def judge(traced, pattern, samples, cycles):
    problems = []
    if len(samples) != cycles:
        return [f"the bench printed {len(samples)} of {cycles} strobes"]
    for index, chain in enumerate(traced):
        if chain is None or chain["tail"] is None:
            continue
        offset = chain["expected"]
        seen = [samples[cycle][BENCH_WIDTH - 1 - index] for cycle in range(cycles)]
        sent = [str(row[BENCH_WIDTH - 1 - index]) for row in pattern]
        if chain["inverted"]:
            sent = ["1" if bit == "0" else "0" for bit in sent]
        unknown = sum(bit not in "01" for bit in seen[offset:])
        matches = [cycle for cycle in range(offset, cycles) if seen[cycle] == sent[cycle - offset]]
        if unknown or len(matches) != cycles - offset:
            found = None
            for trial in range(1, cycles - OBSERVED // 2):
                if all(seen[cycle] == sent[cycle - trial] for cycle in range(trial, cycles)):
                    found = trial
                    break
            detail = f"comes out after {found - 1} cycles" if found else "never comes out"
            problems.append(f"chain {index}: expected the pattern after {offset - 1} cycles, but it {detail} "
                            f"({cycles - offset - len(matches)} of {cycles - offset} strobes wrong, {unknown} unknown)")
        else:
            say(f"chain {index}: the pattern comes out after exactly {offset - 1} cycles")
    return problems


def level_ties(design_file):
    ties = {"scan_en": 1, "test_mode": 1}
    if design_file and Path(design_file).exists():
        design = json.loads(Path(design_file).read_text())
        for reset in [design.get("reset")] + design.get("more_resets", []):
            if reset:
                ties[reset["port"]] = 1 if reset.get("active", "low") == "low" else 0
    return ties


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist or layout.")
    parser.add_argument("inputs", nargs="+", help="netlists (.v) or layouts (.def) of the level and its partitions")
    parser.add_argument("--top", required=True, help="top module of the level")
    parser.add_argument("--chains", type=int, required=True, help="chains that the level must have")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for the file list and {top} for the bench's top")
    parser.add_argument("--work", required=True, help="folder for the generated bench and the log")
    parser.add_argument("--design", help="design description that names the reset ports (designs/LEVEL.json)")
    parser.add_argument("--tie", action="append", default=[], help="input held at a value in shift, NAME=0|1")
    parser.add_argument("--model", action="append", default=[], help="extra cell or macro model")
    parser.add_argument("--unscanned", action="append", default=[],
                        help="flip-flop that the design keeps off the chains, by its flat instance name")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds the simulation may take")
    arguments = parser.parse_args()

    try:
        work = Path(arguments.work).resolve()
        work.mkdir(parents=True, exist_ok=True)

        # Read the netlists and layouts
        modules = {}
        for path in arguments.inputs:
            if not Path(path).exists():
                raise Failure(f"no input {path}")
            say(f"reading {path}")
            found = read_def(path) if path.endswith(".def") else read_verilog(path)
            modules.update(found)
        if arguments.top not in modules:
            raise Failure(f"no module {arguments.top} in the inputs")
        top_module = modules[arguments.top]

        # Read the models
        cell_source = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
        primitives = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
        used = {master for module in modules.values() for master, _, _ in module.instances}
        macro_models = []
        for master in sorted(used - set(modules)):
            if master.startswith("RM_IHPSG13"):
                macro_models.append(KIT / "sg13g2_sram" / "verilog" / f"{master}.v")
        if macro_models:
            macro_models.append(KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        macro_models += [Path(path) for path in arguments.model]
        for path in [cell_source, primitives] + macro_models:
            if not path.exists():
                raise Failure(f"no model {path}")
        models = read_model_ports([cell_source] + macro_models)

        # Flatten and trace the chains
        flat = flatten(modules, arguments.top, models)
        say(f"{len(flat.instances)} leaf instances after flattening {arguments.top}")
        graph = Graph(flat, models)
        scan_flops = [number for number, (master, _, _) in enumerate(flat.instances) if SCAN_FLOP.fullmatch(master)]
        plain_flops = [flat.instances[number][1] for number, (master, _, _) in enumerate(flat.instances)
                       if PLAIN_FLOP.fullmatch(master)]
        traced, on_chain, clocks, problems = trace_chains(graph, arguments.chains)
        extra = [bit for bit in graph.port_of if bit[0] == "scan_in" and bit[1] is not None and bit[1] >= arguments.chains]
        if extra:
            problems.append(f"the level has {len(extra) + arguments.chains} scan inputs, not {arguments.chains}")
        for name in arguments.unscanned:
            if name not in plain_flops:
                problems.append(f"{name} is listed as kept off the chains but is no plain flip-flop of the level")
            else:
                say(f"{name} is kept off the chains, as listed")
        plain_flops = [name for name in plain_flops if name not in arguments.unscanned]
        if plain_flops:
            problems.append(f"{len(plain_flops)} flip-flops are not scan flip-flops, such as {plain_flops[0]}")
        off_chain = [flat.instances[number][1] for number in scan_flops if number not in on_chain]
        if off_chain:
            problems.append(f"{len(off_chain)} scan flip-flops are on no chain, such as {off_chain[0]}")
        for index, chain in enumerate(traced):
            if chain is None:
                continue
            falling = sum(edge == "fall" for _, edge in chain["members"])
            chain["expected"] = expected_offset(chain["members"])
            blocks = {}
            for number, _ in chain["members"]:
                block = flat.instances[number][1].split("/")[0] if "/" in flat.instances[number][1] else "top"
                blocks[block] = blocks.get(block, 0) + 1
            passes = ", ".join(f"{block} {count}" for block, count in blocks.items())
            say(f"chain {index}: scan_in[{index}] -> {len(chain['members'])} flip-flops "
                f"({falling} on the falling edge) -> {port_label(chain['tail']) if chain['tail'] else 'nowhere'}, "
                f"shift depth {chain['expected'] - 1} cycles{', inverted' if chain['inverted'] else ''}"
                + (f", through {passes}" if len(blocks) > 1 else ""))
        say(f"{len(scan_flops)} scan flip-flops, {len(on_chain)} on the chains, clocks {', '.join(sorted(clocks)) or 'none'}")
        if problems:
            raise Failure("\n".join(problems))

        # Write the bench inputs
        cycles = max(chain["expected"] for chain in traced) + OBSERVED
        generator = random.Random(arguments.seed)
        pattern = [[generator.randint(0, 1) for _ in range(BENCH_WIDTH)] for _ in range(cycles)]
        ties = level_ties(arguments.design)
        for item in arguments.tie:
            name, _, value = item.partition("=")
            ties[name] = int(value)
        pattern_file = work / "scan_pattern.mem"
        pattern_file.write_text(f"// Written by {SCRIPT}\n" + "".join("".join(map(str, row)) + "\n" for row in pattern))
        (work / "scan_shift_setup.sv").write_text(
            f"// Written by {SCRIPT}\n\n`timescale 1ns/10ps\n\npackage scan_shift_setup;\n"
            f"  localparam int CYCLES = {cycles};\n"
            f"  localparam string PATTERN = \"{pattern_file}\";\n"
            "endpackage\n")
        write_flat(flat, models, top_module, work / "scan_flat.v", arguments.inputs)
        write_wrapper(top_module, arguments.chains, clocks, ties, work / "scan_shift_dut.v")
        write_cell_models(cell_source, work / "cells.v")
        (work / "defines.vh").write_text(f"// Written by {SCRIPT}\n`define FUNCTIONAL\n")
        say(f"held in shift: {', '.join(f'{name}={value}' for name, value in sorted(ties.items()))}")

        # Shift and compare
        files = [work / "defines.vh", work / "scan_shift_setup.sv", BENCH, work / "scan_shift_dut.v",
                 work / "scan_flat.v", work / "cells.v", primitives] + macro_models
        samples = run_simulation(arguments.simulator, work, files, arguments.timeout)
        problems = judge(traced, pattern, samples, cycles)
        if problems:
            raise Failure("\n".join(problems))
    except Failure as failure:
        for line in str(failure).splitlines():
            say(f"FAIL: {line}")
        return 1
    say(f"PASS: {arguments.chains} chains of {arguments.top} shift as traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
