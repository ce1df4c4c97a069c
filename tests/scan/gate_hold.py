#!/usr/bin/env python3
"""Writes the shift testbench's include that forces the GATE pin of every clock gate of a netlist low."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP_CELL = re.compile(r"sg13g2_s?df\w+$")
BUFFER_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
ANTENNA_CELL = re.compile(r"sg13g2_antenna\w*$")
OUTPUTS = ("X", "Y", "GCLK")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    # escaped names keep their backslash and need the space before the next dot
    return f"{name} " if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.text = text
        self.cells = {}
        self.loads = defaultdict(list)
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            pins = dict(PIN.findall(body))
            self.cells[name] = (master, pins, match)
            for pin, net in pins.items():
                if net and pin not in OUTPUTS:
                    self.loads[net].append((name, pin))
        if not self.cells:
            sys.exit(f"no cells found in {path}")
        self.gates = sorted(name for name, (master, _, _) in self.cells.items() if GATE_CELL.match(master))

    def gated_flops(self, gate):
        """Flops clocked from a gate's GCLK through buffers, inverters and further gates."""
        master, pins, _ = self.cells[gate]
        flops = []
        pending = [pins.get("GCLK", "")]
        seen = set()
        while pending:
            net = pending.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads[net]:
                load_master, load_pins, _ = self.cells[load]
                if FLOP_CELL.match(load_master) and pin == "CLK":
                    flops.append(load)
                elif BUFFER_CELL.match(load_master) and pin == "A":
                    pending.extend(load_pins.get(output, "") for output in ("X", "Y"))
                elif GATE_CELL.match(load_master) and pin == "CLK":
                    pending.append(load_pins.get("GCLK", ""))
                elif ANTENNA_CELL.match(load_master):
                    continue
                else:
                    sys.exit(f"gated clock {net} of {plain(gate)} reaches pin {pin} of {plain(load)} ({load_master})")
        return flops


def read_chains(path):
    chains = defaultdict(list)
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4:
            sys.exit(f"unparsed line in {path}: {line.rstrip()}")
        chains[int(words[0])].append(words[3])
    if not chains:
        sys.exit(f"no chains in {path}")
    return chains


def behind_gates(netlist, chains):
    """Each gate's flops, and the chain and gate of each flop that sits behind one."""
    flops_of = {gate: netlist.gated_flops(gate) for gate in netlist.gates}
    chain_of = {name: chain for chain, members in chains.items() for name in members}
    gate_of = {}
    for gate, flops in flops_of.items():
        for flop in flops:
            gate_of[plain(flop)] = plain(gate)
    outside = sorted(flop for flop in gate_of if flop not in chain_of)
    if outside:
        sys.exit(f"{len(outside)} gated flops are in no chain, {outside[0]} first")
    return flops_of, chain_of, gate_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list written by the stitching step")
    parser.add_argument("output")
    parser.add_argument("--dut", default="dut", help="instance of the netlist in the testbench")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains = read_chains(args.chains)
    flops_of, chain_of, gate_of = behind_gates(netlist, chains)

    # gates that can never open in shift
    for gate in netlist.gates:
        master, pins, _ = netlist.cells[gate]
        if "SCE" not in pins:
            sys.exit(f"clock gate {plain(gate)} ({master}) has no test enable")
        if not flops_of[gate]:
            print(f"gate_hold: warning, clock gate {plain(gate)} clocks no flop")

    count = len(netlist.gates)
    gated = [0] * (max(chains) + 1)
    for flop, gate in gate_of.items():
        gated[chain_of[flop]] += 1
    paths = [f"{args.dut}.{reference(gate)}" for gate in netlist.gates]

    lines = [f"// written by tests/scan/gate_hold.py from {args.netlist} and {args.chains}"]
    lines.append(f"localparam int GATES = {count};")
    lines.append(f"localparam int GATED_FLOPS [{len(gated)}] = '{{{', '.join(str(value) for value in gated)}}};")
    if count:
        names = ",\n    ".join(f'"{plain(gate)}"' for gate in netlist.gates)
        lines.append(f"localparam string GATE_NAMES [GATES] = '{{\n    {names}\n}};")
        enables = ",\n    ".join(f"{path}.GATE" for path in reversed(paths))
        clocks = ",\n    ".join(f"{path}.GCLK" for path in reversed(paths))
        lines.append(f"wire [GATES-1:0] gate_enable = {{\n    {enables}\n}};")
        lines.append(f"wire [GATES-1:0] gate_clock = {{\n    {clocks}\n}};")
        lines.append("initial begin")
        lines.extend(f"  force {path}.GATE = 1'b0;" for path in paths)
        lines.append("end")
    else:
        lines.append("localparam string GATE_NAMES [1] = '{\"none\"};")
        lines.append("wire [0:0] gate_enable = 1'b0;")
        lines.append("wire [0:0] gate_clock = 1'b0;")
    open(args.output, "w").write("\n".join(lines) + "\n")
    print(f"gate_hold: {count} clock gates, {sum(gated)} flops behind them, {args.output} written")


if __name__ == "__main__":
    main()
