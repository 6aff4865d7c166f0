#!/usr/bin/env python3
"""Splice the held route's wiring into the patched DEF.

New and rerouted nets take their wiring from the routed DEF. A tapped net keeps its own wiring and gains
that of its branch net. Every other net is copied as it stands.
"""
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


def split_entry(lines):
    """Header lines and routing lines of an entry, without its closing semicolon."""
    lines = list(lines)
    if not lines[-1].rstrip().endswith(";"):
        sys.exit(f"splice: entry {lines[0].split()[1]} does not end with a semicolon")
    lines[-1] = lines[-1].rstrip()[:-1].rstrip()
    for index, line in enumerate(lines):
        if line.strip().startswith("+ ROUTED"):
            return lines[:index], lines[index:]
        if "+ ROUTED" in line:
            sys.exit(f"splice: routing inside a header line of {lines[0].split()[1]}")
    return lines, []


def join_entry(header, routing):
    lines = [line for line in header + routing if line.strip()]
    lines[-1] = lines[-1] + " ;"
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="DEF of the patched design, with the held nets' wiring")
    parser.add_argument("routed", help="DEF of the held route, with the changed nets' wiring")
    parser.add_argument("nets", help="roles of the touched nets")
    parser.add_argument("branches", help="tapped nets and their branch nets")
    parser.add_argument("output")
    args = parser.parse_args()

    head, order, entries, tail = net_entries(args.patched)
    _, _, routed, _ = net_entries(args.routed)
    with open(args.nets) as stream:
        roles = dict(line.rstrip("\n").split("\t")[:2] for line in stream.readlines()[1:] if line.strip())
    with open(args.branches) as stream:
        branches = dict(line.rstrip("\n").split("\t") for line in stream if line.strip())

    counts = {"new": 0, "rerouted": 0, "tapped": 0}
    for name, role in roles.items():
        if name not in entries:
            sys.exit(f"splice: net {name} is not in {args.patched}")
        header, own = split_entry(entries[name])
        if role in ("new", "rerouted"):
            if name not in routed:
                sys.exit(f"splice: net {name} is not in {args.routed}")
            _, wiring = split_entry(routed[name])
            if not wiring:
                sys.exit(f"splice: net {name} has no wiring in {args.routed}")
            if own:
                sys.exit(f"splice: net {name} still has wiring in {args.patched}")
            entries[name] = join_entry(header, wiring)
        elif role == "tapped":
            branch = branches.get(name)
            if branch is None or branch not in routed:
                sys.exit(f"splice: tapped net {name} has no routed branch")
            _, wiring = split_entry(routed[branch])
            if not wiring or not own:
                sys.exit(f"splice: tapped net {name} or its branch has no wiring")
            wiring = [re.sub(r"^(\s*)\+ ROUTED ", r"\1NEW ", line, count=1) for line in wiring]
            entries[name] = join_entry(header, own + wiring)
        else:
            sys.exit(f"splice: unknown role {role} of net {name}")
        counts[role] += 1

    body = [line for name in order for line in entries[name]]
    with open(args.output, "w") as stream:
        stream.write("\n".join(head + body + tail))
    print(f"splice: {counts['new']} new, {counts['rerouted']} rerouted and {counts['tapped']} tapped nets"
          f" of {len(order)} from {args.routed}")


if __name__ == "__main__":
    main()
