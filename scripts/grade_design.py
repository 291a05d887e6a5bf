#!/usr/bin/env python3
"""Writes a speed grade's design description: the design's own, with the grade's period on the compute clock, so
that sign-off runs the same bench runs at that period (it adds +period_ns from the first clock)."""
import json
import sys

if len(sys.argv) != 4:
    sys.exit("usage: grade_design.py DESIGN_JSON PERIOD_NS TARGET")
source, period, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
design = json.load(open(source))
clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
    sys.exit(f"grade design: {source} must give clk first and once")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period
with open(target, "w") as handle:
    handle.write(json.dumps(design, indent=1))
