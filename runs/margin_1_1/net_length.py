#!/usr/bin/env python3
# Routed wire length of every net in a DEF, in um, as TSV (net, length, segments)

import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: net_length.py DESIGN.def")

units = None
in_nets = False
net = None
length = 0
segments = 0
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def flush():
    if net is not None:
        print(f"{net}\t{length / units:.3f}\t{segments}")


with open(sys.argv[1]) as handle:
    for line in handle:
        text = line.strip()
        if units is None and text.startswith("UNITS DISTANCE MICRONS"):
            units = int(text.split()[3])
        if text.startswith("NETS "):
            in_nets = True
            continue
        if text.startswith("END NETS"):
            flush()
            break
        if not in_nets:
            continue
        if text.startswith("- "):
            flush()
            net = text.split()[1]
            length = 0
            segments = 0
        # Each ROUTED or NEW path is a chain of points, where '*' repeats a coordinate.
        for path in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", text)[1:]:
            last = None
            for x, y in point.findall(path.split("RECT")[0]):
                if last is None:
                    x, y = int(x), int(y)
                else:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    length += abs(x - last[0]) + abs(y - last[1])
                    segments += 1
                last = (x, y)

if units is None:
    sys.exit("no UNITS DISTANCE MICRONS line")
