#!/usr/bin/env python3
# ============================================================================
# check_elastic.py
# Elastic buffer occupancy extremes against limits
# ============================================================================

import argparse
import re
import sys

LANES = 4
DEPTH = 8

LANE_LINE = re.compile(r"^NOTE\s+[\d.]+ ns: lane (\d+) at (-?\d+) ppm: "
                       r"elastic occupancy (\d+) to (\d+)")
FIGURE_LINE = re.compile(r"^FIGURE (elastic_occupancy_min|elastic_occupancy_max) (\d+)\s*$")


def main():
    parser = argparse.ArgumentParser(
        description="Judge the elastic buffer occupancy of a bench run against limits.")
    parser.add_argument("log", help="log of the bench's workload run")
    parser.add_argument("--status", type=int, default=0, help="exit status of the run")
    parser.add_argument("--min", type=int, default=1, help="lowest occupancy allowed, words")
    parser.add_argument("--max", type=int, default=DEPTH - 1, help="highest occupancy allowed, words")
    args = parser.parse_args()

    try:
        with open(args.log) as log:
            lines = log.read().splitlines()
    except OSError as error:
        print(f"FAIL elastic_occupancy cannot read {args.log}: {error}")
        return 1

    lanes = {}
    figures = {}
    bench = None
    for line in lines:
        match = LANE_LINE.match(line)
        if match:
            lane, ppm, low, high = (int(field) for field in match.groups())
            lanes[lane] = (ppm, low, high)
        match = FIGURE_LINE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        if line.startswith("BENCH "):
            bench = line.strip()

    problems = []
    if args.status != 0:
        problems.append(f"the run exited with {args.status}")
    if bench != "BENCH PASS":
        problems.append(f"the bench ended with '{bench}'" if bench else "the bench printed no verdict")
    missing = [lane for lane in range(LANES) if lane not in lanes]
    if missing:
        problems.append(f"no occupancy for lane {', '.join(map(str, missing))}")
    for name in ("elastic_occupancy_min", "elastic_occupancy_max"):
        if name not in figures:
            problems.append(f"no FIGURE {name}")
    offsets = {ppm for ppm, _, _ in lanes.values()}
    if lanes and not {100, -100} <= offsets:
        problems.append(f"the lanes ran at {sorted(offsets)} ppm, not at +100 and -100")

    # Each lane against the limits
    for lane in sorted(lanes):
        ppm, low, high = lanes[lane]
        verdict = "PASS" if args.min <= low and high <= args.max else "FAIL"
        print(f"lane {lane} {ppm:+5d} ppm  occupancy {low} to {high} of {DEPTH} words  {verdict}")
        if verdict == "FAIL":
            problems.append(f"lane {lane} at {ppm:+d} ppm went outside {args.min} to {args.max} words")
    for name in ("elastic_occupancy_min", "elastic_occupancy_max"):
        if name in figures:
            print(f"FIGURE {name} {figures[name]}")

    # The bench's own extremes over all lanes must agree with the lanes
    if lanes and len(figures) == 2:
        low = min(entry[1] for entry in lanes.values())
        high = max(entry[2] for entry in lanes.values())
        if (low, high) != (figures["elastic_occupancy_min"], figures["elastic_occupancy_max"]):
            problems.append(f"the figures disagree with the lanes ({low} to {high})")

    summary = (f"occupancy {figures.get('elastic_occupancy_min', '-')} to "
               f"{figures.get('elastic_occupancy_max', '-')} of {DEPTH} words, "
               f"limits {args.min} to {args.max}")
    if problems:
        print(f"FAIL elastic_occupancy {summary}")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print(f"PASS elastic_occupancy {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
