#!/usr/bin/env python3
"""Write a speed grade's design description from the base's: the core clock's period, the grade's
constraints and settings, and the same bench runs at the grade's core period.

  grade_designs.py BASE.json PERIOD_NS SDC SETTINGS OUT.json
"""

import json
import sys


def main():
    source, period, sdc, settings, out = sys.argv[1:6]
    period = float(period)
    with open(source) as stream:
        design = json.load(stream)
    cores = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(cores) != 1:
        print(f"grade_designs: {source} names clk_core {len(cores)} times")
        return 1
    cores[0]["period_ns"] = period
    cores[0]["target_ns"] = period
    design["flow"]["sdc"] = [sdc]
    if design["flow"]["config"].endswith("settings.tcl"):
        design["flow"]["config"] = settings
    runs = design["bench"]["plusargs"]
    if not runs or any("+period_ns=" in run for run in runs):
        print(f"grade_designs: {source} has no bench runs, or one that sets the period already")
        return 1
    design["bench"]["plusargs"] = [f"{run} +period_ns={period:g}" for run in runs]
    with open(out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"grade_designs: {out}, clk_core {period:g} ns, {len(runs)} bench runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
