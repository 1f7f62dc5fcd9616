#!/usr/bin/env python3
"""Partition port budget check"""

import argparse
import re
import sys
from pathlib import Path

# Each group of the derivation and the port list that the constraints give it
GROUPS = {
    "index": ("input", "idx_*"),
    "loads": ("input", "ld_*"),
    "chain_in": ("input", "psum_in_* tag_in_*"),
    "chain_out": ("output", "psum_out_* tag_out_*"),
    "reset": ("input", "rst_n scan_en test_mode scan_in"),
}
ROW = re.compile(r"^(\w+)\s+(input|output)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\S+\s*$")
DELAY = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$\w+\s+-max\s+(-?[0-9.]+)\s+\[get_ports\s+\{?([^\]}]+)\}?\]\s*$")


def say(text):
    print(f"check_budgets: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="budget report of scripts/port_budgets.tcl")
    parser.add_argument("--sdc", required=True, help="the partition's functional constraints")
    arguments = parser.parse_args()

    # Read the derived budgets
    derived = {}
    table = False
    for line in Path(arguments.report).read_text().splitlines():
        if line.startswith("Budget of each group"):
            table = True
            continue
        match = ROW.match(line) if table else None
        if match:
            name, side, outside, allowed, budget = match.groups()
            derived[name] = (side, float(outside), float(allowed), float(budget))
    missing = [name for name in GROUPS if name not in derived]
    if missing:
        say(f"FAIL: the report gives no budget for {', '.join(missing)}")
        return 1

    # Read the constraints' budgets
    given = {}
    for number, line in enumerate(Path(arguments.sdc).read_text().splitlines(), 1):
        match = DELAY.match(line.strip())
        if match:
            side, value, ports = match.groups()
            given[(side, " ".join(ports.split()))] = (float(value), number)

    # Compare each group
    failures = 0
    for name, (side, ports) in GROUPS.items():
        derived_side, outside, allowed, budget = derived[name]
        if (side, ports) not in given:
            say(f"FAIL {name}: {arguments.sdc} sets no -max {side} delay on {{{ports}}}")
            failures += 1
            continue
        value, number = given[(side, ports)]
        holds = derived_side == side and abs(value - budget) < 1e-6 and outside <= value <= allowed
        say(f"{'PASS' if holds else 'FAIL'} {name}: {value:g} ns at line {number}, derived {budget:g} ns "
            f"within [{outside:.3f}, {allowed:.3f}]")
        failures += not holds
    if failures:
        say(f"FAIL: {failures} of {len(GROUPS)} budgets differ from their derivation")
        return 1
    say(f"PASS: {len(GROUPS)} budgets of {arguments.sdc} follow {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
