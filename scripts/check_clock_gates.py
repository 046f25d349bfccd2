#!/usr/bin/env python3
"""Nested clock gates in a synthesized netlist."""

import argparse
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
INSTANCE = re.compile(r"^\s*" + GATE_CELL + r"\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def read_gates(path):
    with open(path) as handle:
        text = handle.read()
    gates = {}
    for name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for needed in ("CLK", "GATE", "GCLK"):
            if needed not in pins:
                sys.exit(f"check_clock_gates: FAIL, cannot read pin {needed} of {name}")
        gates[name.lstrip("\\")] = pins
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--copies", default=r"u_frame_seq\.",
                        help="instance pattern of the configuration copies' gates")
    args = parser.parse_args()

    # Map each gated clock net to its gate
    gates = read_gates(args.netlist)
    if not gates:
        sys.exit(f"check_clock_gates: FAIL, no {GATE_CELL} in {args.netlist}")
    by_output = {pins["GCLK"]: name for name, pins in gates.items()}
    copies = [name for name in gates if re.match(args.copies, name)]
    print(f"check_clock_gates: {len(gates)} gates, {len(copies)} on the configuration copies")
    if not copies:
        sys.exit("check_clock_gates: FAIL, no gate matches " + args.copies)

    # Find gates clocked by another gate
    nested = []
    for name, pins in sorted(gates.items()):
        parent = by_output.get(pins["CLK"])
        if parent is not None:
            nested.append((parent, name))
            print(f"check_clock_gates: {name} is clocked by {parent}")
    behind_copies = [pair for pair in nested if pair[0] in copies]
    print(f"check_clock_gates: {len(nested)} nested gates, {len(behind_copies)} behind a configuration copy's gate")
    if behind_copies:
        print("check_clock_gates: FAIL")
        return 1
    print("check_clock_gates: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
