#!/usr/bin/env python3
# ============================================================================
# gates_as_enables.py
# Copy of the RTL with every clock gate read as an enable
# ============================================================================

import argparse
import pathlib
import re
import sys

GATE = re.compile(r"\bclock_gate(\s+\w+\s*\()(.*?\);)", re.S)
PORT = re.compile(r"\.(\w+)\s*\(([^()]*)\)")

LEVEL_GATE = """module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = enable | test_enable;

endmodule
"""


def convert(text, name):
    clocks = {}
    for match in GATE.finditer(text):
        ports = dict((port, value.strip()) for port, value in PORT.findall(match.group(2)))
        clocks.setdefault(ports["gated_clk"], set()).add(ports["clk"])

    blocks = 0
    for net, sources in clocks.items():
        if len(sources) != 1:
            sys.exit(f"{name}: {net} is the output of gates on different clocks")
        source = sources.pop()
        text, count = re.subn(rf"always_ff @\(posedge {net}\) begin",
                              f"always_ff @(posedge {source}) if ({net}) begin", text)
        if count == 0:
            sys.exit(f"{name}: no block on {net} in the form always_ff @(posedge {net}) begin")

        # Any other use of the net would now see a level, not a clock
        for line in text.splitlines():
            if re.search(rf"\b{net}\b", line) and not re.search(
                    rf"logic\s+{net}\s*;|\.gated_clk\s*\(\s*{net}\s*\)|if \({net}\) begin", line):
                sys.exit(f"{name}: {net} used as a clock outside the gated blocks: {line.strip()}")
        blocks += count
    return text, len(clocks), blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    nets = 0
    blocks = 0
    for path in sorted(args.rtl.glob("*.sv")):
        if path.name == "clock_gate.sv":
            (args.out / path.name).write_text(LEVEL_GATE)
            continue
        text, file_nets, file_blocks = convert(path.read_text(), path.name)
        (args.out / path.name).write_text(text)
        nets += file_nets
        blocks += file_blocks

    print(f"{nets} gated clock nets, {blocks} blocks now on their unit clock with the enable")


if __name__ == "__main__":
    main()
