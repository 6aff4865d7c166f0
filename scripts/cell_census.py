#!/usr/bin/env python3
"""Count the cells of routed DEFs by class, per level and for the whole block."""
import argparse
import os
import pathlib
import re
import sys

# Classes in table order, then the cells counted outside the total
CLASSES = ["logic", "flops", "clock tree", "hold buffers", "repair buffers", "port and pin buffers", "diodes", "spares"]
PHYSICAL = ["fill", "decap", "tap"]

KIT = "sky130_fd_sc_hd__"
BUFFER_FAMILIES = ("buf_", "clkbuf_", "inv_", "clkinv_", "dlygate", "clkdlybuf", "dlymetal", "bufbuf_", "bufinv_")
SEQUENTIAL_FAMILIES = ("df", "sdf", "edf", "sedf", "dlx", "dlr", "sdlx")

# Names of the cells that the flow and the router insert
# The flow's own buffers from insert_buffer carry the router's running number after the name given
# (u_stack0_u_mem_surf_root8243).
# Each rule is (pattern on the instance name, class, source, master check). A name that none of them takes is
# a synthesized cell only if it has the synthesis form (_123_) or a hierarchical one (u_unit.cell), and then its
# master decides between flops and logic. Any other name stops the count, so a new kind of inserted cell is
# never filed as logic unseen.
INSERTED = [
    (r"hold\d+", "hold buffers", "hold repair (hold*)", "buffer"),
    (r"rebuffer\d+", "repair buffers", "setup repair (rebuffer*)", "buffer"),
    (r"split\d+", "repair buffers", "setup repair (split*)", "buffer"),
    (r"load_slew\d+", "repair buffers", "slew and load repair (load_slew*)", "buffer"),
    (r"max_cap\d+", "repair buffers", "slew and load repair (max_cap*)", "buffer"),
    (r"max_length\d+", "repair buffers", "slew and load repair (max_length*)", "buffer"),
    (r"wire\d+", "repair buffers", "slew and load repair (wire*)", "buffer"),
    (r"remap\d+", "logic", "setup repair, remapped gates (remap*)", "gate"),
    (r"input\d+", "port and pin buffers", "port buffers (input*)", "buffer"),
    (r"output\d+", "port and pin buffers", "port buffers (output*)", "buffer"),
    (r"test_clk_input\d*", "port and pin buffers", "port buffers (test_clk_input)", "buffer"),
    (r"u_stack\d+_\w+_drv_feed\d*", "port and pin buffers", "SRAM pin feeds (*_drv_feed)", "buffer"),
    (r"clkbuf_\w+", "clock tree", "tree builder (clkbuf_*)", "buffer"),
    (r"(clktap_\w+|clktrunk_fabric|u_lane\d+|u_stack\d+_\w+|u_\w+_u_cell_trim|u_lane\d+_trim|clktap_\w+_trim)_delay\d+",
     "clock tree", "tree balance (*_delay*)", "buffer"),
    (r"clktap_\w+|clktrunk_\w+", "clock tree", "designed trunk and taps (clktrunk_*, clktap_*)", "buffer"),
    (r"u_stack\d+_u_mem_\w+_(clk[01]_leaf|clk[01]_middle|root)\d*", "clock tree", "SRAM clock taps (u_stack*_root, *_leaf, *_middle)", "buffer"),
    (r"scan_lockup_\w+", "flops", "scan lockups (scan_lockup_*)", "sequential"),
    (r"antbuf\d+", "repair buffers", "router antenna repair, buffers (antbuf*)", "buffer"),
    (r"antload\d+", "repair buffers", "router antenna repair, gate loads with the output open (antload*)", "buffer"),
    (r"antenna_buffer\d*", "repair buffers", "antenna stage, buffers (antenna_buffer*)", "buffer"),
    (r"ANTENNA_\d+", "diodes", "router antenna repair (ANTENNA_*)", "diode"),
    (r"antenna_diode_\d+_\d+", "diodes", "antenna stage, rounds before the last (antenna_diode_R_*)", "diode"),
    (r"antenna_diode_\d+", "diodes", "antenna stage, only or last round (antenna_diode_*)", "diode"),
]
SYNTHESIZED = re.compile(r"_\d+_|[A-Za-z_]\w*(\[\d+\])?\..+")


class CensusError(Exception):
    pass


def master_kind(master):
    if not master.startswith(KIT):
        return "other"
    family = master[len(KIT):]
    if family.startswith("fill_"):
        return "fill"
    if family.startswith("decap_"):
        return "decap"
    if family.startswith("tap"):
        return "tap"
    if family.startswith("diode_"):
        return "diode"
    if family.startswith(BUFFER_FAMILIES):
        return "buffer"
    if family.startswith("sdlclkp") or family.startswith("dlclkp"):
        return "gate"
    if family.startswith(SEQUENTIAL_FAMILIES):
        return "sequential"
    return "gate"


def classify(name, master, partitions):
    kind = master_kind(master)
    if kind in PHYSICAL:
        return kind, f"{kind} ({master[len(KIT):].split('_')[0]}_*)"
    if kind == "other":
        if master in partitions:
            return "partitions", f"partition {master}"
        if master.startswith("sky130_sram_"):
            return "macros", f"SRAM {master}"
        raise CensusError(f"{name}: master {master} is neither a kit cell, an SRAM nor a level given")

    # Spare clusters (spareNN_*), their tie cells included
    if re.fullmatch(r"spare\d+_\w+", name):
        if kind not in ("gate", "buffer", "sequential"):
            raise CensusError(f"{name}: spare with master {master}, not a gate, buffer or flop")
        return "spares", "spare cells (spare*)"

    # Ties are split per load by the tie repair, which names each copy after the cell that it first fed
    if master == KIT + "conb_1":
        return "logic", "ties (conb_1)"

    for pattern, cell_class, source, expected in INSERTED:
        if re.fullmatch(pattern, name):
            if expected == "buffer" and kind != "buffer":
                raise CensusError(f"{name}: {source} with master {master}, not a buffer or inverter")
            if expected == "diode" and kind != "diode":
                raise CensusError(f"{name}: {source} with master {master}, not a diode")
            if expected == "sequential" and kind != "sequential":
                raise CensusError(f"{name}: {source} with master {master}, not a flop or latch")
            if expected == "gate" and kind not in ("gate", "buffer"):
                raise CensusError(f"{name}: {source} with master {master}, not a combinational gate")
            return cell_class, source

    if kind == "diode":
        raise CensusError(f"{name}: diode under a name that no rule knows")
    if SYNTHESIZED.fullmatch(name):
        if kind == "sequential":
            return "flops", "synthesis, flops and latches"
        if kind == "gate" and master[len(KIT):].startswith(("sdlclkp", "dlclkp")):
            return "logic", "synthesis, clock gates"
        return "logic", "synthesis"
    raise CensusError(f"{name}: no class for this name (master {master})")


def statements(lines, first, last):
    text = " ".join(lines[first + 1:last])
    parts = [part.strip() for part in text.split(";")]
    if parts and parts[-1]:
        raise CensusError(f"unterminated statement near line {last}: {parts[-1][:80]}")
    return [part for part in parts if part]


def read_components(path):
    lines = pathlib.Path(path).read_text().splitlines()
    design = None
    start = end = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["DESIGN"]:
            design = words[1]
        elif words[:1] == ["COMPONENTS"]:
            start = number
            declared = int(words[1])
        elif words[:2] == ["END", "COMPONENTS"]:
            end = number
            break
    if design is None or start is None or end is None:
        raise CensusError(f"{path}: no DESIGN or COMPONENTS section")

    components = []
    for statement in statements(lines, start, end):
        match = re.fullmatch(r"-\s+(\S+)\s+(\S+)(\s+\+.*)?", statement, re.S)
        if not match or "-" in statement.split()[1:]:
            raise CensusError(f"{path}: unparsed component '{statement[:80]}'")
        components.append((match.group(1).replace("\\", ""), match.group(2)))
    if len(components) != declared:
        raise CensusError(f"{path}: {len(components)} components read, {declared} declared")
    return design, components


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = float(words[1]) * float(words[3])
    return sizes


def census(design, components, partitions, sizes):
    counts = {}
    areas = {}
    sources = {}
    for name, master in components:
        cell_class, source = classify(name, master, partitions)
        counts[cell_class] = counts.get(cell_class, 0) + 1
        sources[(cell_class, source)] = sources.get((cell_class, source), 0) + 1
        if cell_class in CLASSES:
            if master not in sizes:
                raise CensusError(f"{design}: no size for {master}")
            areas[cell_class] = areas.get(cell_class, 0.0) + sizes[master]
    return counts, areas, sources


def print_table(title, counts, areas, sources=None):
    print(title)
    print(f"  {'class':<24}{'cells':>10}{'area um2':>14}")
    for cell_class in CLASSES:
        print(f"  {cell_class:<24}{counts.get(cell_class, 0):>10,}{areas.get(cell_class, 0.0):>14,.0f}")
    total = sum(counts.get(cell_class, 0) for cell_class in CLASSES)
    area = sum(areas.get(cell_class, 0.0) for cell_class in CLASSES)
    print(f"  {'total':<24}{total:>10,}{area:>14,.0f}")
    for cell_class in ["macros", "partitions"] + PHYSICAL:
        if counts.get(cell_class):
            print(f"  {cell_class:<24}{counts[cell_class]:>10,}")
    if sources:
        print(f"  {'source':<60}{'cells':>10}")
        order = CLASSES + ["macros", "partitions"] + PHYSICAL
        for (cell_class, source), count in sorted(sources.items(), key=lambda item: (order.index(item[0][0]), -item[1])):
            print(f"  {cell_class + ': ' + source:<60}{count:>10,}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="*", default=["build/lpa_top/pnr/final.def", "build/lpa_lane/pnr/final.def"],
                        help="routed DEF of each level")
    parser.add_argument("--sources", action="store_true", help="also list the cells of each class by source")
    args = parser.parse_args()

    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lef"
    try:
        sizes = read_sizes([kit / "sky130_fd_sc_hd.lef", kit / "sky130_ef_sc_hd.lef"])
        levels = [read_components(path) for path in args.defs]
        partitions = {design for design, _ in levels}
        results = {}
        for (design, components), path in zip(levels, args.defs):
            results[design] = census(design, components, partitions, sizes)
            print_table(f"{design} ({path})", *results[design][:2], results[design][2] if args.sources else None)

        # Block: each level once for every instance of it, the top once
        copies = {design: 0 for design, _ in levels}
        for design, components in levels:
            for _, master in components:
                if master in copies:
                    copies[master] += 1
        tops = [design for design, count in copies.items() if count == 0]
        if len(tops) != 1:
            raise CensusError(f"the levels given have {len(tops)} tops, not one: {', '.join(tops)}")
        for design in copies:
            if design != tops[0] and copies[design] == 0:
                raise CensusError(f"{design} is not placed in any level given")
        copies[tops[0]] = 1
        if len(levels) > 1:
            block_counts = {}
            block_areas = {}
            for design, (counts, areas, _) in results.items():
                for cell_class, count in counts.items():
                    if cell_class != "partitions":
                        block_counts[cell_class] = block_counts.get(cell_class, 0) + copies[design] * count
                for cell_class, area in areas.items():
                    block_areas[cell_class] = block_areas.get(cell_class, 0.0) + copies[design] * area
            makeup = " + ".join(f"{copies[design]} x {design}" if copies[design] > 1 else design for design in copies)
            print_table(f"block ({makeup})", block_counts, block_areas)
    except (CensusError, OSError, ValueError, IndexError) as error:
        print(f"census: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
