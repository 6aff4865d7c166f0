#!/usr/bin/env python3
"""Cells, nets and layers that differ between two DEFs of one top: the start of an ECO and its result."""
import argparse
import collections
import re
import sys

VIA_LAYERS = {"L1M1_PR": "mcon", "M1M2_PR": "via", "M2M3_PR": "via2", "M3M4_PR": "via3", "M4M5_PR": "via4"}


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    if start is None:
        sys.exit(f"changes: no {name} section")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    entries = collections.OrderedDict()
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            entries[current] = [line.strip()]
        elif current is not None:
            entries[current].append(line.strip())
    return entries


def shapes(entry):
    """Pins and routed shapes of a NETS entry, each shape named with its layer (a via by its cut)."""
    text = " ".join(entry)
    pins = set(re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]))
    found = collections.Counter()
    routing = text.split("+ ROUTED", 1)
    if len(routing) == 2:
        for statement in re.split(r"\bNEW\b", routing[1].rstrip(" ;")):
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            via = next((word for word in words if word in VIA_LAYERS or word.endswith("_PR")), None)
            if via is not None:
                found[(VIA_LAYERS.get(via, via), " ".join(words))] += 1
            else:
                found[(layer, " ".join(words))] += 1
    return pins, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    start_lines = open(args.start).read().split("\n")
    final_lines = open(args.final).read().split("\n")

    report = []
    start_cells = section(start_lines, "COMPONENTS")
    final_cells = section(final_lines, "COMPONENTS")
    added = [name for name in final_cells if name not in start_cells]
    removed = [name for name in start_cells if name not in final_cells]
    changed = [name for name in final_cells if name in start_cells and final_cells[name] != start_cells[name]]
    report.append(f"cells: {len(final_cells)} in the result, {len(added)} added, {len(removed)} removed, "
                  f"{len(changed)} with another master or place")
    for name in added + removed + changed:
        report.append(f"  cell {name}")

    start_nets = section(start_lines, "NETS")
    final_nets = section(final_lines, "NETS")
    layers = collections.Counter()
    rows = []
    for name, entry in final_nets.items():
        before = start_nets.get(name)
        if before == entry:
            continue
        pins_after, shapes_after = shapes(entry)
        pins_before, shapes_before = shapes(before) if before else (set(), collections.Counter())
        gained = shapes_after - shapes_before
        lost = shapes_before - shapes_after
        kind = "new" if before is None else "changed"
        for layer, _ in list(gained) + list(lost):
            layers[layer] += 1
        touched = sorted({layer for layer, _ in list(gained) + list(lost)})
        rows.append(f"  {kind} net {name}: pins +{len(pins_after - pins_before)} -{len(pins_before - pins_after)}, "
                    f"shapes +{sum(gained.values())} -{sum(lost.values())} on {' '.join(touched) or 'none'}")
    gone = [name for name in start_nets if name not in final_nets]
    report.append(f"nets: {len(rows)} differ from the start ({sum(r.startswith('  new') for r in rows)} new), "
                  f"{len(gone)} removed")
    report.extend(rows)
    report.extend(f"  removed net {name}" for name in gone)
    report.append("shapes changed by layer: " + (", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())) or "none"))
    with open(args.output, "w") as stream:
        stream.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
