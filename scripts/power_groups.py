#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_groups.py  Sign-off power by kind and instance group
# ----------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"__(s?e?dfx|s?e?dfr|s?e?dfs|dfb|sdf|edf|df)\w*_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
BUFFER = re.compile(r"__(clk)?(buf|inv|bufinv|bufbuf)_\d+$")
INSTANCE = re.compile(r"^\s*(sky130_\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)")
UNITS = ["u_lane", "u_scheduler", "u_regs", "u_fifo_ctrl", "u_ahb", "u_input", "u_output", "u_reset_sync"]


def fail(message):
    print(f"power_groups: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    """Driver of every net and the input nets of every cell"""
    drivers = {}
    inputs = {}
    masters = {}
    with open(path) as handle:
        text = handle.read()
    for master, name, body in INSTANCE.findall(text):
        name = name.strip().lstrip("\\")
        masters[name] = master
        nets = []
        for pin, net in PIN.findall(body):
            net = net.strip().lstrip("\\")
            if pin in ("X", "Y", "Q", "Q_N", "GCLK"):
                drivers[net] = name
            elif pin in ("A", "CLK"):
                nets.append(net)
        inputs[name] = nets
    if not masters:
        fail(f"{path}: no cell instances read")
    return drivers, inputs, masters


def clock_root(name, drivers, inputs, masters):
    """The gate, root buffer or port at the top of a clock cell's branch"""
    for _ in range(64):
        if CLOCK_GATE.search(masters[name]):
            return name
        if re.match(r"clock_(root|ungated)\d*$", name):
            return "sym_clk root"
        nets = inputs.get(name, [])
        if not nets:
            return "unknown"
        net = nets[-1] if CLOCK_GATE.search(masters[name]) else nets[0]
        if net in ("sym_clk", "hclk"):
            return net
        if net not in drivers:
            return "unknown"
        name = drivers[net]
    return "unknown"


def gate_group(root):
    if root in ("sym_clk root", "sym_clk"):
        return "clock: ungated sym_clk tree"
    if root == "hclk":
        return "clock: hclk tree"
    match = re.match(r"(u_\w+?)(\[\d+\])?\.u_cell$", root)
    if match:
        return f"clock: {match.group(1)} branch"
    return f"clock: {root}"


def group_of(name, master, drivers, inputs, masters):
    if name.startswith("rebuffer"):
        return "rebuffer cells of the timed placement"
    if CLOCK_GATE.search(master):
        return gate_group(name) + " (gate)"
    if re.match(r"(clkbuf|clkinv|clock_)", name):
        return gate_group(clock_root(name, drivers, inputs, masters))
    if FLOP.search(master):
        if name.startswith("spare_"):
            return "flops: spares"
        for unit in UNITS:
            if name.startswith(unit):
                return f"flops: {unit}"
        return "flops: other"
    if re.match(r"_\d+_$", name):
        return "synthesized logic"
    if re.match(r"(load_slew|max_cap)\d+$", name):
        return "buffers of the limits' repair"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by kind and instance group")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--instances", required=True, help="the power check's instances.tsv")
    parser.add_argument("--netlist", required=True, help="the final netlist that the power check read")
    options = parser.parse_args()

    try:
        with open(options.report) as handle:
            figures = json.load(handle)["figures"]
        kinds = {kind: figures[f"{kind}_power_mw"] for kind in ("clock", "sequential", "combinational", "macro")}
        total = figures["power_mw"]
    except (OSError, KeyError, json.JSONDecodeError) as error:
        fail(f"{options.report}: {error}")

    drivers, inputs, masters = read_netlist(options.netlist)
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    macro_mw = 0.0
    cells_mw = 0.0
    with open(options.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                name, master = row["instance"], row["cell"]
                internal, switching, whole = (float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "total_w"))
            except (KeyError, ValueError) as error:
                fail(f"{options.instances}: unreadable row {row} ({error})")
            if "sram" in master:
                macro_mw += whole
                continue
            if name not in masters and not re.match(r"(PHY|TAP|FILLER|ANTENNA|DECAP)", name):
                fail(f"{name} is in the power report but not in {options.netlist}")
            entry = groups[group_of(name, master, drivers, inputs, masters) if name in masters else "other"]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += whole
            cells_mw += whole

    if not groups:
        fail(f"{options.instances}: no instances")
    print(f"power_mw {total:.2f}, macros {kinds['macro']:.2f}, standard cells {total - kinds['macro']:.2f} "
          f"(clock {kinds['clock']:.2f}, sequential {kinds['sequential']:.2f}, "
          f"combinational {kinds['combinational']:.2f})")
    print(f"instances: standard cells {cells_mw:.2f} mW, macros without their assumed share {macro_mw:.2f} mW")
    print()
    print(f"{'group':<48} {'cells':>6} {'internal':>9} {'switching':>9} {'total':>7}")
    for group, (count, internal, switching, whole) in sorted(groups.items(), key=lambda item: -item[1][3]):
        print(f"{group:<48} {count:>6} {internal:>9.3f} {switching:>9.3f} {whole:>7.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
