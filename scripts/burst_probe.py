#!/usr/bin/env python3
# ============================================================================
# burst_probe.py
# Peak deskew depth of the offset burst by lane offset
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

LANES = 4
WORD_NS = 1000.0 / 155.52

FIGURE_LINE = re.compile(r"^FIGURE deskew_depth_peak(?:_lane(\d))? (\d+)\s*$")
STATUS_LINE = re.compile(r"^NOTE\s+[\d.]+ ns: lane (\d) status 0x([0-9a-f]{8}), "
                         r"differential delay (\d+) words")
EVENT_LINE = re.compile(r"^NOTE\s+[\d.]+ ns: line event at ([\d.]+) ns: code 0x([0-9a-f]{2}) lane (\d)")
ERROR_LINE = re.compile(r"^(ERROR|%Error|%Fatal)")

# Line event codes of the design package
LINE_EVENTS = {
    0x01: "EV_LOCK_LOST",
    0x02: "EV_LOCK_RESTORED",
    0x03: "EV_OOF",
    0x04: "EV_IN_FRAME",
    0x05: "EV_LOF",
    0x06: "EV_ELASTIC_OVERFLOW",
    0x07: "EV_DESKEW_ALIGNED",
    0x08: "EV_DESKEW_OUT_OF_RANGE",
    0x09: "EV_DESKEW_OVERFLOW",
}


def run(simulation, folder, delay, extra, period_ns):
    log_path = os.path.join(folder, f"burst_{delay}.log")
    command = [simulation, "+test=burst_offset", f"+burst_skew_ns={delay}"] + extra
    command.append(f"+period_ns={period_ns}")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    return parse(log_path, delay, status)


def parse(log_path, delay, status):
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip() for line in log]

    result = {"delay": delay, "log": log_path, "status": status, "peaks": {}, "peak": None,
              "delays": {}, "events": [], "errors": [], "verdict": None, "problems": []}
    for line in lines:
        match = FIGURE_LINE.match(line)
        if match:
            if match.group(1) is None:
                result["peak"] = int(match.group(2))
            else:
                result["peaks"][int(match.group(1))] = int(match.group(2))
        match = STATUS_LINE.match(line)
        if match:
            result["delays"][int(match.group(1))] = int(match.group(3))
        match = EVENT_LINE.match(line)
        if match:
            code = int(match.group(2), 16)
            name = LINE_EVENTS.get(code, f"code 0x{code:02x}")
            result["events"].append((float(match.group(1)), int(match.group(3)), name))
        if ERROR_LINE.match(line):
            result["errors"].append(line)
        if line.startswith("BENCH "):
            result["verdict"] = line.strip()

    # A run counts only with every figure and a verdict
    missing = [lane for lane in range(LANES) if lane not in result["peaks"]]
    if missing:
        result["problems"].append(f"no peak depth for lane {', '.join(map(str, missing))}")
    if result["peak"] is None:
        result["problems"].append("no FIGURE deskew_depth_peak")
    elif len(missing) == 0 and result["peak"] != max(result["peaks"].values()):
        result["problems"].append("the overall peak disagrees with the lanes")
    if result["verdict"] is None:
        result["problems"].append("no BENCH verdict")

    # Pass as the sign-off reads a bench run. The simulator's own report
    # follows the bench's last line, each of its lines led by "- ".
    last = next((line for line in reversed(lines) if line.strip() and not line.startswith("- ")), "")
    result["passed"] = (status == 0 and last.strip() == "BENCH PASS" and not result["problems"]
                        and not any("BENCH FAIL" in line for line in lines)
                        and not any(line.startswith(("%Error", "%Fatal")) for line in lines))
    return result


def event_summary(result):
    lanes = {}
    for _, lane, name in result["events"]:
        lanes.setdefault(name, []).append(lane)
    if not lanes:
        return "-"
    return ", ".join(f"{name} {len(seen)} (lanes {','.join(map(str, sorted(set(seen))))})"
                     for name, seen in sorted(lanes.items(), key=lambda item: -len(item[1])))


def bracket(results):
    passing = [delay for delay, result in results.items() if result["passed"]]
    if not passing:
        return None, None
    low = max(passing)
    failing = [delay for delay, result in results.items() if not result["passed"] and delay > low]
    return low, (min(failing) if failing else None)


def table(results):
    header = (f"{'delay ns':>8}  {'words':>6}  " + "  ".join(f"{'lane' + str(lane):>5}" for lane in range(LANES))
              + f"  {'D words':>15}  {'verdict':<24}  line events")
    rows = [header, "-" * len(header)]
    for delay in sorted(results):
        result = results[delay]
        peaks = "  ".join(f"{result['peaks'].get(lane, '-'):>5}" for lane in range(LANES))
        delays = "/".join(str(result["delays"].get(lane, "-")) for lane in range(LANES))
        verdict = result["verdict"] or "no verdict"
        if result["problems"]:
            verdict = "UNPARSED " + verdict
        rows.append(f"{delay:>8}  {delay / WORD_NS:>6.1f}  {peaks}  {delays:>15}  {verdict:<24}  "
                    f"{event_summary(result)}")
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(
        description="Run the bench's offset-pointer burst at several lane offsets and table the deskew depth.")
    parser.add_argument("simulation", help="compiled bench")
    parser.add_argument("--out", required=True, help="folder for the logs and the table")
    parser.add_argument("--delays", type=int, nargs="+", required=True,
                        help="offsets of lanes 0 to 2 ahead of lane 3, ns")
    parser.add_argument("--resolution", type=float, default=0.0,
                        help="narrow the pass-to-fail step down to this many words (0 runs the list only)")
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time")
    parser.add_argument("--period-ns", type=float, default=1.25, help="core clock period")
    parser.add_argument("--args", default="", help="further plusargs for every run")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    extra = args.args.split()
    results = {}

    def batch(delays):
        todo = sorted(set(delays) - set(results))
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run, args.simulation, args.out, delay, extra, args.period_ns)
                       for delay in todo]
            for future in futures:
                result = future.result()
                results[result["delay"]] = result
                print(f"{result['delay']} ns: peaks "
                      f"{[result['peaks'].get(lane) for lane in range(LANES)]} "
                      f"{result['verdict'] or 'no verdict'}", flush=True)

    batch(args.delays)

    # Narrowing, one batch of evenly spaced offsets inside the step at a time
    while args.resolution > 0 and not any(result["problems"] for result in results.values()):
        low, high = bracket(results)
        if low is None or high is None or (high - low) / WORD_NS <= args.resolution:
            break
        points = {low + round((high - low) * (index + 1) / (args.jobs + 1)) for index in range(args.jobs)}
        points -= {low, high}
        if not points:
            break
        batch(points)

    text = table(results)
    low, high = bracket(results)
    lines = [text, ""]
    if low is None:
        lines.append("largest passing delay: none")
    else:
        step = f", smallest failing above it {high} ns ({high / WORD_NS:.1f} words)" if high else ""
        lines.append(f"largest passing delay: {low} ns ({low / WORD_NS:.1f} words){step}")
        below = sorted(delay for delay, result in results.items() if not result["passed"] and delay < low)
        if below:
            lines.append(f"failing below the largest pass: {', '.join(map(str, below))} ns")
    with open(os.path.join(args.out, "burst_probe.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Errors of failing runs
    for delay in sorted(results):
        result = results[delay]
        if not result["passed"] and result["errors"]:
            print(f"{delay} ns, first error: {result['errors'][0]}")

    unparsed = [delay for delay, result in results.items() if result["problems"]]
    if unparsed:
        for delay in sorted(unparsed):
            print(f"FAIL burst_probe {delay} ns ({results[delay]['log']}): "
                  + "; ".join(results[delay]["problems"]))
        return 1
    if low is None:
        print(f"PASS burst_probe {len(results)} runs, none passing")
    else:
        print(f"PASS burst_probe {len(results)} runs, largest passing delay {low} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
