#!/usr/bin/env python3
"""Copy a clock report with the mean arrival of clk at the registers, slow corner, made later by a shift in ns
(0.4 unless given; a negative shift makes it earlier). A shift of more than twice the comparison's tolerance of
0.15 ns moves any mean that passes out of it."""
import re
import sys

source, target = sys.argv[1:3]
shift = float(sys.argv[3]) if len(sys.argv) > 3 else 0.4
pattern = re.compile(r"^(clk\s+registers\s+slow_late\s+\d+\s+[-\d.]+\s+)([-\d.]+)", re.M)
text, count = pattern.subn(lambda match: match.group(1) + "%.3f" % (float(match.group(2)) + shift), open(source).read())
if count != 1:
    sys.exit(f"shift_clock_mean: {count} slow mean lines of clk in {source}, not one")
open(target, "w").write(text)
