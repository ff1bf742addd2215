"""Layout pictures of the routed engine and partition, drawn from DEF and LEF."""
import argparse
import re
import time
from dataclasses import dataclass, field

import klayout.db as db
import klayout.lay as lay

ORIENTATIONS = {
    "N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
    "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FN": db.DTrans.M90, "FE": db.DTrans.M135,
}
ORIENTATION_NAMES = {
    "N": "R0", "W": "R90", "S": "R180", "E": "R270", "FS": "MX", "FW": "MXR90", "FN": "MY", "FE": "MYR90",
}
TAKEN_COLOUR = "#00a8d0"


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)


@dataclass
class Component:
    name: str
    master: str
    x: float
    y: float
    orientation: str


@dataclass
class Pin:
    name: str
    net: str
    use: str
    x: float
    y: float


@dataclass
class Net:
    name: str
    connections: list
    statement: str


@dataclass
class Design:
    name: str
    die: db.DBox
    components: dict
    pins: dict
    nets: dict
    blockages: list
    terminals: dict
    units: float


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        direction = use = ""
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif key == "SIZE" and pin is None:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    direction = use = ""
                elif key == "DIRECTION" and pin:
                    direction = words[1]
                elif key == "USE" and pin:
                    use = words[1]
                elif key == "END" and pin and len(words) > 1 and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        if direction == "INPUT":
                            master.inputs.append(pin)
                        elif direction == "OUTPUT":
                            master.outputs.append(pin)
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
    return masters


def is_block(master):
    return master is not None and master.kind.startswith("BLOCK")


def is_logic_cell(master):
    return master is not None and master.kind == "CORE"


def spare_clusters(design, masters):
    """Bounding box of each spare cluster, by the cluster number in the cells' names"""
    clusters = {}
    for component in design.components.values():
        match = re.match(r"spare(\d+)_", component.name)
        if match:
            clusters.setdefault(match.group(1), db.DBox())
            clusters[match.group(1)] += component_box(component, masters)
    return clusters


def spare_mark(box, pixel):
    """A cluster's box, grown to at least five pixels a side so that it shows"""
    grow_x = max(0.0, (5 * pixel - box.width()) / 2)
    grow_y = max(0.0, (5 * pixel - box.height()) / 2)
    return box.enlarged(grow_x, grow_y)


def taken_cells(design, names):
    missing = [name for name in names if name not in design.components]
    if missing:
        raise SystemExit(f"--taken: no instance {' '.join(missing)} in {design.name}")
    return [design.components[name] for name in dict.fromkeys(names)]


def taken_places(cells):
    return ", ".join(f"{cell.name} ({cell.x:.2f}, {cell.y:.2f})" for cell in cells)


def is_repeater(master):
    return is_logic_cell(master) and len(master.inputs) == 1 and len(master.outputs) == 1


# DEF

def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if start is None:
        return []
    end = text.index(f"\nEND {name}", start.end())
    return [statement.strip() for statement in text[start.end():end].split(";") if statement.strip()]


def read_def(path):
    with open(path) as stream:
        text = stream.read()

    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    name = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
    corners = [float(value) / units for value in re.findall(r"-?\d+", re.search(r"DIEAREA ([^;]*);", text).group(1))]
    die = db.DBox(min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))

    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        if placed:
            components[words[1]] = Component(words[1], words[2], float(placed.group(1)) / units,
                                             float(placed.group(2)) / units, placed.group(3))

    pins = {}
    for statement in section(text, "PINS"):
        words = statement.split()
        net = re.search(r"\+ NET (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", statement)
        if placed:
            pins[words[1]] = Pin(words[1], net.group(1) if net else words[1], use.group(1) if use else "SIGNAL",
                                 float(placed.group(1)) / units, float(placed.group(2)) / units)

    nets = {}
    terminals = {}
    for statement in section(text, "NETS"):
        head = statement.split(" + ", 1)[0]
        net_name = head.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        nets[net_name] = Net(net_name, connections, statement)
        for instance, pin in connections:
            terminals[(instance, pin)] = net_name

    blockages = []
    for statement in section(text, "BLOCKAGES"):
        if statement.startswith("- PLACEMENT") and "SOFT" not in statement and "PARTIAL" not in statement:
            for rectangle in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
                x1, y1, x2, y2 = (float(value) / units for value in rectangle)
                blockages.append(db.DBox(x1, y1, x2, y2))

    return Design(name, die, components, pins, nets, blockages, terminals, units)


def wire_segments(design, net):
    """Centre lines of the routed wires of a net, in um; vias and patches are left out."""
    routed = re.search(r"\+ ROUTED (.*?)(?= \+ (?:SOURCE|USE|WEIGHT|PROPERTY|SHIELDNET|FIXEDBUMP|FREQUENCY)\b|$)",
                       net.statement, re.S)
    if routed is None:
        return []
    segments = []
    for chunk in re.split(r"\bNEW\b", routed.group(1)):
        tokens = chunk.replace("(", " ( ").replace(")", " ) ").split()
        points = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "RECT":
                index = tokens.index(")", index) + 1
                continue
            if tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                previous = points[-1] if points else (0.0, 0.0)
                x = previous[0] if values[0] == "*" else float(values[0]) / design.units
                y = previous[1] if values[1] == "*" else float(values[1]) / design.units
                points.append((x, y))
                index = close + 1
                continue
            index += 1
        segments.extend(zip(points, points[1:]))
    return segments


def placement(component, master, local_origin=db.DPoint(0, 0)):
    rotation = db.DTrans(ORIENTATIONS.get(component.orientation, db.DTrans.R0), 0.0, 0.0)
    box = rotation * db.DBox(0, 0, master.width, master.height)
    shift = db.DTrans(component.x - box.left, component.y - box.bottom)
    return shift * rotation * db.DTrans(-local_origin.x, -local_origin.y)


def component_box(component, masters):
    master = masters[component.master]
    return placement(component, master) * db.DBox(0, 0, master.width, master.height)


# Clock tree

def clock_tree(design, masters, pin_name):
    """Nets of the buffer tree from a port, each with the nets that it drives through a repeater."""
    if pin_name not in design.pins:
        raise SystemExit(f"no pin {pin_name} in {design.name}")
    root = design.pins[pin_name].net
    children = {}
    pending = [root]
    while pending:
        net_name = pending.pop()
        children[net_name] = []
        for instance, pin in design.nets[net_name].connections:
            component = design.components.get(instance)
            master = masters.get(component.master) if component else None
            if is_repeater(master) and pin in master.inputs:
                output = design.terminals.get((instance, master.outputs[0]))
                if output and output not in children and output not in pending:
                    pending.append(output)
                    children[net_name].append(output)
    return children


def nets_to_blocks(design, masters, children):
    order = []
    pending = [next(iter(children))]
    while pending:
        net_name = pending.pop()
        order.append(net_name)
        pending.extend(children[net_name])

    # Drivers before loads, so each net sees its loads settled
    feeds = {}
    for net_name in reversed(order):
        direct = any(is_block(masters.get(design.components[instance].master))
                     for instance, _ in design.nets[net_name].connections if instance in design.components)
        feeds[net_name] = direct or any(feeds[child] for child in children[net_name])
    return {net_name for net_name, feeding in feeds.items() if feeding}


# Drawing

class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, name, fill, frame=None, pattern=0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, name, fill, frame or fill, pattern))
        return index

    def box(self, layer, box):
        self.cell.shapes(layer).insert(box)

    def outline(self, layer, box, width):
        outer = db.Region(db.Box.from_dbox(box.enlarged(width / 2, width / 2) * (1 / self.layout.dbu)))
        inner = db.Region(db.Box.from_dbox(box.enlarged(-width / 2, -width / 2) * (1 / self.layout.dbu)))
        self.cell.shapes(layer).insert(outer - inner)

    def ring(self, layer, boxes, gap, width, ground=None, margin=0.0):
        """An outline gap clear of the merged boxes, over an optional ground a margin wider"""
        scale = 1 / self.layout.dbu
        inside = db.Region()
        for box in boxes:
            inside.insert(db.Box.from_dbox(box * scale))
        inside.merge()

        def band(low, high):
            inner = inside.sized(int(round(low * scale)))
            return inside.sized(int(round(high * scale))) - inner

        self.cell.shapes(layer).insert(band(gap, gap + width))
        if ground is not None:
            self.cell.shapes(ground).insert(band(gap - margin, gap + width + margin))

    def segment(self, layer, start, end, width):
        half = width / 2
        box = db.DBox(min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                      max(start[0], end[0]) + half, max(start[1], end[1]) + half)
        self.cell.shapes(layer).insert(box)

    def text(self, layer, string, height, anchor, align="left", rotate=False, ground=None):
        generator = db.TextGenerator.default_generator()
        magnification = height / generator.dheight()
        region = generator.text(string, self.layout.dbu, magnification)
        bounds = region.bbox()
        dx = {"left": -bounds.left, "center": -bounds.center().x, "right": -bounds.right}[align]
        region.move(dx, -bounds.bottom)
        if rotate:
            region.transform(db.Trans(db.Trans.R90, 0, 0))
        region.move(int(round(anchor[0] / self.layout.dbu)), int(round(anchor[1] / self.layout.dbu)))
        self.cell.shapes(layer).insert(region)
        if ground is not None:
            margin = int(round(0.3 * height / self.layout.dbu))
            self.cell.shapes(ground).insert(region.bbox().enlarged(margin, margin))

    def text_width(self, string, height):
        generator = db.TextGenerator.default_generator()
        return len(string) * generator.dwidth() * height / generator.dheight()

    def save(self, path, box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()

        # The view draws the last entry of its list on top, so the layers made first go in last
        for index, name, fill, frame, pattern in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0@1"
            properties.name = name
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = pattern
            view.insert_layer(view.begin_layers(), properties)
        view.max_hier()

        height = int(round(width * box.height() / box.width()))
        view.save_image_with_options(path, width, height, 0, 1, 0, box, False)
        return width, height


def legend(picture, entries, left, right, top, height, rings=()):
    """Swatches with their names in rows under the die; returns the bottom of the last row."""
    x = left
    y = top - height
    for layer, label in entries:
        width = 2.0 * height + picture.text_width(label, height)
        if x > left and x + width > right:
            x = left
            y -= 1.8 * height
        swatch = db.DBox(x, y, x + 1.6 * height, y + height)
        if layer in rings:
            picture.outline(layer, swatch.enlarged(-0.1 * height, -0.1 * height), 0.2 * height)
            picture.box(layer, swatch.enlarged(-0.45 * height, -0.35 * height))
        else:
            picture.box(layer, swatch)
        picture.text(picture.text_layer, label, height, (x + 2.0 * height, y))
        x += width + 1.6 * height
    return y


def taken_marks(picture, layer, ground, boxes, pixel):
    """Taken cells filled over their cluster's mark and ringed clear of it"""
    marks = [spare_mark(box, pixel) for box in boxes]
    for mark in marks:
        picture.box(layer, mark)

    # A white edge keeps the ring apart from the wires and cells around it
    picture.ring(layer, marks, 4 * pixel, 3 * pixel, ground, pixel)


def pin_markers(picture, design, clock, layer, clock_layer, pixel):
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        size = (9 if pin.name == clock else 4) * pixel
        picture.box(clock_layer if pin.name == clock else layer,
                    db.DBox(pin.x - size / 2, pin.y - size / 2, pin.x + size / 2, pin.y + size / 2))


# Engine

def engine_picture(arguments):
    masters = read_lef(arguments.lef)
    top = read_def(arguments.def_path)
    partition = read_def(arguments.partition_def)
    taken = taken_cells(partition, arguments.taken)
    die = top.die

    side = 26
    pixel = die.width() / (arguments.width - 2 * side)
    picture = Picture()
    picture.text_layer = picture.layer("text", "#202020")
    taken_layer = picture.layer("spares taken", TAKEN_COLOUR)
    taken_ground = picture.layer("spares taken ground", "#ffffff")
    pins = picture.layer("pins", "#000000")
    clock_pin = picture.layer("clock pin", "#d7191c")
    spare_layer = picture.layer("spare clusters", "#c2185b")
    trunk_layer = picture.layer("clock trunk", "#d7191c")
    branch_layer = picture.layer("clock branches", "#f08c00")
    partition_frame = picture.layer("partition", "#1f3d99")
    label_layer = picture.layer("partition label", "#1f3d99")
    sram_layer = picture.layer("sram", "#7f9fd8", "#3a5aa8")
    cell_layer = picture.layer("band cells", "#4f9a3c")
    partition_fill = picture.layer("partition area", "#eef1f8")
    die_layer = picture.layer("die", "#404040")

    # Die and partitions
    picture.outline(die_layer, die, pixel)
    blocks = [component for component in top.components.values() if component.master == partition.name]
    if not blocks:
        raise SystemExit(f"no instance of {partition.name} in {top.name}")
    partition_macros = [component for component in partition.components.values()
                        if is_block(masters.get(component.master))]
    partition_spares = spare_clusters(partition, masters)
    for block in sorted(blocks, key=lambda component: (component.x, component.y)):
        master = masters[block.master]
        transform = placement(block, master, partition.die.p1)
        outline = transform * partition.die
        picture.box(partition_fill, outline)
        picture.outline(partition_frame, outline, 2 * pixel)
        macro_boxes = [transform * component_box(macro, masters) for macro in partition_macros]
        for box in macro_boxes:
            picture.box(sram_layer, box)
        for box in partition_spares.values():
            picture.box(spare_layer, spare_mark(transform * box, pixel))
        if taken:
            boxes = [transform * component_box(cell, masters) for cell in taken]
            taken_marks(picture, taken_layer, taken_ground, boxes, pixel)

        # Name in the tallest span free of macros
        spans = []
        reached = outline.bottom
        for box in sorted(macro_boxes, key=lambda box: box.bottom):
            spans.append((reached, box.bottom))
            reached = max(reached, box.top)
        spans.append((reached, outline.top))
        low, high = max(spans, key=lambda span: span[1] - span[0])
        label_height = 12 * pixel
        picture.text(label_layer, block.name, label_height,
                     (outline.center().x, (low + high - label_height) / 2), "center")

    # Band cells
    band_cells = 0
    for component in top.components.values():
        master = masters.get(component.master)
        if is_logic_cell(master):
            picture.box(cell_layer, component_box(component, masters))
            band_cells += 1
    top_spares = spare_clusters(top, masters)
    for box in top_spares.values():
        picture.box(spare_layer, spare_mark(box, pixel))

    # Core clock tree
    children = clock_tree(top, masters, arguments.clock)
    trunk = nets_to_blocks(top, masters, children)
    nets = list(children)
    for net_name in nets:
        layer, width = (trunk_layer, 4 * pixel) if net_name in trunk else (branch_layer, 1 * pixel)
        for start, end in wire_segments(top, top.nets[net_name]):
            picture.segment(layer, start, end, width)

    # Pins, with a name for each group on the outside of its edge
    pin_markers(picture, top, arguments.clock, pins, clock_pin, pixel)
    groups = {}
    for pin in top.pins.values():
        for prefix, label in arguments.pin_groups:
            if pin.name.startswith(prefix):
                groups.setdefault(label, []).append(pin)
                break

    text_height = 11 * pixel
    gap = 5 * pixel
    for label, members in groups.items():
        bounds = db.DBox()
        for pin in members:
            bounds += db.DPoint(pin.x, pin.y)
        center = bounds.center()
        if bounds.left <= die.left + 1:
            picture.text(picture.text_layer, label, text_height, (die.left - gap, center.y), "center", rotate=True)
        elif bounds.right >= die.right - 1:
            picture.text(picture.text_layer, label, text_height,
                         (die.right + gap + text_height, center.y), "center", rotate=True)
        elif bounds.top >= die.top - 1:
            picture.text(picture.text_layer, label, text_height, (center.x, die.top + gap), "center")
        else:
            picture.text(picture.text_layer, label, text_height, (bounds.left, die.bottom - gap - text_height), "left")

    # Legend
    entries = [(partition_frame, "partition"), (sram_layer, "SRAM"), (cell_layer, "top cells"),
               (spare_layer, "spare clusters")]
    if taken:
        entries.append((taken_layer, arguments.taken_label))
    entries += [(trunk_layer, "clock trunk to partitions"), (branch_layer, "clock to top registers"), (pins, "pins")]
    legend_bottom = legend(picture, entries, die.left, die.right, die.bottom - 3 * gap - text_height, 11 * pixel,
                           rings=(taken_layer,))

    view_box = db.DBox(die.left - side * pixel, legend_bottom - 4 * pixel,
                       die.right + side * pixel, die.top + 2 * gap + text_height)
    size = picture.save(arguments.png, view_box, arguments.width)
    trunk_pins = sum(1 for net_name in trunk for instance, _ in top.nets[net_name].connections
                     if instance in top.components and top.components[instance].master == partition.name)
    print(f"partitions: {len(blocks)} with {len(partition_macros)} macros each")
    print(f"top cells: {band_cells}")
    print(f"spare clusters: {len(top_spares)} in the top, {len(partition_spares)} in each partition")
    print(f"clock nets from {arguments.clock}: {len(nets)}, {len(trunk)} on the trunk to {trunk_pins} partition pins")
    if taken:
        names = " ".join(block.name for block in sorted(blocks, key=lambda component: component.name))
        print(f"{arguments.taken_label}: {taken_places(taken)} in {partition.name}, marked in {names}")
    return size


# Partition

def partition_picture(arguments):
    masters = read_lef(arguments.lef)
    design = read_def(arguments.def_path)
    taken = taken_cells(design, arguments.taken)
    die = design.die

    side = 8
    pixel = die.width() / (arguments.width - 2 * side)
    picture = Picture()
    picture.text_layer = picture.layer("text", "#202020")
    taken_layer = picture.layer("spares taken", TAKEN_COLOUR)
    taken_ground = picture.layer("spares taken ground", "#ffffff")
    region_label = picture.layer("region label", "#5a2d82")
    macro_label = picture.layer("macro label", "#10204a")
    ground = picture.layer("label ground", "#ffffff")
    pins = picture.layer("pins", "#000000")
    clock_pin = picture.layer("clock pin", "#d7191c")
    clock_layer = picture.layer("clock tree", "#d7191c")
    leaf_layer = picture.layer("clock leaves", "#f08c00")
    spare_layer = picture.layer("spare clusters", "#c2185b")
    macro_layer = picture.layer("macro", "#7f9fd8", "#3a5aa8")
    cell_layer = picture.layer("cells", "#4f9a3c")
    keepout_layer = picture.layer("keep-out", "#b8b8b8", "#b8b8b8", 5)
    die_layer = picture.layer("die", "#404040")

    picture.outline(die_layer, die, pixel)
    for box in design.blockages:
        picture.box(keepout_layer, box)

    # Macros
    macros = [component for component in design.components.values() if is_block(masters.get(component.master))]
    macro_boxes = []
    for macro in macros:
        box = component_box(macro, masters)
        macro_boxes.append(box)
        picture.box(macro_layer, box)
        shape = re.search(r"(\d+x\d+)", macro.master)
        unit = macro.name.rsplit(".", 1)[0]
        picture.text(macro_label, unit, 11 * pixel, (box.center().x, box.center().y + 2 * pixel), "center")
        picture.text(macro_label, f"{shape.group(1) if shape else macro.master} {ORIENTATION_NAMES[macro.orientation]}",
                     11 * pixel, (box.center().x, box.center().y - 13 * pixel), "center")

    # Standard cells
    cells = 0
    for component in design.components.values():
        master = masters.get(component.master)
        if is_logic_cell(master):
            picture.box(cell_layer, component_box(component, masters))
            cells += 1
    spares = spare_clusters(design, masters)
    for box in spares.values():
        picture.box(spare_layer, spare_mark(box, pixel))
    if taken:
        taken_marks(picture, taken_layer, taken_ground, [component_box(cell, masters) for cell in taken], pixel)

    # Clock tree, buffer levels over leaf nets
    children = clock_tree(design, masters, arguments.clock)
    nets = list(children)
    for net_name in nets:
        layer, width = (clock_layer, 2 * pixel) if children[net_name] else (leaf_layer, 1 * pixel)
        for start, end in wire_segments(design, design.nets[net_name]):
            picture.segment(layer, start, end, width)

    pin_markers(picture, design, arguments.clock, pins, clock_pin, pixel)

    # Regions between and beside the macro column
    column = db.DBox()
    for box in macro_boxes:
        column += box
    region_height = 12 * pixel
    if not column.empty():
        east = db.DBox(column.right, column.bottom, die.right, column.top)
        picture.text(region_label, "logic column", region_height,
                     (east.center().x + region_height / 2, east.center().y), "center", rotate=True, ground=ground)
        south = db.DBox(die.left, die.bottom, die.right, column.bottom)
        picture.text(region_label, "south region", region_height,
                     (south.center().x, south.center().y - region_height / 2), "center", ground=ground)
        ordered = sorted(macro_boxes, key=lambda box: box.bottom)
        for lower, upper in zip(ordered, ordered[1:]):
            if upper.bottom - lower.top > 1:
                strip = db.DBox(column.left, lower.top, column.right, upper.bottom)
                picture.text(region_label, "strip", region_height,
                             (strip.center().x, strip.center().y - region_height / 2), "center", ground=ground)

    # Legend
    entries = [(macro_layer, "SRAM"), (cell_layer, "cells"), (spare_layer, "spare clusters")]
    if taken:
        entries.append((taken_layer, arguments.taken_label))
    entries += [(keepout_layer, "keep-out"), (clock_layer, "clock buffer levels"), (leaf_layer, "clock leaf nets"),
                (pins, "pins")]
    legend_bottom = legend(picture, entries, die.left, die.right, die.bottom - 12 * pixel, 11 * pixel,
                           rings=(taken_layer,))

    view_box = db.DBox(die.left - side * pixel, legend_bottom - 6 * pixel,
                       die.right + side * pixel, die.top + side * pixel)
    size = picture.save(arguments.png, view_box, arguments.width)
    print(f"macros: {len(macros)}")
    print(f"cells: {cells}")
    print(f"spare clusters: {len(spares)}")
    print(f"clock nets from {arguments.clock}: {len(nets)}")
    if taken:
        print(f"{arguments.taken_label}: {taken_places(taken)}")
    return size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("engine", "partition"))
    parser.add_argument("def_path", metavar="DEF", help="routed DEF of the level drawn")
    parser.add_argument("--partition-def", help="routed DEF of the partition, for the engine picture")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--pin-group", dest="pin_groups", nargs=2, action="append", metavar=("PREFIX", "LABEL"),
                        default=[])
    parser.add_argument("--taken", nargs="+", metavar="NAME", default=[],
                        help="spare cells of the partition taken by a change, marked in every copy")
    parser.add_argument("--taken-label", metavar="TEXT", default="spares taken")
    arguments = parser.parse_args()

    started = time.time()
    if arguments.level == "engine":
        if not arguments.partition_def:
            parser.error("the engine picture needs --partition-def")
        width, height = engine_picture(arguments)
    else:
        width, height = partition_picture(arguments)
    print(f"picture: {arguments.png} {width}x{height} in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
