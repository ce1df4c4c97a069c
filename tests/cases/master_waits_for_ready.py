#!/usr/bin/env python3
"""Writes a copy of the RTL file list whose memory-side master waits for a ready before raising its valid, against
AXI4: with --channel w the second W beat of a burst waits for WREADY, with --channel aw the AW of a memory write is
raised only in a cycle in which AWREADY is already high. The bench's random run with a memory that raises its readies
only after their valids must reject either copy."""

import argparse
import os
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--channel", choices=("w", "aw"), required=True)
parser.add_argument("file_list")
parser.add_argument("out_folder")
args = parser.parse_args()
os.makedirs(args.out_folder, exist_ok=True)
source = "rtl/l2c_axi_master.sv"
text = open(source).read()
if args.channel == "w":
    old = "assign second_load = second_left & (~m_axi_wvalid | m_axi_wready) & ~memory_port_busy;"
    new = "assign second_load = second_left & m_axi_wready & ~memory_port_busy;"
else:
    old = "      write_busy    <= 1'b1;\n      second_left   <= 1'b1;\n      m_axi_awvalid <= 1'b1;"
    new = "      write_busy    <= 1'b1;\n      second_left   <= 1'b1;\n      m_axi_awvalid <= m_axi_awready;"
if text.count(old) != 1:
    sys.exit("master_waits_for_ready: the valid term was not found in " + source)
copy = os.path.join(args.out_folder, "l2c_axi_master.sv")
open(copy, "w").write(text.replace(old, new))
lines = [copy if line.strip() == source else line.strip() for line in open(args.file_list) if line.strip()]
open(os.path.join(args.out_folder, "files.f"), "w").write("\n".join(lines) + "\n")
