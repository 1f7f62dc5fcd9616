#!/usr/bin/env python3
"""Power-grid current density check"""

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

NETS = ("VDD", "VSS")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
# Coordinates are written in um with four decimals, the database unit is 0.5 nm.
TOL = 0.0006
BIN = 20.0
# The vias under the feed pins must carry the level's power over its supply,
# within the share that the drop leaves out (cells draw P/V at their own node).
PIN_SUM_TOLERANCE = 0.01


class Failure(Exception):
    pass


def say(text):
    print(f"grid_current: {text}", flush=True)


# Technology LEF: layer order, type and average current density limit
def read_limits(path):
    try:
        text = open(path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        raise Failure(f"cannot read the technology LEF {path}: {error.strerror}")
    layers = []
    info = {}
    current = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ;").split()
        if words[0] == "LAYER" and current is None and len(words) >= 2 and words[-1] != ";":
            current = words[1]
            layers.append(current)
            info[current] = {"type": None, "limit": None}
        elif current is not None and words[0] == "END" and len(words) >= 2 and words[1] == current:
            current = None
        elif current is not None and words[0] == "TYPE":
            info[current]["type"] = words[1]
        elif current is not None and words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                raise Failure(f"{path}:{number}: DCCURRENTDENSITY line not understood: {raw.strip()}")
            try:
                info[current]["limit"] = float(words[2])
            except ValueError:
                raise Failure(f"{path}:{number}: DCCURRENTDENSITY value not understood: {raw.strip()}")
    if not any(entry["limit"] is not None for entry in info.values()):
        raise Failure(f"{path} gives no DCCURRENTDENSITY AVERAGE limit")
    return layers, info


def cut_between(layers, info, lower, upper):
    """The cut layer between two routing layers that lie next to each other"""
    routing = [name for name in layers if info[name]["type"] == "ROUTING"]
    if lower not in routing or upper not in routing:
        return None
    if routing.index(upper) - routing.index(lower) == -1:
        lower, upper = upper, lower
    if routing.index(upper) - routing.index(lower) != 1:
        return None
    between = layers[layers.index(lower) + 1:layers.index(upper)]
    cuts = [name for name in between if info[name]["type"] == "CUT"]
    return cuts[0] if len(cuts) == 1 else None


# Supply shapes from scripts/grid_shapes.tcl
class Shapes:
    def __init__(self, path):
        self.path = path
        self.rects = defaultdict(list)      # (net, layer) -> [(x0, y0, x1, y1, kind, owner)]
        self.bins = defaultdict(list)       # (net, layer, i, j) -> [index]
        self.vias = defaultdict(list)       # (net, bottom, top, x, y) rounded -> [entry]
        self.count = defaultdict(int)
        self.insts = {}
        self.die = None
        try:
            handle = open(path, encoding="utf-8")
        except OSError as error:
            raise Failure(f"cannot read the layout's supply shapes {path}: {error.strerror}")
        with handle:
            for number, raw in enumerate(handle, 1):
                words = raw.split()
                if not words or words[0].startswith("#"):
                    continue
                try:
                    if words[0] in ("wire", "pin") and len(words) == 8:
                        self.add(words[1], words[2], *map(float, words[3:7]), words[0], words[7])
                    elif words[0] == "ipin" and len(words) == 9:
                        self.add(words[1], words[2], *map(float, words[3:7]), f"{words[7]} pin", words[8])
                    elif words[0] == "inst" and len(words) == 6:
                        self.insts[words[1]] = {"master": words[2], "orient": words[3],
                                                "x": float(words[4]), "y": float(words[5])}
                    elif words[0] == "die" and len(words) == 5:
                        self.die = tuple(map(float, words[1:5]))
                    elif words[0] == "via" and len(words) == 9:
                        x, y = float(words[2]), float(words[3])
                        entry = {"name": words[4], "bottom": words[5], "cut": words[6], "top": words[7],
                                 "cuts": int(words[8]), "x": x, "y": y}
                        self.vias[(words[1], words[5], words[7], round(x, 3), round(y, 3))].append(entry)
                        self.count["via"] += 1
                    else:
                        raise ValueError
                except ValueError:
                    raise Failure(f"{path}:{number}: line not understood: {raw.strip()}")
        if not self.count:
            raise Failure(f"{path} holds no supply shape")

    def add(self, net, layer, x0, y0, x1, y1, kind, owner):
        if x1 < x0 or y1 < y0:
            raise ValueError
        key = (net, layer)
        index = len(self.rects[key])
        self.rects[key].append((x0, y0, x1, y1, kind, owner))
        for i in range(math.floor(x0 / BIN), math.floor(x1 / BIN) + 1):
            for j in range(math.floor(y0 / BIN), math.floor(y1 / BIN) + 1):
                self.bins[(net, layer, i, j)].append(index)
        self.count[kind] += 1

    def holding(self, net, layer, x, y):
        key = (net, layer)
        found = []
        for index in self.bins.get((net, layer, math.floor(x / BIN), math.floor(y / BIN)), ()):
            x0, y0, x1, y1, kind, owner = self.rects[key][index]
            if x0 - TOL <= x <= x1 + TOL and y0 - TOL <= y <= y1 + TOL:
                found.append(index)
        return found

    def via(self, net, lower, upper, x, y):
        for bottom, top in ((lower, upper), (upper, lower)):
            for dx in (-0.001, 0.0, 0.001):
                for dy in (-0.001, 0.0, 0.001):
                    entries = self.vias.get((net, bottom, top, round(x + dx, 3), round(y + dy, 3)))
                    if entries:
                        entries = [e for e in entries if abs(e["x"] - x) <= TOL and abs(e["y"] - y) <= TOL]
                        if entries:
                            return entries
        return []


def width_across(rect, horizontal, vertical):
    x0, y0, x1, y1 = rect[:4]
    if horizontal and not vertical:
        return y1 - y0
    if vertical and not horizontal:
        return x1 - x0
    return min(x1 - x0, y1 - y0)


def wire_width(shapes, net, layer, a, b):
    """Drawn width of the supply wire that a segment lies on, and the wire.

    A segment that lies wholly in a special wire, a block pin or a macro or
    partition pin takes the widest such wire that holds both of its ends: the
    rail, strap or pin it runs along. A segment inside a cell's supply pin
    takes the narrowest pin shape that holds both ends, and one that runs from
    one shape into another (a rail into a cell pin) the narrowest of the
    shapes that hold its ends, so that a segment between shapes is never
    given more width than its narrower side has.
    """
    horizontal = abs(a[1] - b[1]) <= TOL
    vertical = abs(a[0] - b[0]) <= TOL
    at_a = shapes.holding(net, layer, *a)
    at_b = shapes.holding(net, layer, *b)
    if not at_a or not at_b:
        return None, None, "no wire at " + ("both ends" if not at_a and not at_b else "one end")
    rects = shapes.rects[(net, layer)]
    both = [index for index in at_a if index in set(at_b)]
    grid = [index for index in both if rects[index][4] in ("wire", "pin", "block pin")]
    if grid:
        best = max(grid, key=lambda index: width_across(rects[index], horizontal, vertical))
        return width_across(rects[best], horizontal, vertical), rects[best], "wire"
    if both:
        best = min(both, key=lambda index: width_across(rects[index], horizontal, vertical))
        return width_across(rects[best], horizontal, vertical), rects[best], "cell pin"
    ends = at_a + at_b
    best = min(ends, key=lambda index: min(rects[index][2] - rects[index][0], rects[index][3] - rects[index][1]))
    rect = rects[best]
    return min(rect[2] - rect[0], rect[3] - rect[1]), rect, "between shapes"


def read_supply(log_path):
    try:
        text = open(log_path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        raise Failure(f"cannot read the solve's log {log_path}: {error.strerror}")
    match = re.search(r"^Supply voltage\s*:\s*([0-9.eE+-]+)\s*V\s*$", text, re.M)
    if not match:
        raise Failure(f"{log_path} gives no supply voltage")
    return float(match.group(1))


def read_power(report_path, supply):
    """The level's workload power from sign-off's report, as the average
    current of each supply net"""
    try:
        figures = json.load(open(report_path, encoding="utf-8"))["figures"]
        power = float(figures["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"no power figure in {report_path}: {error}")
    return power / supply


def read_currents(path):
    """Rows of a current file: (line, layer0, x0, y0, layer1, x1, y1, amperes)"""
    try:
        size = os.path.getsize(path)
    except OSError as error:
        raise Failure(f"missing current file {path}: {error.strerror}")
    if size == 0:
        raise Failure(f"empty current file {path}")
    rows = []
    with open(path, encoding="utf-8", newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            raise Failure(f"{path}:1: header not understood: {header}")
        for row in reader:
            number = reader.line_num
            if len(row) != 7 or not row[0] or not row[3]:
                raise Failure(f"{path}:{number}: line not understood: {','.join(row)}")
            try:
                values = [float(row[i]) for i in (1, 2, 4, 5, 6)]
            except ValueError:
                raise Failure(f"{path}:{number}: line not understood: {','.join(row)}")
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: value not finite: {','.join(row)}")
            rows.append((number, row[0], values[0], values[1], row[3], values[2], values[3], values[4]))
    if not rows:
        raise Failure(f"empty current file {path}: a header and no segment")
    return rows


def judge(config, ir_dir, shapes, layers, info, fast_supply):
    result = {"config": config, "ir": ir_dir, "nets": {}, "segments": [], "problems": [], "vias": [],
              "shapes": shapes, "rows": []}
    # The ground net's log gives 0 V, so both nets take the power net's supply.
    supply = read_supply(os.path.join(ir_dir, "VDD.log"))
    for net in NETS:
        path = os.path.join(ir_dir, f"{net}.current.csv")
        rows = read_currents(path)
        table = {}
        for number, layer0, x0, y0, layer1, x1, y1, amperes in rows:
            milliamps = abs(amperes) * 1e3
            result["rows"].append((net, layer0, x0, y0, layer1, x1, y1, milliamps))
            for layer in (layer0, layer1):
                if layer not in info:
                    raise Failure(f"{path}:{number}: layer {layer} is not in the technology LEF")
            if layer0 == layer1:
                layer = layer0
                width, rect, how = wire_width(shapes, net, layer, (x0, y0), (x1, y1))
                if width is None:
                    result["problems"].append(f"{path}:{number}: {how} of {net} on {layer} "
                                              f"from ({x0}, {y0}) to ({x1}, {y1})")
                    continue
                if width <= 0:
                    result["problems"].append(f"{path}:{number}: wire of width 0 on {layer}")
                    continue
                density = milliamps / width
                unit = "mA/um"
                place = ((x0 + x1) / 2, (y0 + y1) / 2)
                what = f"{rect[4]} {rect[5]} {width:.3f} um wide ({how})"
            else:
                layer = cut_between(layers, info, layer0, layer1)
                if layer is None:
                    result["problems"].append(f"{path}:{number}: no single cut layer between {layer0} and {layer1}")
                    continue
                # The solver joins a via's node on one layer to a nearby node
                # on the other, which need not lie over it: the via is the one
                # drawn at either end, or else at a corner of the box that the
                # two ends span (the via sits on one end's track and the other
                # end's row).
                entries = []
                for place in ((x0, y0), (x1, y1), (x0, y1), (x1, y0)):
                    entries = shapes.via(net, layer0, layer1, *place)
                    if entries:
                        break
                if not entries:
                    result["problems"].append(f"{path}:{number}: no via of {net} from {layer0} to {layer1} "
                                              f"at ({x0}, {y0}) or ({x1}, {y1})")
                    continue
                if len(entries) > 1:
                    result["problems"].append(f"{path}:{number}: {len(entries)} vias of {net} from {layer0} "
                                              f"to {layer1} at ({x0}, {y0})")
                    continue
                entry = entries[0]
                if entry["cut"] != layer:
                    result["problems"].append(f"{path}:{number}: via {entry['name']} cuts {entry['cut']}, not {layer}")
                    continue
                density = milliamps / entry["cuts"]
                unit = "mA/cut"
                result["vias"].append({"net": net, "cut": layer, "bottom": entry["bottom"], "top": entry["top"],
                                       "x": entry["x"], "y": entry["y"], "mA": milliamps, "density": density,
                                       "cuts": entry["cuts"], "name": entry["name"]})
                what = f"via {entry['name']}, {entry['cuts']} cuts"
            limit = info[layer]["limit"]
            if limit is None:
                if milliamps > 0:
                    result["problems"].append(f"{path}:{number}: layer {layer} carries {milliamps:.3e} mA "
                                              f"and has no limit")
                continue
            ratio = density / limit
            entry = table.setdefault(layer, {"segments": 0, "worst": -1.0, "limit": limit, "unit": unit,
                                             "milliamps": 0.0})
            entry["segments"] += 1
            entry["milliamps"] = max(entry["milliamps"], milliamps)
            if density > entry["worst"]:
                entry.update(worst=density, ratio=ratio, place=place, what=what, line=number)
            result["segments"].append((ratio, net, layer, density, unit, place, what, milliamps))
        result["nets"][net] = {"supply": supply, "layers": table, "rows": len(rows)}
    supply = result["nets"]["VDD"]["supply"]
    result["supply"] = supply
    result["scale"] = fast_supply / supply
    result["segments"].sort(key=lambda item: -item[0])
    worst = result["segments"][0] if result["segments"] else None
    result["worst"] = worst[0] if worst else None
    return result


def inside(rect, x, y):
    return rect[0] - TOL <= x <= rect[2] + TOL and rect[1] - TOL <= y <= rect[3] + TOL


def pin_layer(shapes, net):
    layers = {layer for (each, layer), rects in shapes.rects.items() if each == net
              for rect in rects if rect[4] == "pin"}
    if len(layers) != 1:
        raise Failure(f"{shapes.path}: the block pins of {net} lie on {sorted(layers) or 'no layer'}, not on one")
    return layers.pop()


def feed_vias(result, layers, info):
    """Worst via of each kind that the sign-off notes name: under the level's
    supply pins (its feed points), onto a partition's pins, and at the SRAMs'
    Metal4 supply pins"""
    shapes = result["shapes"]
    kinds = {}
    for net in NETS:
        top_layer = pin_layer(shapes, net)
        pins = [rect for rect in shapes.rects[(net, top_layer)] if rect[4] == "pin"]
        blocks = [rect for (each, layer), rects in shapes.rects.items() if each == net
                  for rect in rects if rect[4] == "block pin"]
        for via in result["vias"]:
            if via["net"] != net:
                continue
            names = []
            if via["top"] == top_layer and any(inside(rect, via["x"], via["y"]) for rect in pins):
                names.append(f"{via['cut']} under the block pins on {top_layer}")
            for rect in blocks:
                master = shapes.insts.get(rect[5], {}).get("master", "")
                if not inside(rect, via["x"], via["y"]):
                    continue
                if master == "bp_partition" and via["bottom"] == "TopMetal1":
                    names.append(f"{via['cut']} onto the partitions' TopMetal1 pins")
                elif master.startswith("RM_IHPSG13") and via["bottom"] == "Metal4":
                    names.append(f"{via['cut']} on the SRAMs' Metal4 supply pins")
            for name in set(names):
                entry = kinds.setdefault((net, name), {"vias": 0, "worst": None})
                entry["vias"] += 1
                if entry["worst"] is None or via["density"] > entry["worst"]["density"]:
                    entry["worst"] = via
    return kinds


def strap_currents(result):
    """Current that each block pin on the net's highest layer takes in the
    solve: the sum of the vias under it, since the solve holds the pin itself
    at the supply"""
    shapes = result["shapes"]
    straps = {}
    for net in NETS:
        top_layer = pin_layer(shapes, net)
        pins = [rect for rect in shapes.rects[(net, top_layer)] if rect[4] == "pin"]
        sums = [0.0] * len(pins)
        counted = 0
        for via in result["vias"]:
            if via["net"] != net or via["top"] != top_layer:
                continue
            holders = [index for index, rect in enumerate(pins) if inside(rect, via["x"], via["y"])]
            if len(holders) > 1:
                raise Failure(f"{result['config']}: a via of {net} at ({via['x']}, {via['y']}) lies on two pins")
            if holders:
                sums[holders[0]] += via["mA"]
                counted += 1
        straps[net] = {"layer": top_layer, "pins": list(zip(pins, sums)), "vias": counted}
    return straps


def strap_ends(result, info):
    """Current at the west and east end of each block pin that runs along x
    on the net's highest layer. The solve feeds a point of a wire over a
    box about the wire's width long, which it may stretch to the next node,
    so each end's current is taken over a band of twice the width at that
    end: the current of every resistor with one node on that layer inside
    the band and the other node outside it. Fed at its two ends, a strap
    takes its whole current there. Pins that run along y (a partition's)
    have none."""
    ends = {}
    for net in NETS:
        layer = result["straps"][net]["layer"]
        squares = []
        for rect, via_sum in result["straps"][net]["pins"]:
            if rect[2] - rect[0] <= rect[3] - rect[1]:
                continue
            width = rect[3] - rect[1]
            squares.append((rect, via_sum, (rect[0], rect[1], rect[0] + 2 * width, rect[3]),
                            (rect[2] - 2 * width, rect[1], rect[2], rect[3])))
        if not squares:
            continue
        def square_of(node_layer, x, y):
            if node_layer != layer:
                return None
            for index, (rect, _, west, east) in enumerate(squares):
                if inside(west, x, y):
                    return (index, "west")
                if inside(east, x, y):
                    return (index, "east")
            return None
        current = defaultdict(float)
        for row_net, layer0, x0, y0, layer1, x1, y1, milliamps in result["rows"]:
            if row_net != net or (layer0 != layer and layer1 != layer):
                continue
            a = square_of(layer0, x0, y0)
            b = square_of(layer1, x1, y1)
            if a != b:
                for end in (a, b):
                    if end is not None:
                        current[end] += milliamps
        rows = []
        limit = info[layer]["limit"]
        for index, (rect, via_sum, west, east) in enumerate(squares):
            width = rect[3] - rect[1]
            w, e = current[(index, "west")], current[(index, "east")]
            rows.append({"rect": rect, "west": w, "east": e, "vias": via_sum, "width": width,
                         "ratio": max(w, e) / width / limit})
        ends[net] = rows
    return ends


def seam_bound(part, top, info):
    """Bound on the current that the partition's TopMetal1 straps carry
    between the top's TopVia2 crossings, which neither solve sees: the
    partition's solve holds each strap at the supply, and the top's solve
    takes each partition's current at one node of each strap. A strap's
    current at any point of a span between two crossings is at most the
    partition's load hung on that span, and in an end span beyond the last
    crossing at most that span's load, so the largest span load over the
    strap's width bounds its density."""
    rows = []
    part_straps = strap_currents(part)
    instances = {name: inst for name, inst in top["shapes"].insts.items() if inst["master"] == "bp_partition"}
    if not instances:
        raise Failure(f"{top['config']}: no bp_partition instance in the layout")
    for name, inst in sorted(instances.items()):
        if inst["orient"] != "R0":
            raise Failure(f"{top['config']}: {name} is placed {inst['orient']}, which the seam bound does not map")
        for net in NETS:
            layer = part_straps[net]["layer"]
            limit = info[layer]["limit"]
            crossings = [via for via in top["vias"] if via["net"] == net and via["bottom"] == layer]
            loads = [via for via in part["vias"] if via["net"] == net and via["top"] == layer]
            for rect, share in part_straps[net]["pins"]:
                upright = (rect[3] - rect[1]) >= (rect[2] - rect[0])
                width = (rect[2] - rect[0]) if upright else (rect[3] - rect[1])
                start, end = (rect[1], rect[3]) if upright else (rect[0], rect[2])
                placed = (rect[0] + inst["x"], rect[1] + inst["y"], rect[2] + inst["x"], rect[3] + inst["y"])
                cross = sorted((via["y"] - inst["y"]) if upright else (via["x"] - inst["x"])
                               for via in crossings if inside(placed, via["x"], via["y"]))
                if not cross:
                    raise Failure(f"{top['config']}: no crossing on the {net} strap of {name} at "
                                  f"({rect[0]:.2f}, {rect[1]:.2f})")
                edges = [start] + cross + [end]
                spans = []
                for low, high in zip(edges, edges[1:]):
                    load = sum(via["mA"] for via in loads if inside(rect, via["x"], via["y"]) and
                               low - TOL <= (via["y"] if upright else via["x"]) <= high + TOL)
                    spans.append((load, high - low))
                worst_load, worst_span = max(spans)
                pitch = max(high - low for low, high in zip(cross, cross[1:])) if len(cross) > 1 else 0.0
                rows.append({"instance": name, "net": net, "layer": layer, "x": placed[0], "y": placed[1],
                             "width": width, "length": end - start, "share": share, "crossings": len(cross),
                             "pitch": pitch, "overhang": max(cross[0] - start, end - cross[-1]),
                             "span_load": worst_load, "span": worst_span,
                             "ratio": worst_load / width / limit, "whole_ratio": share / width / limit})
    return rows


def spread_straps(part, top):
    """Current of each of the top's highest-layer straps, split into the top's
    own load and the partitions' load, first as the top's solve takes it
    (each partition strap's share at one node), then with each partition's
    load placed as the partition's own solve places it and sent to the
    nearest crossing on its strap: an estimate, since current also reaches
    farther crossings."""
    shapes = top["shapes"]
    straps = strap_currents(top)
    part_straps = strap_currents(part)
    instances = {name: inst for name, inst in shapes.insts.items() if inst["master"] == "bp_partition"}
    table = {}
    for net in NETS:
        layer = straps[net]["layer"]
        part_layer = part_straps[net]["layer"]
        pins = [rect for rect, current in straps[net]["pins"]]
        part_pins = [rect for (each, name), rects in shapes.rects.items() if each == net and name == part_layer
                     for rect in rects if rect[4] == "block pin" and rect[5] in instances]
        rows = [{"rect": rect, "solve": current, "own": 0.0, "part_solve": 0.0, "part_spread": 0.0}
                for rect, current in straps[net]["pins"]]

        def strap_of(x, y):
            holders = [index for index, rect in enumerate(pins) if inside(rect, x, y)]
            return holders[0] if len(holders) == 1 else None

        crossings = [via for via in top["vias"] if via["net"] == net and via["top"] == layer]
        for via in crossings:
            index = strap_of(via["x"], via["y"])
            if index is None:
                continue
            if via["bottom"] == part_layer and any(inside(rect, via["x"], via["y"]) for rect in part_pins):
                rows[index]["part_solve"] += via["mA"]
            else:
                rows[index]["own"] += via["mA"]
        loads = [via for via in part["vias"] if via["net"] == net and via["top"] == part_layer]
        for name, inst in instances.items():
            for rect, share in part_straps[net]["pins"]:
                placed = (rect[0] + inst["x"], rect[1] + inst["y"], rect[2] + inst["x"], rect[3] + inst["y"])
                upright = (rect[3] - rect[1]) >= (rect[2] - rect[0])
                cross = [via for via in crossings if via["bottom"] == part_layer and inside(placed, via["x"], via["y"])]
                for load in loads:
                    if not inside(rect, load["x"], load["y"]):
                        continue
                    x, y = load["x"] + inst["x"], load["y"] + inst["y"]
                    nearest = min(cross, key=lambda via: abs((via["y"] - y) if upright else (via["x"] - x)))
                    index = strap_of(nearest["x"], nearest["y"])
                    if index is None:
                        raise Failure(f"{top['config']}: a crossing at ({nearest['x']}, {nearest['y']}) lies on no strap")
                    rows[index]["part_spread"] += load["mA"]
        table[net] = rows
    return table


def routing_order(layers, info):
    return {name: index for index, name in enumerate(layers)}


def write_report(results, seams, layers, info, fast_supply, out, title):
    order = routing_order(layers, info)
    lines = [title, "=" * len(title), ""]
    lines.append("Limits: DCCURRENTDENSITY AVERAGE of the technology LEF, " +
                 ", ".join(f"{name} {info[name]['limit']:g}" for name in layers if info[name]["limit"] is not None) +
                 " (mA/um on routing layers, mA/cut on cut layers).")
    lines.append("")
    for result in results:
        lines.append(f"{result['config']} ({result['ir']})")
        lines.append("-" * len(lines[-1]))
        lines.append(f"Supply {result['supply']:.3f} V; ratios scaled by {result['scale']:.3f} give the figure "
                     f"at {fast_supply:.2f} V.")
        lines.append("")
        lines.append(f"{'net':4} {'layer':10} {'segments':>8} {'worst':>10} {'unit':7} {'limit':>6} {'ratio':>7} "
                     f"{'at ' + format(fast_supply, '.2f') + ' V':>9}  {'x, y (um)':>20}  wire")
        for net in NETS:
            table = result["nets"][net]["layers"]
            for layer in sorted(table, key=lambda name: order[name]):
                entry = table[layer]
                x, y = entry["place"]
                lines.append(f"{net:4} {layer:10} {entry['segments']:8d} {entry['worst']:10.4g} {entry['unit']:7} "
                             f"{entry['limit']:6g} {entry['ratio']:7.4f} {entry['ratio'] * result['scale']:9.4f}  "
                             f"{x:9.2f}, {y:9.2f}  {entry['what']}")
        lines.append("")
        lines.append("Ten worst segments:")
        for ratio, net, layer, density, unit, (x, y), what, milliamps in result["segments"][:10]:
            lines.append(f"  {ratio:7.4f}  {net:4} {layer:10} {milliamps:9.4f} mA  {density:9.4g} {unit:7} "
                         f"at {x:9.2f}, {y:9.2f}  {what}")
        lines.append("")
        lines.append("Vias next to the feed points and at the SRAM pins (worst of each kind):")
        for (net, name), entry in sorted(result["feed"].items()):
            via = entry["worst"]
            limit = info[via["cut"]]["limit"]
            lines.append(f"  {net:4} {name:48} {entry['vias']:5d} vias, worst {via['mA']:8.4f} mA over "
                         f"{via['cuts']:2d} cuts = {via['density']:7.4f} mA/cut, ratio {via['density'] / limit:6.4f} "
                         f"at {via['x']:.2f}, {via['y']:.2f} ({via['name']})")
        lines.append("")
        lines.append("Current that each block pin on the highest layer takes in the solve (sum of the vias under it; "
                     "fed at its ends, a level can send current down one strap's vias and up another's, so that "
                     "this sum exceeds the level's current):")
        for net in NETS:
            data = result["straps"][net]
            total = sum(current for rect, current in data["pins"])
            lines.append(f"  {net}: {len(data['pins'])} pins on {data['layer']}, {data['vias']} vias, "
                         f"{total:.3f} mA in all; the net's power over its supply gives {result['net_mA']:.3f} mA")
            for rect, current in sorted(data["pins"], key=lambda item: (item[0][1], item[0][0])):
                lines.append(f"    {rect[0]:9.2f} {rect[1]:9.2f} {rect[2]:9.2f} {rect[3]:9.2f}  {current:8.4f} mA")
        lines.append("")
        if result["ends"]:
            lines.append("Current at the two ends of each pin that runs along x (its end segments in the solve); "
                         "ratio: the larger end over the pin's width and the layer's limit:")
            lines.append(f"  {'net':4} {'y':>8} {'width':>6} {'west mA':>8} {'east mA':>8} {'both mA':>8} "
                         f"{'vias mA':>8} {'ratio':>7} {'at ' + format(fast_supply, '.2f') + ' V':>9}")
            for net, rows in sorted(result["ends"].items()):
                for row in sorted(rows, key=lambda row: row["rect"][1]):
                    lines.append(f"  {net:4} {(row['rect'][1] + row['rect'][3]) / 2:8.2f} {row['width']:6.2f} "
                                 f"{row['west']:8.4f} {row['east']:8.4f} {row['west'] + row['east']:8.4f} "
                                 f"{row['vias']:8.4f} {row['ratio']:7.4f} {row['ratio'] * result['scale']:9.4f}")
                worst = max(rows, key=lambda row: max(row["west"], row["east"]))
                lines.append(f"  {net}: largest end {max(worst['west'], worst['east']):.4f} mA at y "
                             f"{(worst['rect'][1] + worst['rect'][3]) / 2:.2f}, ratio {worst['ratio']:.4f}; "
                             f"ends {sum(r['west'] + r['east'] for r in rows):.3f} mA in all")
            lines.append("")
        if result["problems"]:
            lines.append(f"Problems ({len(result['problems'])}):")
            lines.extend(f"  {problem}" for problem in result["problems"][:50])
            lines.append("")
    for part, top, rows, spread in seams:
        lines.append(f"Seam: {part['config']} straps between the crossings of {top['config']}")
        lines.append("-" * len(lines[-1]))
        lines.append("Span load: the partition's current hung on the worst span between two crossings or beyond "
                     "the last, from the partition's solve; ratio: that load over the strap's width and the "
                     "layer's limit; whole strap: the strap's whole share over its width.")
        lines.append(f"{'instance':9} {'net':4} {'x':>8} {'width':>6} {'length':>8} {'share mA':>9} {'cross':>5} "
                     f"{'pitch':>6} {'overhang':>8} {'span mA':>8} {'span um':>8} {'ratio':>7} {'whole':>7}")
        for row in rows:
            lines.append(f"{row['instance']:9} {row['net']:4} {row['x']:8.2f} {row['width']:6.2f} {row['length']:8.2f} "
                         f"{row['share']:9.4f} {row['crossings']:5d} {row['pitch']:6.2f} {row['overhang']:8.2f} "
                         f"{row['span_load']:8.4f} {row['span']:8.2f} {row['ratio']:7.4f} {row['whole_ratio']:7.4f}")
        worst = max(rows, key=lambda row: row["ratio"])
        whole = max(rows, key=lambda row: row["whole_ratio"])
        lines.append(f"Worst span ratio {worst['ratio']:.4f} ({worst['instance']} {worst['net']} at x {worst['x']:.2f}, "
                     f"{worst['ratio'] * top['scale']:.4f} at {fast_supply:.2f} V); whole-strap ratio "
                     f"{whole['whole_ratio']:.4f}.")
        lines.append("")
        lines.append(f"Straps of {top['config']}: the top's own load and the partitions' load, as the top's solve "
                     f"takes it and as the partition's solve spreads it (sent to the nearest crossing; an estimate)")
        lines.append("One end: the larger of the two figures over the strap's width and its layer's limit, the "
                     "density at the feed of a strap fed from one end alone.")
        lines.append(f"{'net':4} {'y0':>8} {'y1':>8} {'solve mA':>9} {'own mA':>8} {'part mA':>8} {'spread mA':>9} "
                     f"{'estimate':>9} {'one end':>8}")
        for net in NETS:
            limit = info[top["straps"][net]["layer"]]["limit"]
            for row in sorted(spread[net], key=lambda row: (row["rect"][1], row["rect"][0])):
                rect = row["rect"]
                width = min(rect[2] - rect[0], rect[3] - rect[1])
                one_end = max(row["solve"], row["own"] + row["part_spread"]) / width / limit
                lines.append(f"{net:4} {rect[1]:8.2f} {rect[3]:8.2f} {row['solve']:9.4f} "
                             f"{row['own']:8.4f} {row['part_solve']:8.4f} {row['part_spread']:9.4f} "
                             f"{row['own'] + row['part_spread']:9.4f} {one_end:8.4f}")
            lines.append(f"{net:4} {'all':>17} {sum(r['solve'] for r in spread[net]):9.4f} "
                         f"{sum(r['own'] for r in spread[net]):8.4f} {sum(r['part_solve'] for r in spread[net]):8.4f} "
                         f"{sum(r['part_spread'] for r in spread[net]):9.4f} "
                         f"{sum(r['own'] + r['part_spread'] for r in spread[net]):9.4f}")
        lines.append("")
    text = "\n".join(lines) + "\n"
    if out:
        os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
        with open(out, "w", encoding="utf-8") as handle:
            handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True, help="technology LEF of the kit")
    parser.add_argument("--config", action="append", required=True, metavar="NAME:IR_DIR:SHAPES",
                        help="configuration, its ir folder and its supply shapes file")
    parser.add_argument("--seam", action="append", metavar="PARTITION:TOP",
                        help="bound the partition's strap current between the top's crossings")
    parser.add_argument("--ends", action="append", metavar="NAME",
                        help="configuration fed at the ends of its pins: the ends, not the vias under the pins, "
                             "must carry the level's current")
    parser.add_argument("--fast-supply", type=float, required=True, help="supply of the fast corner, V")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--json", help="figures as JSON")
    parser.add_argument("--title", default="Power-grid current density")
    args = parser.parse_args()

    try:
        layers, info = read_limits(args.lef)
        results = []
        for spec in args.config:
            parts = spec.split(":")
            if len(parts) != 3:
                raise Failure(f"--config {spec}: give NAME:IR_DIR:SHAPES")
            name, ir_dir, shapes_path = parts
            shapes = Shapes(shapes_path)
            result = judge(name, ir_dir, shapes, layers, info, args.fast_supply)
            result["feed"] = feed_vias(result, layers, info)
            result["straps"] = strap_currents(result)
            result["ends"] = strap_ends(result, info)
            result["net_mA"] = read_power(os.path.join(os.path.dirname(os.path.normpath(ir_dir)), "report.json"),
                                          result["supply"])
            results.append(result)
        by_name = {result["config"]: result for result in results}
        seams = []
        for spec in args.seam or []:
            part_name, _, top_name = spec.partition(":")
            if part_name not in by_name or top_name not in by_name:
                raise Failure(f"--seam {spec}: give two configurations of --config")
            seams.append((by_name[part_name], by_name[top_name],
                          seam_bound(by_name[part_name], by_name[top_name], info),
                          spread_straps(by_name[part_name], by_name[top_name])))
    except Failure as failure:
        say(f"FAIL: {failure}")
        return 1
    text = write_report(results, seams, layers, info, args.fast_supply, args.report, args.title)
    print(text, end="")
    if args.json:
        figures = {result["config"]: {
            "supply_v": result["supply"], "worst_ratio": result["worst"],
            "worst_ratio_fast_supply": result["worst"] * result["scale"] if result["worst"] is not None else None,
            "problems": len(result["problems"]),
            "ends": {net: [{"y": (row["rect"][1] + row["rect"][3]) / 2, "width": row["width"],
                            "west_mA": row["west"], "east_mA": row["east"], "vias_mA": row["vias"],
                            "ratio": row["ratio"]} for row in rows] for net, rows in result["ends"].items()},
            "nets": {net: {layer: {key: value for key, value in entry.items() if key != "what"}
                           for layer, entry in data["layers"].items()} for net, data in result["nets"].items()},
        } for result in results}
        with open(args.json, "w", encoding="utf-8") as handle:
            json.dump(figures, handle, indent=1)
    status = 0
    for result in results:
        for net in NETS:
            if result["config"] in (args.ends or []):
                # Fed at the strap ends, the level takes its whole current
                # through them. Current can leave one strap through its vias
                # and come back up into another, so the vias' sum is larger.
                total = sum(row["west"] + row["east"] for row in result["ends"].get(net, []))
                what = "ends of its pins"
            else:
                total = sum(current for rect, current in result["straps"][net]["pins"])
                what = "pins"
            if abs(total - result["net_mA"]) > PIN_SUM_TOLERANCE * result["net_mA"]:
                say(f"FAIL: {result['config']}: the {net} {what} take {total:.3f} mA, not the "
                    f"{result['net_mA']:.3f} mA of the level's power over its supply")
                status = 1
        if result["problems"]:
            say(f"FAIL: {result['config']}: {len(result['problems'])} segments could not be judged")
            status = 1
        elif result["worst"] is None:
            say(f"FAIL: {result['config']}: no segment judged")
            status = 1
        elif result["worst"] > 1 or result["worst"] * result["scale"] > 1:
            say(f"FAIL: {result['config']}: worst ratio {result['worst']:.4f} "
                f"({result['worst'] * result['scale']:.4f} at {args.fast_supply:.2f} V) is above 1")
            status = 1
        else:
            say(f"{result['config']}: worst ratio {result['worst']:.4f}, "
                f"{result['worst'] * result['scale']:.4f} at {args.fast_supply:.2f} V")
    for part, top, rows, spread in seams:
        worst = max(row["ratio"] for row in rows)
        if worst * top["scale"] > 1:
            say(f"FAIL: seam {part['config']} in {top['config']}: span ratio {worst:.4f} is above 1")
            status = 1
        else:
            say(f"seam {part['config']} in {top['config']}: worst span ratio {worst:.4f}")
    say("PASS" if status == 0 else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
