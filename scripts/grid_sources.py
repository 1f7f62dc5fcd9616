#!/usr/bin/env python3
"""Supply feed points"""

import argparse
import sys
from collections import defaultdict

NETS = ("VDD", "VSS")
TOL = 0.0006
# A TopVia2 array needs its cut and the enclosure on both sides: 0.9 + 2 x 0.5 um.
MIN_OVERLAP = 1.9


class Failure(Exception):
    pass


def say(text):
    print(f"grid_sources: {text}", flush=True)


def read_shapes(path):
    shapes = {"wire": [], "pin": [], "ipin": [], "via": [], "inst": {}, "die": None}
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, raw in enumerate(handle, 1):
            words = raw.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                kind = words[0]
                if kind in ("wire", "pin") and len(words) == 8:
                    shapes[kind].append((words[1], words[2], *map(float, words[3:7]), words[7]))
                elif kind == "ipin" and len(words) == 9:
                    shapes[kind].append((words[1], words[2], *map(float, words[3:7]), words[7], words[8]))
                elif kind == "via" and len(words) == 9:
                    shapes[kind].append((words[1], float(words[2]), float(words[3]), words[4],
                                         words[5], words[6], words[7], int(words[8])))
                elif kind == "inst" and len(words) == 6:
                    shapes[kind][words[1]] = (words[2], words[3], float(words[4]), float(words[5]))
                elif kind == "die" and len(words) == 5:
                    shapes[kind] = tuple(map(float, words[1:5]))
                else:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: line not understood: {raw.strip()}")
    if shapes["die"] is None:
        raise Failure(f"{path} gives no die area")
    return shapes


def same(a, b):
    return abs(a - b) <= TOL


def top_straps(shapes, outline):
    """Each net's TopMetal2 straps as (y_centre, x0, x1, y0, y1), checked against its block pins"""
    die = shapes["die"]
    straps = {}
    for net in NETS:
        wires = sorted((w for w in shapes["wire"] if w[0] == net and w[1] == "TopMetal2"), key=lambda w: w[3])
        pins = sorted((p for p in shapes["pin"] if p[0] == net and p[1] == "TopMetal2"), key=lambda p: p[3])
        if not wires:
            raise Failure(f"{net} has no TopMetal2 strap")
        if len(wires) != len(pins):
            raise Failure(f"{net} has {len(wires)} TopMetal2 straps and {len(pins)} block pins on TopMetal2")
        for wire, pin in zip(wires, pins):
            if not all(same(a, b) for a, b in zip(wire[2:6], pin[2:6])):
                raise Failure(f"{net} strap {wire[2:6]} and its pin {pin[2:6]} differ")
            x0, y0, x1, y1 = wire[2:6]
            if x1 - x0 <= y1 - y0:
                raise Failure(f"{net} TopMetal2 shape {wire[2:6]} does not run along x")
            if outline and not (same(x0, die[0]) and same(x1, die[2])):
                raise Failure(f"{net} strap at y {(y0 + y1) / 2:.3f} runs from x {x0:.3f} to {x1:.3f}, "
                              f"not from outline to outline ({die[0]:.3f} to {die[2]:.3f})")
        ys = [(w[3] + w[5]) / 2 for w in wires]
        if len(set(round(y, 3) for y in ys)) != len(ys):
            raise Failure(f"{net} has two TopMetal2 straps at one height")
        straps[net] = [((w[3] + w[5]) / 2, w[2], w[4], w[3], w[5]) for w in wires]
    return straps


def top_sources(straps, ends):
    sources = {}
    for net in NETS:
        points = []
        for y, x0, x1, _, _ in straps[net]:
            points.append((x0, y))
            if ends == "both":
                points.append((x1, y))
        sources[net] = points
    return sources


def partition_sources(shapes, straps):
    """Centres of the TopVia2 arrays on the partitions' TopMetal1 pins, in the partition's coordinates"""
    insts = {name: entry for name, entry in shapes["inst"].items() if entry[0] == "bp_partition"}
    if not insts:
        raise Failure("the top holds no bp_partition instance")
    for name, (master, orient, _, _) in insts.items():
        if orient != "R0":
            raise Failure(f"{name} is placed {orient}; only R0 is handled")
    vias = defaultdict(list)
    for net, x, y, name, bottom, cut, top, cuts in shapes["via"]:
        if cut == "TopVia2":
            vias[net].append((x, y, name))
    used = set()
    per_inst = {}
    counts = {}
    for inst, (_, _, ox, oy) in sorted(insts.items()):
        points = {}
        for net in NETS:
            found = []
            pins = [p for p in shapes["ipin"] if p[0] == net and p[1] == "TopMetal1" and p[7] == inst]
            if not pins:
                raise Failure(f"{inst} has no TopMetal1 pin of {net}")
            for _, _, px0, py0, px1, py1, _, _ in pins:
                for y, sx0, sx1, sy0, sy1 in straps[net]:
                    overlap = min(py1, sy1) - max(py0, sy0)
                    if overlap < MIN_OVERLAP - TOL or sx1 < px0 or sx0 > px1:
                        continue
                    on = [v for v in vias[net] if px0 - TOL <= v[0] <= px1 + TOL
                          and max(py0, sy0) - TOL <= v[1] <= min(py1, sy1) + TOL]
                    if len(on) != 1:
                        raise Failure(f"{inst} {net} pin ({px0:.3f} {py0:.3f} {px1:.3f} {py1:.3f}) and the strap "
                                      f"at y {y:.3f} cross with {len(on)} TopVia2 arrays, not one")
                    x, vy, _ = on[0]
                    used.add((net, round(x, 4), round(vy, 4)))
                    found.append((round(x - ox, 4), round(vy - oy, 4)))
            points[net] = sorted(found)
            counts[(inst, net)] = len(found)
        per_inst[inst] = points
    names = sorted(per_inst)
    first = per_inst[names[0]]
    for name in names[1:]:
        for net in NETS:
            if per_inst[name][net] != first[net]:
                extra = sorted(set(per_inst[name][net]) ^ set(first[net]))[:3]
                raise Failure(f"{name} and {names[0]} differ in their {net} crossings, e.g. at {extra}")
    # Every TopVia2 array that lands inside a partition must be one of the crossings
    for net in NETS:
        for x, y, name in vias[net]:
            inside = [inst for inst, (_, _, ox, oy) in insts.items()
                      if any(p[7] == inst and p[0] == net and p[1] == "TopMetal1"
                             and p[2] - TOL <= x <= p[4] + TOL and p[3] - TOL <= y <= p[5] + TOL
                             for p in shapes["ipin"])]
            if inside and (net, round(x, 4), round(y, 4)) not in used:
                raise Failure(f"TopVia2 array {name} of {net} at ({x:.3f} {y:.3f}) lies on a pin of {inside[0]} "
                              f"off every crossing")
    return first, names, counts


def check_on_partition(points, part_shapes):
    """Each feed point must lie on a TopMetal1 wire of its net in the partition's own layout"""
    for net in NETS:
        wires = [w for w in part_shapes["wire"] + part_shapes["pin"] if w[0] == net and w[1] == "TopMetal1"]
        if not wires:
            raise Failure(f"the partition's layout has no TopMetal1 wire of {net}")
        for x, y in points[net]:
            if not any(w[2] - TOL <= x <= w[4] + TOL and w[3] - TOL <= y <= w[5] + TOL for w in wires):
                raise Failure(f"feed point ({x:.4f} {y:.4f}) of {net} lies on no TopMetal1 wire of the partition")


def write_toml(path, layer, sources, header):
    lines = [f"# {line}" if line else "#" for line in header]
    lines += ["", "[power]"]
    for net in NETS:
        points = ", ".join(f'["{layer}", {x:.4f}, {y:.4f}]' for x, y in sources[net])
        lines.append(f"sources.{net} = [{points}]")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {path}: " + ", ".join(f"{len(sources[net])} {net}" for net in NETS))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-shapes", required=True, help="supply shapes of the top's layout")
    parser.add_argument("--part-shapes", help="supply shapes of the partition's layout, to place each feed point on")
    parser.add_argument("--top-out", help="TOML file of the top's feed points")
    parser.add_argument("--part-out", help="TOML file of the partition's feed points")
    parser.add_argument("--ends", choices=("both", "west"), default="both")
    parser.add_argument("--outline", action="store_true", help="every strap must run from outline to outline")
    parser.add_argument("--source", default="", help="name of the layout, for the files' header")
    args = parser.parse_args()
    try:
        shapes = read_shapes(args.top_shapes)
        straps = top_straps(shapes, args.outline)
        for net in NETS:
            widths = sorted({round(s[4] - s[3], 4) for s in straps[net]})
            say(f"{net}: {len(straps[net])} TopMetal2 straps, width {widths} um, "
                f"x {min(s[1] for s in straps[net]):.3f} to {max(s[2] for s in straps[net]):.3f}")
        generated = [f"Generated by scripts/grid_sources.py from {args.source or args.top_shapes}; do not edit."]
        if args.top_out:
            sources = top_sources(straps, args.ends)
            write_toml(args.top_out, "TopMetal2", sources, generated + [
                f"The top is fed on TopMetal2 at the {'west and east ends' if args.ends == 'both' else 'west end'} "
                "of every strap of each net."])
        if args.part_out:
            points, names, counts = partition_sources(shapes, straps)
            for net in NETS:
                say(f"{net}: {len(points[net])} crossings on each of {', '.join(names)}, equal in the partition's "
                    f"coordinates")
            if args.part_shapes:
                check_on_partition(points, read_shapes(args.part_shapes))
                say("every feed point lies on a TopMetal1 wire of its net in the partition's layout")
            write_toml(args.part_out, "TopMetal1", points, generated + [
                "The partition is fed on TopMetal1 at the centre of every TopVia2 array that the top drops on its",
                f"supply pins, in the partition's coordinates; the same for {', '.join(names)}."])
    except Failure as failure:
        say(f"FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
