#!/usr/bin/env python3
"""Writes a copy of the RTL file list whose request unit waits on a line buffer without the retry for a buffer freed
since the request's issue, for the random sweep to reject."""

import argparse
import os
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("file_list")
parser.add_argument("out_folder")
args = parser.parse_args()
os.makedirs(args.out_folder, exist_ok=True)
source = "rtl/l2c_request.sv"
text = open(source).read()
changed = text
for kind in ("write", "stash"):
    old = f"{kind}_waiting     <= !({kind}_free_seen[decision.buffer] || !busy[decision.buffer] || wake[decision.buffer]);"
    changed = changed.replace(old, f"{kind}_waiting     <= 1'b1;")
if changed.count("_waiting     <= 1'b1;") != text.count("_waiting     <= 1'b1;") + 2:
    sys.exit("drop_wait_retry: the retry terms were not found in " + source)
copy = os.path.join(args.out_folder, "l2c_request.sv")
open(copy, "w").write(changed)
lines = [copy if line.strip() == source else line.strip() for line in open(args.file_list) if line.strip()]
open(os.path.join(args.out_folder, "files.f"), "w").write("\n".join(lines) + "\n")
