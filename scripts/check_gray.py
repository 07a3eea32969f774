#!/usr/bin/env python3
# ============================================================================
# check_gray.py
# Gray pointer bus spread and delay against limits
# ============================================================================

import argparse
import sys


def read_report(path):
    """Bits and summary of each bus, and the lines that did not parse."""
    buses = {}
    unparsed = []
    bus = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "bus" and len(fields) == 2:
                bus = buses.setdefault(fields[1], {"bits": {}, "summary": None, "repeated": False})
            elif bus is None:
                continue
            elif fields[0] == "bit":
                continue
            elif fields[0] == "summary":
                bus["summary"] = dict(zip(fields[1::2], fields[2::2]))
            elif fields[0].isdigit() and len(fields) == 6:
                bit = int(fields[0])
                bus["repeated"] |= bit in bus["bits"]
                bus["bits"][bit] = fields[1:]
            else:
                unparsed.append(f"line {number}: {line.rstrip()}")
    return buses, unparsed


def figure(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def judge(name, bus, width, max_spread, max_delay):
    """Spread, largest delay, worst bit and the faults of one bus."""
    if bus is None:
        return None, None, "-", ["missing"]
    faults = []
    arrivals = []
    delays = {}
    for bit in range(width):
        row = bus["bits"].get(bit)
        if row is None:
            faults.append(f"bit {bit} missing")
            continue
        source, clock, latency, delay, arrival = row
        if None in (figure(latency), figure(delay), figure(arrival)):
            faults.append(f"bit {bit} not measured")
            continue
        arrivals.append(figure(arrival))
        delays[bit] = figure(delay)
    extra = sorted(bit for bit in bus["bits"] if bit >= width)
    if extra or bus["repeated"]:
        faults.append(f"bits beyond {width - 1} or repeated")
    if bus["summary"] is None:
        faults.append("no summary")
    if faults:
        return None, None, "-", faults

    spread = max(arrivals) - min(arrivals)
    longest = max(delays.values())
    worst = max(delays, key=delays.get)
    summary = bus["summary"]
    if (figure(summary.get("spread_ps")) is None or figure(summary.get("delay_max_ps")) is None or
            abs(figure(summary["spread_ps"]) - spread) > 0.15 or
            abs(figure(summary["delay_max_ps"]) - longest) > 0.15):
        faults.append("summary differs from its bits")
    if spread > max_spread:
        faults.append(f"spread over {max_spread:.1f} ps")
    if longest > max_delay:
        faults.append(f"delay over {max_delay:.1f} ps")
    return spread, longest, str(worst), faults


def main():
    parser = argparse.ArgumentParser(
        description="Judge the Gray bus report of a layout stage against the crossing limits.")
    parser.add_argument("report", help="Gray bus report of a layout stage")
    parser.add_argument("--max-spread", type=float, default=200.0, help="bit-to-bit arrival spread, ps")
    parser.add_argument("--max-delay", type=float, default=1000.0,
                        help="source flop to first synchronizer stage, ps")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--width", type=int, default=4, help="bits of each pointer")
    args = parser.parse_args()

    try:
        buses, unparsed = read_report(args.report)
    except OSError as error:
        print(f"FAIL cannot read {args.report}: {error}")
        return 1

    expected = [f"g_lane[{lane}].u_elastic.{sync}"
                for lane in range(args.lanes) for sync in ("u_write_gray_sync", "u_read_gray_sync")]
    failures = 0
    print(f"{'bus':40} {'bits':>4} {'spread_ps':>9} {'delay_max_ps':>12} {'worst_bit':>9}  verdict")
    for name in expected:
        bus = buses.get(name)
        spread, longest, worst, faults = judge(name, bus, args.width, args.max_spread, args.max_delay)
        bits = len(bus["bits"]) if bus else 0
        shown_spread = "-" if spread is None else f"{spread:.1f}"
        shown_delay = "-" if longest is None else f"{longest:.1f}"
        verdict = "PASS" if not faults else "FAIL (" + ", ".join(faults) + ")"
        failures += bool(faults)
        print(f"{name:40} {bits:>4} {shown_spread:>9} {shown_delay:>12} {worst:>9}  {verdict}")

    for name in sorted(set(buses) - set(expected)):
        print(f"{name:40} unexpected bus  FAIL")
        failures += 1
    for line in unparsed:
        print(f"FAIL unparsed {line}")
    failures += len(unparsed)

    if failures:
        print(f"FAIL {failures} Gray buses or lines out of limits, missing or unparsed")
        return 1
    print(f"PASS {len(expected)} Gray buses of {args.width} bits within {args.max_spread:.1f} ps spread "
          f"and {args.max_delay:.1f} ps delay")
    return 0


if __name__ == "__main__":
    sys.exit(main())
