#!/usr/bin/env python3
"""Sign-off slack of the held-read skip paths"""

import argparse
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}
GROUPS = {
    "request_skip D": "request_skip$_DFF_P_/D",
    "A_MEN": "u_macro/A_MEN",
}
WRAPPERS = [f"u_store.g_pair[{pair}].u_{side}" for pair in range(2) for side in ("even", "odd")]


def say(text):
    print(f"eco_paths: {text}", flush=True)


def read_slacks(path, check):
    """Endpoint slack of one check from a timing table of sign-off."""
    if not path.exists():
        raise SystemExit(f"eco_paths: FAIL: {path} is missing")
    side = "max" if check == "setup" else "min"
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side or fields[2] != check:
            continue
        if len(fields) < 6:
            raise SystemExit(f"eco_paths: FAIL: {path}:{number} cannot be read: {line}")
        slack, endpoint = float(fields[4]), fields[5]
        start = fields[6] if len(fields) > 6 else ""
        if endpoint not in found or slack < found[endpoint][0]:
            found[endpoint] = (slack, start)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder of a partition configuration")
    parser.add_argument("--label", default="", help="name of the run in the table")
    args = parser.parse_args()

    run = Path(args.run)
    say(f"reading {run}/timing")
    print(f"{'check':6} {'mode':6} {'path':15} {'worst ns':>9}  endpoint (from)")
    for check, corner in CORNERS.items():
        for mode in MODES:
            slacks = read_slacks(run / "timing" / mode / corner / "sta.tsv", check)
            for group, pin in GROUPS.items():
                rows = []
                # Mode shift holds test_mode at 1, so A_MEN is a constant there and has no check.
                if mode == "shift" and group == "A_MEN":
                    if any(f"{wrapper}.{pin}" in slacks for wrapper in WRAPPERS):
                        raise SystemExit(f"eco_paths: FAIL: A_MEN is timed in mode shift, where test_mode holds it")
                    print(f"{check:6} {mode:6} {group:15} {'-':>9}  held by test_mode, not timed")
                    continue
                for wrapper in WRAPPERS:
                    endpoint = f"{wrapper}.{pin}"
                    if endpoint not in slacks:
                        raise SystemExit(f"eco_paths: FAIL: no {check} slack for {endpoint} in mode {mode}")
                    rows.append((slacks[endpoint][0], endpoint, slacks[endpoint][1]))
                worst = min(rows)
                print(f"{check:6} {mode:6} {group:15} {worst[0]:9.4f}  {worst[1]} ({worst[2]})")
    say("done")


if __name__ == "__main__":
    sys.exit(main())
