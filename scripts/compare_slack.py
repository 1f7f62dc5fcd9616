#!/usr/bin/env python3
"""Sign-off slack of two runs side by side"""

import argparse
import json
import sys

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def slack_check(path):
    report = json.load(open(path))
    check = report.get("checks", {}).get("slack")
    if not check or "figures" not in check:
        raise SystemExit(f"compare_slack: FAIL: {path} has no slack figures")
    return check


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="report.json of the first run")
    parser.add_argument("--after", required=True, help="report.json of the second run")
    parser.add_argument("--threshold", type=float, default=0.010, help="changes above this many ns are listed with their paths")
    args = parser.parse_args()

    before = slack_check(args.before)
    after = slack_check(args.after)
    print(f"compare_slack: {args.before} against {args.after}")

    # Tabulate the worst slack of each mode and corner
    print(f"{'side':6} {'mode':6} {'corner':16} {'before':>9} {'after':>9} {'change':>8}")
    for side in ["setup", "hold"]:
        for mode in MODES:
            for corner in CORNERS:
                key = f"{side}_slack_{mode}_{corner}_ns"
                if key not in before["figures"] or key not in after["figures"]:
                    print(f"compare_slack: FAIL: {key} is missing")
                    return 1
                old = before["figures"][key]["value"]
                new = after["figures"][key]["value"]
                print(f"{side:6} {mode:6} {corner:16} {old:9.4f} {new:9.4f} {new - old:+8.4f}")

    # List the items that moved, with both runs' worst paths
    old_items = {item["name"]: item["text"] for item in before["items"]}
    moved = 0
    for item in after["items"]:
        text = old_items.get(item["name"])
        if text is None:
            continue
        try:
            old = float(text.split()[0])
            new = float(item["text"].split()[0])
        except ValueError:
            continue
        if abs(new - old) > args.threshold:
            moved += 1
            print(f"compare_slack: {item['name']} moved {new - old:+.4f} ns")
            print(f"    before: {text}")
            print(f"    after:  {item['text']}")
    print(f"compare_slack: {moved} items moved by more than {args.threshold} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
