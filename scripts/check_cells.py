#!/usr/bin/env python3
# ============================================================================
# check_cells.py
# SLVT share of a layout stage's cells
# ============================================================================

import argparse
import re
import sys

SUMMARY = re.compile(r"^cells (\d+), cell area ([\d.]+) um2, SLVT (\d+) \(([\d.]+) %\)$")


def main():
    parser = argparse.ArgumentParser(description="Judge the SLVT share of a stage's timing report.")
    parser.add_argument("report", help="timing report of a layout stage")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="percent of cells")
    args = parser.parse_args()

    try:
        with open(args.report) as report:
            found = [SUMMARY.match(line.strip()) for line in report]
    except OSError as error:
        print(f"FAIL cannot read {args.report}: {error}")
        return 1
    found = [match for match in found if match]
    if len(found) != 1:
        print(f"FAIL slvt_share: {len(found)} cell summary lines in {args.report}, expected one")
        return 1

    cells, area, slvt, _ = found[0].groups()
    share = 100.0 * int(slvt) / int(cells)
    verdict = "PASS" if share <= args.max_slvt else "FAIL"
    print(f"{verdict} slvt_share {share:.2f} % ({slvt} of {cells} cells, {area} um2), limit {args.max_slvt} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
