#!/usr/bin/env python3
"""Pin and supply tables of the engine's top, in reStructuredText, from its final DEF.

Usage: scripts/pin_table.py [DEF] [--update RST]
DEF defaults to build/scaler_engine/final.def. Without --update the tables are printed; with it they
replace the text between the '.. generated pins' and '.. generated supply' begin and end comments of RST.
"""
import re
import sys

DEFAULT_DEF = "build/scaler_engine/final.def"
EDGES = ["west", "north", "east", "south"]
CLUSTER_GAP_UM = 100.0

# Interface of a port, by name; the first pattern that matches names it
INTERFACES = [
    (r"^vin(\d)_", "video in {0}"),
    (r"^vout(\d)_", "video out {0}"),
    (r"^reg_", "register port"),
    (r"^(clk|rst)_core", "core clock and reset"),
    (r"^(clk|rst)_reg", "register clock and reset"),
    (r"^scan_(en|mode)$", "scan control"),
    (r"^scan_(in|out)$", "scan chains"),
]


def fail(text):
    print(f"pin_table: FAIL, {text}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"{path} could not be read: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    pins = []
    for statement in section.group(2).split(";"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?DIRECTION\s+(\S+)(?:.*?USE\s+(\S+))?", statement, re.S)
        if not head:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            fail(f"pin {head.group(1)} is not placed")
        if place.group(3) != "N":
            fail(f"pin {head.group(1)} has orientation {place.group(3)}, which this script does not turn")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            shapes.append((layer, (origin_x + int(x0)) / scale, (origin_y + int(y0)) / scale,
                           (origin_x + int(x1)) / scale, (origin_y + int(y1)) / scale))
        if not shapes:
            fail(f"pin {head.group(1)} has no shape")
        pins.append({"name": head.group(1), "direction": head.group(2).lower(),
                     "use": (head.group(3) or "SIGNAL").upper(), "shapes": shapes})
    if len(pins) != int(section.group(1)):
        fail(f"{len(pins)} pins read, the PINS section declares {section.group(1)}")
    return die, pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def interface_of(stem):
    for pattern, label in INTERFACES:
        match = re.search(pattern, stem)
        if match:
            return label.format(*match.groups())
    return "other"


def bits_text(stem, bits):
    if bits == [None]:
        return stem
    bits = sorted(bits)
    runs = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        runs.append(f"{stem}[{previous}:{start}]" if previous != start else f"{stem}[{start}]")
        if bit is not None:
            start = previous = bit
    return ", ".join(reversed(runs))


def signal_rows(die, pins):
    """One row per bus and cluster: bits of one port on one edge, no more than CLUSTER_GAP_UM apart."""
    buses = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.match(r"^(.*?)\[(\d+)\]$", pin["name"])
        stem, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        along = (shape[2] + shape[4]) / 2 if edge in ("west", "east") else (shape[1] + shape[3]) / 2
        buses.setdefault((stem, pin["direction"], edge), []).append((along, bit, shape[0]))
    rows = []
    for (stem, direction, edge), members in buses.items():
        members.sort()
        cluster = [members[0]]
        for member in members[1:] + [None]:
            if member is not None and member[0] - cluster[-1][0] <= CLUSTER_GAP_UM:
                cluster.append(member)
                continue
            rows.append({
                "pins": bits_text(stem, [bit for _, bit, _ in cluster]),
                "direction": direction,
                "interface": interface_of(stem),
                "edge": edge,
                "layers": ", ".join(sorted({layer for _, _, layer in cluster})),
                "low": cluster[0][0],
                "high": cluster[-1][0],
            })
            if member is not None:
                cluster = [member]
    return merge_scalars(rows)


def merge_scalars(rows):
    """Single-bit ports of one interface, direction and edge share a row; clocks keep their own."""
    merged = {}
    kept = []
    for row in rows:
        if "[" in row["pins"] or row["pins"].startswith("clk_"):
            kept.append(row)
            continue
        key = (row["interface"], row["direction"], row["edge"])
        if key not in merged:
            merged[key] = dict(row, names=[], layer_set=set())
        group = merged[key]
        group["names"].append(row["pins"])
        group["layer_set"].update(row["layers"].split(", "))
        group["low"] = min(group["low"], row["low"])
        group["high"] = max(group["high"], row["high"])
    for group in merged.values():
        group["pins"] = "``, ``".join(sorted(group["names"]))
        group["layers"] = ", ".join(sorted(group["layer_set"]))
        kept.append(group)
    kept.sort(key=lambda row: (EDGES.index(row["edge"]), row["interface"], row["low"]))
    return kept


def supply_rows(die, pins):
    """Ring sides and straps on the two top layers, per supply net."""
    width = die[2] - die[0]
    height = die[3] - die[1]
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        net = pin["name"]
        across = sorted((shape for shape in pin["shapes"] if shape[0] == "TopMetal2"
                         and shape[3] - shape[1] >= 0.9 * width), key=lambda shape: shape[2])
        upright = sorted((shape for shape in pin["shapes"] if shape[0] == "TopMetal1"
                          and shape[4] - shape[2] >= 0.9 * height), key=lambda shape: shape[1])
        if len(across) < 2 or len(upright) < 2:
            fail(f"{net} has no ring on TopMetal1 and TopMetal2")
        south, north, straps = across[0], across[-1], across[1:-1]
        west, east = upright[0], upright[-1]
        rows.append([net, "TopMetal2", "ring, south and north sides", f"{south[4] - south[2]:.1f}",
                     f"y {south[2]:,.2f} to {south[4]:,.2f} and {north[2]:,.2f} to {north[4]:,.2f}, "
                     f"x {south[1]:,.2f} to {south[3]:,.2f}"])
        rows.append([net, "TopMetal1", "ring, west and east sides", f"{west[3] - west[1]:.1f}",
                     f"x {west[1]:,.2f} to {west[3]:,.2f} and {east[1]:,.2f} to {east[3]:,.2f}"])
        if straps:
            pitches = {round(b[2] - a[2], 2) for a, b in zip(straps, straps[1:])}
            pitch = f", every {pitches.pop():,.2f} um" if len(pitches) == 1 else ""
            rows.append([net, "TopMetal2", f"{len(straps)} straps{pitch}", f"{straps[0][4] - straps[0][2]:.1f}",
                         f"y {straps[0][2]:,.2f} to {straps[-1][4]:,.2f}, "
                         f"x {straps[0][1]:,.2f} to {straps[0][3]:,.2f}"])
    return rows


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines


def pin_block(source, die, pins):
    rows = signal_rows(die, pins)
    table = [[f"``{row['pins']}``", row["direction"], row["interface"], row["edge"], row["layers"],
              f"{row['low']:,.2f} to {row['high']:,.2f}" if row["high"] > row["low"] else f"{row['low']:,.2f}"]
             for row in rows]
    title = f"Top pins, die {die[2] - die[0]:,.2f} um x {die[3] - die[1]:,.2f} um"
    return generated_note(source) + list_table(
        title, ["pins", "direction", "interface", "edge", "layers", "span (um)"], table, [30, 10, 18, 8, 14, 20])


def supply_block(source, die, pins):
    return generated_note(source) + list_table(
        "Supply ring and straps", ["net", "layer", "shapes", "width (um)", "position (um)"],
        supply_rows(die, pins), [8, 12, 26, 10, 44])


def generated_note(source):
    return [f".. Generated by scripts/pin_table.py from {source}.", ".. Edit the layout, not this table.", ""]


def update(path, blocks):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"{path} could not be read: {error}")
    for name, lines in blocks.items():
        pattern = re.compile(rf"(^\.\. generated {name} begin\n).*?(^\.\. generated {name} end\n)", re.S | re.M)
        if not pattern.search(text):
            fail(f"{path} has no '.. generated {name} begin' and '.. generated {name} end' lines")
        body = "\n".join(lines)
        text = pattern.sub(lambda match: match.group(1) + "\n" + body + "\n\n" + match.group(2), text)
    with open(path, "w") as stream:
        stream.write(text)


def main():
    arguments = sys.argv[1:]
    target = None
    if "--update" in arguments:
        index = arguments.index("--update")
        if index + 1 >= len(arguments):
            fail("--update needs a file")
        target = arguments[index + 1]
        del arguments[index:index + 2]
    source = arguments[0] if arguments else DEFAULT_DEF
    die, pins = read_def(source)
    blocks = {"pins": pin_block(source, die, pins), "supply": supply_block(source, die, pins)}
    if target:
        update(target, blocks)
        print(f"pin_table: {target} updated from {source}")
    else:
        for lines in blocks.values():
            print("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
