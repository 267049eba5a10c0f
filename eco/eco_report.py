#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_report.py  Cells that the ECO added, removed, moved or resized
# ----------------------------------------------------------------------

import argparse
import re
import sys

PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
FLOP = re.compile(r"__s?e?df[a-z]*_\d+$")


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             line)
            if match and not PHYSICAL.search(match.group(2)):
                name, master, _, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
    if not cells:
        raise SystemExit(f"error: {path}: no COMPONENTS read")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Changes from the base layout to the ECO layout")
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--eco", required=True, help="DEF of the ECO revision")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    base = components(options.base)
    eco = components(options.eco)
    added = sorted(name for name in eco if name not in base)
    removed = sorted(name for name in base if name not in eco)
    common = [name for name in base if name in eco]
    moved = sorted(name for name in common if base[name][1:] != eco[name][1:])
    resized = sorted(name for name in common if base[name][0] != eco[name][0])
    flops = [name for name in added if FLOP.search(eco[name][0])]

    rows = [("cells added", len(added)), ("  of them flops", len(flops)),
            ("cells removed", len(removed)), ("cells moved", len(moved)), ("cells resized", len(resized))]
    with open(options.report, "w") as handle:
        for label, value in rows:
            handle.write(f"{label:<24} {value:8d}\n")
        for title, names, layout in (("cells added", added, eco), ("cells removed", removed, base),
                                     ("cells moved", moved, eco), ("cells resized", resized, eco)):
            handle.write(f"\n{title}\n")
            for name in names:
                handle.write(f"  {name:<48} {layout[name][0]}\n")

    for label, value in rows:
        print(f"{label:<24} {value:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
