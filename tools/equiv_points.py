#!/usr/bin/env python3
# ============================================================================
# equiv_points.py
# Points that differ in an eqcheck JSON report
# ============================================================================

import argparse
import json
import re
import sys

MATCHED = 0
WRONG_ANSWER = 2
OTHER_POINTS = 3

CELL_LINE = re.compile(r"^\s*\)\s+(\\\S+|\S+)\s+\($")
OUTPUT_LINE = re.compile(r"^\s*\.Q\((.+)\),?$")
SLICE = re.compile(r"^(\\\S+ |[^\s\[]+)\s*(?:\[(\d+)(?::(\d+))?\])?$")
GOLDEN_POINT = re.compile(r"^(\\\S+ |[^\s\[]+)(?:\[(\d+)\])?:data$")
CANDIDATE_POINT = re.compile(r"^(.+?)\$_[A-Z0-9_]+_:data$")


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def register_outputs(reference):
    outputs = {}
    cell = None
    with open(reference) as netlist:
        for line in netlist:
            match = CELL_LINE.match(line)
            if match:
                cell = plain(match.group(1))
                continue
            match = OUTPUT_LINE.match(line)
            if match and cell:
                outputs[cell] = match.group(1).strip()
            if line.strip() == ");":
                cell = None
    return outputs


def golden_register(point, outputs):
    match = GOLDEN_POINT.match(point)
    if not match or plain(match.group(1)) not in outputs:
        return None
    bit = int(match.group(2) or 0)
    target = SLICE.match(outputs[plain(match.group(1))])
    if not target:
        return None
    name = plain(target.group(1))
    if target.group(2) is None:
        return name if match.group(2) is None else f"{name}[{bit}]"
    high = int(target.group(2))
    low = int(target.group(3)) if target.group(3) else high
    return f"{name}[{min(high, low) + bit}]"


def candidate_register(point):
    match = CANDIDATE_POINT.match(point)
    return plain(match.group(1)) if match else None


def point_name(difference, outputs):
    golden = golden_register(difference["golden"], outputs)
    candidate = candidate_register(difference["candidate"])
    if golden and golden == candidate:
        return golden
    if difference["golden"] == difference["candidate"]:
        return f"pin {difference['golden']}"
    return f"{difference['golden']} / {difference['candidate']}"


def read_report(path):
    try:
        with open(path) as file:
            return json.load(file), None
    except (OSError, ValueError) as error:
        return None, f"no readable report: {error}"


def read_status(path):
    try:
        with open(path) as file:
            return int(file.read().strip()), None
    except (OSError, ValueError) as error:
        return None, f"no exit code: {error}"


def judge(arguments):
    lines = []
    report, problem = read_report(arguments.report)
    status, status_problem = read_status(arguments.status)
    problem = problem or status_problem
    if problem:
        return WRONG_ANSWER, [f"{arguments.name}: {problem}"]

    verdict = report.get("verdict", "none")
    lines.append(f"{arguments.name}: {verdict} (exit {status}, report {report.get('exit_code')})")
    if verdict != "NOT-EQUIVALENT" or status != 1 or report.get("exit_code") != 1:
        lines.append(f"  {report.get('why') or report.get('claim') or 'no reason given'}")
        return WRONG_ANSWER, lines

    first = report.get("comparison", {}).get("differences") or [{}]
    lines.append(f"first trace: {first[0].get('golden', 'none')} in frame {first[0].get('frames', '-')}")

    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing")
    found = diagnosis.get("failing_found")
    undecided = diagnosis.get("undecided")
    if failing is None or found is None or undecided is None:
        lines.append("the report has no list of points that differ")
        return WRONG_ANSWER, lines
    lines.append(f"points that differ: {len(failing)} listed of {found}, {undecided} undecided")
    if len(failing) != found or undecided:
        lines.append("the list is incomplete")
        return WRONG_ANSWER, lines

    outputs = register_outputs(arguments.reference)
    names = []
    for difference in failing:
        name = point_name(difference, outputs)
        names.append(name)
        lines.append(f"  {name:<24} {difference['golden']} / {difference['candidate']}")

    expected = arguments.expect.split()
    extra = [name for name in names if name not in expected]
    missing = [name for name in expected if name not in names]
    lines.append(f"expected: {' '.join(expected)}")
    lines.append(f"extra:    {' '.join(extra) or 'none'}")
    lines.append(f"missing:  {' '.join(missing) or 'none'}")
    if extra or missing or len(names) != len(set(names)):
        return OTHER_POINTS, lines
    return MATCHED, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--status", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    result, lines = judge(arguments)
    words = {MATCHED: "PASS", WRONG_ANSWER: "FAIL (no list of differences)",
             OTHER_POINTS: "FAIL (other points differ)"}
    lines.append(f"result:   {words[result]}")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return result


if __name__ == "__main__":
    sys.exit(main())
