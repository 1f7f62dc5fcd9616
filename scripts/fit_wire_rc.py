#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance of a routed layout"""

import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
CUT_NAME = re.compile(r"(?i)^(topvia\d|via\d)")
SET_LAYER_RC = re.compile(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?", re.M)


def routed_nets(path):
    """Wire length on each layer and cuts of each layer for every routed net of a DEF."""
    nets = {}
    dbu = 1000
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
                continue
            elif line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                name = words[1].replace("\\", "")
                nets[name] = {}
                continue
            at = 0
            while at < len(words):
                if words[at] not in ("ROUTED", "NEW", "FIXED", "COVER"):
                    at += 1
                    continue
                layer = words[at + 1]
                at += 2
                points = []
                while at < len(words) and words[at] not in ("NEW", ";", "+"):
                    word = words[at]
                    if word == "(":
                        close = words.index(")", at)
                        x, y = words[at + 1], words[at + 2]
                        x = points[-1][0] if x == "*" else int(x)
                        y = points[-1][1] if y == "*" else int(y)
                        points.append((x, y))
                        at = close + 1
                    elif word == "RECT":
                        at += 6
                    else:
                        match = CUT_NAME.match(word)
                        if match:
                            cut = match.group(1)
                            cut = cut[0].upper() + cut[1:3].lower() + cut[3:] if cut.lower().startswith("via") else "TopVia" + cut[-1]
                            nets[name][cut] = nets[name].get(cut, 0) + 1
                        at += 1
                for start, end in zip(points, points[1:]):
                    length = (abs(start[0] - end[0]) + abs(start[1] - end[1])) / dbu
                    nets[name][layer] = nets[name].get(layer, 0.0) + length
    return nets


def spef_nets(path):
    """Total capacitance (fF) and summed resistance (ohm) of every net of a SPEF."""
    names = {}
    nets = {}
    scale = 1.0
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                nets[net] = [float(words[2]) * scale, 0.0]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net, section = None, None
            elif line.startswith("*") and net is None and len(line.split()) == 2 and line[1:2].isdigit():
                key, value = line.split()
                names[key] = value
            elif line.startswith("*"):
                section = None if not line.startswith("*RES") else section
            elif net and section == "res" and line[:1].isdigit():
                nets[net][1] += float(line.split()[-1])
    return nets


def settings(path):
    values = {}
    with open(path) as handle:
        for kind, name, resistance, capacitance in SET_LAYER_RC.findall(handle.read()):
            values[name] = (float(resistance) * 1000.0, float(capacitance) * 1000.0 if capacitance else None)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=2, action="append", metavar=("DEF", "SPEF"), required=True,
                        help="routed DEF and its typical-corner extraction, once for each level")
    parser.add_argument("--settings", action="append", default=[], help="Tcl file of set_layer_rc lines to compare")
    args = parser.parse_args()

    lengths, cuts, capacitance, resistance = [], [], [], []
    for def_path, spef_path in args.layout:
        print(f"fit_wire_rc: reading {def_path} and {spef_path}")
        routed = routed_nets(def_path)
        extracted = spef_nets(spef_path)
        used = 0
        for name, shapes in routed.items():
            if name not in extracted or extracted[name][0] <= 0:
                continue
            if any(layer not in LAYERS and not layer.lower().startswith(("via", "topvia")) for layer in shapes):
                continue
            lengths.append([shapes.get(layer, 0.0) for layer in LAYERS])
            cuts.append([shapes.get(cut, 0) for cut in CUTS])
            capacitance.append(extracted[name][0])
            resistance.append(extracted[name][1])
            used += 1
        print(f"fit_wire_rc: {used} nets on Metal2 to Metal5 of {len(routed)} routed")

        # Show the wiring that the fit leaves out
        totals = {}
        for shapes in routed.values():
            for layer, value in shapes.items():
                if not layer.lower().startswith(("via", "topvia")):
                    totals[layer] = totals.get(layer, 0.0) + value
        wire = sum(totals.values())
        metal1_nets = sum(1 for shapes in routed.values() if shapes.get("Metal1", 0.0) > 0)
        for layer in sorted(totals):
            print(f"fit_wire_rc: {layer:9} {totals[layer]:12.0f} um, {100 * totals[layer] / wire:5.2f}% of the signal wire")
        print(f"fit_wire_rc: {metal1_nets} nets have Metal1 wire, "
              f"{totals.get('Metal1', 0.0) / max(metal1_nets, 1):.2f} um each on average")
    if not lengths:
        print("fit_wire_rc: FAIL: no net to fit")
        return 1
    lengths = numpy.array(lengths)
    cuts = numpy.array(cuts, dtype=float)
    capacitance = numpy.array(capacitance)
    resistance = numpy.array(resistance)

    # Fit resistance on lengths and cuts, capacitance on lengths alone
    ohms, *_ = numpy.linalg.lstsq(numpy.hstack([lengths, cuts]), resistance, rcond=None)
    farads, *_ = numpy.linalg.lstsq(lengths, capacitance, rcond=None)
    fitted = {layer: (ohms[index], farads[index]) for index, layer in enumerate(LAYERS)}
    fitted.update({cut: (ohms[len(LAYERS) + index], None) for index, cut in enumerate(CUTS)})
    print(f"fit_wire_rc: {len(capacitance)} nets, total {capacitance.sum() / 1000:.1f} pF and {resistance.sum() / 1000:.0f} kohm")

    compared = [(path, settings(path)) for path in args.settings]
    header = f"{'layer':10} {'fit ohm/um':>11} {'fit fF/um':>10}"
    for path, _ in compared:
        header += f" | {path.split('/')[-1][:22]:>22}"
    print(header)
    for name, (ohm, farad) in fitted.items():
        unit = "/cut" if name in CUTS else ""
        line = f"{name:10} {ohm:11.3f} {'' if farad is None else f'{farad:10.3f}':>10}"
        for _, values in compared:
            if name in values:
                set_ohm, set_farad = values[name]
                line += f" | {set_ohm:9.3f}{unit:4} {'' if set_farad is None else f'{set_farad:8.3f}':>8}"
            else:
                line += f" | {'':>22}"
        print(line)
    for path, values in compared:
        total_r = sum(lengths[:, i].sum() * values[layer][0] for i, layer in enumerate(LAYERS) if layer in values)
        total_r += sum(cuts[:, i].sum() * values[cut][0] for i, cut in enumerate(CUTS) if cut in values)
        total_c = sum(lengths[:, i].sum() * values[layer][1] for i, layer in enumerate(LAYERS)
                      if layer in values and values[layer][1] is not None)
        print(f"fit_wire_rc: {path}: these nets at its values, {total_c / 1000:.1f} pF and {total_r / 1000:.0f} kohm")
    return 0


if __name__ == "__main__":
    sys.exit(main())
