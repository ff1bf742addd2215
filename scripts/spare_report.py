#!/usr/bin/env python3
"""Spare-cell figures of a placed or routed DEF: clusters, cells, area, and reach.

Reach is the largest Manhattan distance, centre to centre, from any logic cell to the nearest spare cell of
each kind. The script exits 1 when the DEF holds no spares, when a cluster lacks a kind that another has, when
a spare is not fixed, or when a reach exceeds the limit.
"""

import argparse
import re
import sys

import numpy

SPARE = re.compile(r"^(?P<prefix>[A-Za-z]+)(?P<cluster>\d+)_(?P<kind>[A-Za-z0-9]+?)(?:_(?P<index>\d+))?$")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def def_components(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise SystemExit(f"spare_report: {path} has no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise SystemExit(f"spare_report: cannot read component statement: {statement[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            raise SystemExit(f"spare_report: component {words[1]} is not placed")
        components.append({
            "name": words[1].replace("\\", ""),
            "master": words[2],
            "status": place.group(1),
            "x": int(place.group(2)) / scale,
            "y": int(place.group(3)) / scale,
            "orient": place.group(4),
        })
    if int(section.group(1)) != len(components):
        raise SystemExit(f"spare_report: COMPONENTS says {section.group(1)}, read {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+", help="LEF files with the standard cells' sizes; other masters are macros")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--limit", type=float, default=200.0, help="largest allowed reach (um)")
    parser.add_argument("--csv", help="write the figures to this file as well")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    components = def_components(args.def_file)

    spares = {}
    logic = []
    logic_area = 0.0
    faults = []
    for component in components:
        size = sizes.get(component["master"])
        if size is None and not component["master"].startswith("sg13g2_"):
            continue
        if size is None:
            raise SystemExit(f"spare_report: no LEF size for {component['master']}")
        centre = (component["x"] + size[0] / 2, component["y"] + size[1] / 2)
        match = SPARE.match(component["name"])
        if match and match.group("prefix") == args.prefix:
            if component["status"] != "FIXED":
                faults.append(f"{component['name']} is {component['status']}, not FIXED")
            spares.setdefault(int(match.group("cluster")), []).append((match.group("kind"), component, centre, size))
            continue
        if component["master"].startswith("sg13g2_") and not NOT_LOGIC.match(component["master"]):
            logic.append(centre)
            logic_area += size[0] * size[1]

    if not spares:
        raise SystemExit(f"spare_report: FAIL, no cells named {args.prefix}NN_KIND in {args.def_file}")
    if not logic:
        raise SystemExit(f"spare_report: FAIL, no logic cells in {args.def_file}")

    kinds = sorted({kind for cells in spares.values() for kind, *_ in cells})
    for cluster, cells in sorted(spares.items()):
        missing = set(kinds) - {kind for kind, *_ in cells}
        if missing:
            faults.append(f"cluster {cluster} lacks {' '.join(sorted(missing))}")

    spare_cells = sum(len(cells) for cells in spares.values())
    spare_area = sum(size[0] * size[1] for cells in spares.values() for *_, size in cells)
    points = numpy.array(logic)
    rows = []
    for kind in kinds:
        sites = numpy.array([centre for cells in spares.values() for name, _, centre, _ in cells if name == kind])
        distance = (numpy.abs(points[:, None, 0] - sites[None, :, 0]) + numpy.abs(points[:, None, 1] - sites[None, :, 1])).min(axis=1)
        worst = int(distance.argmax())
        rows.append((kind, len(sites), float(distance.max()), float(numpy.median(distance)), tuple(points[worst])))
        if distance.max() > args.limit:
            faults.append(f"{kind}: a logic cell at ({points[worst][0]:.1f}, {points[worst][1]:.1f}) is {distance.max():.1f} um from the nearest")

    print(f"spares: {len(spares)} clusters, {spare_cells} cells, {spare_area:.1f} um2, "
          f"{100 * spare_area / logic_area:.2f}% of {logic_area:.0f} um2 of logic cells ({len(logic)} cells)")
    print(f"{'kind':<14} {'count':>5} {'reach um':>9} {'median um':>10}  farthest logic cell at")
    for kind, count, reach, median, where in rows:
        print(f"{kind:<14} {count:>5} {reach:>9.1f} {median:>10.1f}  ({where[0]:.1f}, {where[1]:.1f})")
    reach = max(row[2] for row in rows)
    print(f"largest reach: {reach:.1f} um (limit {args.limit:.0f} um)")

    if args.csv:
        with open(args.csv, "w") as out:
            out.write("clusters,spare_cells,spare_area_um2,logic_area_um2,spare_share_pct,largest_reach_um\n")
            out.write(f"{len(spares)},{spare_cells},{spare_area:.1f},{logic_area:.1f},{100 * spare_area / logic_area:.2f},{reach:.1f}\n")

    for fault in faults:
        print(f"spare_report: {fault}")
    if faults:
        print("spare_report: FAIL")
        return 1
    print("spare_report: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
