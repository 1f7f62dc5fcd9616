#!/usr/bin/env python3
"""Flow against sign-off timing"""

import argparse
import json
import re
import sys
from pathlib import Path

# Gaps above this need a reason from the paths
EXPLAIN_NS = 0.030

SLACK_LINE = re.compile(r"^(func|shift)_(slow|fast)\s+(setup|hold)\s+worst slack\s+(-?[0-9.]+) ns", re.M)
CLOCK_LINE = re.compile(r"^clock (\S+) func_(slow|fast): \d+ registers, insertion (-?[0-9.]+) ns mean", re.M)
SIGNOFF_CORNER = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
ROWS = [(kind, mode, check, corner)
        for kind, mode, check in (("slack", "func", "setup"), ("slack", "func", "hold"),
                                  ("slack", "shift", "setup"), ("slack", "shift", "hold"))
        for corner in ("slow", "fast")]


def read_figures(path):
    """Slack and mean insertion delay from a figures file of scripts/clock_report.tcl."""
    text = Path(path).read_text()
    values = {}
    for mode, corner, check, value in SLACK_LINE.findall(text):
        values[("slack", mode, check, corner)] = float(value)
    for clock, corner, value in CLOCK_LINE.findall(text):
        values[("insertion", clock, "", corner)] = float(value)
    return values


def read_signoff(path):
    figures = json.loads(Path(path).read_text()).get("figures", {})
    values = {}
    for kind, mode, check, corner in ROWS:
        key = f"{check}_slack_{mode}_{SIGNOFF_CORNER[corner]}_ns"
        if key in figures:
            values[(kind, mode, check, corner)] = figures[key]
    for key, value in figures.items():
        match = re.fullmatch(r"clock_arrival_(\w+?)_func_(slow|fast)_\w+_ns", key)
        if match and SIGNOFF_CORNER[match.group(2)] in key:
            values[("insertion", match.group(1), "", match.group(2))] = value
    return values


def label(row):
    kind, name, check, corner = row
    if kind == "slack":
        return f"{name} {check}, {corner}"
    return f"``{name}`` insertion, {corner}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow", required=True, help="figures on the flow's extraction")
    parser.add_argument("--flow-signoff-wires", required=True, help="figures of the flow's timer on sign-off's extraction")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json")
    parser.add_argument("--run", required=True, help="run or commit for the title")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"flow_vs_signoff: {args.level}: reading {args.flow}, {args.flow_signoff_wires} and {args.signoff}")
    sources = []
    for path, reader in ((args.flow, read_figures), (args.flow_signoff_wires, read_figures), (args.signoff, read_signoff)):
        if not Path(path).is_file():
            print(f"flow_vs_signoff: FAIL {args.level}: no {path}")
            return 1
        sources.append(reader(path))
    flow, flow_wires, signoff = sources

    clocks = sorted({row[1] for row in signoff if row[0] == "insertion"})
    rows = ROWS + [("insertion", clock, "", corner) for clock in clocks for corner in ("slow", "fast")]
    missing = [label(row) for row in rows if not all(row in source for source in sources)]
    if missing:
        print(f"flow_vs_signoff: FAIL {args.level}: no figure for {', '.join(missing)}")
        return 1

    lines = [f"{args.level}, {args.run}", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Figure (ns)", "     - Flow", "     - Flow's timer, sign-off's wires", "     - Sign-off",
             "     - Gap", "     - Of it, extraction"]
    over = []
    for row in rows:
        gap = flow[row] - signoff[row]
        extraction = flow[row] - flow_wires[row]
        mark = " *" if abs(gap) > EXPLAIN_NS else ""
        if mark:
            over.append(label(row))
        lines += [f"   * - {label(row)}", f"     - {flow[row]:+.3f}", f"     - {flow_wires[row]:+.3f}",
                  f"     - {signoff[row]:+.3f}", f"     - {gap:+.3f}{mark}", f"     - {extraction:+.3f}"]
    lines += ["", f"Gaps marked * exceed {EXPLAIN_NS:.3f} ns."]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"flow_vs_signoff: {args.level}: {len(rows)} figures, {len(over)} gaps over {EXPLAIN_NS:.3f} ns"
          + (f" ({'; '.join(over)})" if over else "") + f", table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
