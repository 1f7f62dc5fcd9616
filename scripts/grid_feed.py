#!/usr/bin/env python3
"""Supply drop by feed"""

import argparse
import json
import os
import re
import sys

ITEM = re.compile(r"^(?P<pct>[0-9.]+) % \(at most (?P<share>[0-9.]+)\), (?P<mv>[0-9.]+) mV at (?P<place>.+)$")
LEVEL_TOTAL = 3.0


class Failure(Exception):
    pass


def drops(name, folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(path, encoding="utf-8"))
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{name}: no ir check in {path}: {error}")
    figures = {}
    for item in items:
        net = item.get("name", "").partition("/")[2]
        match = ITEM.match(item.get("text", ""))
        if not net or not match:
            raise Failure(f"{name}: ir item not understood: {item}")
        figures[net] = {"pct": float(match["pct"]), "share": float(match["share"]), "mv": float(match["mv"]),
                        "place": match["place"], "status": item.get("status")}
    for net in ("VDD", "VSS"):
        if net not in figures:
            raise Failure(f"{name}: no drop of {net} in {path}")
    try:
        power = float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{name}: no power figure in {path}")
    return figures, power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER")
    parser.add_argument("--strap-width", type=float, required=True, help="the top's TopMetal2 strap width before, um")
    parser.add_argument("--new-width", type=float, required=True, help="the strap width of release 1.5, um")
    parser.add_argument("--title", default="Static drop by feed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        runs = {}
        for spec in args.run:
            name, _, folder = spec.partition("=")
            if not folder:
                raise Failure(f"--run {spec}: give NAME=FOLDER")
            runs[name] = drops(name, folder)
        needed = [f"{level}_read_skip{grade}{feed}" for level in ("bp_partition", "rata_bp") for grade in ("", "_133")
                  for feed in ("", "_fed")] + [f"rata_bp_read_skip{grade}_fed_west" for grade in ("", "_133")]
        missing = [name for name in needed if name not in runs]
        if missing:
            raise Failure(f"runs missing: {', '.join(missing)}")
        # A top's power must hold its four partitions' own power
        for name, (_, power) in runs.items():
            if name.startswith("rata_bp"):
                grade = "_133" if "_133" in name else ""
                part = runs.get(f"bp_partition_read_skip{grade}")
                if part and power < 4 * part[1]:
                    raise Failure(f"{name}: {power:.2f} mW leaves out the partitions' {4 * part[1]:.2f} mW")
    except Failure as failure:
        print(f"grid_feed: FAIL: {failure}")
        return 1

    lines = [args.title, "=" * len(args.title), "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - configuration", "     - power (mW)", "     - net", "     - drop (%)", "     - drop (mV)",
             "     - share (%)", "     - worst place"]
    for name, (figures, power) in runs.items():
        for net in ("VDD", "VSS"):
            entry = figures[net]
            lines += [f"   * - {name}", f"     - {power:.2f}", f"     - {net}", f"     - {entry['pct']:.3f}",
                      f"     - {entry['mv']:.2f}", f"     - {entry['share']:g}", f"     - {entry['place']}"]
    lines.append("")

    # The plan's rule for widening, on the figures fed as the parents feed
    rule = []
    for grade in ("", "_133"):
        top = runs[f"rata_bp_read_skip{grade}_fed"][0]
        part = runs[f"bp_partition_read_skip{grade}_fed"][0]
        for net in ("VDD", "VSS"):
            if top[net]["pct"] > top[net]["share"]:
                rule.append(f"top {net}{grade or ' at 125 MHz'} {top[net]['pct']:.3f}% over {top[net]['share']:g}%")
            total = top[net]["pct"] + part[net]["pct"]
            if total > LEVEL_TOTAL:
                rule.append(f"both levels {net}{grade} {total:.3f}% over {LEVEL_TOTAL:g}%")
    ideal = runs["rata_bp_read_skip_133"][0]["VDD"]["pct"]
    fed = runs["rata_bp_read_skip_133_fed"][0]["VDD"]
    along = fed["pct"] - ideal
    needed_width = args.strap_width * along / (fed["share"] - ideal) if fed["share"] > ideal else float("inf")
    lines.append(f"Top, VDD, 133 MHz: {fed['pct']:.3f}% fed at the strap ends against {ideal:.3f}% with every strap "
                 f"held at the supply, so {along:.3f}% lies along the {args.strap_width:g} um straps. Taken to scale "
                 f"with one over the width, the top meets its {fed['share']:g}% share from a width of "
                 f"{needed_width:.2f} um.")
    lines.append("")
    if rule:
        lines.append("The rule for widening is met: " + "; ".join(rule) + ".")
    else:
        lines.append("The rule for widening is not met: the top is within its share on both rails at both grades, "
                     "and the two levels together within 3%.")
    lines.append("")
    verdict = 0
    if rule and args.new_width <= args.strap_width:
        lines.append(f"FAIL: the straps of release 1.5 are {args.new_width:g} um wide, not wider.")
        verdict = 1
    elif not rule and args.new_width != args.strap_width:
        lines.append(f"Note: the straps of release 1.5 are {args.new_width:g} um wide, wider than the rule asks.")
    for grade in ("", "_133"):
        name = f"rata_bp_wide_grid{grade}"
        if name in runs:
            for net in ("VDD", "VSS"):
                entry = runs[name][0][net]
                if entry["pct"] > entry["share"]:
                    lines.append(f"FAIL: {name} {net} {entry['pct']:.3f}% over its {entry['share']:g}% share.")
                    verdict = 1
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(text, end="")
    print(f"grid_feed: {'PASS' if verdict == 0 else 'FAIL'}")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
