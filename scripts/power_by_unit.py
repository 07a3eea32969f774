#!/usr/bin/env python3
# ============================================================================
# power_by_unit.py
# Power of a sign-off run by unit and cell kind
# ============================================================================

import argparse
import collections
import csv
import sys

KINDS = ["flip-flops", "clock gates", "clock buffers", "logic", "macros"]


def kind_of(instance, cell):
    if cell.startswith("fake"):
        return "macros"
    if cell.startswith(("SDF", "DFF")):
        return "flip-flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("BUF", "INV")) and ("clkbuf" in instance or "clknet" in instance):
        return "clock buffers"
    return "logic"


def unit_of(instance):
    name = instance.replace("\\", "")
    if name.startswith(("clkbuf", "clkload", "FILLER", "TAP", "DECAP")) or "." not in name:
        return "top"
    unit = name.split(".")[0]
    if unit.startswith("g_lane["):
        unit = "lanes." + name.split(".")[1]
    return unit


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit and cell kind")
    parser.add_argument("instances", help="instances.tsv of the sign-off power check")
    args = parser.parse_args()

    power = collections.defaultdict(float)
    count = collections.Counter()
    rows = 0
    with open(args.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                watts = float(row["total_w"])
            except (KeyError, ValueError):
                sys.exit(f"unreadable row: {row}")
            key = (unit_of(row["instance"]), kind_of(row["instance"], row["cell"]))
            power[key] += watts
            count[key] += 1
            rows += 1
    if rows == 0:
        sys.exit("no instances read")

    units = sorted({unit for unit, _ in power})
    print(f"{'unit':<18}" + "".join(f"{kind:>22}" for kind in KINDS) + f"{'total mW':>12}")
    totals = collections.defaultdict(float)
    for unit in units:
        cells = []
        for kind in KINDS:
            watts = power.get((unit, kind), 0.0)
            totals[kind] += watts
            cells.append(f"{count.get((unit, kind), 0):>8} {watts * 1e3:>8.2f} mW  ")
        print(f"{unit:<18}" + "".join(f"{cell:>22}" for cell in cells)
              + f"{sum(power.get((unit, kind), 0.0) for kind in KINDS) * 1e3:>12.2f}")
    print(f"{'total':<18}" + "".join(f"{totals[kind] * 1e3:>19.2f} mW" for kind in KINDS)
          + f"{sum(totals.values()) * 1e3:>12.2f}")


if __name__ == "__main__":
    main()
