#!/usr/bin/env python3
"""Writes a copy of a stage summary whose lock-check slack is 1.9 ns, for the lock margin check to reject."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("summary")
parser.add_argument("output")
args = parser.parse_args()
with open(args.summary) as channel:
    text = channel.read()
text, count = re.subn(r"^lock_check_slack_ns .*$", "lock_check_slack_ns 1.900", text, flags=re.MULTILINE)
if count != 1:
    raise SystemExit(f"cut_lock_margin: {count} lock_check_slack_ns lines in {args.summary}")
with open(args.output, "w") as channel:
    channel.write(text)
