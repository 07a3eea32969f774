#!/usr/bin/env python3
# ============================================================================
# check_clock_tree.py
# Insertion delay and skew against limits
# ============================================================================

import argparse
import sys

CLOCKS = ["core_clk", "mgmt_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]


def read_report(path):
    rows = {}
    with open(path) as report:
        header = report.readline().split()
        for line in report:
            fields = line.split()
            if len(fields) != len(header):
                continue
            row = dict(zip(header, fields))
            rows[(row["kind"], row["name"])] = row
    return rows


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(
        description="Judge a clock report of a layout stage against the clock targets.")
    parser.add_argument("report", help="clock report of a layout stage")
    parser.add_argument("--max-insertion", type=float, default=350.0, help="ps")
    parser.add_argument("--max-skew", type=float, default=80.0, help="ps")
    args = parser.parse_args()

    try:
        rows = read_report(args.report)
    except (OSError, KeyError) as error:
        print(f"FAIL cannot read {args.report}: {error}")
        return 1

    failures = 0
    print(f"{'kind':5} {'name':40} {'sinks':>6} {'figure':>10} {'value_ps':>9} {'limit_ps':>9}  verdict")

    def judge(kind, name, sinks, figure, value, limit):
        nonlocal failures
        if value is None:
            verdict = "FAIL (not measured)"
        elif value <= limit:
            verdict = "PASS"
        else:
            verdict = "FAIL"
        if verdict != "PASS":
            failures += 1
        shown = "-" if value is None else f"{value:.1f}"
        print(f"{kind:5} {name:40} {sinks:>6} {figure:>10} {shown:>9} {limit:>9.1f}  {verdict}")

    # Flops behind clock gates count in both figures. A gate's own clock pin
    # is no sink and is shown apart. A sink that the clock does not reach
    # (a gate held open by a constant, for one) fails the clock.
    for clock in CLOCKS:
        row = rows.get(("clock", clock), {})
        sinks = row.get("sinks", "0")
        measured = row and int(sinks) > 0
        judge("clock", clock, sinks, "insertion",
              number(row["max_ps"]) if measured else None, args.max_insertion)
        judge("clock", clock, sinks, "skew",
              number(row["spread_ps"]) if measured else None, args.max_skew)
        unmeasured = number(row.get("unmeasured", "")) if row else None
        judge("clock", clock, sinks, "unreached", unmeasured, 0.0)
        if measured and row["macros"] != "0":
            print(f"{'':5} {'':40} {row['macros']:>6} {'srams':>10} "
                  f"{row['macro_min']} to {row['macro_max']} ps, counted in the figures above")
        if measured and row.get("gated", "0") != "0":
            print(f"{'':5} {'':40} {row['gated']:>6} {'gated':>10} "
                  f"{row['gated_min']} to {row['gated_max']} ps, counted in the figures above")
        if row and row.get("gates", "0") != "0":
            print(f"{'':5} {'':40} {row['gates']:>6} {'gates':>10} "
                  f"{row['gate_min']} to {row['gate_max']} ps at their clock pins, not counted")

    if failures:
        print(f"FAIL {failures} figures over their limits or not measured")
        return 1
    print("PASS every clock within its limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
