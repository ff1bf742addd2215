#!/usr/bin/env python3
"""Static IR drop of a partition and the top added per rail, against the specification's 3%.

Usage: python3 scripts/ir_total.py [--names PARTITION TOP] [--period NS] [PARTITION_REPORT TOP_REPORT]
default: build/signoff/scaler_channel/report.json build/signoff/scaler_engine/report.json, named scaler_channel
and scaler_engine, at a core period of 10 ns
"""
import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
NET_FIGURE = re.compile(r"^ir_drop_(?P<net>.+)_pct$")


def fail(text):
    print(f"ir_total: FAIL, {text}")
    sys.exit(1)


def value(figure):
    """A figure is a number, or a record whose value is the number."""
    if isinstance(figure, dict):
        figure = figure.get("value")
    if isinstance(figure, bool) or not isinstance(figure, (int, float)):
        return None
    return float(figure)


def drops(path, expected_name, expected_period):
    """The worst drop and the drop of each supply net, in percent of the supply."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{path} could not be read: {error}")
    if report.get("name") != expected_name and report.get("top") != expected_name:
        fail(f"{path} is the report of {report.get('name')}, not {expected_name}")
    period = value((report.get("figures") or {}).get("period_clk_core_ns"))
    if period is None or abs(period - expected_period) > 0.0005:
        fail(f"{path} was run at a core period of {period} ns, not {expected_period:g} ns")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        fail(f"{path} has no ir check; run sign-off on {expected_name} with the layout checks")
    figures = dict(report.get("figures") or {})
    figures.update(check.get("figures") or {})
    worst = value(figures.get("ir_drop_pct"))
    per_net = {}
    for key, figure in figures.items():
        match = NET_FIGURE.match(key)
        if match and value(figure) is not None:
            per_net[match.group("net")] = value(figure)
    if worst is None and not per_net:
        fail(f"{path}: the ir check ({check.get('status')}) gave no ir_drop figure")
    if worst is None:
        worst = max(per_net.values())
    return worst, per_net, check.get("status")


def main():
    parser = argparse.ArgumentParser(add_help=False)
    parser.add_argument("--names", nargs=2, default=["scaler_channel", "scaler_engine"])
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("reports", nargs="*")
    arguments, unknown = parser.parse_known_args()
    if unknown or len(arguments.reports) not in (0, 2):
        fail("usage: ir_total.py [--names PARTITION TOP] [--period NS] [PARTITION_REPORT TOP_REPORT]")
    paths = arguments.reports or ["build/signoff/scaler_channel/report.json", "build/signoff/scaler_engine/report.json"]
    partition, partition_nets, partition_status = drops(paths[0], arguments.names[0], arguments.period)
    top, top_nets, top_status = drops(paths[1], arguments.names[1], arguments.period)
    print(f"ir_total: partition worst {partition:.3f}% (ir check {partition_status}), "
          f"top worst {top:.3f}% (ir check {top_status})")

    # Rails that both levels name are added net by net; the worst of each level bounds the rest
    rails = sorted(set(partition_nets) & set(top_nets))
    for rail in rails:
        print(f"ir_total: {rail} {partition_nets[rail]:.3f}% + {top_nets[rail]:.3f}% = "
              f"{partition_nets[rail] + top_nets[rail]:.3f}%")
    total = partition + top
    if total > LIMIT_PCT:
        fail(f"partition and top together {total:.3f}% of the supply, over {LIMIT_PCT:g}%")
    print(f"ir_total: PASS, partition and top together {total:.3f}% of the supply (limit {LIMIT_PCT:g}%)")


if __name__ == "__main__":
    main()
