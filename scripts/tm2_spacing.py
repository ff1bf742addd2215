#!/usr/bin/env python3
"""TopMetal2 lines wider than 5 um keep 5 um from their neighbours where they run side by side for over 50 um (TM2.bR).

Usage: $PYTHON_EXE scripts/tm2_spacing.py FINAL.gds [TOP_CELL]
"""
import sys

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
# TopMetal2 drawing and fill
LAYERS = [(134, 0), (134, 22)]


def fail(text):
    print(f"tm2_spacing: FAIL, {text}")
    sys.exit(1)


def projected_run(pair):
    """Length over which the two edges of a pair face each other, in database units."""
    first, second = pair.first, pair.second
    dx = first.p2.x - first.p1.x
    dy = first.p2.y - first.p1.y
    length = (dx * dx + dy * dy) ** 0.5
    if length == 0:
        return 0.0
    along = [((p.x - first.p1.x) * dx + (p.y - first.p1.y) * dy) / length for p in (second.p1, second.p2)]
    return max(0.0, min(length, max(along)) - max(0.0, min(along)))


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: tm2_spacing.py FINAL.gds [TOP_CELL]")
    path = sys.argv[1]
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # KLayout raises its own RuntimeError for any unreadable stream
        fail(f"{path} could not be read: {error}")
    if len(sys.argv) == 3:
        top = layout.cell(sys.argv[2])
        if top is None:
            fail(f"{path} has no cell {sys.argv[2]}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells; name one")
        top = tops[0]

    metal = db.Region()
    for number, datatype in LAYERS:
        index = layout.find_layer(number, datatype)
        if index is not None:
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    metal.merge()
    if metal.is_empty():
        fail(f"{path} ({top.name}) holds no TopMetal2 shape")

    dbu = layout.dbu
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal
    space = int(round(SPACE_UM / dbu))
    run = RUN_UM / dbu

    # Every gap under 5 um, then those that face a wide part over more than 50 um
    pairs = metal.space_check(space, False, db.Metrics.Projection)
    faults = []
    for pair in pairs.each():
        length = projected_run(pair)
        if length <= run:
            continue
        gap = db.Region(pair.polygon(0)).sized(2)
        if gap.interacting(wide).is_empty():
            continue
        box = pair.bbox()
        faults.append((length * dbu, pair.distance() * dbu, box.left * dbu, box.bottom * dbu))

    area = wide.area() * dbu * dbu
    print(f"tm2_spacing: {top.name}: {metal.count()} TopMetal2 shapes, {area:.0f} um2 wider than {WIDE_UM:g} um, "
          f"{pairs.count()} gaps under {SPACE_UM:g} um")
    for length, distance, x, y in faults[:10]:
        print(f"tm2_spacing: {distance:.2f} um apart for {length:.1f} um at ({x:.1f}, {y:.1f})")
    if faults:
        fail(f"{len(faults)} TopMetal2 runs over {RUN_UM:g} um closer than {SPACE_UM:g} um beside a line wider than {WIDE_UM:g} um")
    print(f"tm2_spacing: PASS, 0 wide TopMetal2 runs over {RUN_UM:g} um closer than {SPACE_UM:g} um")


if __name__ == "__main__":
    main()
