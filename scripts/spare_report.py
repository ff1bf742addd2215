#!/usr/bin/env python3
"""Spare-cell figures of a placed or routed DEF: clusters, cells, area, taken spares and reach.

Reach is the largest Manhattan distance, centre to centre, from any logic cell to the nearest free spare
cell of each kind. The script exits 1 when the DEF holds no spares, when a cluster lacks a kind that another
has, when a spare is not fixed, when a reach exceeds the limit, or when a spare's connections cannot be read.
"""

import argparse
import re
import sys

import numpy

SPARE = re.compile(r"^(?P<prefix>[A-Za-z]+)(?P<cluster>\d+)_(?P<kind>[A-Za-z0-9]+?)(?:_(?P<index>\d+))?$")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)")
NET_USES = {"SIGNAL", "CLOCK", "RESET", "SCAN", "TIEOFF"}
SUPPLY_USES = {"POWER", "GROUND"}

# Scan flop pins that stay on the chain, and its clock pin, while the flop is free
SCAN_PINS = {"SCD", "SCE"}
CLOCK_PIN = "CLK"
SCAN_DATA_PIN = "SCD"

# Hold buffers on a chain lie between a spare flop's output and the next scan input
SCAN_LINK_DEPTH = 16


def fail(message):
    raise SystemExit(f"spare_report: FAIL, {message}")


def lef_masters(paths):
    """Size and pins ({pin: (direction, use)}) of every macro in the LEF files."""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master = words[1]
                    masters[master] = {"size": None, "pins": {}}
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) >= 2 and words[1] == master:
                    master = pin = None
                elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                    masters[master]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    masters[master]["pins"].setdefault(pin, ["INPUT", "SIGNAL"])
                elif pin is not None and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                    masters[master]["pins"][pin][0 if words[0] == "DIRECTION" else 1] = words[1]
    return masters


def def_section(text, name, path, required=True):
    """Statements of one DEF section, each as its list of words, checked against the section's count."""
    section = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not section:
        if required:
            fail(f"{path} has no readable {name} section")
        return []
    statements = [statement.split() for statement in section.group(2).split(";")]
    statements = [words for words in statements if words]
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            fail(f"cannot read {name} statement: {' '.join(words)[:80]}")
    if int(section.group(1)) != len(statements):
        fail(f"{name} says {section.group(1)}, read {len(statements)}")
    return statements


def def_components(statements, scale):
    components = []
    for words in statements:
        statement = " ".join(words)
        if len(words) < 3:
            fail(f"cannot read component statement: {statement[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            fail(f"component {words[1]} is not placed")
        components.append({
            "name": words[1].replace("\\", ""),
            "master": words[2],
            "status": place.group(1),
            "x": int(place.group(2)) / scale,
            "y": int(place.group(3)) / scale,
            "orient": place.group(4),
        })
    return components


def def_nets(statements, section):
    """Nets as {name: {"pins": [(component or PIN or *, pin)], "use": USE or None}}."""
    nets = {}
    for words in statements:
        name = words[1].replace("\\", "")
        pins = []
        use = None
        index = 2
        while index < len(words) and words[index] == "(":
            try:
                close = words.index(")", index)
            except ValueError:
                close = -1
            if close < index + 3:
                fail(f"{section} {name}: cannot read a connection")
            pins.append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
            index = close + 1
        for position in range(index, len(words) - 2):
            if words[position] == "+" and words[position + 1] == "USE":
                use = words[position + 2]
                break
        if name in nets:
            fail(f"{section} lists {name} twice")
        nets[name] = {"pins": pins, "use": use}
    return nets


def def_pins(statements):
    """Directions of the block's own pins."""
    directions = {}
    for words in statements:
        direction = "INOUT"
        for position in range(2, len(words) - 1):
            if words[position] == "DIRECTION":
                direction = words[position + 1]
        directions[words[1].replace("\\", "")] = direction
    return directions


class Connectivity:
    """Which spares are taken: a spare is taken when a pin of it is on a signal net.

    A signal net here is any net but a tie net of the spare's own cluster and the supplies, with two
    exceptions for the spare flops, which are clocked and scanned like every other flop: the clock pin may sit
    on a clock net, the scan pins on the chain, and the output on the chain up to the next scan input.
    """

    def __init__(self, masters, components, nets, special_nets, block_pins, spare_of):
        self.masters = masters
        self.master_of = {component["name"]: component["master"] for component in components}
        self.nets = nets
        self.special_nets = special_nets
        self.block_pins = block_pins
        self.spare_of = spare_of
        self.net_of = {}
        for name, net in nets.items():
            for pin in net["pins"]:
                if pin[0] not in ("PIN", "*"):
                    if pin in self.net_of:
                        fail(f"{pin[0]}/{pin[1]} is on {self.net_of[pin]} and {name}")
                    self.net_of[pin] = name
        self.supply_of = {}
        for name, net in special_nets.items():
            for pin in net["pins"]:
                self.supply_of[pin] = name

    def direction(self, component, pin):
        master = self.masters.get(self.master_of.get(component))
        if master is None or pin not in master["pins"]:
            return None
        return master["pins"][pin][0]

    def is_tie(self, component):
        master = self.masters.get(self.master_of.get(component))
        pins = [value for value in master["pins"].values() if value[1] not in SUPPLY_USES] if master else []
        return bool(pins) and all(direction == "OUTPUT" for direction, _ in pins)

    def is_neutral(self, component):
        return bool(NOT_LOGIC.match(self.master_of.get(component, "")))

    def drivers(self, net):
        """Pins that drive NET, and whether a pin of unknown direction might drive it too."""
        driving = []
        unknown = False
        for component, pin in self.nets[net]["pins"]:
            if component == "PIN":
                if self.block_pins.get(pin) is None:
                    unknown = True
                elif self.block_pins[pin] in ("INPUT", "INOUT"):
                    driving.append((component, pin))
                continue
            direction = self.direction(component, pin)
            if direction is None:
                unknown = True
            elif direction in ("OUTPUT", "INOUT"):
                driving.append((component, pin))
        return driving, unknown

    def scan_link(self, net, source, depth=0):
        """True when NET carries SOURCE only on to scan inputs, block outputs or antenna cells."""
        if depth > SCAN_LINK_DEPTH:
            return False
        for component, pin in self.nets[net]["pins"]:
            if (component, pin) == source or component == "*":
                continue
            if component == "PIN":
                if self.block_pins.get(pin) != "OUTPUT":
                    return False
                continue
            if self.is_neutral(component) or pin == SCAN_DATA_PIN:
                continue
            master = self.masters.get(self.master_of.get(component))
            if master is None:
                raise ValueError(f"net {net} reaches {component}/{pin} of {self.master_of.get(component)}, "
                                 f"a master without LEF pins")
            signal = {name: value for name, value in master["pins"].items() if value[1] not in SUPPLY_USES}
            outputs = [name for name, (direction, _) in signal.items() if direction == "OUTPUT"]
            if len(signal) != 2 or len(outputs) != 1 or pin == outputs[0]:
                return False
            onward = self.net_of.get((component, outputs[0]))
            if onward is None or not self.scan_link(onward, (component, outputs[0]), depth + 1):
                return False
        return True

    def classify(self, name, cluster, pin, direction):
        """The use of one spare pin: None when it leaves the spare free, else why the spare is taken."""
        net = self.net_of.get((name, pin))
        if net is None:
            if direction == "OUTPUT":
                return None
            raise ValueError(f"{name}/{pin} is on no net")
        use = self.nets[net]["use"]
        if use in SUPPLY_USES or net in self.special_nets:
            return None
        if use is not None and use not in NET_USES:
            raise ValueError(f"{name}/{pin} is on {net} of use {use}")

        driving, unknown = self.drivers(net)
        if len(driving) > 1:
            raise ValueError(f"{name}/{pin} is on {net}, which has {len(driving)} drivers")
        if not driving and not unknown:
            raise ValueError(f"{name}/{pin} is on {net}, which has no driver")
        driver = driving[0][0] if driving else None
        tie_of_cluster = driver in self.spare_of and self.spare_of[driver][0] == cluster and self.is_tie(driver)

        if driver == name:
            if self.is_tie(name):
                for component, _ in self.nets[net]["pins"]:
                    owner = self.spare_of.get(component)
                    if component != name and not self.is_neutral(component) and (owner is None or owner[0] != cluster):
                        return f"{pin} on {net} reaches {component}"
                return None
            if SCAN_DATA_PIN in self.masters[self.master_of[name]]["pins"] and self.scan_link(net, (name, pin)):
                return None
            return f"{pin} drives {net}"
        if tie_of_cluster:
            return None
        if pin in SCAN_PINS and SCAN_DATA_PIN in self.masters[self.master_of[name]]["pins"]:
            return None
        if pin == CLOCK_PIN and use == "CLOCK":
            return None
        return f"{pin} on {net}"

    def supply_connected(self, name, pin):
        return (name, pin) in self.supply_of or ("*", pin) in self.supply_of or (name, pin) in self.net_of


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+", help="LEF files with the standard cells' sizes; other masters are macros")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--limit", type=float, default=200.0, help="largest allowed reach (um)")
    parser.add_argument("--csv", help="write the figures to this file as well")
    args = parser.parse_args()

    masters = lef_masters(args.lef)
    with open(args.def_file) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{args.def_file} has no UNITS")
    components = def_components(def_section(text, "COMPONENTS", args.def_file), float(units.group(1)))
    nets = def_nets(def_section(text, "NETS", args.def_file), "NETS")
    special_nets = def_nets(def_section(text, "SPECIALNETS", args.def_file), "SPECIALNETS")
    block_pins = def_pins(def_section(text, "PINS", args.def_file, required=False))
    del text

    spares = {}
    spare_of = {}
    logic = []
    logic_area = 0.0
    faults = []
    for component in components:
        master = masters.get(component["master"])
        size = master["size"] if master else None
        if master is None and not component["master"].startswith("sg13g2_"):
            continue
        if size is None:
            fail(f"no LEF size for {component['master']}")
        centre = (component["x"] + size[0] / 2, component["y"] + size[1] / 2)
        match = SPARE.match(component["name"])
        if match and match.group("prefix") == args.prefix:
            if component["status"] != "FIXED":
                faults.append(f"{component['name']} is {component['status']}, not FIXED")
            cluster = int(match.group("cluster"))
            spares.setdefault(cluster, []).append((match.group("kind"), component, centre, size))
            spare_of[component["name"]] = (cluster, match.group("kind"))
            continue
        if component["master"].startswith("sg13g2_") and not NOT_LOGIC.match(component["master"]):
            logic.append(centre)
            logic_area += size[0] * size[1]

    if not spares:
        fail(f"no cells named {args.prefix}NN_KIND in {args.def_file}")
    if not logic:
        fail(f"no logic cells in {args.def_file}")

    # Taken spares, from the pins' nets
    connectivity = Connectivity(masters, components, nets, special_nets, block_pins, spare_of)
    taken = {}
    unreadable = []
    for cluster, cells in sorted(spares.items()):
        for kind, component, _, _ in cells:
            name = component["name"]
            reasons = []
            for pin, (direction, use) in sorted(masters[component["master"]]["pins"].items()):
                if use in SUPPLY_USES:
                    if not connectivity.supply_connected(name, pin):
                        unreadable.append(f"{name}/{pin} is on no supply net")
                    continue
                try:
                    reason = connectivity.classify(name, cluster, pin, direction)
                except ValueError as error:
                    unreadable.append(str(error))
                    continue
                if reason:
                    reasons.append(reason)
            if reasons:
                taken[name] = (kind, reasons)
    if unreadable:
        for line in unreadable:
            print(f"spare_report: {line}")
        fail(f"{len(unreadable)} spare pins cannot be classified as tied, scanned or taken")

    kinds = sorted({kind for cells in spares.values() for kind, *_ in cells})
    for cluster, cells in sorted(spares.items()):
        missing = set(kinds) - {kind for kind, *_ in cells}
        if missing:
            faults.append(f"cluster {cluster} lacks {' '.join(sorted(missing))}")

    spare_cells = sum(len(cells) for cells in spares.values())
    spare_area = sum(size[0] * size[1] for cells in spares.values() for *_, size in cells)
    points = numpy.array(logic)
    rows = []
    over = []
    for kind in kinds:
        free = [centre for cells in spares.values() for name, component, centre, _ in cells
                if name == kind and component["name"] not in taken]
        if not free:
            faults.append(f"{kind}: every spare is taken")
            over.append(kind)
            continue
        sites = numpy.array(free)
        distance = (numpy.abs(points[:, None, 0] - sites[None, :, 0]) + numpy.abs(points[:, None, 1] - sites[None, :, 1])).min(axis=1)
        worst = int(distance.argmax())
        rows.append((kind, len(sites), float(distance.max()), float(numpy.median(distance)), tuple(points[worst])))
        if distance.max() > args.limit:
            faults.append(f"{kind}: a logic cell at ({points[worst][0]:.1f}, {points[worst][1]:.1f}) is {distance.max():.1f} um from the nearest free one")
            over.append(kind)

    print(f"spares: {len(spares)} clusters, {spare_cells} cells, {spare_area:.1f} um2, "
          f"{100 * spare_area / logic_area:.2f}% of {logic_area:.0f} um2 of logic cells ({len(logic)} cells)")
    print(f"{'kind':<14} {'count':>5} {'reach um':>9} {'median um':>10}  farthest logic cell at")
    for kind, count, reach, median, where in rows:
        print(f"{kind:<14} {count:>5} {reach:>9.1f} {median:>10.1f}  ({where[0]:.1f}, {where[1]:.1f})")
    reach, reach_kind = max((row[2], row[0]) for row in rows) if rows else (float("inf"), "none")
    print(f"largest reach: {reach:.1f} um (limit {args.limit:.0f} um)")

    # Taken spares by kind; the table counts the free ones only
    by_kind = {}
    for name, (kind, _) in taken.items():
        by_kind.setdefault(kind, []).append(name)
    summary = ", ".join(f"{kind} {len(names)}" for kind, names in sorted(by_kind.items()))
    print(f"taken: {len(taken)} of {spare_cells} spares" + (f" ({summary})" if taken else ""))
    for kind, names in sorted(by_kind.items()):
        for name in sorted(names):
            print(f"taken {kind:<14} {name}: {'; '.join(taken[name][1])}")

    if args.csv:
        with open(args.csv, "w") as out:
            out.write("clusters,spare_cells,spare_area_um2,logic_area_um2,spare_share_pct,largest_reach_um,taken_cells\n")
            out.write(f"{len(spares)},{spare_cells},{spare_area:.1f},{logic_area:.1f},{100 * spare_area / logic_area:.2f},{reach:.1f},{len(taken)}\n")

    taken_count = f"{len(taken)} spare{'' if len(taken) == 1 else 's'} taken"
    for fault in faults:
        print(f"spare_report: {fault}")
    if faults:
        verdict = f"reach over {args.limit:.0f} um for {' '.join(over)}" if over else f"{len(faults)} faults"
        print(f"spare_report: FAIL, {verdict}, {taken_count}")
        return 1
    print(f"spare_report: PASS, largest reach {reach:.1f} um ({reach_kind}), {taken_count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
