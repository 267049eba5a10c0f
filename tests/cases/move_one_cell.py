#!/usr/bin/env python3
# ----------------------------------------------------------------------
# move_one_cell.py  GDS copy with one standard cell moved
# ----------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

CELL_PREFIX = "sky130_fd_sc_hd__"
SKIPPED_CELLS = re.compile(r"^sky130_fd_sc_hd__(fill|decap|tap)")
NAME_PROPERTY = 1


def parse_arguments():
    parser = argparse.ArgumentParser(description="Writes a GDS copy with one standard cell of the top moved.")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--dx", type=float, default=0.46, help="shift in x, um (one placement site)")
    return parser.parse_args()


def instance_name(instance):
    value = instance.property(NAME_PROPERTY)
    return None if value is None else str(value)


def main():
    arguments = parse_arguments()
    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"move_one_cell: no cell {arguments.top} in {arguments.input}")

    # Candidate cells
    candidates = []
    for instance in top.each_inst():
        cell_name = instance.cell.name
        if not cell_name.startswith(CELL_PREFIX) or SKIPPED_CELLS.match(cell_name):
            continue
        if instance.is_regular_array():
            continue
        name = instance_name(instance)
        if name is None:
            sys.exit(f"move_one_cell: an instance of {cell_name} has no name property")
        candidates.append((name, instance))
    if not candidates:
        sys.exit(f"move_one_cell: no standard cell placed in {arguments.top}")

    # First by name, moved in x
    name, instance = min(candidates, key=lambda candidate: candidate[0])
    before = instance.dcplx_trans
    instance.transform(db.DTrans(db.DVector(arguments.dx, 0)))
    layout.write(arguments.output)
    print(f"move_one_cell: moved {name} ({instance.cell.name}) from {before.disp} "
          f"to {instance.dcplx_trans.disp}, written to {arguments.output}")


if __name__ == "__main__":
    main()
