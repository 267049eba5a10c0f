#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_frozen_grid.py  Power grid of a revision against its start
# ----------------------------------------------------------------------

import argparse
import re
import sys
import time
from collections import Counter


class CheckError(Exception):
    pass


def special_nets(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error}")

    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not section:
        raise CheckError(f"{path}: no UNITS or SPECIALNETS section")

    nets = {}
    for entry in section.group(2).split(";\n"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unread line in SPECIALNETS: {entry.strip()[:60]}")
        name = words[1]
        # Wiring only, one segment a line; the pin list of the net is
        # global_connect's, which the netlist check covers.
        wiring = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
        segments = [" ".join(line.replace("+ ROUTED", "").replace("NEW", "").split())
                    for line in wiring.splitlines()]
        nets[name] = Counter(segment for segment in segments if segment and not segment.startswith("+ USE"))
    if int(section.group(1)) != len(nets):
        raise CheckError(f"{path}: SPECIALNETS says {section.group(1)} nets, {len(nets)} read")
    return int(units.group(1)), nets


def main():
    parser = argparse.ArgumentParser(description="Supply wiring of a layout against the layout it started from")
    parser.add_argument("--start", required=True, help="DEF of the frozen start")
    parser.add_argument("--final", required=True, help="DEF of the changed revision")
    options = parser.parse_args()
    started = time.time()
    faults = []

    try:
        start_units, start = special_nets(options.start)
        final_units, final = special_nets(options.final)
        if start_units != final_units:
            raise CheckError(f"units differ: {start_units} and {final_units}")
        if not start:
            raise CheckError(f"{options.start}: no supply net")
        for name in sorted(set(start) | set(final)):
            before = start.get(name, Counter())
            after = final.get(name, Counter())
            lost = sum((before - after).values())
            gained = sum((after - before).values())
            layers = Counter(segment.split()[0] for segment in after.elements())
            print(f"{name:<6} {sum(after.values()):7d} segments  "
                  + "  ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
                  + f"  lost {lost}  new {gained}")
            if lost or gained:
                faults.append(f"{name}: {lost} segments lost and {gained} new against the start")
    except CheckError as error:
        faults.append(str(error))

    for fault in faults:
        print(f"FAIL  {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"frozen grid {verdict} ({time.time() - started:.0f} s)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
