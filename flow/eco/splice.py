#!/usr/bin/env python3
"""Splice the routed nets of one DEF into the NETS section of another."""
import argparse
import re
import sys


def net_entries(path):
    with open(path) as stream:
        lines = stream.read().split("\n")
    starts = [i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)]
    if len(starts) != 1:
        sys.exit(f"splice: {path} has {len(starts)} NETS sections")
    start = starts[0]
    end = next((i for i in range(start, len(lines)) if lines[i].startswith("END NETS")), None)
    if end is None:
        sys.exit(f"splice: {path} has no end to its NETS section")
    order = []
    entries = {}
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            order.append(name)
            entries[name] = [line]
        elif order:
            entries[order[-1]].append(line)
        else:
            sys.exit(f"splice: {path}: a line before the first net")
    return lines[:start + 1], order, entries, lines[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="DEF of the design, with the held nets' wiring")
    parser.add_argument("routed", help="DEF of the same design with the routed nets' wiring")
    parser.add_argument("names", help="file of the routed nets' names, one a line")
    parser.add_argument("output")
    args = parser.parse_args()

    head, order, entries, tail = net_entries(args.patched)
    _, routed_order, routed, _ = net_entries(args.routed)
    if sorted(order) != sorted(routed_order):
        sys.exit("splice: the two DEFs hold different nets")
    with open(args.names) as stream:
        names = [name for name in stream.read().split() if name]
    for name in names:
        if name not in entries:
            sys.exit(f"splice: net {name} is not in {args.patched}")
        entries[name] = routed[name]

    body = [line for name in order for line in entries[name]]
    with open(args.output, "w") as stream:
        stream.write("\n".join(head + body + tail))
    print(f"splice: {len(names)} of {len(order)} nets from {args.routed}")


if __name__ == "__main__":
    main()
