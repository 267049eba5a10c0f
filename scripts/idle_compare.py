#!/usr/bin/env python3
# ----------------------------------------------------------------------
# idle_compare.py  Idle standard-cell power against another level's
# ----------------------------------------------------------------------

import argparse
import os
import sys

KINDS = ("sequential", "combinational", "clock")


def idle_cells(work):
    """Standard-cell power of the idle window from an idle-power run"""
    path = os.path.join(work, "idle", "result.txt")
    values = {}
    try:
        with open(path) as handle:
            for line in handle:
                key, _, value = line.strip().partition(" ")
                values[key] = value.strip()
        return sum(float(values[kind + "_mw"]) for kind in KINDS), path
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    except (KeyError, ValueError) as error:
        raise ValueError(f"{path}: unreadable ({error})")


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against another level's")
    parser.add_argument("--level", required=True, help="work folder of this level's idle-power run")
    other_level = parser.add_mutually_exclusive_group(required=True)
    other_level.add_argument("--not-above", help="work folder of the other level's run, which bounds this one")
    other_level.add_argument("--against", help="work folder of the other level's run, only reported beside")
    options = parser.parse_args()
    try:
        level, level_path = idle_cells(options.level)
        other, other_path = idle_cells(options.not_above or options.against)
    except ValueError as error:
        print(f"FAIL  {error}")
        print("idle compare FAIL")
        return 1
    print(f"idle cells     {level:.3f} mW  ({level_path})")
    print(f"{'not above' if options.not_above else 'against':<14} {other:.3f} mW  ({other_path})")
    print(f"difference     {level - other:+.3f} mW")
    if options.not_above and level > other:
        print(f"FAIL  idle standard-cell power is {level - other:.3f} mW above the other level's")
        print("idle compare FAIL")
        return 1
    print("idle compare PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
