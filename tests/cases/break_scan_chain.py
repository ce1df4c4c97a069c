#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with one flop's scan input tied low, for the shift simulation to catch."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list written by the stitching step")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=-1, help="default: the middle of the chain")
    args = parser.parse_args()

    members = [line.split() for line in open(args.chains) if line.strip() and not line.startswith("#")]
    chain = [words[3] for words in members if int(words[0]) == args.chain]
    if not chain:
        sys.exit(f"chain {args.chain} is not in {args.chains}")
    position = args.position if args.position >= 0 else len(chain) // 2
    victim = chain[position]

    text = open(args.netlist).read()
    escaped = re.escape("\\" + victim + " ") if not re.fullmatch(r"[A-Za-z_][\w$]*", victim) else re.escape(victim)
    header = re.search(r"^\s*sg13g2_sdf\w+\s+" + escaped + r"\s*\(", text, re.M)
    if not header:
        sys.exit(f"{victim} is not in {args.netlist}")
    end = text.index(");", header.end())
    body = text[header.end():end]
    broken, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", body)
    if count != 1:
        sys.exit(f"{victim} has no single SCD connection")
    open(args.output, "w").write(text[:header.end()] + broken + text[end:])
    print(f"chain {args.chain}: scan input of {victim} (position {position} of {len(chain)}) tied low")


if __name__ == "__main__":
    main()
