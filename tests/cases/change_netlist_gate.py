#!/usr/bin/env python3
"""Writes a copy of a gate-level netlist in which one gate that feeds a flop's D pin computes another function."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


# gate swaps that keep the pin names, tried in turn
SWAPS = [
    ("sg13g2_and2_1", "sg13g2_or2_1", "X"),
    ("sg13g2_or2_1", "sg13g2_and2_1", "X"),
    ("sg13g2_nand2_1", "sg13g2_nor2_1", "Y"),
    ("sg13g2_nor2_1", "sg13g2_nand2_1", "Y"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = [(match, dict(PIN.findall(match.group(3)))) for match in INSTANCE.finditer(text)]
    if not instances:
        sys.exit(f"no cells found in {args.netlist}")

    # a gate whose output is the D input of a flop, so that the change reaches a register
    flop_inputs = {pins["D"] for match, pins in instances if match.group(1).startswith("sg13g2_sdf") and "D" in pins}
    for old_cell, new_cell, output in SWAPS:
        candidates = sorted((match.group(2), match) for match, pins in instances
                            if match.group(1) == old_cell and not match.group(2).startswith("spare_")
                            and pins.get(output) in flop_inputs)
        if candidates:
            break
    else:
        sys.exit(f"no gate of {', '.join(swap[0] for swap in SWAPS)} drives a flop's D pin in {args.netlist}")
    name, victim = candidates[0]

    changed = text[:victim.start(1)] + new_cell + text[victim.end(1):]
    open(args.output, "w").write(changed)
    print(f"{name}: {old_cell} replaced by {new_cell} (one of {len(candidates)} such gates)")


if __name__ == "__main__":
    main()
