#!/usr/bin/env python3
"""Partition port budgets that the routed top gives, by interface: the latest input arrival and the largest
share of the period that the top takes after an output at slow, and the earliest of each at fast, over the
four copies, from scripts/partition_budgets.tcl's tables.

  budget_table.py SLOW.csv FAST.csv
"""

import csv
import re
import sys

GROUPS = [
    ("video in", "input", r"^vin_(valid|sof|eol|stream|tag|data)"),
    ("vin_ready", "output", r"^vin_ready$"),
    ("vout_ready", "input", r"^vout_ready$"),
    ("video out", "output", r"^vout_"),
    ("configuration", "input", r"^cfg_"),
    ("status", "output", r"^stat_"),
    ("coefficient request", "input", r"^coef_(req|write|addr|wdata)"),
    ("coefficient reply", "output", r"^coef_(ack|refused|rdata)"),
    ("reset", "input", r"^rst_core_n$"),
    ("scan in", "input", r"^scan_in"),
    ("scan out", "output", r"^scan_out"),
]


def read(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        sys.exit(f"budget_table: {path} holds no pin")
    table = {}
    for row in rows:
        for name, direction, pattern in GROUPS:
            if re.match(pattern, row["pin"]) and row["direction"] == direction:
                table.setdefault(name, []).append((float(row["budget_ns"]), row["copy"], row["pin"]))
                break
        else:
            sys.exit(f"budget_table: pin {row['pin']} ({row['direction']}) belongs to no interface")
    return table


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: budget_table.py SLOW.csv FAST.csv")
    slow, fast = read(sys.argv[1]), read(sys.argv[2])
    print(f"{'interface':22} {'dir':6} {'pins':>5} {'latest (slow)':>14}  {'at':30} {'earliest (fast)':>15}  at")
    for name, direction, _ in GROUPS:
        if name not in slow or name not in fast:
            sys.exit(f"budget_table: no path reached the {name} pins at both corners")
        latest = max(slow[name])
        earliest = min(fast[name])
        print(f"{name:22} {direction:6} {len(slow[name]):5} {latest[0]:14.3f}  {latest[1] + '/' + latest[2]:30} "
              f"{earliest[0]:15.3f}  {earliest[1]}/{earliest[2]}")


if __name__ == "__main__":
    main()
