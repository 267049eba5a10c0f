#!/usr/bin/env python3
# ----------------------------------------------------------------------
# island_clocks.py  Opened islands' flops on their root gate's clock
# ----------------------------------------------------------------------

import argparse
import re
import sys

from check_island_gates import InputError, island_enables

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
BUFFER = re.compile(r"__(clk)?buf_\d+$")
FLOP = re.compile(r"__s?e?df[a-z]*_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}


def read_netlist(text):
    """Instances in order, with master, pins and the span of their text"""
    instances = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances.append((name.replace("\\", ""), master, pins, match.span(3)))
    if not instances:
        raise InputError("no instances read from the netlist")
    return instances


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with each opened island's flops clocked "
                                                 "from the root gate whose enable the island gate takes")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", action="append", required=True, help="ECO settings files, in order")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        enables = island_enables(options.settings)
        with open(options.netlist) as handle:
            text = handle.read()
        instances = read_netlist(text)
    except (InputError, OSError) as error:
        print(f"island clocks FAIL: {error}")
        return 1

    by_name = {name: (master, pins) for name, master, pins, _ in instances}
    loads = {}
    for name, master, pins, _ in instances:
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin))

    moves = {}
    faults = []
    for island, root_gate in sorted(enables.items()):
        gate = by_name.get(f"island_gate_{island}")
        root = by_name.get(f"{root_gate}.u_cell")
        if gate is None or root is None:
            faults.append(f"{island}: no island_gate_{island} or no {root_gate}.u_cell in the netlist")
            continue
        if gate[1].get("GATE") != root[1].get("GATE"):
            faults.append(f"{island}: island_gate_{island}/GATE is on {gate[1].get('GATE')}, "
                          f"not on {root[1].get('GATE')}")
            continue

        # Flops of the island's clock tree, through its buffers
        flops = []
        queue = [gate[1]["GCLK"]]
        seen = set(queue)
        while queue:
            net = queue.pop()
            for name, pin in loads.get(net, []):
                master = by_name[name][0]
                if pin == "CLK" and FLOP.search(master):
                    flops.append(name)
                elif pin == "A" and BUFFER.search(master):
                    output = by_name[name][1].get("X")
                    if output and output not in seen:
                        seen.add(output)
                        queue.append(output)
                else:
                    faults.append(f"{island}: {name}/{pin} ({master}) on the island clock is neither a "
                                  "buffer nor a flop's clock")
        if not flops:
            faults.append(f"{island}: no flop on the clock of island_gate_{island}")
        for name in flops:
            moves[name] = root[1]["GCLK"]
        print(f"{island:<10} {len(flops):3d} flops from island_gate_{island} to {root_gate}.u_cell "
              f"({root[1]['GCLK']})")

    if faults:
        for fault in faults:
            print(f"fault: {fault}")
        print("island clocks FAIL")
        return 1

    # The clock pins are rewritten from the end, so that earlier spans hold.
    pieces = []
    last = len(text)
    for name, master, pins, (start, end) in reversed(instances):
        if name not in moves:
            continue
        body = text[start:end]
        body, count = re.subn(r"\.CLK\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", f".CLK({moves[name]})", body)
        if count != 1:
            print(f"fault: {name} has {count} clock pins")
            print("island clocks FAIL")
            return 1
        pieces.append(text[end:last])
        pieces.append(body)
        last = start
    pieces.append(text[:last])
    with open(options.out, "w") as handle:
        handle.write("".join(reversed(pieces)))
    print(f"island clocks PASS: {len(moves)} flops moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
