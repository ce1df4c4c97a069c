#!/usr/bin/env python3
"""Writes a copy of a gate-level netlist in which the enable of one inferred clock gate is tied high."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
GATE_CELL = "sg13g2_slgcp_1"
WRAPPER_CELL = "/u_cell"
TIE_NAME = "gate_case_tie"
TIE_NET = "gate_case_high"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = [(match, dict(PIN.findall(match.group(3)))) for match in INSTANCE.finditer(text)]
    if not instances:
        sys.exit(f"no cells found in {args.netlist}")

    drivers = {}
    for match, pins in instances:
        for pin in ("X", "Y", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (match, pins)
    flops_by_clock = {}
    for match, pins in instances:
        if match.group(1).startswith("sg13g2_sdf") and "D" in pins:
            flops_by_clock.setdefault(pins["CLK"], []).append(pins)

    # Synthesis keeps the multiplexer of some enables beside their gate, and a bank that holds its value
    # through a cell before D would load the same data with the gate open. So the victim is the first
    # inferred gate, one not inside the RTL's gate wrapper, whose flops take D from no cell that reads
    # their own Q.
    def holds_by_mux(flop):
        driver = drivers.get(flop["D"])
        return driver is not None and flop["Q"] in driver[1].values()

    candidates = []
    for match, pins in sorted(instances, key=lambda item: item[0].group(2)):
        if match.group(1) != GATE_CELL or match.group(2).endswith(WRAPPER_CELL):
            continue
        bank = flops_by_clock.get(pins.get("GCLK"), [])
        if bank and not any(holds_by_mux(flop) for flop in bank):
            candidates.append((match, pins, len(bank)))
    if not candidates:
        sys.exit(f"no inferred {GATE_CELL} in {args.netlist} clocks a bank without a hold multiplexer")
    victim, pins, bits = candidates[0]

    body = victim.group(3)
    enable = re.compile(r"\.GATE\(\s*" + re.escape(pins["GATE"]) + r"\s*\)")
    changed_body, count = enable.subn(f".GATE({TIE_NET})", body)
    if count != 1:
        sys.exit(f"{victim.group(2)}: GATE pin not found")

    # tie cell and its net beside the first instance
    first = instances[0][0].start()
    tie = f" wire {TIE_NET};\n sg13g2_tiehi {TIE_NAME} (.L_HI({TIE_NET}));\n"
    changed = (text[:first] + tie + text[first:victim.start(3)] + changed_body + text[victim.end(3):])
    open(args.output, "w").write(changed)
    print(f"{victim.group(2)}: GATE moved from {pins['GATE']} to a tie-high cell, {bits} flops behind it "
          f"(one of {len(candidates)} such gates)")


if __name__ == "__main__":
    main()
