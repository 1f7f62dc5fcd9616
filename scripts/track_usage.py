#!/usr/bin/env python3
"""Routing track usage in a window"""

import argparse
import re
import sys

# Preferred directions and pitches of the signal layers, in um
LAYERS = {
    "Metal2": ("vertical", 0.48),
    "Metal3": ("horizontal", 0.42),
    "Metal4": ("vertical", 0.48),
    "Metal5": ("horizontal", 0.42),
}

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def segments(def_path, section):
    """Yield (net, layer, x1, y1, x2, y2) in DEF units for each wire of a NETS or SPECIALNETS section."""
    inside = False
    net = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith(section + " "):
                inside = True
                continue
            if inside and line.startswith("END " + section):
                return
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
            found = re.search(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(\d+\s+)?(?:\+ SHAPE \S+\s+)?(\(.*)", text)
            if not found:
                continue
            layer, width, rest = found.group(1), found.group(2), found.group(3).split("RECT")[0]
            points = []
            for x, y in POINT.findall(rest):
                px = points[-1][0] if x == "*" else int(x)
                py = points[-1][1] if y == "*" else int(y)
                points.append((px, py))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                yield net, layer, x1, y1, x2, y2, int(width) if width else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="routed DEF")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                        help="window in um")
    args = parser.parse_args()

    with open(args.def_path) as handle:
        units = next((int(line.split()[3]) for line in handle if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        sys.exit("track_usage: FAIL: no UNITS line in the DEF")
    x1, y1, x2, y2 = (value * units for value in args.window)
    middle_x = (x1 + x2) / 2
    middle_y = (y1 + y2) / 2
    print(f"track_usage: window ({args.window[0]}, {args.window[1]}) to ({args.window[2]}, {args.window[3]}) um")

    # Count the wires that cross the window's middle line on each layer
    for section in ("NETS", "SPECIALNETS"):
        crossing = {layer: set() for layer in LAYERS}
        count = 0
        for net, layer, ax, ay, bx, by, width in segments(args.def_path, section):
            count += 1
            if layer not in LAYERS:
                continue
            direction, _ = LAYERS[layer]
            if direction == "horizontal" and ay == by and y1 <= ay <= y2 and min(ax, bx) <= middle_x <= max(ax, bx):
                crossing[layer].add((net, ay))
            if direction == "vertical" and ax == bx and x1 <= ax <= x2 and min(ay, by) <= middle_y <= max(ay, by):
                crossing[layer].add((net, ax))
        if count == 0 and section == "NETS":
            sys.exit("track_usage: FAIL: no routed wires in the DEF")
        for layer, (direction, pitch) in LAYERS.items():
            span = (y2 - y1) if direction == "horizontal" else (x2 - x1)
            tracks = int(span / units / pitch)
            print(f"track_usage: {section:11s} {layer} {direction:10s} {len(crossing[layer]):4d} wires cross the middle, "
                  f"{tracks} tracks")


if __name__ == "__main__":
    main()
