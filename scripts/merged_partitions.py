"""Holds the partitions in a merged top GDS to the top's DEF: each instance's place and orientation, and each of
its pin labels inside the pin that the partition's abstract gives, turned as the DEF turns the instance.

Usage: merged_partitions.py GDS DEF LEF [--master scaler_channel]
"""

import argparse
import re
import sys

import klayout.db as db

# DEF orientation as KLayout's rotation code with mirroring about the x axis first
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True)}
TOLERANCE = 0.002


def fail(text):
    print(f"merged_partitions: FAIL, {text}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def def_instances(path, master):
    text = read_text(path)
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not unit or not components:
        fail(f"{path} has no UNITS or COMPONENTS section")
    unit = int(unit.group(1))
    found = {}
    pattern = re.compile(r"-\s+(\S+)\s+" + re.escape(master) +
                         r"\b[^;]*?\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
    for name, x, y, orient in pattern.findall(components.group(1)):
        if orient not in ORIENTATIONS:
            fail(f"{name} has an unknown orientation {orient}")
        found[name] = (int(x) / unit, int(y) / unit, orient)
    if not found:
        fail(f"{path} places no {master}")
    return found


def lef_macro(path, master):
    text = read_text(path)
    body = re.search(r"^MACRO " + re.escape(master) + r"\b(.*?)^END " + re.escape(master) + r"\b", text, re.M | re.S)
    if not body:
        fail(f"{path} has no macro {master}")
    body = body.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        fail(f"{path}: {master} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", pin):
            continue
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin)]
        if not rects:
            fail(f"{path}: pin {name} of {master} has no shape")
        pins[name] = rects
    return float(size.group(1)), float(size.group(2)), pins


# The DEF's placement point is the lower left of the turned outline
def def_transform(x, y, orient, width, height):
    rotation, mirror = ORIENTATIONS[orient]
    turn = db.DCplxTrans(1.0, 90.0 * rotation, mirror, 0.0, 0.0)
    box = turn * db.DBox(0, 0, width, height)
    return db.DCplxTrans(x - box.left, y - box.bottom) * turn


def same_trans(one, other):
    return (abs(one.angle - other.angle) < 1e-6 and one.is_mirror() == other.is_mirror()
            and abs(one.disp.x - other.disp.x) < TOLERANCE and abs(one.disp.y - other.disp.y) < TOLERANCE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("lef")
    parser.add_argument("--master", default="scaler_channel")
    args = parser.parse_args()

    placed = def_instances(args.def_file, args.master)
    width, height, pins = lef_macro(args.lef, args.master)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    partition = layout.cell(args.master)
    if partition is None:
        fail(f"{args.gds} holds no cell {args.master}")

    labels = []
    for index in layout.layer_indexes():
        for shape in partition.shapes(index).each(db.Shapes.STexts):
            labels.append((shape.text_string, shape.dtext.trans * db.DPoint(0, 0)))
    names = {name for name, _ in labels}
    unlabelled = sorted(set(pins) - names)
    if unlabelled:
        fail(f"{len(unlabelled)} pins of {args.master} have no label in its GDS: {unlabelled[:5]}")

    instances = [inst for inst in top.each_inst() if inst.cell.name == args.master]
    if len(instances) != len(placed):
        fail(f"{args.gds} holds {len(instances)} {args.master} instances, {args.def_file} places {len(placed)}")

    faults = []
    orientations = {}
    checked = 0
    for name, (x, y, orient) in sorted(placed.items()):
        wanted = def_transform(x, y, orient, width, height)
        outline = wanted * db.DBox(0, 0, width, height)
        matches = [inst for inst in instances if same_trans(inst.dcplx_trans, wanted)]
        if len(matches) != 1:
            near = [str(inst.dcplx_trans) for inst in instances if inst.dbbox().overlaps(outline)]
            faults.append(f"{name} ({orient} at {x:.2f} {y:.2f}) is placed otherwise in the GDS {near}")
            continue
        instance = matches[0]
        if (instance.dcplx_trans * partition.dbbox()) != outline:
            faults.append(f"{name}: the GDS outline {instance.dcplx_trans * partition.dbbox()} is not {outline}")
        orientations[orient] = orientations.get(orient, 0) + 1
        for label, point in labels:
            if label not in pins:
                continue
            where = instance.dcplx_trans * point
            boxes = [wanted * db.DBox(*rect) for rect in pins[label]]
            if not any(box.enlarged(TOLERANCE, TOLERANCE).contains(where) for box in boxes):
                faults.append(f"{name}/{label}: label at {where} lies outside the pin {boxes[0]}")
            checked += 1

    if faults:
        fail(f"{len(faults)} faults: " + "; ".join(faults[:4]))
    counts = ", ".join(f"{count} {orient}" for orient, count in sorted(orientations.items()))
    print(f"merged_partitions: PASS, {len(placed)} {args.master} instances in {args.gds} placed and turned as "
          f"{args.def_file} places them ({counts}), {checked} pin labels inside their pins")


if __name__ == "__main__":
    main()
