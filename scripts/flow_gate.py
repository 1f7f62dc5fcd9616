#!/usr/bin/env python3
"""Routed-flow gate"""

import argparse
import re
import sys
from pathlib import Path

SLACK_LINE = re.compile(r"^(\w+)_(slow|fast)\s+(setup|hold)\s+worst slack\s+(-?[0-9.]+) ns", re.M)
MARKER_LINE = re.compile(r"^\s*violation type:", re.M)


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="Fail on router markers or negative slack that the pending list does not name.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()

    listed = pending_keys(Path(arguments.pending))
    failures = 0

    for level in arguments.levels:
        reports = Path(arguments.build) / level / "reports"
        figures = reports / "8_final_figures.txt"
        markers = reports / "8_final_drc.rpt"

        # Read the final figures
        if not figures.exists():
            print(f"flow_gate: FAIL {level}: {figures} is missing")
            failures += 1
            continue
        rows = SLACK_LINE.findall(figures.read_text())
        if not rows:
            print(f"flow_gate: FAIL {level}: no slack line in {figures}")
            failures += 1
            continue

        # Judge each mode, corner and check
        for mode, corner, check, slack in rows:
            key = f"flow-{level}-{check}-{mode}-{corner}"
            value = float(slack)
            if value >= 0:
                print(f"flow_gate: ok   {key} {value:+.3f} ns")
            elif key in listed:
                print(f"flow_gate: open {key} {value:+.3f} ns, listed in {arguments.pending}")
            else:
                print(f"flow_gate: FAIL {key} {value:+.3f} ns")
                failures += 1

        # Count router markers
        if not markers.exists():
            print(f"flow_gate: FAIL {level}: {markers} is missing")
            failures += 1
            continue
        count = len(MARKER_LINE.findall(markers.read_text()))
        key = f"flow-{level}-drc"
        if count == 0:
            print(f"flow_gate: ok   {key} 0 router markers")
        elif key in listed:
            print(f"flow_gate: open {key} {count} router markers, listed in {arguments.pending}")
        else:
            print(f"flow_gate: FAIL {key} {count} router markers")
            failures += 1

    print(f"flow_gate: {'PASS' if failures == 0 else 'FAIL'}, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
