#!/usr/bin/env python3
"""Check that an equivalence report of a change against its base names exactly the expected differing points.

  equiv_points.py REPORT.json --only POINT [POINT ...] --status EXIT

A point is a register's name; its data input is the compare point. The job must have ended not equivalent
(exit 1), compared every comparable point, and listed its differences in full. Exit 0 when the differing points
are exactly those given, 1 otherwise.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--only", nargs="+", required=True)
    parser.add_argument("--status", type=int, required=True, help="the equivalence job's exit status")
    args = parser.parse_args()
    try:
        with open(args.report) as stream:
            report = json.load(stream)
        verdict = report["verdict"]
        comparison = report["comparison"]
        differences = comparison["differences"]
        compared = comparison["compare_points_compared"]
        comparable = comparison["compare_points_comparable"]
        truncated = comparison["differences_truncated"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"equiv_points: FAIL, {args.report} cannot be read: {error}")
        return 1

    problems = []
    if args.status != 1 or verdict != "NOT-EQUIVALENT":
        problems.append(f"the job ended {verdict} with exit {args.status}, not NOT-EQUIVALENT with exit 1")
    if compared != comparable:
        problems.append(f"only {compared} of {comparable} points were compared")
    if truncated:
        problems.append("the list of differences was cut short")
    found = set()
    for difference in differences:
        for side in ("golden", "candidate"):
            found.add(difference[side].rsplit(":", 1)[0])
    expected = set(args.only)
    if found != expected:
        problems.append(f"differing points {sorted(found) or 'none'}, expected {sorted(expected)}")
    print(f"equiv_points: {compared} of {comparable} points compared, differing: {' '.join(sorted(found)) or 'none'}")
    if problems:
        print(f"equiv_points: FAIL, {'; '.join(problems)}")
        return 1
    print(f"equiv_points: PASS, the only differing point is {' '.join(sorted(expected))} (data input)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
