#!/usr/bin/env python3
"""Check that a change of a routed layout is metal-only, against the layout it started from.

  metal_only.py check BASE.gds BASE.def CHANGED.gds CHANGED.def --map MAP --layers LYP [--changed-layers-only LIST]
  metal_only.py merged BASE.gds CHANGED.gds --def TOP.def --master CELL --expect-layers FILE_OR_LIST
                       --map MAP --layers LYP
  metal_only.py move DEF GDS INSTANCE DX DY OUT.def OUT.gds

Every layer and datatype of either GDS is compared by the XOR of its merged shapes, worked out on the
hierarchy, and by its texts. check takes the interconnect to be every layer number that the layer map gives to
Metal1 up to TopMetal2 and their vias. Any difference on another layer, the front end up to and including Cont
among them, fails, and so does a changed DEF component. Interconnect differences are reported, and with
--changed-layers-only they must exist and lie on the listed layers only. merged compares a top GDS merged with a
changed partition against its base: there must be differences, all inside the DEF outlines of the partition's
instances and on exactly the layers of the partition's own change. A LIST names layers or ranges, such as
'Metal1-Metal5,Via1-Via4', and a FILE is a log of check whose line 'changed layers: ...' is read. The last line
is 'metal_only: PASS' or 'metal_only: FAIL ...', and the exit status is 1 on a failure and 2 on an error. move
writes copies of a DEF and its GDS with one instance moved by DX and DY microns, as a bad input for the check.
"""

import argparse
import hashlib
import multiprocessing
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

INTERCONNECT = re.compile(r"^(Metal\d|TopMetal\d|Via\d|TopVia\d)$")

# Layers that every cell layout of the kit draws; a GDS without them holds no cell layouts
REQUIRED = ("Activ", "GatPoly", "Cont")

BOUNDARY = (189, 4)
ROTATED = ("E", "W", "FE", "FW")


class CheckError(Exception):
    pass


# Layer names and order

def interconnect_layers(map_path):
    numbers = {}
    with open(map_path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 4 and not words[0].startswith("#") and INTERCONNECT.match(words[0]):
                numbers.setdefault(int(words[2]), words[0])
    if not numbers:
        raise CheckError(f"{map_path} names no metal or via layer")
    return numbers


def layer_names(lyp_path):
    names = {}
    for properties in ElementTree.parse(lyp_path).getroot().iter("properties"):
        match = re.match(r"\s*(?:\S+\s+)?(\d+)/(\d+)", properties.findtext("source") or "")
        name = properties.findtext("name") or ""
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        raise CheckError(f"{lyp_path} names no layer")
    return names


class Layers:
    """Names of layer and datatype pairs, and of the masks they belong to, in stack order."""

    def __init__(self, map_path, lyp_path):
        self.interconnect = interconnect_layers(map_path)
        self.names = layer_names(lyp_path)
        self.stack = {name: position for position, name in enumerate(self.interconnect.values())}
        self.known = set(self.stack) | {name.split(".")[0] for name in self.names.values()}

    def name(self, key):
        return self.names.get(key, f"{self.mask(key)}.{key[1]}")

    def mask(self, key):
        if key[0] in self.interconnect:
            return self.interconnect[key[0]]
        name = self.names.get(key) or self.names.get((key[0], 0))
        return name.split(".")[0] if name else f"layer{key[0]}"

    def is_interconnect(self, key):
        return key[0] in self.interconnect

    def order(self, key):
        if self.is_interconnect(key):
            return (1, self.stack[self.interconnect[key[0]]], key[1])
        return (0, key[0], key[1])

    def sorted_masks(self, masks):
        position = {}
        for key in self.names:
            position.setdefault(self.mask(key), self.order(key)[:2])
        for name in self.interconnect.values():
            position[name] = (1, self.stack[name])
        return sorted(masks, key=lambda mask: position.get(mask, (0, 10 ** 6)))


def layer_list(text, layers):
    if text.strip().lower() == "none":
        return set()
    names = set()
    for item in re.split(r"[\s,]+", text.strip()):
        if not item:
            continue
        span = re.fullmatch(r"([A-Za-z]+)(\d+)-([A-Za-z]+)(\d+)", item)
        if span:
            if span.group(1) != span.group(3) or int(span.group(2)) > int(span.group(4)):
                raise CheckError(f"layer range {item} must count up within one layer name")
            expanded = [f"{span.group(1)}{number}" for number in range(int(span.group(2)), int(span.group(4)) + 1)]
        else:
            expanded = [item]
        for name in expanded:
            if name not in layers.known:
                raise CheckError(f"no layer {name} in the layer map or layer properties")
            names.add(name)
    if not names:
        raise CheckError(f"'{text}' names no layer")
    return names


def expected_layers(argument, layers):
    if not os.path.isfile(argument):
        return layer_list(argument, layers)
    found = None
    with open(argument) as stream:
        for line in stream:
            match = re.match(r"^changed layers:\s*(.*)$", line.strip())
            if match:
                found = match.group(1)
    if found is None:
        raise CheckError(f"{argument} has no line 'changed layers: ...'")
    return layer_list(found, layers) if found.strip() else set()


# GDS comparison

def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def read_pair(base_path, changed_path):
    base, base_top = read_gds(base_path)
    changed, changed_top = read_gds(changed_path)
    if base.dbu != changed.dbu:
        raise CheckError(f"database units differ: {base.dbu} and {changed.dbu}")
    if base_top.name != changed_top.name:
        raise CheckError(f"top cells differ: {base_top.name} and {changed_top.name}")
    return (base, base_top), (changed, changed_top)


# Inherited by the worker processes on fork, together with their own shape store
SOURCES = {}
STORE = None


def bounding(region):
    if region.is_empty():
        return None
    box = region.bbox()
    return (box.left, box.bottom, box.right, box.top)


def compare_layer(key):
    global STORE
    if STORE is None:
        STORE = db.DeepShapeStore()
        STORE.threads = 1

    shapes = []
    labels = []
    counts = []
    for layout, top in SOURCES["layouts"]:
        index = layout.find_layer(*key)
        if index is None:
            shapes.append(db.Region())
            labels.append(db.Region())
            counts.append((0, 0))
            continue
        texts = db.Texts(top.begin_shapes_rec(index), STORE)
        shapes.append(db.Region(top.begin_shapes_rec(index), STORE))
        # A text becomes a 2 dbu square that carries its string, so that a renamed text differs like a moved one
        labels.append(texts.polygons(1, "text"))
        counts.append(texts.count())

    same_string = db.PropertyConstraint.SamePropertiesConstraint
    difference = shapes[0] ^ shapes[1]
    text_difference = labels[0].not_(labels[1], same_string) + labels[1].not_(labels[0], same_string)
    result = {"key": key, "texts_placed": counts, "shapes": bounding(difference), "texts": bounding(text_difference)}
    outlines = SOURCES["outlines"]
    if outlines is not None:
        # The outlines are flat, and a deep region with two source layouts takes no flat operand, so the
        # difference is flattened first
        flat = db.Region()
        flat.insert(difference)
        flat.insert(text_difference)
        result["outside"] = bounding(flat.not_inside(db.Region(outlines)))
        result["copies"] = sum(1 for box in outlines if not flat.interacting(db.Region(box)).is_empty())
    return result


def placements(layout, top):
    placed = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placed.get(index, 0)
        if count:
            for instance in layout.cell(index).each_inst():
                placed[instance.cell_index] = placed.get(instance.cell_index, 0) + count * instance.size()
    return placed


def compare_layouts(pair, outlines, jobs):
    # Flat shape counts, texts included, and the hierarchical ones as the work of each layer
    keys = set()
    weight = {}
    flat = {}
    for side, (layout, top) in enumerate(pair):
        placed = placements(layout, top)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            keys.add(key)
            sizes = {cell: layout.cell(cell).shapes(index).size() for cell in placed}
            weight[key] = weight.get(key, 0) + sum(sizes.values())
            flat.setdefault(key, [0, 0])[side] = sum(placed[cell] * size for cell, size in sizes.items())

    # Heaviest layers first, so that the workers finish close together
    order = sorted(keys, key=lambda key: -weight[key])
    SOURCES["layouts"] = pair
    SOURCES["outlines"] = outlines
    if jobs < 1:
        raise CheckError(f"--jobs {jobs} is no number of workers")
    if jobs > 1:
        # The pool stops with an error, rather than waiting for ever, when a worker dies
        with ProcessPoolExecutor(jobs, mp_context=multiprocessing.get_context("fork")) as pool:
            results = list(pool.map(compare_layer, order))
    else:
        results = [compare_layer(key) for key in order]
    for result in results:
        texts = result.pop("texts_placed")
        result["counts"] = [(flat[result["key"]][side] - texts[side], texts[side]) for side in (0, 1)]
    return {result["key"]: result for result in results}


def union(first, second):
    if first is None or second is None:
        return first or second
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3]))


def describe(box, dbu):
    left, bottom, right, top = (value * dbu for value in box)
    return f"{right - left:.3f} x {top - bottom:.3f} um at ({left:.3f}, {bottom:.3f})"


def differs(result):
    return result["shapes"] is not None or result["texts"] is not None


def report_layer(result, layers, dbu):
    key = result["key"]
    (shapes, texts), (changed_shapes, changed_texts) = result["counts"]
    verdict = "same"
    if differs(result):
        verdict = f"differs over {describe(union(result['shapes'], result['texts']), dbu)}"
        if (shapes, texts) != (changed_shapes, changed_texts):
            verdict += f", {changed_shapes} shapes and {changed_texts} texts after"
        if result["texts"] is not None:
            verdict += ", texts differ"
        if "outside" in result:
            copies = f"{result['copies']} of {len(SOURCES['outlines'])} copies"
            if result["outside"] is None:
                verdict += f", all inside the outlines, in {copies}"
            else:
                verdict += f", OUTSIDE the outlines over {describe(result['outside'], dbu)}, in {copies}"
    print(f"layer {layers.name(key):20s} {key[0]:3d}/{key[1]:<3d} {shapes:10d} shapes, {texts:8d} texts: {verdict}")


def report_layers(results, layers, dbu):
    for key in sorted(results, key=layers.order):
        report_layer(results[key], layers, dbu)

    drawn = {}
    for key, result in results.items():
        drawn[layers.mask(key)] = drawn.get(layers.mask(key), 0) + result["counts"][0][0]
    for name in REQUIRED:
        if drawn.get(name, 0) == 0:
            raise CheckError(f"the base GDS holds no {name} shapes, so it has no cell layouts to compare")

    changed = layers.sorted_masks({layers.mask(key) for key, result in results.items() if differs(result)})
    print(f"changed layers: {' '.join(changed) if changed else 'none'}")
    return changed


# DEF comparison

def def_sections(path, names=("COMPONENTS", "NETS")):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS")
    sections = {"UNITS": int(units.group(1))}
    for name in names:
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


def instance_outlines(def_path, master, layout, lef_path):
    if lef_path:
        with open(lef_path) as stream:
            macro = re.search(rf"^\s*MACRO\s+{re.escape(master)}\s*$(.*?)^\s*END\s+{re.escape(master)}\s*$",
                              stream.read(), re.M | re.S)
        size = macro and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
        if not size:
            raise CheckError(f"{lef_path} gives no SIZE of {master}")
        width, height = float(size.group(1)), float(size.group(2))
    else:
        cell = layout.cell(master)
        if cell is None:
            raise CheckError(f"the changed GDS has no cell {master}")
        boundary = layout.find_layer(*BOUNDARY)
        box = cell.dbbox_per_layer(boundary) if boundary is not None else db.DBox()
        if box.empty():
            box = cell.dbbox()
        width, height = box.width(), box.height()

    sections = def_sections(def_path, ("COMPONENTS",))
    scale = sections["UNITS"]
    outlines = []
    placed = []
    for name, (cell_master, status, x, y, orient) in sorted(components(sections["COMPONENTS"], def_path).items()):
        if cell_master != master:
            continue
        if x is None:
            raise CheckError(f"{def_path}: {name} of {master} is {status}")
        # DEF places the lower-left corner of the oriented outline
        across, up = (height, width) if orient in ROTATED else (width, height)
        left, bottom = int(x) / scale, int(y) / scale
        outlines.append(db.DBox(left, bottom, left + across, bottom + up).to_itype(layout.dbu))
        placed.append(f"{name} ({left:.2f}, {bottom:.2f}) {orient}")
    if not placed:
        raise CheckError(f"{def_path} places no instance of {master}")
    print(f"outlines: {len(placed)} instances of {master}, {width:.2f} x {height:.2f} um: {', '.join(placed)}")
    return outlines


# Commands

def verdict(failures, what):
    for failure in failures[:40]:
        print(f"difference: {failure}")
    if failures:
        count = len(failures)
        print(f"metal_only: FAIL, {count} {what}{'s' if count > 1 else ''}, first: {failures[0]}")
        return 1
    print("metal_only: PASS")
    return 0


def check(args):
    layers = Layers(args.map, args.layers)
    allowed = None
    if args.changed_layers_only is not None:
        allowed = layer_list(args.changed_layers_only, layers)
        outside = sorted(name for name in allowed if name not in layers.stack)
        if outside:
            raise CheckError(f"--changed-layers-only names {' '.join(outside)}, which is no metal or via layer")
    pair = read_pair(args.base_gds, args.changed_gds)
    dbu = pair[0][0].dbu
    print(f"interconnect layers, differences reported: {' '.join(layers.interconnect.values())}")
    results = compare_layouts(pair, None, args.jobs)
    changed = report_layers(results, layers, dbu)

    failures = []
    for key in sorted(results, key=layers.order):
        result = results[key]
        if not layers.is_interconnect(key) and differs(result):
            failures.append(f"layer {layers.name(key)} {key[0]}/{key[1]} differs below the interconnect")
    failures += compare_defs(args.base_def, args.changed_def)

    if allowed is not None:
        interconnect = [name for name in changed if name in layers.stack]
        if not interconnect:
            failures.append("no metal or via layer differs, though a change is expected")
        for name in interconnect:
            if name not in allowed:
                failures.append(f"{name} differs, and is not among the layers that may change")
    return verdict(failures, "difference")


def merged(args):
    layers = Layers(args.map, args.layers)
    expected = expected_layers(args.expect_layers, layers)
    pair = read_pair(args.base_gds, args.changed_gds)
    dbu = pair[0][0].dbu
    outlines = instance_outlines(args.def_file, args.master, pair[1][0], args.lef)
    print(f"expected layers: {' '.join(layers.sorted_masks(expected)) if expected else 'none'}")
    results = compare_layouts(pair, outlines, args.jobs)
    changed = report_layers(results, layers, dbu)

    failures = []
    if not changed:
        failures.append(f"no layer differs, so the merge holds the base {args.master}")
    for key in sorted(results, key=layers.order):
        if results[key].get("outside") is not None:
            failures.append(f"layer {layers.name(key)} {key[0]}/{key[1]} differs outside the outlines of {args.master}")
    if changed:
        for name in changed:
            if name not in expected:
                failures.append(f"{name} differs, but not in the change of {args.master}")
        for name in layers.sorted_masks(expected - set(changed)):
            failures.append(f"{name} is the same, but differs in the change of {args.master}")
    return verdict(failures, "problem")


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
    boundary = layout.find_layer(*BOUNDARY)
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
    checker.add_argument("--changed-layers-only", metavar="LIST",
                         help="metal and via layers that must hold every interconnect difference, and at least one")

    merger = commands.add_parser("merged")
    merger.add_argument("base_gds")
    merger.add_argument("changed_gds")
    merger.add_argument("--def", dest="def_file", required=True, help="the top's DEF, for the partition's placement")
    merger.add_argument("--master", required=True, help="the partition's cell")
    merger.add_argument("--expect-layers", required=True, metavar="FILE_OR_LIST",
                        help="the layers of the partition's change, or the log of its check")
    merger.add_argument("--lef", help="a LEF that gives the partition's size, instead of its GDS cell")

    for command in (checker, merger):
        command.add_argument("--map", required=True, help="the platform's DEF to GDS layer map")
        command.add_argument("--layers", required=True, help="the kit's KLayout layer properties, for layer names")
        command.add_argument("--jobs", type=int, default=4, help="worker processes, one layer each at a time")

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
        return {"check": check, "merged": merged, "move": move}[args.command](args)
    except Exception as error:
        print(f"metal_only move: {error}" if args.command == "move" else f"metal_only: FAIL, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
