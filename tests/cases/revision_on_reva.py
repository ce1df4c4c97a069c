#!/usr/bin/env python3
"""Writes a copy of rev A's RTL file list whose register block reads revision 1 in INFO, so that the bench applies
rev B's rules to rev A's lock check and must reject it."""

import argparse
import os
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("file_list")
parser.add_argument("out_folder")
args = parser.parse_args()
os.makedirs(args.out_folder, exist_ok=True)
source = "rtl/l2c_regs.sv"
text = open(source).read()
old = "localparam logic [3:0] REVISION = 4'd0;"
if text.count(old) != 1:
    sys.exit("revision_on_reva: the revision field of rev A was not found in " + source)
copy = os.path.join(args.out_folder, "l2c_regs.sv")
open(copy, "w").write(text.replace(old, "localparam logic [3:0] REVISION = 4'd1;"))
lines = [copy if line.strip() == source else line.strip() for line in open(args.file_list) if line.strip()]
open(os.path.join(args.out_folder, "files.f"), "w").write("\n".join(lines) + "\n")
