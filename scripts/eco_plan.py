#!/usr/bin/env python3
"""Cone transplant plan for a functional ECO"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse_pins(body):
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", body):
        depth = 1
        position = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(body[position], 0)
            position += 1
        value = body[match.end():position - 1].strip()
        if not value:
            continue
        if value.startswith("{"):
            nets = [clean(item) for item in value.strip("{} \n").split(",")]
            for bit, net in enumerate(reversed(nets)):
                pins[f"{match.group(1)}[{bit}]"] = net
        else:
            pins[match.group(1)] = clean(value)
    return pins


def base(name):
    return name.split("$", 1)[0]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        for direction, msb, lsb, name in PORT.findall(text):
            names = [clean(name)]
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                names = [f"{clean(name)}[{bit}]" for bit in range(low, high + 1)]
            (self.inputs if direction == "input" else self.outputs).update(names)
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            self.cells[clean(name)] = (master, parse_pins(body))
        if not self.cells:
            sys.exit(f"eco_plan: no cells read from {path}")


def is_sequential(master):
    return "dfrbp" in master or master.startswith("sg13g2_sdf") or "lgcp" in master \
        or master.startswith("RM_") or master == "bp_partition"


def cell_outputs(master):
    if master == "bp_partition":
        return {"tag_out_valid", "tag_out_select", "tag_out_half", "psum_out_data", "psum_out_valid", "scan_out"}
    if master.startswith("RM_"):
        return {"A_DOUT"}
    if "lgcp" in master:
        return {"GCLK"}
    if "dfrbp" in master or master.startswith("sg13g2_sdf"):
        return {"Q", "Q_N"}
    return {"X", "Y", "L_HI", "L_LO"}


def bus_outputs(master):
    return lambda pin: pin.split("[")[0] in cell_outputs(master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the routed start")
    parser.add_argument("--target", action="append", default=[], help="register pattern whose inputs are rebuilt")
    parser.add_argument("--port", action="append", default=[], help="output port whose driver is rebuilt")
    parser.add_argument("--alias", action="append", default=[], help="NEW=START register renamed by the change")
    parser.add_argument("--buddy", action="append", default=[], help="PATTERN=SUBSTITUTION for a new register's neighbour")
    parser.add_argument("--unscanned", action="append", default=[], help="new register kept off the scan chains")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    new = Netlist(args.new)
    start = Netlist(args.start)
    for netlist in (new, start):
        for name, (master, pins) in netlist.cells.items():
            outs = bus_outputs(master)
            for pin, net in pins.items():
                if outs(pin) or (master.startswith("RM_") and pin.startswith("A_DOUT")):
                    netlist.driver.setdefault(net, (name, pin))
                else:
                    netlist.loads[net].append((name, pin))

    aliases = dict(item.split("=", 1) for item in args.alias)
    start_flops = {}
    for name, (master, _) in start.cells.items():
        if "dfrbp" in master or master.startswith("sg13g2_sdf"):
            start_flops[base(name)] = name
    for new_name, old_name in aliases.items():
        if old_name not in start_flops:
            sys.exit(f"eco_plan: alias {old_name} is not a register of the start")

    # Registers of the change
    targets = []
    added = []
    for name, (master, pins) in sorted(new.cells.items()):
        if not ("dfrbp" in master or master.startswith("sg13g2_sdf")):
            continue
        key = base(name)
        wanted = any(fnmatch.fnmatchcase(key, pattern) for pattern in args.target)
        existing = start_flops.get(aliases.get(key, key))
        if existing is None and not wanted:
            sys.exit(f"eco_plan: register {key} is new but matches no target")
        if wanted:
            targets.append((key, name, existing))
            if existing is None:
                added.append(key)
    if not targets:
        sys.exit("eco_plan: no register matches the targets")

    lines = [f"# Written by scripts/eco_plan.py from {args.new} and {args.start}"]
    new_nets = {}
    cells = {}
    order = []

    def start_net_of_port(port):
        if port not in start.inputs:
            sys.exit(f"eco_plan: input {port} is not a port of the start")
        loads = start.loads.get(port, [])
        if len(loads) == 1:
            load, _ = loads[0]
            master, pins = start.cells[load]
            if master.startswith("sg13g2_buf_"):
                return pins["X"]
        return port

    # New names are escaped as the layout database stores bus-like names
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    added_q = {}
    for key, name, existing in targets:
        if existing is None:
            added_q[key] = escaped(new.cells[name][1]["Q"])
            if added_q[key] in start.driver or added_q[key] in start.loads or name in start.cells:
                sys.exit(f"eco_plan: new register {name} or its net clashes with the start")

    def register_net(key):
        if key in added_q:
            return added_q[key]
        flop = start_flops[aliases.get(key, key)]
        return start.cells[flop][1]["Q"]

    # Map a net of the new netlist to the start, building its cone
    def resolve(net, near):
        if net in new_nets:
            return new_nets[net]
        if net in new.inputs:
            mapped = start_net_of_port(net)
        elif net not in new.driver:
            sys.exit(f"eco_plan: net {net} has no driver in the new netlist")
        else:
            driver, pin = new.driver[net]
            master, pins = new.cells[driver]
            if "dfrbp" in master or master.startswith("sg13g2_sdf"):
                if pin != "Q":
                    sys.exit(f"eco_plan: {driver}/{pin} is not a Q output")
                mapped = register_net(base(driver))
            elif is_sequential(master):
                if driver not in start.cells or pin not in start.cells[driver][1]:
                    sys.exit(f"eco_plan: {driver}/{pin} is not in the start")
                mapped = start.cells[driver][1][pin]
            else:
                mapped = f"{args.prefix}n{len(new_nets)}"
                new_nets[net] = mapped
                cell = f"{args.prefix}c{len(cells)}"
                cells[driver] = cell
                connections = []
                for cell_pin, cell_net in sorted(pins.items()):
                    if cell_pin == pin:
                        connections += [cell_pin, "{" + mapped + "}"]
                    elif bus_outputs(master)(cell_pin):
                        continue
                    else:
                        connections += [cell_pin, "{" + resolve(cell_net, near) + "}"]
                order.append(f"cell {master} {cell} {{{near}}} {{{' '.join(connections)}}}")
                return mapped
        new_nets[net] = mapped
        return mapped

    def tie_high(new_pins):
        net = new_pins.get("RESET_B")
        if net is None:
            return True
        driver = new.driver.get(net)
        return driver is not None and new.cells[driver[0]][0] == "sg13g2_tiehi"

    buddies = [item.split("=", 1) for item in args.buddy]
    for key, name, existing in targets:
        master, pins = new.cells[name]
        if existing is None:
            near = None
            for pattern, substitution in buddies:
                if re.fullmatch(pattern, key):
                    near = start_flops.get(re.sub(pattern, substitution, key))
                    break
            if near is None:
                sys.exit(f"eco_plan: new register {key} has no neighbour in the start")
            if not tie_high(pins):
                sys.exit(f"eco_plan: new register {key} has a reset")
            scanned = 0 if key in args.unscanned else 1
            data = resolve(pins["D"], near)
            lines.append(f"register {{{escaped(name)}}} {{{near}}} {scanned} {{{data}}} {{{added_q[key]}}}")
        else:
            data = resolve(pins["D"], existing)
            lines.append(f"input {{{existing}}} D {{{data}}}")
            if tie_high(pins):
                lines.append(f"tie {{{existing}}} RESET_B")
    for port in args.port:
        if port not in new.driver:
            sys.exit(f"eco_plan: output {port} has no driver in the new netlist")
        if port not in start.outputs or port not in start.driver:
            sys.exit(f"eco_plan: {port} is not a driven output of the start")
        root = resolve(port, start.driver[port][0])
        lines.append(f"port {{{port}}} {{{root}}}")

    with open(args.out, "w") as out:
        declared = [f"net {{{net}}}" for net in added_q.values()]
        out.write("\n".join(lines[:1] + declared + order + lines[1:]) + "\n")
    print(f"eco_plan: {len(targets)} registers ({len(added)} new), {len(order)} cells, "
          f"{len(args.port)} ports, written to {args.out}")


if __name__ == "__main__":
    main()
