#!/usr/bin/env python3
"""Writes the design file of a speed grade: design.json with the grade's clock period."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("period_ns", type=float)
parser.add_argument("output")
parser.add_argument("--design", default="design.json")
args = parser.parse_args()

with open(args.design) as source:
    design = json.load(source)
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"{args.design}: expected one clock on port clk, found {len(clocks)}")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns

with open(args.output, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
