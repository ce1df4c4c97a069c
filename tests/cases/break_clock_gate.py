#!/usr/bin/env python3
"""Writes a copy of a stitched netlist in which one clock gate's test enable is tied low, for the shift
simulation with the gates' enables held low to catch."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from gate_hold import Netlist, behind_gates, plain, read_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list written by the stitching step")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--gate", help="default: the inferred gate with the most flops in the chain")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains = read_chains(args.chains)
    if args.chain not in chains:
        sys.exit(f"chain {args.chain} is not in {args.chains}")
    flops_of, chain_of, _ = behind_gates(netlist, chains)
    in_chain = {gate: sum(chain_of[plain(flop)] == args.chain for flop in flops)
                for gate, flops in flops_of.items()}
    candidates = [gate for gate in netlist.gates if in_chain[gate] > 0]
    if not candidates:
        sys.exit(f"no clock gate clocks a flop of chain {args.chain}")

    # gates that synthesis inferred go first, those of the RTL's wrapper only where the chain has no other
    inferred = [gate for gate in candidates if "clockgate$" in gate]
    if args.gate:
        victim = next((gate for gate in netlist.gates if plain(gate) == args.gate), None)
        if victim is None or victim not in candidates:
            sys.exit(f"{args.gate} clocks no flop of chain {args.chain}")
    else:
        victim = max(inferred or candidates, key=lambda gate: (in_chain[gate], gate))
    kind = "inferred" if "clockgate$" in victim else "instantiated"

    master, pins, match = netlist.cells[victim]
    if not pins.get("SCE"):
        sys.exit(f"{plain(victim)} has no test enable connection")
    body_start, body_end = match.span(3)
    body = netlist.text[body_start:body_end]
    broken, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(1'b0)", body)
    if count != 1:
        sys.exit(f"{plain(victim)} has no single SCE connection")
    open(args.output, "w").write(netlist.text[:body_start] + broken + netlist.text[body_end:])
    print(f"chain {args.chain}: test enable of {kind} clock gate {plain(victim)} tied low, "
          f"{in_chain[victim]} of the chain's flops behind it ({len(flops_of[victim])} in all)")


if __name__ == "__main__":
    main()
