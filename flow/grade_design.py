#!/usr/bin/env python3
"""Writes a speed grade's design file: grade_design.py DESIGN PERIOD_NS OUT."""
import json
import sys

source, period, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
design = json.load(open(source))

# The core clock is the first clock, and the bench takes its period from it
core = design["clocks"][0]
if core["port"] != "clk":
    sys.exit(f"grade_design.py: the first clock of {source} is {core['port']}, not clk")
core["period_ns"] = period
core["target_ns"] = period

json.dump(design, open(out, "w"), indent=2)
print(f"wrote {out}: clk at {period} ns")
