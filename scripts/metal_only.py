#!/usr/bin/env python3
"""Check that a change of a routed layout is metal-only, against the layout it started from.

  metal_only.py check BASE.gds BASE.def CHANGED.gds CHANGED.def --map MAP --layers LYP
  metal_only.py move DEF GDS INSTANCE DX DY OUT.def OUT.gds

check takes the interconnect to be every layer that the layer map gives to Metal1 up to TopMetal2 and their
vias. Every other layer in either GDS, the front end up to and including Cont among them, must give an empty
XOR of its merged shapes (worked out on the hierarchy, which gives the flat result) and the same texts. Every
DEF component must keep its master, status, place and orientation. The last line is 'metal_only: PASS' or
'metal_only: FAIL ...', and the exit status is 1 on a failure and 2 on an error. move writes copies of a DEF
and its GDS with one instance moved by DX and DY microns, as a bad input for the check.
"""

import argparse
import hashlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

INTERCONNECT = re.compile(r"^(Metal\d|TopMetal\d|Via\d|TopVia\d)$")

# Layers that every cell layout of the kit draws; a GDS without them holds no cell layouts
REQUIRED = ("Activ", "GatPoly", "Cont")


class CheckError(Exception):
    pass


def interconnect_layers(map_path):
    numbers = set()
    with open(map_path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 4 and not words[0].startswith("#") and INTERCONNECT.match(words[0]):
                numbers.add(int(words[2]))
    if not numbers:
        raise CheckError(f"{map_path} names no metal or via layer")
    return numbers


def layer_names(lyp_path):
    names = {}
    for properties in ElementTree.parse(lyp_path).getroot().iter("properties"):
        match = re.match(r"\s*(?:\S+\s+)?(\d+)/(\d+)", properties.findtext("source") or "")
        name = properties.findtext("name") or ""
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name.split(".")[0]
    if not names:
        raise CheckError(f"{lyp_path} names no layer")
    return names


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def texts(layout, top, index):
    found = []
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.append((text.string, text.x, text.y))
        shapes.next()
    return sorted(found)


def compare_layers(base_path, changed_path, interconnect, names):
    base, base_top = read_gds(base_path)
    changed, changed_top = read_gds(changed_path)
    if base.dbu != changed.dbu:
        raise CheckError(f"database units differ: {base.dbu} and {changed.dbu}")
    if base_top.name != changed_top.name:
        raise CheckError(f"top cells differ: {base_top.name} and {changed_top.name}")

    keys = set()
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in interconnect:
                keys.add((info.layer, info.datatype))

    # Both layouts' regions share one store, so that the XOR works on the hierarchy, not on every shape flat
    store = db.DeepShapeStore()
    store.threads = 4
    failures = []
    shape_counts = {}
    for key in sorted(keys):
        name = names.get(key, "unnamed")
        regions = []
        text_lists = []
        for layout, top in ((base, base_top), (changed, changed_top)):
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
                text_lists.append([])
                continue
            regions.append(db.Region(top.begin_shapes_rec(index), store))
            text_lists.append(texts(layout, top, index))
        difference = regions[0] ^ regions[1]
        count = regions[0].count()
        shape_counts[name] = shape_counts.get(name, 0) + count
        verdict = "same"
        if not difference.is_empty():
            box = difference.bbox()
            verdict = f"DIFFERS over {box.width() * base.dbu:.2f} x {box.height() * base.dbu:.2f} um at " \
                f"({box.left * base.dbu:.2f}, {box.bottom * base.dbu:.2f})"
            failures.append(f"layer {name} {key[0]}/{key[1]} differs")
        if text_lists[0] != text_lists[1]:
            verdict += ", texts differ"
            failures.append(f"texts on {name} {key[0]}/{key[1]} differ")
        print(f"layer {name:12s} {key[0]:3d}/{key[1]:<3d} {count:10d} shapes, {len(text_lists[0]):6d} texts: {verdict}")

    for name in REQUIRED:
        if shape_counts.get(name, 0) == 0:
            raise CheckError(f"the base GDS holds no {name} shapes, so it has no cell layouts to compare")
    return failures


def def_sections(path):
    with open(path) as stream:
        text = stream.read()
    sections = {}
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CheckError(f"{path} has no {name} section")
        statements = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
        if len(statements) != int(match.group(1)):
            raise CheckError(f"{path}: {name} says {match.group(1)}, read {len(statements)}")
        sections[name] = statements
    return sections


def components(statements, path):
    placed = {}
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: cannot read component statement: {statement[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", statement)
        if not place:
            raise CheckError(f"{path}: component {words[1]} has no placement")
        placed[words[1]] = (words[2],) + place.groups()
    return placed


def nets(statements):
    return {statement.split()[1]: hashlib.sha256(" ".join(statement.split()).encode()).hexdigest()
            for statement in statements}


def compare_defs(base_path, changed_path):
    base = def_sections(base_path)
    changed = def_sections(changed_path)
    base_components = components(base["COMPONENTS"], base_path)
    changed_components = components(changed["COMPONENTS"], changed_path)

    failures = []
    for name in sorted(base_components.keys() - changed_components.keys()):
        failures.append(f"component {name} was removed")
    for name in sorted(changed_components.keys() - base_components.keys()):
        failures.append(f"component {name} was added")
    for name in sorted(base_components.keys() & changed_components.keys()):
        if base_components[name] != changed_components[name]:
            master, status, x, y, orient = base_components[name]
            now = changed_components[name]
            failures.append(f"component {name} was {master} {status} ({x} {y}) {orient}, "
                            f"is {now[0]} {now[1]} ({now[2]} {now[3]}) {now[4]}")
    print(f"components: {len(base_components)} in the base, {len(changed_components)} after the change, "
          f"{len(failures)} differ")

    base_nets = nets(base["NETS"])
    changed_nets = nets(changed["NETS"])
    rewired = sorted(name for name in base_nets.keys() & changed_nets.keys() if base_nets[name] != changed_nets[name])
    added = sorted(changed_nets.keys() - base_nets.keys())
    removed = sorted(base_nets.keys() - changed_nets.keys())
    print(f"nets: {len(rewired)} changed in pins or wiring, {len(added)} added, {len(removed)} removed")
    for label, names in (("changed", rewired), ("added", added), ("removed", removed)):
        if names:
            shown = " ".join(names[:20]) + (" ..." if len(names) > 20 else "")
            print(f"nets {label}: {shown}")
    return failures


def check(args):
    interconnect = interconnect_layers(args.map)
    names = layer_names(args.layers)
    print(f"interconnect layers, not compared: {' '.join(str(number) for number in sorted(interconnect))}")
    failures = compare_layers(args.base_gds, args.changed_gds, interconnect, names)
    failures += compare_defs(args.base_def, args.changed_def)
    for failure in failures[:40]:
        print(f"difference: {failure}")
    if failures:
        count = len(failures)
        print(f"metal_only: FAIL, {count} difference{'s' if count > 1 else ''} below the interconnect or in placement")
        return 1
    print("metal_only: PASS")
    return 0


def move(args):
    with open(args.def_file) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{args.def_file} has no UNITS")
    scale = int(units.group(1))
    pattern = re.compile(rf"(^\s*-\s+{re.escape(args.instance)}\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)",
                         re.M | re.S)
    match = pattern.search(text)
    if not match:
        raise CheckError(f"{args.def_file} has no placed component {args.instance}")
    master = match.group(2)
    x, y = int(match.group(3)), int(match.group(4))
    dx, dy = round(args.dx * scale), round(args.dy * scale)
    text = text[:match.start(3)] + f"{x + dx} {y + dy}" + text[match.end(4):]
    with open(args.out_def, "w") as stream:
        stream.write(text)

    # The GDS instance is the one of that master whose cell boundary starts where the DEF places the component
    layout, top = read_gds(args.gds)
    boundary = layout.find_layer(189, 4)
    if boundary is None:
        raise CheckError(f"{args.gds} has no prBoundary layer")
    corner = db.Point(round(x / scale / layout.dbu), round(y / scale / layout.dbu))
    found = [inst for inst in top.each_inst()
             if inst.cell.name == master and inst.bbox_per_layer(boundary).p1 == corner]
    if len(found) != 1:
        raise CheckError(f"{len(found)} instances of {master} start at {x / scale} {y / scale} um in {args.gds}")
    found[0].transform(db.Trans(round(args.dx / layout.dbu), round(args.dy / layout.dbu)))
    layout.write(args.out_gds)
    print(f"moved {args.instance} ({master}) by {args.dx} {args.dy} um into {args.out_def} and {args.out_gds}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("base_gds")
    checker.add_argument("base_def")
    checker.add_argument("changed_gds")
    checker.add_argument("changed_def")
    checker.add_argument("--map", required=True, help="the platform's DEF to GDS layer map")
    checker.add_argument("--layers", required=True, help="the kit's KLayout layer properties, for layer names")
    mover = commands.add_parser("move")
    mover.add_argument("def_file")
    mover.add_argument("gds")
    mover.add_argument("instance")
    mover.add_argument("dx", type=float)
    mover.add_argument("dy", type=float)
    mover.add_argument("out_def")
    mover.add_argument("out_gds")
    args = parser.parse_args()
    try:
        return check(args) if args.command == "check" else move(args)
    except Exception as error:
        print(f"metal_only: FAIL, {error}" if args.command == "check" else f"metal_only move: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
