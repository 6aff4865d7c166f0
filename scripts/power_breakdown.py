#!/usr/bin/env python3
"""Break the sign-off power of the block down by level, unit and cell class.

Reads the instance power tables that the sign-off power check writes for each level (instances.tsv: instance,
cell, internal, switching, leakage and total power in watts) and sums them by unit (the first level of the
instance name) and by class (the classes of the cell census). The block is the top once and each partition once
for every copy that the top places; a partition's own row in the top's table carries no power and is replaced by
the partition's table. Any row that does not parse, or a cell that no class takes, stops the breakdown.
"""
import argparse
import csv
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_census  # noqa: E402

FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KIT = cell_census.KIT


def power_class(name, master, partitions):
    """Class of a cell for the power table: the census class, with clock gates apart from logic."""
    cell_class, source = cell_census.classify(name, master, partitions)
    if master.startswith(KIT) and master[len(KIT):].startswith(("sdlclkp", "dlclkp")):
        return "clock gates", source
    if cell_class == "macros":
        return "SRAM macros", source
    return cell_class, source


def unit_of(name):
    match = re.match(r"(u_[A-Za-z0-9_]+?)(\[\d+\])?[./]", name)
    if match:
        unit = match.group(1)
        # The SRAM stacks' pin feeds and taps are named u_stackN_u_mem_*: they belong to the stack
        return re.sub(r"\d+$", "N", unit) if re.fullmatch(r"u_(stack|lane)\d+", unit) else unit
    match = re.match(r"(u_stack)\d+_", name)
    if match:
        return "u_stackN"
    return "(level)"


def read_table(path, partitions):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != FIELDS:
            raise cell_census.CensusError(f"{path}: header {header}, not {FIELDS}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(FIELDS):
                raise cell_census.CensusError(f"{path}:{number}: {len(row)} fields")
            name, master = row[0], row[1]
            values = [float(value) for value in row[2:]]
            rows.append((name, master, values))
    if not rows:
        raise cell_census.CensusError(f"{path}: no instances")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/signoff/lpa_top/power/instances.tsv", help="the top's table")
    parser.add_argument("--partition", action="append", default=[],
                        help="LEVEL=TABLE for each partition (default lpa_lane=build/signoff/lpa_lane/power/instances.tsv)")
    parser.add_argument("--units", type=int, default=12, help="rows of the unit table per level")
    parser.add_argument("--report", default="build/signoff/lpa_top/report.json",
                        help="the top's sign-off report, whose power figure is compared with the tables' sum")
    args = parser.parse_args()
    if not args.partition:
        args.partition = ["lpa_lane=build/signoff/lpa_lane/power/instances.tsv"]
    try:
        tables = {}
        for item in args.partition:
            level, _, path = item.partition("=")
            if not path:
                raise cell_census.CensusError(f"--partition {item}: not LEVEL=TABLE")
            tables[level] = path
        partitions = set(tables)
        levels = {"top": read_table(args.top, partitions)}
        copies = {"top": 1}
        for level, path in tables.items():
            levels[level] = read_table(path, partitions)
            copies[level] = sum(1 for _, master, _ in levels["top"] if master == level)
            if copies[level] == 0:
                raise cell_census.CensusError(f"{level} is not placed in the top's table")

        block = {}
        block_total = 0.0
        print("Sign-off power by level, class and unit, workload at the typical corner (mW)")
        print()
        for level, rows in levels.items():
            by_class = {}
            by_unit = {}
            by_unit_class = {}
            total = 0.0
            for name, master, values in rows:
                if master in partitions:
                    if any(values):
                        raise cell_census.CensusError(f"{name}: partition row with power in the top's table")
                    continue
                cell_class, _ = power_class(name, master, partitions)
                unit = unit_of(name)
                watts = values[3]
                total += watts
                by_class.setdefault(cell_class, [0.0, 0.0, 0.0, 0.0, 0])
                for index in range(4):
                    by_class[cell_class][index] += values[index]
                by_class[cell_class][4] += 1
                by_unit[unit] = by_unit.get(unit, 0.0) + watts
                by_unit_class[(unit, cell_class)] = by_unit_class.get((unit, cell_class), 0.0) + watts
                block[cell_class] = block.get(cell_class, 0.0) + copies[level] * watts
            block_total += copies[level] * total
            label = "top (its own cells and the SRAMs)" if level == "top" else f"{level} (one copy of {copies[level]})"
            print(f"{label}: {total * 1e3:.2f} mW")
            print(f"  {'class':<22}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}")
            for cell_class, (internal, switching, leakage, watts, count) in sorted(by_class.items(), key=lambda i: -i[1][3]):
                print(f"  {cell_class:<22}{count:>8,}{internal * 1e3:>10.2f}{switching * 1e3:>11.2f}"
                      f"{leakage * 1e3:>9.3f}{watts * 1e3:>9.2f}")
            print(f"  {'unit':<22}{'total':>9}   largest classes")
            for unit, watts in sorted(by_unit.items(), key=lambda i: -i[1])[:args.units]:
                parts = sorted(((w, c) for (u, c), w in by_unit_class.items() if u == unit), reverse=True)[:3]
                detail = ", ".join(f"{c} {w * 1e3:.2f}" for w, c in parts)
                print(f"  {unit:<22}{watts * 1e3:>9.2f}   {detail}")
            print()
        print(f"block (top + {' + '.join(f'{copies[l]} x {l}' for l in tables)}): {block_total * 1e3:.2f} mW "
              "from the instance tables, before the specification's estimate for the SRAMs")
        for cell_class, watts in sorted(block.items(), key=lambda i: -i[1]):
            print(f"  {cell_class:<22}{watts * 1e3:>9.2f}")
        figures = json.load(open(args.report))["figures"]
        if "power_mw" not in figures:
            raise cell_census.CensusError(f"{args.report}: no power_mw figure")
        print(f"sign-off's power_mw: {figures['power_mw']:.2f} mW, of which {figures['power_mw'] - block_total * 1e3:.2f} mW "
              "is outside the tables (the specification's estimate for the SRAMs)")
    except (cell_census.CensusError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
