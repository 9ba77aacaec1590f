#!/usr/bin/env python3
"""Stream the routed DEF to GDS with the layouts of its cells and macros."""

import argparse
import os
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def read_def(path, tech_file, lefs):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The reader finds a relative LEF path from the DEF's folder, so every LEF is given by its full
    # path, and none is looked for beside the DEF.
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    # Every cell stays an empty shell that the GDS libraries fill.
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def fill_cells(layout, top, libraries):
    shells = {layout.cell(index).name: layout.cell(index) for index in top.each_child_cell()}
    shells.pop(top.name, None)
    filled = set()
    for path in libraries:
        library = db.Layout()
        library.read(path)
        for name, shell in shells.items():
            if name in filled or name.startswith("VIA_") or not library.has_cell(name):
                continue
            source = library.cell(name)
            if library.dbu != layout.dbu:
                sys.exit(f"gds: {path} has a database unit of {library.dbu}, the DEF {layout.dbu}")
            shell.copy_tree(source)
            filled.add(name)
        print(f"gds: {path}: {len(filled)} cells filled so far")
    empty = [name for name, shell in shells.items()
             if name not in filled and not name.startswith("VIA_") and shell.is_empty()]
    return empty


def copy_pins(layout, top):
    # Top-level pins come out of the DEF on the pin datatype only; the deck counts metal on the
    # drawing datatype, so each pin shape is drawn there too.
    copied = 0
    for number in METAL_LAYERS.values():
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pin).each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths):
            top.shapes(drawing).insert(shape)
            copied += 1
    return copied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.tech, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # cell layouts
    empty = fill_cells(layout, top, args.gds)
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

    # pins
    print(f"gds: {copy_pins(layout, top)} pin shapes drawn on datatype {DRAWING_DATATYPE}")

    # Drop cells that nothing places, such as the library cells that the DEF does not use
    layout.cleanup([top.cell_index()])
    layout.write(args.output)
    print(f"gds: wrote {args.output}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
