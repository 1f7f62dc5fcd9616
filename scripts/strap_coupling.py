#!/usr/bin/env python3
"""Strap coupling bound"""

import argparse
import math
import re
import sys
from collections import defaultdict

EPS0 = 8.854e-3   # fF/um


def layer_values(lef, name):
    text = open(lef, encoding="utf-8").read()
    match = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"strap_coupling: FAIL: no layer {name} in {lef}")
    body = match.group(1)
    values = {}
    for key, pattern in (("height", r"^\s*HEIGHT\s+([0-9.]+)"), ("thickness", r"^\s*THICKNESS\s+([0-9.]+)"),
                         ("area", r"CPERSQDIST\s+([0-9.eE+-]+)"),
                         ("width", r"^\s*WIDTH\s+([0-9.]+)\s*;")):
        found = re.search(pattern, body, re.M)
        if not found:
            raise SystemExit(f"strap_coupling: FAIL: {name} has no {key} in {lef}")
        values[key] = float(found.group(1))
    return values


def strap_bands(sources, width):
    ys = set()
    for line in open(sources, encoding="utf-8"):
        for y in re.findall(r'\["TopMetal1", [0-9.]+, ([0-9.]+)\]', line):
            ys.add(float(y))
    if not ys:
        raise SystemExit(f"strap_coupling: FAIL: no feed point in {sources}")
    return sorted((y - width / 2, y + width / 2) for y in ys)


def metal5_runs(def_path):
    """Horizontal Metal5 segments of every signal net: net -> [(y, x0, x1, width)] in um"""
    text = open(def_path, encoding="utf-8").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    runs = defaultdict(list)
    for block in nets.split("\n    - ")[1:]:
        name = block.split()[0]
        for match in re.finditer(r"(?:ROUTED|NEW) Metal5 (?:(\d+) )?(?:\+ [A-Z]+ \S+ )*\( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)",
                                 block):
            width, x0, y0, x1, y1 = match.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if y0 != y1:
                continue
            runs[name].append((y0 / units, min(x0, x1) / units, max(x0, x1) / units,
                               int(width) / units if width else None))
    return runs


def net_caps(spef):
    names = {}
    caps = {}
    section = None
    for line in open(spef, encoding="utf-8"):
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            if line.startswith("*") and " " in line.strip() and line.split()[0][1:].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
                continue
            if line.strip():
                section = None
        if line.startswith("*D_NET"):
            _, key, total = line.split()
            caps[names.get(key, key).replace("\\", "")] = float(total) * 1e3   # pF -> fF
    return caps


def write_spef(spef, added, out):
    """Copy of the extraction with added[net] fF grounded at each net's driver"""
    names = {}
    lines = open(spef, encoding="utf-8").read().split("\n")
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
            names[words[0]] = words[1].replace("\\", "")
    result = []
    net = driver = None
    index = 0
    section = None
    done = 0
    for line in lines:
        words = line.split()
        if line.startswith("*D_NET"):
            net = names.get(words[1], words[1]).replace("\\", "")
            driver, index, section = None, 0, None
            if net in added:
                line = f"*D_NET {words[1]} {float(words[2]) + added[net] * 1e-3:g}"
        elif line.startswith("*CONN"):
            section = "conn"
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES") or line.startswith("*END"):
            if section == "cap" and net in added:
                if driver is None:
                    raise SystemExit(f"strap_coupling: FAIL: net {net} has no driver in {spef}")
                result.append(f"{index + 1} {driver} {added[net] * 1e-3:g}")
                done += 1
            section = None
        elif section == "conn" and len(words) >= 3 and words[0] in ("*I", "*P") and words[2] == ("O" if words[0] == "*I" else "I"):
            driver = driver or words[1]
        elif section == "cap" and words and words[0].isdigit():
            index = max(index, int(words[0]))
        result.append(line)
    if done != len(added):
        raise SystemExit(f"strap_coupling: FAIL: {len(added) - done} nets not found in {spef}")
    with open(out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(result))
    print(f"strap_coupling: wrote {out} with {done} nets loaded")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the partition's routed DEF")
    parser.add_argument("--spef", required=True, help="the partition's extraction")
    parser.add_argument("--sources", required=True, help="the partition's feed points (TOML)")
    parser.add_argument("--strap-width", type=float, required=True, help="the top's TopMetal2 strap width, um")
    parser.add_argument("--write-spef", help="copy of the extraction with each net's bound added")
    args = parser.parse_args()

    metal5 = layer_values(args.lef, "Metal5")
    top = layer_values(args.lef, "TopMetal2")
    eps = top["area"] * 1e3 * top["height"]           # fF/um2 * um = fF/um
    distance = top["height"] - (metal5["height"] + metal5["thickness"])
    axis = distance + metal5["thickness"] / 2

    def per_um(width):
        radius = math.hypot(width, metal5["thickness"]) / 2
        return 2 * math.pi * eps / math.acosh(axis / radius)

    bands = strap_bands(args.sources, args.strap_width)
    print(f"strap_coupling: eps {eps:.4g} fF/um ({eps / EPS0:.2f} eps0), Metal5 to TopMetal2 {distance:.2f} um, "
          f"{len(bands)} strap bands {args.strap_width:g} um wide")
    runs = metal5_runs(args.def_path)
    caps = net_caps(args.spef)
    rows = []
    for net, segments in runs.items():
        under = 0.0
        bound = 0.0
        for y, x0, x1, width in segments:
            width = width or metal5["width"]
            if any(low - width / 2 < y < high + width / 2 for low, high in bands):
                length = x1 - x0
                under += length
                bound += length * per_um(width)
        if under == 0:
            continue
        total = caps.get(net.replace("\\", ""))
        if total is None:
            raise SystemExit(f"strap_coupling: FAIL: net {net} is not in {args.spef}")
        rows.append((bound / total, net, under, bound, total))
    rows.sort(reverse=True)
    all_nets = len(runs)
    print(f"strap_coupling: {len(rows)} of {all_nets} nets with Metal5 run under a strap, "
          f"{sum(row[2] for row in rows):.0f} um in all")
    print(f"strap_coupling: bound {per_um(metal5['width']):.4f} fF/um "
          f"for a {metal5['width']:.2f} um wire under a strap")
    print(f"{'ratio':>7} {'under um':>9} {'bound fF':>9} {'net fF':>8}  net")
    for ratio, net, under, bound, total in rows[:10]:
        print(f"{ratio:7.3f} {under:9.1f} {bound:9.3f} {total:8.2f}  {net}")
    largest = max(rows, key=lambda row: row[3]) if rows else None
    if largest:
        print(f"strap_coupling: largest bound {largest[3]:.3f} fF on {largest[1]} ({largest[2]:.1f} um under "
              f"a strap, {largest[4]:.2f} fF extracted)")
    if args.write_spef:
        write_spef(args.spef, {net.replace("\\", ""): bound for _, net, _, bound, _ in rows}, args.write_spef)
    return 0


if __name__ == "__main__":
    sys.exit(main())
