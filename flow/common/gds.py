"""Stream a routed DEF to GDS, with the kit's cell and macro layouts in place of their LEF views.

Usage: python gds.py DEF OUT.gds MAP LEF... -- GDS...
"""

import os
import sys

import klayout.db as db


def main(argv):
    # The reader takes relative names from the DEF's folder, so every name is made absolute
    split = argv.index("--")
    def_file, out_file, map_file = (os.path.abspath(path) for path in argv[1:4])
    lef_files = [os.path.abspath(path) for path in argv[4:split]]
    gds_files = [os.path.abspath(path) for path in argv[split + 1:]]

    # Cell and macro layouts
    macro_layouts = []
    for path in gds_files:
        layout = db.Layout()
        layout.read(path)
        macro_layouts.append(layout)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_file
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = macro_layouts
    config.produce_pins = True
    config.produce_labels = True
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_cell_outlines = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        raise SystemExit(f"expected one top cell, found {[cell.name for cell in top]}")
    top = top[0]

    # Every placed cell must have a layout
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            empty.append(cell.name)
    if empty:
        raise SystemExit(f"{len(empty)} cells have no layout: {', '.join(sorted(empty)[:20])}")

    layout.write(out_file)
    print(f"gds: {out_file}, top cell {top.name}, {len(list(top.each_child_cell()))} child cells")


if __name__ == "__main__":
    main(sys.argv)
