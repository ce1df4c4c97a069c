#!/usr/bin/env python3
"""Writes a copy of a placed DEF without one spare cluster, for the spare-cell check to reject."""

import argparse
import math
import re
import sys
from collections import defaultdict

SPARE_NAME = re.compile(r"^spare_(\d+)_\w+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--cluster", type=int,
                        help="number of the cluster to remove (default: the one whose loss leaves a cell farthest)")
    args = parser.parse_args()

    text = open(args.def_file).read()
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        sys.exit("no COMPONENTS section")
    entries = [entry for entry in text[start.end():end.start()].split(";") if entry.strip()]

    # places of spare and other cells, by their origin, which is enough to pick a cluster
    clusters = defaultdict(list)
    cells = []
    for entry in entries:
        words = entry.split()
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not place or words[2].startswith("RM_"):
            continue
        point = (int(place.group(1)), int(place.group(2)))
        spare = SPARE_NAME.match(words[1])
        if spare:
            clusters[int(spare.group(1))].append(point)
        else:
            cells.append(point)
    if not clusters:
        sys.exit("no spare cluster in the DEF")
    centres = {number: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for number, points in clusters.items()}

    victim = args.cluster
    if victim is None:
        loss = defaultdict(float)
        for x, y in cells:
            ranked = sorted((math.hypot(cx - x, cy - y), number) for number, (cx, cy) in centres.items())
            if len(ranked) > 1:
                loss[ranked[0][1]] = max(loss[ranked[0][1]], ranked[1][0])
        victim = max(loss, key=loss.get)
    if victim not in clusters:
        sys.exit(f"no cluster spare_{victim}")

    prefix = f"spare_{victim}_"
    kept = [entry for entry in entries if not entry.split()[1].startswith(prefix)]
    body = ";".join(kept) + ";\n"
    text = text[:start.start()] + f"COMPONENTS {len(kept)} ;" + body + text[end.start():]
    text = re.sub(r"\(\s*" + re.escape(prefix) + r"\w+\s+\S+\s*\)", "", text)
    open(args.output, "w").write(text)
    print(f"removed spare_{victim} ({len(entries) - len(kept)} cells) from {args.def_file}")


if __name__ == "__main__":
    main()
