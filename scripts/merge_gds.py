#!/usr/bin/env python3
# ----------------------------------------------------------------------
# merge_gds.py  GDS of a routed DEF with the cell and macro layouts
# ----------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF, in that order")
    parser.add_argument("--gds", action="append", required=True, help="GDS of the cells and macros")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def reader_options(tech_file, lef_files, gds_files):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths are given absolute and read from nowhere else, because the
    # technology counts its own LEF paths from the DEF's folder, and a DEF
    # read without them loses its vias.
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.macro_layout_files = [os.path.abspath(path) for path in gds_files]
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return options


# Block pins come from the DEF on the pin datatype alone. Each is copied
# to the drawing datatype, so that a wire of the level above that ends on
# the pin joins it.
def draw_pins(layout, top, pin_datatype=16, drawing_datatype=20):
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        target = layout.layer(db.LayerInfo(info.layer, drawing_datatype))
        for shape in top.shapes(index).each():
            if shape.is_text():
                continue
            top.shapes(target).insert(shape)
            copied += 1
    return copied


def main():
    arguments = parse_arguments()
    for path in [arguments.def_file, arguments.tech] + arguments.lef + arguments.gds:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: no file {path}")

    layout = db.Layout()
    layout.read(arguments.def_file, reader_options(arguments.tech, arguments.lef, arguments.gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: {len(tops)} top cells in {arguments.def_file}")
    top = tops[0]

    # Every cell placed in the top must have come with a layout.
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).is_empty()})
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}")

    copied = draw_pins(layout, top)
    if copied == 0:
        sys.exit("merge_gds: no pin shapes in the top cell")

    layout.write(arguments.out)
    print(f"merge_gds: {top.name}, {top.child_cells()} cells below the top, "
          f"{copied} pin shapes drawn, written to {arguments.out}")


if __name__ == "__main__":
    main()
