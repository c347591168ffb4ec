#!/usr/bin/env python3
"""Copies RTL for a formal proof with each clock gate made an enable.

Usage: gates_to_enables.py OUT_DIR FILE...
"""
import pathlib
import re
import sys

GATE = re.compile(
    r"tme_clock_gate\s+(\w+)\s*\(\s*"
    r"\.clk\s*\(\s*([\w\[\]]+)\s*\)\s*,\s*"
    r"\.enable\s*\((.*?)\)\s*,\s*"
    r"\.test_enable\s*\(\s*([\w\[\]]+)\s*\)\s*,\s*"
    r"\.gated_clk\s*\(\s*(\w+)\s*\)\s*\)\s*;",
    re.S,
)


# A flop behind tme_clock_gate loads at a clk edge exactly when the gate's
# enable or test enable is high before that edge, so the gate is dropped and
# the flop is clocked from clk under that condition.
def convert(text, name):
    gates = GATE.findall(text)
    text = GATE.sub("", text)
    for _, clock, enable, test_enable, gated in gates:
        edge = re.compile(r"@\(\s*posedge\s+" + gated + r"\s*\)")
        text, count = edge.subn(
            "@(posedge %s) if ((%s) | (%s))" % (clock, enable.strip(), test_enable), text)
        # A gate that clocks no procedure feeds a macro, whose clock is free
        if count == 0 and not re.search(r"\(\s*" + gated + r"\s*\)", text):
            sys.exit("%s: gated clock %s is used nowhere" % (name, gated))
    if "tme_clock_gate" in text and not name.endswith("tme_clock_gate.sv"):
        sys.exit("%s: a clock gate was not converted" % name)
    return text, len(gates)


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    total = 0
    for file in sys.argv[2:]:
        path = pathlib.Path(file)
        text, count = convert(path.read_text(), path.name)
        total += count
        (out / path.name).write_text(text)
    print("gates_to_enables: %d clock gates converted" % total)
    if total == 0:
        sys.exit("gates_to_enables: no clock gate found")


main()
