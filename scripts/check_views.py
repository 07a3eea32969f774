#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Static timer figures of the hand-off views against their sources
# ============================================================================

import argparse
import os
import re
import sys

TOP = "ptr_analyzer"

# The kit's Liberty files hold timing groups on output ports
KIT_WARNING = re.compile(r"^Warning 1212: \S+/lib/NLDM/asap7sc7p5t_\S+ line \d+, timing group from output port\.$")

# (label, timer part, paths, check, reference)
ROWS = [
    ("netlist setup", "netlist", "all", "setup", "layout"),
    ("netlist hold", "netlist", "all", "hold", "layout"),
    ("model port setup", "model", "ports", "setup", "netlist"),
    ("model port hold", "model", "ports", "hold", "netlist"),
]


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def read_lines(path, faults):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        faults.append(f"cannot read {path}: {error.strerror}")
        return None


def layout_figures(path, faults):
    """The layout tool's worst slack, max and min, from one timing view log."""
    lines = read_lines(path, faults)
    if lines is None:
        return {}
    found = {}
    for line in lines:
        match = re.match(r"^worst slack (max|min) (\S+)$", line.strip())
        if match:
            found.setdefault(match.group(1), []).append(match.group(2))
    figures = {}
    for bound, check in (("max", "setup"), ("min", "hold")):
        values = found.get(bound, [])
        if len(values) != 1 or number(values[0]) is None:
            faults.append(f"{path}: worst slack {bound} found {len(values)} times, unparsed")
        else:
            figures[check] = number(values[0])
    return figures


def timer_figures(path, corner, part, faults):
    """Figures of one timer session and every fault in its log."""
    lines = read_lines(path, faults)
    if lines is None:
        return {}
    found = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["views_slack"]:
            if len(fields) != 6 or fields[1:3] != [corner, part]:
                faults.append(f"{path}: unparsed figure line: {line}")
                continue
            found.setdefault((fields[3], fields[4]), []).append(fields[5])
        elif re.match(r"^(Error|Warning)", line) and not KIT_WARNING.match(line):
            faults.append(f"{path}: {line}")
    figures = {}
    for key, values in found.items():
        if len(values) == 1 and number(values[0]) is not None:
            figures[key] = number(values[0])
        else:
            faults.append(f"{path}: {' '.join(key)} slack given as {' '.join(values)}")
    return figures


def main():
    parser = argparse.ArgumentParser(
        description="Compare the static timer's slack on the hand-off views with the layout tool's "
                    "and the Liberty model's with the netlist's.")
    parser.add_argument("--views", required=True, help="views folder, with timing_CORNER.log")
    parser.add_argument("--sessions", required=True, help="folder of the timer's CORNER_PART.log")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference, ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults = []
    for corner in args.corners:
        for name in (f"{TOP}.v", f"{TOP}_func.sdc", f"{TOP}_{corner}.spef", f"{TOP}_{corner}.lib"):
            path = os.path.join(args.views, name)
            if not os.access(path, os.R_OK):
                faults.append(f"cannot read {path}")

    row_format = "{:<8} {:<17} {:>9} {:<12} {:>10} {:>8}  {}"
    lines = [f"views: {args.views}",
             "read: netlist, func SDC without input drivers, and each corner's SPEF, Liberty model "
             "and timing log",
             "not read: abstract LEF, shift SDC, physical netlist",
             "model rows: the port paths that the model holds, against the netlist's paths from "
             "inputs and to outputs",
             f"tolerance: {args.tolerance:.1f} ps",
             "",
             row_format.format("corner", "figure", "timer_ps", "against", "against_ps", "diff_ps", "verdict")]
    failed_rows = 0
    for corner in args.corners:
        layout = layout_figures(os.path.join(args.views, f"timing_{corner}.log"), faults)
        timer = {part: timer_figures(os.path.join(args.sessions, f"{corner}_{part}.log"), corner, part, faults)
                 for part in ("netlist", "model")}
        for label, part, paths, check, reference in ROWS:
            value = timer[part].get((paths, check))
            if reference == "layout":
                against = layout.get(check)
                against_name = "layout tool"
            else:
                against = timer["netlist"].get(("ports", check))
                against_name = "netlist"
            if value is None or against is None:
                difference = "-"
                verdict = "FAIL (missing)"
            else:
                gap = value - against
                difference = f"{gap:+.1f}"
                verdict = "PASS" if abs(gap) <= args.tolerance else "FAIL (over tolerance)"
            failed_rows += verdict != "PASS"
            lines.append(row_format.format(
                corner, label, "-" if value is None else f"{value:.1f}", against_name,
                "-" if against is None else f"{against:.1f}", difference, verdict))

    lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    passed = not failed_rows and not faults
    lines.append("views-check PASS" if passed else
                 f"views-check FAIL ({failed_rows} rows, {len(faults)} other faults)")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as report:
        report.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
