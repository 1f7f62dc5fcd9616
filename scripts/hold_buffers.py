#!/usr/bin/env python3
"""Hold buffer area"""

import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

BUFFER_MASTERS = ["sg13g2_buf_*", "sg13g2_dlygate*"]
CLOCK_TREE_NAMES = ["clkbuf*", "clkload*"]


def say(text):
    print(f"hold_buffers: {text}", flush=True)


class Failure(Exception):
    pass


def read_lef_macros(paths):
    """Width, height and class of every macro in the LEF files."""
    macros = {}
    for path in paths:
        if not Path(path).exists():
            raise Failure(f"no LEF {path}")
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"width": 0.0, "height": 0.0, "class": ""}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE" and len(words) >= 4:
                macros[name]["width"] = float(words[1])
                macros[name]["height"] = float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    """Units, die box in um and the components of a DEF file."""
    if not Path(path).exists():
        raise Failure(f"no DEF {path}")
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Failure(f"{path}: no UNITS statement")
    scale = float(units.group(1))
    die = None
    area = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if area:
        points = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        die = (min(xs), min(ys), max(xs), max(ys))
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    components = []
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
            location = None
            if place:
                location = (float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4))
            components.append({"name": words[1].replace("\\", ""), "master": words[2], "location": location})
    return {"die": die, "components": components}


def read_verilog_instances(path):
    """Instance names and masters of a flat gate netlist."""
    if not Path(path).exists():
        raise Failure(f"no netlist {path}")
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    identifier = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    components = []
    for statement in text.split(";"):
        match = re.match(rf"\s*({identifier})\s+({identifier})\s*\(", statement)
        if match and match.group(1) not in keywords:
            components.append({"name": match.group(2).lstrip("\\"), "master": match.group(1), "location": None})
    return {"die": None, "components": components}


def read_layout(path):
    return read_def(path) if str(path).endswith(".def") else read_verilog_instances(path)


def is_standard_cell(macro):
    return macro["class"].startswith("CORE") and "SPACER" not in macro["class"]


def measure(layout, macros, patterns, before=None):
    """Hold buffers and standard-cell area of a layout."""
    missing = sorted({component["master"] for component in layout["components"]} - set(macros))
    if missing:
        raise Failure(f"no LEF size for {', '.join(missing[:5])}")
    earlier = None if before is None else {component["name"] for component in before["components"]}
    cell_area = 0.0
    hold_area = 0.0
    hold_masters = collections.Counter()
    for component in layout["components"]:
        macro = macros[component["master"]]
        if not is_standard_cell(macro):
            continue
        area = macro["width"] * macro["height"]
        cell_area += area
        leaf = component["name"].rsplit("/", 1)[-1]
        buffer = any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in BUFFER_MASTERS)
        if earlier is not None:
            added = component["name"] not in earlier
            hold = buffer and added and not any(fnmatch.fnmatchcase(leaf, pattern) for pattern in CLOCK_TREE_NAMES)
        else:
            hold = any(fnmatch.fnmatchcase(leaf, pattern) for pattern in patterns)
        if hold:
            hold_area += area
            hold_masters[component["master"]] += 1
    if cell_area <= 0:
        raise Failure("the layout holds no standard cell")
    return {"cell_area": cell_area, "hold_area": hold_area, "hold_masters": hold_masters,
            "share": 100.0 * hold_area / cell_area}


def main():
    parser = argparse.ArgumentParser(description="Measure the hold buffers of a layout as a share of its cell area.")
    parser.add_argument("layout", help="final DEF or gate netlist of a level")
    parser.add_argument("--lef", action="append", default=[], required=True, help="cell and macro LEF")
    parser.add_argument("--pattern", action="append", default=[],
                        help="name pattern of hold buffers (default hold*)")
    parser.add_argument("--before", help="layout before hold repair; new buffers then count as hold buffers")
    parser.add_argument("--max-share", type=float, default=2.0, help="limit in percent of the cell area")
    arguments = parser.parse_args()

    # Read the views and measure the layout
    try:
        macros = read_lef_macros(arguments.lef)
        say(f"reading {arguments.layout}")
        layout = read_layout(arguments.layout)
        before = None
        if arguments.before:
            say(f"reading {arguments.before} as the layout before hold repair")
            before = read_layout(arguments.before)
        result = measure(layout, macros, arguments.pattern or ["hold*"], before)
    except Failure as failure:
        say(f"FAIL: {failure}")
        return 1

    # Report the share
    count = sum(result["hold_masters"].values())
    say(f"{len(layout['components'])} instances, standard-cell area {result['cell_area']:.1f} um2 without fill and decap")
    by_master = ", ".join(f"{master} {number}" for master, number in sorted(result["hold_masters"].items()))
    say(f"{count} hold buffers, {result['hold_area']:.1f} um2" + (f" ({by_master})" if by_master else ""))
    verdict = "PASS" if result["share"] <= arguments.max_share else "FAIL"
    say(f"{verdict}: hold buffers take {result['share']:.3f}% of the cell area, limit {arguments.max_share:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
