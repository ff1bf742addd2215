#!/usr/bin/env python3
"""Worst slacks of a base layout and its metal-only change, from the timing sessions of each corner.

  eco_timing.py LOG [LOG ...] [--signoff REPORT.json --label LABEL --tolerance NS]

Each log holds one line 'eco timing LABEL CORNER: setup S hold H ns' and may hold lines
'eco pin LABEL CORNER: PIN setup S hold H ns'. The table gives base and change at each corner; the check fails
when a slack of the change is negative. With --signoff, the figures of LABEL must also lie within the tolerance
of sign-off's functional-mode figures in that report. A log without its line fails the check.
"""

import argparse
import json
import re
import sys

TIMING = re.compile(r"^eco timing (\S+) (\S+): setup ([-+]?\d+\.\d+) hold ([-+]?\d+\.\d+) ns$")
PIN = re.compile(r"^eco pin (\S+) (\S+): (\S+) setup ([-+]?\d+\.\d+) hold ([-+]?\d+\.\d+) ns$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--signoff")
    parser.add_argument("--label", default="change")
    parser.add_argument("--tolerance", type=float, default=0.05)
    args = parser.parse_args()

    slacks = {}
    pins = {}
    for path in args.logs:
        found = 0
        try:
            with open(path) as stream:
                for line in stream:
                    match = TIMING.match(line.strip())
                    if match:
                        label, corner, setup, hold = match.groups()
                        slacks[(label, corner)] = (float(setup), float(hold))
                        found += 1
                    match = PIN.match(line.strip())
                    if match:
                        label, corner, pin, setup, hold = match.groups()
                        pins[(label, corner, pin)] = (float(setup), float(hold))
        except OSError as error:
            print(f"eco_timing: FAIL, {error}")
            return 1
        if found != 1:
            print(f"eco_timing: FAIL, {path} holds {found} timing lines, not one")
            return 1

    failed = False
    corners = sorted({corner for _, corner in slacks})
    for corner in corners:
        for check, index in (("setup", 0), ("hold", 1)):
            base = slacks.get(("base", corner))
            change = slacks.get(("change", corner))
            if change is None:
                print(f"eco_timing: FAIL, no change figures at {corner}")
                return 1
            text = f"eco timing {check:5s} {corner:16s}"
            if base is not None:
                text += f" base {base[index]:+.3f}"
            text += f"  change {change[index]:+.3f}"
            if base is not None:
                text += f"  difference {change[index] - base[index]:+.3f}"
            print(text + " ns")
            if change[index] < 0:
                failed = True
    for (label, corner, pin), (setup, hold) in sorted(pins.items()):
        print(f"eco pin {label:6s} {corner:16s} {pin} setup {setup:+.3f} hold {hold:+.3f} ns")

    if args.signoff:
        try:
            with open(args.signoff) as stream:
                figures = json.load(stream)["figures"]
        except (OSError, ValueError, KeyError) as error:
            print(f"eco_timing: FAIL, {args.signoff} cannot be read: {error}")
            return 1
        for corner in corners:
            ours = slacks.get((args.label, corner))
            for check, index in (("setup", 0), ("hold", 1)):
                key = f"{check}_slack_func_{corner}_ns"
                if ours is None or key not in figures:
                    print(f"eco_timing: FAIL, no {args.label} figure or sign-off figure {key}")
                    return 1
                difference = ours[index] - figures[key]
                verdict = "within" if abs(difference) <= args.tolerance else "OUTSIDE"
                print(f"eco timing {args.label} against sign-off, {check} {corner}: {ours[index]:+.3f} and "
                      f"{figures[key]:+.3f} ns, {difference:+.3f} ns, {verdict} {args.tolerance:.3f}")
                if abs(difference) > args.tolerance:
                    failed = True
    if failed:
        print("eco_timing: FAIL, a slack of the change is negative or lies outside the tolerance of sign-off's")
        return 1
    print("eco_timing: PASS, every worst slack met" + (", and within the tolerance of sign-off's" if args.signoff else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
