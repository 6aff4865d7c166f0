#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the layouts of the kit's cells and of the macros in place of their LEF views."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("out", help="GDS to write")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    parser.add_argument("--block", action="append", default=[],
                        help="a macro whose DEF location is the lower left corner of its placed outline")
    parser.add_argument("--pin-copy", action="store_true",
                        help="also draw the top cell's pin shapes as metal, for a block that a higher level joins")
    args = parser.parse_args()

    # Cells come in from the DEF as empty ghosts, and the first layout that has a cell of that name fills it. Cells
    # that are already drawn are skipped, so a block's copies of the kit's cells do not add to them.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    ghosts = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        layout.read(path, merge)

    missing = sorted(name for name in ghosts if layout.cell(name).is_empty())
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[0]}")

    # A ghost cell has no outline when the DEF is read, so a mirrored block (the lanes and stacks east of their
    # partner) lands one width off. The DEF places the lower left corner of the outline at the location.
    for inst in list(top.each_inst()):
        if inst.cell.name in args.block:
            box = inst.dbbox()
            shift = db.DVector(inst.dcplx_trans.disp.x - box.left, inst.dcplx_trans.disp.y - box.bottom)
            inst.transform(db.DTrans(shift))

    # Cells of the libraries that the design does not use
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used and cell.parent_cells() == 0:
            cell.prune_cell()
    if len(layout.top_cells()) != 1:
        sys.exit(f"gds: {len(layout.top_cells())} top cells")

    # Pins on metal: the map draws each DEF pin on the pin datatype (16) and on the drawing one (20). The copy
    # makes sure of the second, so that wires of the level above that end on a pin meet metal.
    if args.pin_copy:
        for info in layout.layer_infos():
            if info.datatype == 16 and 67 <= info.layer <= 72:
                top.shapes(layout.layer(info.layer, 20)).insert(top.shapes(layout.layer(info)))

    # No time stamps, so that the same DEF always streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: wrote {args.out}, top cell {top.name}, {len(used)} cells")


if __name__ == "__main__":
    main()
