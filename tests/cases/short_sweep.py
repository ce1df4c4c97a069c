#!/usr/bin/env python3
"""Writes a copy of the 64 KiB derivative's RTL file list whose tag sweep misses the upper half of the sets, for the
512-set bench runs to reject. With --variant short the sweep stops after set 255, so ready rises at 259 cycles instead
of 515. With --variant stale it runs for all 512 cycles, but after the first sweep it writes sets 0 to 255 twice, so a
core reset leaves sets 256 to 511 as they were. The flag that tells the first sweep from later ones starts at 0 by an
initial value, which only simulation gives, and the copy is never synthesized."""

import argparse
import os
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--variant", choices=("short", "stale"), required=True)
parser.add_argument("file_list")
parser.add_argument("out_folder")
args = parser.parse_args()
os.makedirs(args.out_folder, exist_ok=True)

entries = [line.strip() for line in open(args.file_list) if line.strip()]
sources = [entry for entry in entries if os.path.basename(entry) == "l2c_tag_pipe.sv"]
if len(sources) != 1:
    sys.exit("short_sweep: no single l2c_tag_pipe.sv in " + args.file_list)
source = sources[0]
text = open(source).read()

if args.variant == "short":
    changes = [("if (sweep_set == 9'h1ff) begin", "if (sweep_set == 9'h0ff) begin")]
else:
    changes = [
        ("  logic [8:0]        sweep_set;\n",
         "  logic [8:0]        sweep_set;\n"
         "  logic              swept_once = 1'b0;\n"
         "\n"
         "  always @(posedge clk)\n"
         "    if (core_ready)\n"
         "      swept_once <= 1'b1;\n"),
        ("assign tag_address = !core_ready ? sweep_set :",
         "assign tag_address = !core_ready ? {sweep_set[8] & ~swept_once, sweep_set[7:0]} :"),
    ]
for old, new in changes:
    if text.count(old) != 1:
        sys.exit(f"short_sweep: '{old.strip()}' was not found once in {source}")
    text = text.replace(old, new)

copy = os.path.join(args.out_folder, "l2c_tag_pipe.sv")
open(copy, "w").write(text)
open(os.path.join(args.out_folder, "files.f"), "w").write(
    "\n".join(copy if entry == source else entry for entry in entries) + "\n")
