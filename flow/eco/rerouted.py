#!/usr/bin/env python3
"""Nets of the ECO'd top whose wiring differs from release 1.1's final top, by class.

A report for the ECO's record, not a check: sign-off's own count of nets rerouted is the figure that the goal
is judged on. Classes: new nets, nets of release 1.1 whose pins changed, nets with the same pins whose wiring
changed (those that the stage released to the router, and any other), and nets that went. Supply nets are
special nets and are not compared.
"""
import argparse
import re
import sys


def nets(path):
    """Name -> (pins, wiring) of each net in the NETS section."""
    with open(path) as stream:
        text = stream.read()
    sections = re.findall(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if len(sections) != 1:
        sys.exit(f"rerouted: {path} has {len(sections)} NETS sections")
    count, body = sections[0]
    entries = {}
    for entry in re.split(r";\s*\n", body):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            sys.exit(f"rerouted: {path}: a net entry that does not start with '- ': {entry[:80]}")
        words = entry.split()
        name = words[1]
        rest = " ".join(words[2:])
        cut = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", rest)
        pins = rest[:cut.start()] if cut else rest
        wiring = rest[cut.start():] if cut else ""
        # Properties that follow the wiring (+ USE and the like) are not wiring
        wiring = re.split(r" \+ (?!ROUTED|FIXED|COVER|NOSHIELD|SHAPE|MASK|VIRTUAL|RECT)", wiring)[0]
        pin_set = tuple(sorted(re.findall(r"\( (\S+) (\S+)[^)]*\)", pins)))
        if name in entries:
            sys.exit(f"rerouted: {path}: net {name} twice")
        entries[name] = (pin_set, wiring)
    if len(entries) != int(count):
        sys.exit(f"rerouted: {path}: {len(entries)} nets read against the {count} that the section gives")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="final DEF of release 1.1's top")
    parser.add_argument("final", help="final DEF of the ECO'd top")
    parser.add_argument("--access", help="the stage's report on pin access and knots, which names the held nets released")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    start = nets(args.start)
    final = nets(args.final)
    released = set()
    if args.access:
        with open(args.access) as stream:
            for line in stream:
                found = re.search(r"\breleased:? (\S.*)$", line)
                if found:
                    released.update(found.group(1).split())
    classes = {"new": [], "changed pins": [], "released": [], "other wiring changed": [], "gone": []}
    for name, (pins, wiring) in final.items():
        if name not in start:
            classes["new"].append(name)
        elif pins != start[name][0]:
            classes["changed pins"].append(name)
        elif wiring != start[name][1]:
            classes["released" if name in released else "other wiring changed"].append(name)
    classes["gone"] = [name for name in start if name not in final]
    unknown = released - set(classes["released"])
    lines = [f"nets of {args.final} against {args.start}"]
    total = 0
    for label, names in classes.items():
        if label != "gone":
            total += len(names)
        lines.append(f"{label:22s} {len(names):6d}")
    lines.append(f"{'wiring differs, in all':22s} {total:6d}")
    if unknown:
        lines.append(f"released but unchanged  {len(unknown):6d}: {' '.join(sorted(unknown))}")
    for label in ("released", "other wiring changed", "gone"):
        for name in sorted(classes[label]):
            lines.append(f"  {label}: {name}")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))


if __name__ == "__main__":
    main()
