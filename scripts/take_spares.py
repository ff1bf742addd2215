#!/usr/bin/env python3
"""Copy of a DEF in which the named spare cells are taken: their pins leave the tie nets for one signal net."""

import argparse
import re
import sys

SPARE = re.compile(r"^(?P<cluster>[A-Za-z]+\d+)_(?P<kind>[A-Za-z0-9]+?)(?:_\d+)?$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    raise SystemExit(f"take_spares: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("spares", nargs="+", help="spare cells to take, such as spare07_nor2_1")
    parser.add_argument("--net", required=True, help="signal net that receives the pins")
    args = parser.parse_args()

    with open(args.source) as stream:
        text = stream.read()
    section = re.search(r"^NETS\s+\d+\s*;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{args.source} has no NETS section")

    # Net statements as [name, head, rest, start, end], the head holding the connections
    nets = []
    for statement in re.finditer(r"^[ \t]*-\s+(\S+).*?;", section.group(1), re.M | re.S):
        body = statement.group(0)
        split = re.search(r"\s\+\s", body)
        cut = split.start() if split else len(body) - 1
        nets.append([statement.group(1), body[:cut], body[cut:], statement.start(), statement.end()])
    by_name = {net[0]: net for net in nets}
    if args.net not in by_name:
        fail(f"no net {args.net} in {args.source}")

    # A tie net carries a tie cell of a spare cluster
    def tie_cluster(head):
        for component, _ in CONNECTION.findall(head):
            match = SPARE.match(component)
            if match and match.group("kind").startswith("tie"):
                return match.group("cluster")
        return None

    if tie_cluster(by_name[args.net][1]):
        fail(f"{args.net} is a tie net")

    for spare in args.spares:
        match = SPARE.match(spare)
        if not match or match.group("kind").startswith("tie"):
            fail(f"{spare} is no spare gate or flop")
        moved = []
        for net in nets:
            if net[0] == args.net or tie_cluster(net[1]) != match.group("cluster"):
                continue
            for component, pin in CONNECTION.findall(net[1]):
                if component == spare:
                    net[1] = re.sub(rf"\s*\(\s*{re.escape(component)}\s+{re.escape(pin)}\s*\)", "", net[1], count=1)
                    by_name[args.net][1] += f" ( {component} {pin} )"
                    moved.append(f"{pin} from {net[0]}")
        if not moved:
            fail(f"{spare} has no pin on a tie net of its cluster")
        print(f"take_spares: {spare} {', '.join(moved)} to {args.net}")

    # Statements rebuilt in place, the text between them kept
    old = section.group(1)
    pieces = []
    position = 0
    for _, head, rest, start, end in nets:
        pieces.append(old[position:start] + head + rest)
        position = end
    pieces.append(old[position:])
    with open(args.output, "w") as out:
        out.write(text[:section.start(1)] + "".join(pieces) + text[section.end(1):])
    return 0


if __name__ == "__main__":
    sys.exit(main())
