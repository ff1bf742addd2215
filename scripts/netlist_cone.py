#!/usr/bin/env python3
"""Print the combinational input cone of a register's pin in a flat gate-level netlist.

  netlist_cone.py NETLIST.v INSTANCE/PIN [--liberty LIB] [--depth N]

The cone is walked back from the pin's net through every gate until it reaches a register or macro output,
a port or a constant. Each gate is printed once, with its master and its pins' nets, nearest first, and the
cone's leaves are listed at the end. Directions come from the Liberty file (pins without 'direction : input'
are outputs); a netlist with an instance, pin or net that cannot be read is an error (exit 2).
"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"(dfr|dff|sdf|dlh|dll|lgcp|slgcp|RM_IHPSG13)", re.I)


def read_directions(path):
    directions = {}
    cell = None
    pin = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                directions[cell] = {}
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                directions[cell][pin] = "output"
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
    if not directions:
        raise ValueError(f"{path} holds no cell")
    return directions


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin] = unescape(net)
        if not pins:
            raise ValueError(f"instance {name} of {master} has no connection that can be read")
        cells[unescape(name)] = (master, pins)
    if not cells:
        raise ValueError(f"{path} holds no instance")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("pin", help="INSTANCE/PIN of the register input")
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for pin directions")
    parser.add_argument("--depth", type=int, default=12)
    args = parser.parse_args()
    try:
        directions = read_directions(args.liberty)
        cells = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"netlist_cone: {error}")
        return 2

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin, "input") == "output":
                drivers[net] = (name, pin)

    instance, _, pin = args.pin.rpartition("/")
    if instance not in cells or pin not in cells[instance][1]:
        print(f"netlist_cone: no pin {args.pin} in {args.netlist}")
        return 2
    start = cells[instance][1][pin]
    print(f"cone of {args.pin} (net {start})")
    seen = set()
    leaves = set()
    frontier = [(start, 0)]
    while frontier:
        net, depth = frontier.pop(0)
        if net in drivers:
            name, out = drivers[net]
            master, pins = cells[name]
            if SEQUENTIAL.search(master) or depth >= args.depth:
                leaves.add(f"{net} ({name}/{out}, {master})")
                continue
            if name in seen:
                continue
            seen.add(name)
            print(f"  {depth:2d} {master:22s} {name}: " + ", ".join(f"{p}={n}" for p, n in sorted(pins.items())))
            for input_pin, input_net in sorted(pins.items()):
                if directions.get(master, {}).get(input_pin) == "input":
                    frontier.append((input_net, depth + 1))
        else:
            leaves.add(f"{net} (port or constant)")
    print("leaves:")
    for leaf in sorted(leaves):
        print(f"  {leaf}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
