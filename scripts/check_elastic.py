#!/usr/bin/env python3
# ============================================================================
# check_elastic.py
# Elastic buffer occupancy per lane and side
# ============================================================================

import argparse
import re
import sys

LANES = 4
DEPTH = 8
SIDES = ("write", "read", "read_word")

NOTE_LINE = re.compile(r"^NOTE\s+[\d.]+ ns: lane (\d+) at (-?\d+) ppm: "
                       r"elastic occupancy (\d+) to (\d+)")
FIGURE_LINE = re.compile(r"^FIGURE (elastic_occupancy_min|elastic_occupancy_max) (\d+)\s*$")
EXTREMES_LINE = re.compile(r"^ELASTIC (run|window) lane (\d+) (write|read|read_word) edges (\d+)"
                           r"(?: min (\d+) max (\d+))?\s*$")
REGISTER_LINE = re.compile(r"^ELASTIC register lane (\d+) read (\d+) min (\d+) max (\d+) "
                           r"window_ns ([\d.]+)\s*$")
FLAGS_LINE = re.compile(r"^ELASTIC flags lane (\d+) drops (\d+) overflow_pulses (\d+)\s*$")
PROBE_LINE = re.compile(r"^ELASTIC probe lane (\d+) lost (\d+) above_depth (\d+) underflow (\d+) "
                        r"clears (\d+) words (\d+)\s*$")
END_LINE = re.compile(r"^ELASTIC end depth (\d+)\s*$")


def parse(lines, problems):
    run = {}
    window = {}
    registers = {}
    flags = {}
    probe = {}
    notes = {}
    figures = {}
    bench = None
    ended = False
    for number, line in enumerate(lines, 1):
        match = NOTE_LINE.match(line)
        if match:
            lane, ppm, low, high = (int(field) for field in match.groups())
            notes[lane] = (ppm, low, high)
        match = FIGURE_LINE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        if line.startswith("BENCH "):
            bench = line.strip()
        if not line.startswith("ELASTIC "):
            continue

        # Every probe line must be one of the forms below
        if match := EXTREMES_LINE.match(line):
            scope, lane, side, edges = match.group(1), int(match.group(2)), match.group(3), int(match.group(4))
            if edges > 0 and match.group(5) is None:
                problems.append(f"line {number} gives {edges} edges and no extremes: {line}")
                continue
            figure = (edges, int(match.group(5)), int(match.group(6))) if edges > 0 else (0, None, None)
            (run if scope == "run" else window)[(lane, side)] = figure
        elif match := REGISTER_LINE.match(line):
            lane, read, low, high = (int(field) for field in match.groups()[:4])
            registers[lane] = (read, low, high, float(match.group(5)))
        elif match := FLAGS_LINE.match(line):
            lane, drops, pulses = (int(field) for field in match.groups())
            flags[lane] = (drops, pulses)
        elif match := PROBE_LINE.match(line):
            lane, lost, above, underflow, clears, words = (int(field) for field in match.groups())
            probe[lane] = (lost, above, underflow, clears, words)
        elif match := END_LINE.match(line):
            ended = int(match.group(1)) == DEPTH
            if not ended:
                problems.append(f"the probe ran with a depth of {match.group(1)} words, not {DEPTH}")
        else:
            problems.append(f"line {number} is not understood: {line}")
    return run, window, registers, flags, probe, notes, figures, bench, ended


def main():
    parser = argparse.ArgumentParser(
        description="Judge the elastic buffer occupancy of the workload run with its probe.")
    parser.add_argument("log", help="log of the probe's workload run")
    parser.add_argument("--status", type=int, default=0, help="exit status of the run")
    parser.add_argument("--min", type=int, default=1, help="fewest words a read may find")
    parser.add_argument("--max", type=int, default=5, help="most words either side may count")
    parser.add_argument("--window-us", type=float, default=322.0,
                        help="shortest sustained window that sees every clock phase, us")
    args = parser.parse_args()

    try:
        with open(args.log) as log:
            lines = log.read().splitlines()
    except OSError as error:
        print(f"FAIL elastic_occupancy cannot read {args.log}: {error}")
        return 1

    problems = []
    run, window, registers, flags, probe, notes, figures, bench, ended = parse(lines, problems)

    # Run verdict and completeness
    if args.status != 0:
        problems.append(f"the run exited with {args.status}")
    if bench != "BENCH PASS":
        problems.append(f"the bench ended with '{bench}'" if bench else "the bench printed no verdict")
    if not ended:
        problems.append("the probe printed no end line")
    for name in ("elastic_occupancy_min", "elastic_occupancy_max"):
        if name not in figures:
            problems.append(f"no FIGURE {name}")
    offsets = {ppm for ppm, _, _ in notes.values()}
    if not {100, -100} <= offsets:
        problems.append(f"the lanes ran at {sorted(offsets)} ppm, not at +100 and -100")

    # Each lane and side against the bound
    print(f"{'lane':>4} {'ppm':>5}  {'side':<10} {'edges':>10} {'min':>4} {'max':>4}  "
          f"{'window min':>10} {'window max':>10}  verdict")
    for lane in range(LANES):
        ppm = notes[lane][0] if lane in notes else None
        for side in SIDES:
            whole = run.get((lane, side))
            part = window.get((lane, side))
            if whole is None or part is None:
                problems.append(f"lane {lane} has no {side} side figures")
                continue
            if whole[0] == 0 or part[0] == 0:
                problems.append(f"lane {lane} {side} side was never sampled")
                continue
            failed = whole[2] > args.max or part[2] > args.max
            if side == "read_word" and min(whole[1], part[1]) < args.min:
                failed = True
            verdict = "FAIL" if failed else "PASS"
            ppm_text = f"{ppm:+5d}" if ppm is not None else "    ?"
            print(f"{lane:>4} {ppm_text}  {side:<10} {whole[0]:>10} {whole[1]:>4} {whole[2]:>4}  "
                  f"{part[1]:>10} {part[2]:>10}  {verdict}")
            if failed:
                limit = (f"{args.min} to {args.max}" if side == "read_word" else f"at most {args.max}")
                problems.append(f"lane {lane} {side} side went outside {limit} words "
                                f"({min(whole[1], part[1])} to {max(whole[2], part[2])})")

    # Overflow and underflow, as flagged and as seen
    for lane in range(LANES):
        if lane not in flags or lane not in probe:
            problems.append(f"lane {lane} has no overflow and underflow counts")
            continue
        drops, pulses = flags[lane]
        lost, above, underflow, clears, words = probe[lane]
        print(f"lane {lane} words {words}  dropped {drops}  overflow pulses {pulses}  "
              f"lost {lost}  above {DEPTH} {above}  underflow {underflow}  clears {clears}")
        for name, count in (("dropped", drops), ("overflow pulses", pulses), ("lost", lost),
                            (f"counts above {DEPTH}", above), ("underflow", underflow)):
            if count != 0:
                problems.append(f"lane {lane} {name} {count}")

    # LANE_OCCUPANCY against the probe's read side at reads
    for lane in range(LANES):
        if lane not in notes or lane not in registers:
            problems.append(f"lane {lane} has no LANE_OCCUPANCY reading to compare")
            continue
        _, low, high = notes[lane]
        read, expected_low, expected_high, window_ns = registers[lane]
        agree = (low, high) == (expected_low, expected_high)
        print(f"lane {lane} LANE_OCCUPANCY {low} to {high}, probe {expected_low} to {expected_high} "
              f"over {window_ns / 1000.0:.1f} us  {'PASS' if agree else 'FAIL'}")
        if not agree:
            problems.append(f"lane {lane} LANE_OCCUPANCY reads {low} to {high}, the probe "
                            f"expects {expected_low} to {expected_high}")
        if window_ns / 1000.0 < args.window_us:
            problems.append(f"lane {lane} window of {window_ns / 1000.0:.1f} us is shorter than "
                            f"{args.window_us:g} us")

    # The bench's extremes over all lanes must agree with its lanes
    if len(notes) == LANES and len(figures) == 2:
        low = min(entry[1] for entry in notes.values())
        high = max(entry[2] for entry in notes.values())
        if (low, high) != (figures["elastic_occupancy_min"], figures["elastic_occupancy_max"]):
            problems.append(f"the bench's figures disagree with its lanes ({low} to {high})")

    highest = max((figure[2] for figure in run.values() if figure[0] > 0), default="-")
    summary = (f"at most {highest} of {DEPTH} words on either side, bound {args.max}, "
               f"reads find at least {args.min}")
    if problems:
        print(f"FAIL elastic_occupancy {summary}")
        for problem in problems:
            print(f"  {problem}")
        return 1
    print(f"PASS elastic_occupancy {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
