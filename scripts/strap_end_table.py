#!/usr/bin/env python3
"""Strap end current table"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("figures", help="grid_current.json of the check")
    parser.add_argument("--title", default="Current at each strap end, mA")
    args = parser.parse_args()
    figures = json.load(open(args.figures, encoding="utf-8"))
    try:
        base = figures["rata_bp_wide_grid"]["ends"]
        fast = figures["rata_bp_wide_grid_133"]["ends"]
    except KeyError as error:
        print(f"strap_end_table: FAIL: no strap ends of {error} in {args.figures}")
        return 1
    rows = []
    for net in ("VDD", "VSS"):
        if len(base.get(net, [])) != len(fast.get(net, [])) or not base.get(net):
            print(f"strap_end_table: FAIL: the two grades differ in their {net} straps")
            return 1
        for low, high in zip(base[net], fast[net]):
            if abs(low["y"] - high["y"]) > 1e-3:
                print(f"strap_end_table: FAIL: {net} straps at y {low['y']} and {high['y']} do not pair")
                return 1
            rows.append((low["y"], net, low["west_mA"], low["east_mA"], high["west_mA"], high["east_mA"]))
    rows.sort()
    print(f".. csv-table:: {args.title}")
    print('   :header: "Strap centre y (um)", "Net", "West, 125 MHz", "East, 125 MHz", "West, 133 MHz", "East, 133 MHz"')
    print("   :widths: 18 8 14 14 14 14")
    print()
    for y, net, west, east, west_fast, east_fast in rows:
        print(f'   "{y:,.2f}", ``{net}``, {west:.2f}, {east:.2f}, {west_fast:.2f}, {east_fast:.2f}')
    return 0


if __name__ == "__main__":
    sys.exit(main())
