#!/usr/bin/env python3
"""Bad inputs of the current density check"""

import argparse
import csv
import json
import os
import re
import sys

HEAD_ROWS = 40
# The worst Metal1 row of VDD lies on a 0.44 um rail, whose limit is
# 1 mA/um: 0.66 mA is 1.5 times what it may carry.
RAISED_AMPERES = 0.66e-3


def rows_of(path):
    with open(path, encoding="utf-8", newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        rows = list(reader)
    return header, rows


def pick(rows):
    chosen = rows[:HEAD_ROWS]
    worst = {}
    for row in rows:
        key = (row[0], row[3])
        if key not in worst or abs(float(row[6])) > abs(float(worst[key][6])):
            worst[key] = row
    for row in worst.values():
        if row not in chosen:
            chosen.append(row)
    return chosen


def write(folder, header, rows_by_net, supply_line, power_mw):
    os.makedirs(os.path.join(folder, "ir"), exist_ok=True)
    for net, rows in rows_by_net.items():
        with open(os.path.join(folder, "ir", f"{net}.current.csv"), "w", encoding="utf-8", newline="") as handle:
            handle.write(",".join(header) + "\n")
            for row in rows:
                handle.write(",".join(row) + "\n")
    with open(os.path.join(folder, "ir", "VDD.log"), "w", encoding="utf-8") as handle:
        handle.write(supply_line + "\n")
    with open(os.path.join(folder, "report.json"), "w", encoding="utf-8") as handle:
        json.dump({"figures": {"power_mw": power_mw}}, handle)
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True, help="sign-off folder of bp_partition_read_skip")
    parser.add_argument("--out", required=True, help="folder that receives the two cases")
    args = parser.parse_args()

    log = open(os.path.join(args.signoff, "ir", "VDD.log"), encoding="utf-8").read()
    match = re.search(r"^Supply voltage\s*:.*$", log, re.M)
    if not match:
        sys.exit("grid_current_cases: no supply line in the solve's log")
    power_mw = json.load(open(os.path.join(args.signoff, "report.json"), encoding="utf-8"))["figures"]["power_mw"]

    picked = {}
    header = None
    for net in ("VDD", "VSS"):
        header, rows = rows_of(os.path.join(args.signoff, "ir", f"{net}.current.csv"))
        picked[net] = pick(rows)

    over = {net: [list(row) for row in rows] for net, rows in picked.items()}
    rails = [row for row in over["VDD"] if row[0] == "Metal1" and row[3] == "Metal1"]
    worst = max(rails, key=lambda row: abs(float(row[6])))
    worst[6] = f"{RAISED_AMPERES:.3e}"
    write(os.path.join(args.out, "grid_current_over"), header, over, match.group(0), power_mw)

    broken = {net: [list(row) for row in rows] for net, rows in picked.items()}
    broken["VSS"][HEAD_ROWS // 2] = broken["VSS"][HEAD_ROWS // 2][:5]
    write(os.path.join(args.out, "grid_current_broken"), header, broken, match.group(0), power_mw)
    print(f"grid_current_cases: wrote {args.out}/grid_current_over and {args.out}/grid_current_broken")


if __name__ == "__main__":
    main()
