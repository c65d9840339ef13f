#!/usr/bin/env python3
# ==============================================================================
# grade_design.py
# Design description of a speed grade, one clock's period changed
# ==============================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--clock", required=True)
parser.add_argument("--period-ps", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
if len(clocks) != 1:
    raise SystemExit(f"grade_design.py: {len(clocks)} clocks named {args.clock} in {args.design}")

period_ns = round(args.period_ps / 1000.0, 6)
old_ns = clocks[0]["period_ns"]
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"grade_design.py: {args.clock} {old_ns} ns to {period_ns} ns in {args.out}")
