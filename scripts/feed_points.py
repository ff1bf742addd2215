"""Feed points of the top's rails, read from its routed DEF.

The chip's grid can join the engine only at its ring, since TopMetal2 is the highest layer, so each rail is fed
where its TopMetal2 straps cross its own ring's west and east sides. The points are written as the sign-off
configuration's [power] table, or checked against one.

Usage:
  feed_points.py DEF --write TOML [--comment TEXT]
  feed_points.py DEF --check TOML
"""

import argparse
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
LAYER = "TopMetal2"
RING_LAYER = "TopMetal1"
WINDOW = ('from_ns = "window_start_ns"', 'to_ns = "window_end_ns"')


def fail(text):
    print(f"feed_points: FAIL, {text}")
    sys.exit(1)


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not unit:
        fail(f"{path} has no UNITS line")
    unit = int(unit.group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no SPECIALNETS section")

    straps = {rail: [] for rail in RAILS}
    rings = {rail: [] for rail in RAILS}
    net = None
    shape = re.compile(r"(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (STRIPE|RING) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    for line in section.group(1).splitlines():
        start = re.match(r"\s*- (\S+) ", line)
        if start:
            net = start.group(1)
            continue
        found = shape.search(line)
        if not found or net not in RAILS:
            continue
        layer, _, kind, x0, y0, x1, y1 = found.groups()
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        if kind == "STRIPE" and layer == LAYER and y0 == y1:
            straps[net].append(y0)
        elif kind == "RING" and layer == RING_LAYER and x0 == x1:
            rings[net].append(x0)

    points = {}
    for rail in RAILS:
        if len(set(rings[rail])) != 2:
            fail(f"{path}: {rail} has {len(set(rings[rail]))} upright {RING_LAYER} ring sides, wanted 2")
        if not straps[rail]:
            fail(f"{path}: {rail} has no horizontal {LAYER} strap")
        west, east = sorted(set(rings[rail]))
        ys = sorted(set(straps[rail]))
        points[rail] = [[LAYER, round(x / unit, 3), round(y / unit, 3)] for x in (west, east) for y in ys]
    return points


def toml_text(points, comment):
    lines = [f"# {line}" if line else "#" for line in comment.splitlines()]
    lines += ["[power]", *WINDOW]
    for rail in RAILS:
        items = [f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in points[rail]]
        rows = [", ".join(items[i:i + 4]) for i in range(0, len(items), 4)]
        lines.append(f"sources.{rail} = [")
        lines += [f"  {row}," for row in rows[:-1]] + [f"  {rows[-1]}", "]"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="TOML")
    action.add_argument("--check", metavar="TOML")
    parser.add_argument("--comment", default="")
    args = parser.parse_args()

    points = read_def(args.def_file)
    counts = ", ".join(f"{rail} {len(points[rail])}" for rail in RAILS)
    if args.write:
        with open(args.write, "w") as handle:
            handle.write(toml_text(points, args.comment))
        print(f"feed_points: PASS, wrote {args.write} from {args.def_file} ({counts} points)")
        return

    try:
        with open(args.check, "rb") as handle:
            power = tomllib.load(handle).get("power", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.check}: {error}")
    faults = []
    for rail in RAILS:
        given = power.get("sources", {}).get(rail)
        if given is None:
            faults.append(f"{rail} has no sources in {args.check}")
            continue
        given = sorted((layer, round(x, 2), round(y, 2)) for layer, x, y in given)
        wanted = sorted((layer, round(x, 2), round(y, 2)) for layer, x, y in points[rail])
        if given != wanted:
            missing = sorted(set(wanted) - set(given))
            extra = sorted(set(given) - set(wanted))
            faults.append(f"{rail}: {len(missing)} of the layout's points missing {missing[:2]}, "
                          f"{len(extra)} not on the layout {extra[:2]}")
    if faults:
        fail(f"{args.check} against {args.def_file}: " + "; ".join(faults))
    print(f"feed_points: PASS, {args.check} feeds each rail where the straps of {args.def_file} cross its ring "
          f"({counts} points)")


if __name__ == "__main__":
    main()
