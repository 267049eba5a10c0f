#!/usr/bin/env python3
# ----------------------------------------------------------------------
# splice_wiring.py  Routes of the changed nets into the edited DEF
# ----------------------------------------------------------------------

import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")


def net_statements(lines, path):
    """Start and end line of every statement of the NETS section, by name."""
    statements = {}
    start = None
    inside = False
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            if start is not None:
                raise SystemExit(f"error: {path}: net {name} has no end")
            return statements
        if not inside:
            continue
        if start is None:
            match = NET_START.match(line)
            if not match:
                raise SystemExit(f"error: {path}:{number + 1}: line outside a net statement")
            name = match.group(1)
            start = number
        if line.rstrip().endswith(";"):
            statements[name] = (start, number + 1)
            start = None
    raise SystemExit(f"error: {path}: no NETS section")


def connections(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description="Changed nets' routes into the edited DEF")
    parser.add_argument("--edited", required=True, help="DEF of the edits, held nets with their wiring")
    parser.add_argument("--routed", required=True, help="DEF of the route of the changed nets")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.changed) as handle:
        changed = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not changed:
        raise SystemExit(f"error: {options.changed} names no net")
    with open(options.edited) as handle:
        edited = handle.readlines()
    with open(options.routed) as handle:
        routed = handle.readlines()
    edited_nets = net_statements(edited, options.edited)
    routed_nets = net_statements(routed, options.routed)

    # Replacements from the end, so earlier line numbers stay valid
    replacements = []
    missing = 0
    for name in changed:
        if name not in edited_nets:
            if name in routed_nets:
                raise SystemExit(f"error: net {name} is routed but not in the edited DEF")
            missing += 1
            continue
        if name not in routed_nets:
            raise SystemExit(f"error: changed net {name} is not in the routed DEF")
        start, end = edited_nets[name]
        new_start, new_end = routed_nets[name]
        old_text = "".join(edited[start:end])
        new_text = "".join(routed[new_start:new_end])
        if connections(old_text) != connections(new_text):
            raise SystemExit(f"error: net {name} has other pins in the routed DEF")
        replacements.append((start, end, routed[new_start:new_end]))

    for start, end, text in sorted(replacements, reverse=True):
        edited[start:end] = text
    with open(options.out, "w") as handle:
        handle.writelines(edited)
    print(f"splice: {len(replacements)} changed nets routed, {missing} removed, "
          f"{len(edited_nets) - len(replacements)} nets as edited")
    return 0


if __name__ == "__main__":
    sys.exit(main())
