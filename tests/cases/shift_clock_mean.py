#!/usr/bin/env python3
"""Copy a clock report with the mean arrival of clk at the registers, slow corner, made later by a shift in ns
(0.2 unless given; a negative shift makes it earlier)."""
import re
import sys

source, target = sys.argv[1:3]
shift = float(sys.argv[3]) if len(sys.argv) > 3 else 0.2
pattern = re.compile(r"^(clk\s+registers\s+slow_late\s+\d+\s+[-\d.]+\s+)([-\d.]+)", re.M)
text, count = pattern.subn(lambda match: match.group(1) + "%.3f" % (float(match.group(2)) + shift), open(source).read())
if count != 1:
    sys.exit(f"shift_clock_mean: {count} slow mean lines of clk in {source}, not one")
open(target, "w").write(text)
