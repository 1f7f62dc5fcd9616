#!/usr/bin/env python3
"""Physical targets of both levels"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from hold_buffers import Failure, is_standard_cell, measure, read_def, read_lef_macros  # noqa: E402

SWAPPED = {"E", "W", "FE", "FW"}
CLOCK_LINE = re.compile(r"^clock (\S+) (\S+): (\d+) registers, insertion (-?[0-9.]+) ns mean "
                        r"\((-?[0-9.]+) to (-?[0-9.]+)\), skew (-?[0-9.]+) ns, most from mean (-?[0-9.]+) ns", re.M)


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, holds, text):
        if holds:
            self.passed += 1
        else:
            self.failed += 1
        print(f"check_targets: {'PASS' if holds else 'FAIL'} {name}: {text}", flush=True)

    def attempt(self, name, step):
        try:
            step()
        except Failure as failure:
            self.result(name, False, str(failure))
        except (OSError, ValueError, KeyError) as error:
            self.result(name, False, f"cannot be measured ({error})")


def outline(checker, layout, ratio, tolerance, max_area):
    die = layout["die"]
    if die is None:
        raise Failure("the top's DEF has no DIEAREA")
    width, height = die[2] - die[0], die[3] - die[1]
    area = width * height / 1e6
    measured = width / height
    checker.result("outline/ratio", abs(measured - ratio) <= tolerance * ratio,
                   f"{width:.1f} x {height:.1f} um is {measured:.3f}:1 (target {ratio:g}:1 within {100 * tolerance:g}%)")
    checker.result("outline/area", area <= max_area, f"{area:.3f} mm2 (at most {max_area:g} mm2, SRAMs included)")


def channels(checker, layout, macros, part_master, pattern, max_gap):
    parts = [component for component in layout["components"]
             if component["master"] == part_master and re.fullmatch(pattern, component["name"])]
    if len(parts) != 4:
        raise Failure(f"expected 4 instances of {part_master} named {pattern}, found {len(parts)}")
    if part_master not in macros:
        raise Failure(f"no LEF size for {part_master}")
    boxes = []
    for part in parts:
        if part["location"] is None:
            raise Failure(f"{part['name']} is not placed")
        x, y, orientation = part["location"]
        width, height = macros[part_master]["width"], macros[part_master]["height"]
        if orientation in SWAPPED:
            width, height = height, width
        boxes.append((x, y, x + width, y + height, part["name"]))
    boxes.sort()

    # Measure each channel and look for cells in it
    for west, east in zip(boxes, boxes[1:]):
        gap = east[0] - west[2]
        low, high = max(west[1], east[1]), min(west[3], east[3])
        inside = 0
        for component in layout["components"]:
            macro = macros.get(component["master"])
            if macro is None or component["location"] is None or not is_standard_cell(macro):
                continue
            x, y, _ = component["location"]
            if west[2] <= x < east[0] and low <= y < high:
                inside += 1
        checker.result(f"channel/{west[4]}-{east[4]}", 0 <= gap <= max_gap and inside == 0,
                       f"{gap:.2f} um (at most {max_gap:g} um), {inside} cells in it")


def ir_drop(checker, level, report_path, limit):
    path = Path(report_path)
    if not path.exists():
        raise Failure(f"no sign-off report {report_path}")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    value = report.get("figures", {}).get("ir_drop_pct")
    if check is None:
        raise Failure(f"{report_path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    if value is None:
        reasons = "; ".join(item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass")
        raise Failure(f"{report_path} gives no ir_drop_pct (ir {check.get('status')}: {reasons or 'no reason given'})")
    nets = ", ".join(f"{item['name']} {item.get('text', '').split(' (')[0]}" for item in check.get("items", [])
                     if item.get("name", "").startswith("drop/"))
    checker.result(f"ir/{level}", float(value) <= limit, f"{float(value):.3f}% (at most {limit:g}%)"
                   + (f", {nets}" if nets else ""))


def hold(checker, level, layout, macros, limit):
    result = measure(layout, macros, ["hold*"])
    count = sum(result["hold_masters"].values())
    checker.result(f"hold/{level}", result["share"] <= limit,
                   f"{count} buffers, {result['hold_area']:.0f} of {result['cell_area']:.0f} um2 is "
                   f"{result['share']:.3f}% (at most {limit:g}%)")


def clock_tree(checker, level, figures_path, max_skew, max_insertion):
    path = Path(figures_path)
    if not path.exists():
        raise Failure(f"no clock figures {figures_path}")
    rows = CLOCK_LINE.findall(path.read_text())
    if not rows:
        raise Failure(f"{figures_path} has no clock arrival line")
    for clock, scene, registers, insertion, low, high, skew, _ in rows:
        checker.result(f"skew/{level}/{clock}/{scene}", float(skew) <= max_skew,
                       f"{float(skew):.3f} ns over {registers} registers (at most {max_skew:g} ns)")
        checker.result(f"insertion/{level}/{clock}/{scene}", float(insertion) <= max_insertion,
                       f"{float(insertion):.3f} ns mean, {float(low):.3f} to {float(high):.3f} ns "
                       f"(mean at most {max_insertion:g} ns)")


def main():
    parser = argparse.ArgumentParser(description="Hold both levels to the physical targets that sign-off does not judge.")
    parser.add_argument("--top-def", required=True, help="final DEF of rata_bp")
    parser.add_argument("--part-def", required=True, help="final DEF of bp_partition")
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="cell, SRAM and partition LEF")
    parser.add_argument("--top-report", required=True, help="sign-off report.json of rata_bp")
    parser.add_argument("--part-report", required=True, help="sign-off report.json of bp_partition")
    parser.add_argument("--top-clocks", required=True, help="clock figures of rata_bp's final stage")
    parser.add_argument("--part-clocks", required=True, help="clock figures of bp_partition's final stage")
    parser.add_argument("--part-master", default="bp_partition")
    parser.add_argument("--part-pattern", default=r"u_part\d")
    parser.add_argument("--ratio", type=float, default=2.0, help="width over height of the outline")
    parser.add_argument("--ratio-tolerance", type=float, default=0.05, help="share the ratio may miss by")
    parser.add_argument("--max-area", type=float, default=7.0, help="outline area in mm2")
    parser.add_argument("--max-channel", type=float, default=40.0, help="channel between partitions in um")
    parser.add_argument("--part-ir", type=float, default=2.0, help="static drop in a partition, percent")
    parser.add_argument("--top-ir", type=float, default=1.0, help="static drop at the top, percent")
    parser.add_argument("--max-hold", type=float, default=2.0, help="hold buffers, percent of cell area")
    parser.add_argument("--max-skew", type=float, default=0.5, help="clock skew over the registers in ns")
    # Hold the mean insertion under a third of the period, not a quarter, because the
    # top's tree must end level with the partitions' registers, 1.33 ns inside them.
    parser.add_argument("--max-insertion", type=float, default=2.67, help="mean clock insertion delay in ns")
    arguments = parser.parse_args()

    checker = Checker()
    macros = {}
    layouts = {}

    # Read the views
    def read_views():
        macros.update(read_lef_macros(arguments.lef))
        for level, path in (("rata_bp", arguments.top_def), ("bp_partition", arguments.part_def)):
            print(f"check_targets: reading {path}", flush=True)
            layouts[level] = read_def(path)

    checker.attempt("views", read_views)
    top = layouts.get("rata_bp")
    part = layouts.get("bp_partition")

    # Measure the outline and the channels
    checker.attempt("outline", lambda: outline(checker, top or read_def(arguments.top_def), arguments.ratio,
                                               arguments.ratio_tolerance, arguments.max_area))
    checker.attempt("channel", lambda: channels(checker, top or read_def(arguments.top_def), macros,
                                                arguments.part_master, arguments.part_pattern, arguments.max_channel))

    # Read the static IR drop of each level
    checker.attempt("ir/bp_partition", lambda: ir_drop(checker, "bp_partition", arguments.part_report, arguments.part_ir))
    checker.attempt("ir/rata_bp", lambda: ir_drop(checker, "rata_bp", arguments.top_report, arguments.top_ir))

    # Measure the hold buffers of each level
    checker.attempt("hold/bp_partition", lambda: hold(checker, "bp_partition", part or read_def(arguments.part_def),
                                                      macros, arguments.max_hold))
    checker.attempt("hold/rata_bp", lambda: hold(checker, "rata_bp", top or read_def(arguments.top_def),
                                                 macros, arguments.max_hold))

    # Read the clock trees of each level
    checker.attempt("clocks/bp_partition", lambda: clock_tree(checker, "bp_partition", arguments.part_clocks,
                                                              arguments.max_skew, arguments.max_insertion))
    checker.attempt("clocks/rata_bp", lambda: clock_tree(checker, "rata_bp", arguments.top_clocks,
                                                         arguments.max_skew, arguments.max_insertion))

    print(f"check_targets: {checker.passed} passed, {checker.failed} failed", flush=True)
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
