#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_island_gates.py  Enables of the spare islands' clock gates
# ----------------------------------------------------------------------

import argparse
import re
import sys

GATE_NAME = re.compile(r"^island_gate_([a-z0-9]+)$")
BUFFER = re.compile(r"__(clk)?buf_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
CHECK = "ISLAND GATES"


class InputError(Exception):
    pass


def island_enables(paths):
    """The last island_enables setting of the files, as island -> root gate."""
    value = None
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"{path}: {error}")
        for match in re.finditer(r"^\s*set\s+island_enables\s+\{([^}]*)\}", text, re.M):
            value = match.group(1).split()
    if value is None:
        raise InputError("no island_enables setting in " + ", ".join(paths))
    if len(value) % 2:
        raise InputError(f"island_enables has an odd number of items: {' '.join(value)}")
    enables = {}
    for island, root_gate in zip(value[0::2], value[1::2]):
        if island in enables:
            raise InputError(f"island_enables names the {island} island twice")
        enables[island] = root_gate
    return enables


def read_def(path):
    """Components with their masters, and the net on each instance pin."""
    masters = {}
    pins = {}
    section = None
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error}")
    with handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS") and section is None:
                section = word
                continue
            if word == "END" and section is not None:
                section = None
                statement = ""
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 2 or fields[0] != "-":
                raise InputError(f"{path}: unparsed {section} statement: {' '.join(fields[:6])}")
            if section == "COMPONENTS":
                masters[fields[1]] = fields[2]
            else:
                net = fields[1]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(fields[2:])):
                    pins[(inst.replace("\\", ""), pin)] = net
    if not masters or not pins:
        raise InputError(f"{path}: no COMPONENTS or no NETS read")
    return {name.replace("\\", ""): master for name, master in masters.items()}, pins


def source(net, masters, nets, pins):
    """The port or non-buffer cell that drives a net, through buffers"""
    for _ in range(64):
        drivers = [(inst, pin) for inst, pin in nets.get(net, []) if inst == "PIN" or pin in OUTPUTS]
        if len(drivers) != 1:
            return f"{len(drivers)} drivers on {net}"
        inst, pin = drivers[0]
        if inst == "PIN":
            return f"port {pin}"
        if not BUFFER.search(masters.get(inst, "")):
            return f"{inst}/{pin}"
        net = pins.get((inst, "A"))
    return f"more than 64 buffers ahead of {net}"


def main():
    parser = argparse.ArgumentParser(description="Island gate enables against the ECO settings")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO")
    parser.add_argument("--settings", action="append", required=True, help="ECO settings files, in order")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    lines = []
    faults = []
    try:
        enables = island_enables(options.settings)
        masters, pins = read_def(options.def_file)
    except InputError as error:
        print(f"{CHECK} FAIL: {error}")
        return 1

    nets = {}
    for (inst, pin), net in pins.items():
        nets.setdefault(net, []).append((inst, pin))

    gates = sorted(name for name in masters if GATE_NAME.match(name))
    lines.append(f"{'island gate':<26} {'GATE net':<30} {'driver':<34} state")
    opened = {}
    for gate in gates:
        island = GATE_NAME.match(gate).group(1)
        net = pins.get((gate, "GATE"))
        if net is None:
            faults.append(f"{gate}: GATE is not connected")
            lines.append(f"{gate:<26} {'-':<30} {'-':<34} unconnected")
            continue
        drivers = [f"{inst}/{pin}" for inst, pin in nets[net] if pin in ("Q", "X", "Y", "LO", "HI")]
        driver = drivers[0] if len(drivers) == 1 else ",".join(drivers) or "-"
        if driver == f"island_gate_hold_{island}/Q":
            lines.append(f"{gate:<26} {net:<30} {driver:<34} closed by its hold flop")
            continue
        opened[island] = net
        lines.append(f"{gate:<26} {net:<30} {driver:<34} opened")

    lines.append("")
    lines.append(f"{'island':<12} {'root gate':<20} {'its enable net':<30} {'island GATE net':<30} result")
    for island, root_gate in sorted(enables.items()):
        cell = f"{root_gate}.u_cell"
        wanted = pins.get((cell, "GATE"))
        found = opened.get(island)
        if cell not in masters:
            faults.append(f"{island}: no root gate {cell}")
        elif wanted is None:
            faults.append(f"{island}: {cell}/GATE is not connected")
        if f"island_gate_{island}" not in masters:
            faults.append(f"{island}: no island_gate_{island} in the layout")
        elif found is None:
            faults.append(f"{island}: island_gate_{island} is still closed by its hold flop")
        elif wanted is not None and found != wanted:
            faults.append(f"{island}: island_gate_{island}/GATE is on {found}, not on {wanted}, the enable of {cell}")
        result = "ok" if wanted is not None and found == wanted else "FAIL"
        lines.append(f"{island:<12} {root_gate:<20} {wanted or '-':<30} {found or '-':<30} {result}")
    # An opened island gate is a copy of its root gate: the same enable, and
    # the clock and scan enable from the same ports through buffers alone.
    lines.append("")
    lines.append(f"{'island':<12} {'pin':<4} {'island gate from':<24} {'root gate from':<24} result")
    for island, root_gate in sorted(enables.items()):
        for pin in ("CLK", "SCE"):
            ends = []
            for cell in (f"island_gate_{island}", f"{root_gate}.u_cell"):
                net = pins.get((cell, pin))
                ends.append(source(net, masters, nets, pins) if net else f"{cell}/{pin} unconnected")
            same = ends[0] == ends[1] and ends[0].startswith("port ")
            if not same:
                faults.append(f"{island}: {pin} of island_gate_{island} comes from {ends[0]}, "
                              f"of {root_gate}.u_cell from {ends[1]}")
            lines.append(f"{island:<12} {pin:<4} {ends[0]:<24} {ends[1]:<24} {'ok' if same else 'FAIL'}")
    for island in sorted(set(opened) - set(enables)):
        faults.append(f"island_gate_{island} is opened on {opened[island]}, but the settings name no enable for it")

    lines.append("")
    lines.append(f"{len(gates)} island gates, {len(opened)} opened, {len(enables)} named in the settings")
    for fault in faults:
        lines.append(f"fault: {fault}")
    verdict = f"{CHECK} {'PASS' if not faults else 'FAIL'}"
    lines.append(verdict)
    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
