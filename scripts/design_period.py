#!/usr/bin/env python3
"""Writes a copy of design.json with another period for the core clock."""

import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", type=pathlib.Path)
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--out", type=pathlib.Path, required=True)
args = parser.parse_args()

design = json.loads(args.design.read_text())
clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
if len(clocks) != 1:
    sys.exit(f"design_period: {args.design} has {len(clocks)} clocks named {args.clock}")

# The bench takes the first clock's period, so the core clock must stay first.
if design["clocks"][0]["port"] != args.clock:
    sys.exit(f"design_period: {args.clock} is not the first clock of {args.design}")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns

args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(json.dumps(design, indent=2) + "\n")
