#!/usr/bin/env python3
# Writes the sign-off design file of one top: signoff/imgchip-top.json with the
# top's own core period and SDCs and the RTL of its netlist drop

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("template")
parser.add_argument("out")
parser.add_argument("--period-ps", type=int, required=True)
parser.add_argument("--sdc", nargs=2, required=True, metavar=("FUNC", "TEST"))
parser.add_argument("--drop", nargs="*", default=[], help="RTL files that replace those of the same name")
args = parser.parse_args()

with open(args.template) as file:
    design = json.load(file)

# The test clock runs at twice the core period (test chip specification, Clocks)
periods = {"clk": args.period_ps / 1000, "test_clk": 2 * args.period_ps / 1000}
clocks = {clock["port"] for clock in design["clocks"]}
if clocks != set(periods):
    raise SystemExit(f"design_file: expected clocks {sorted(periods)} in {args.template}, found {sorted(clocks)}")
for clock in design["clocks"]:
    clock["period_ns"] = clock["target_ns"] = round(periods[clock["port"]], 4)

design["flow"]["sdc"] = args.sdc

for path in args.drop:
    names = [name for name in design["files"] if os.path.basename(name) == os.path.basename(path)]
    if len(names) != 1:
        raise SystemExit(f"design_file: {path} replaces no single file of {args.template}")
    design["files"][design["files"].index(names[0])] = path

with open(args.out, "w") as file:
    json.dump(design, file, indent=1)
    file.write("\n")
