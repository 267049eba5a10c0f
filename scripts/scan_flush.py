#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_flush.py  Scan shift simulation of every chain
# ----------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from simulator import CheckError, simulator_command

CHAINS = 8
EXTRA_BITS = 16
BENCH_TOP = "scan_flush_tb"
BENCH_FILE = "tb/scan_flush_tb.sv"
TIMEOUT_S = 900

# Cells that pass the scan data on unchanged or inverted
BUFFER_CELL = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER_CELL = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")


# ======================================================================
# Netlist
# ======================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_name(tokens, position):
    """A net name with an optional bit select, from tokens[position]."""
    name = tokens[position]
    if name.startswith("\\"):
        name = name[1:]
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name += f"[{tokens[position + 1]}]"
        position += 3
    return name, position


def read_expression(tokens, position, end):
    """Bits of a connection, most significant first, up to the token end."""
    bits = []
    while tokens[position] != end:
        token = tokens[position]
        if token in "{},":
            position += 1
        elif re.match(r"\d*'", token) or token.isdigit():
            bits.append(None)
            position += 1
        else:
            name, position = read_name(tokens, position)
            bits.append(name)
    return bits, position


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.assigns = {}
        self.module = None
        try:
            with open(path) as handle:
                tokens = tokens_of(handle.read())
        except OSError as error:
            raise CheckError(f"netlist {path}: {error.strerror}")
        try:
            self.parse(tokens, path)
        except (ValueError, IndexError):
            raise CheckError(f"netlist {path}: unreadable, a statement has no end")
        if not self.cells:
            raise CheckError(f"netlist {path}: no cell instances")

    def parse(self, tokens, path):
        position = 0
        count = len(tokens)
        modules = 0
        while position < count:
            token = tokens[position]
            if token == "module":
                modules += 1
                self.module = tokens[position + 1]
                position = tokens.index(";", position) + 1
            elif token in ("endmodule",):
                position += 1
            elif token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                position = tokens.index(";", position) + 1
            elif token == "assign":
                target, position = read_name(tokens, position + 1)
                if tokens[position] != "=":
                    raise CheckError(f"netlist {path}: unreadable assign to {target}")
                source, position = read_expression(tokens, position + 1, ";")
                if len(source) != 1:
                    raise CheckError(f"netlist {path}: assign to {target} is not one bit")
                if source[0] is not None:
                    self.assigns.setdefault(source[0], []).append(target)
                position += 1
            else:
                position = self.parse_instance(tokens, position, path)
        if modules != 1:
            raise CheckError(f"netlist {path}: {modules} modules, expected one flat module")

    def parse_instance(self, tokens, position, path):
        cell = tokens[position]
        position += 1
        if tokens[position] == "#":
            depth = 0
            while True:
                position += 1
                depth += tokens[position] == "("
                depth -= tokens[position] == ")"
                if depth == 0:
                    break
            position += 1
        name, position = read_name(tokens, position)
        if tokens[position] != "(":
            raise CheckError(f"netlist {path}: unreadable statement at {cell} {name}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise CheckError(f"netlist {path}: {name} has connections by order")
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise CheckError(f"netlist {path}: unreadable pin {name}/{pin}")
            bits, position = read_expression(tokens, position + 3, ")")
            position += 1
            pins[pin] = bits
        if tokens[position + 1] != ";":
            raise CheckError(f"netlist {path}: no ';' after {name}")
        self.cells[name] = cell
        self.pins[name] = pins
        for pin, bits in pins.items():
            if len(bits) == 1 and bits[0] is not None:
                self.loads.setdefault(bits[0], []).append((name, pin))
        return position + 2

    def net(self, instance, pin):
        bits = self.pins[instance].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def is_scan_flop(self, instance):
        pins = self.pins[instance]
        return "SCD" in pins and "SCE" in pins and "CLK" in pins


# ======================================================================
# Chain tracing
# ======================================================================

def next_stops(netlist, net):
    """Scan inputs and scan_out ports that a net reaches through buffers,
    inverters and assigns, each with its inversion."""
    stops = []
    seen = set()
    pending = [(net, False)]
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            stops.append((current, inverted))
        for target in netlist.assigns.get(current, []):
            pending.append((target, inverted))
        for instance, pin in netlist.loads.get(current, []):
            cell = netlist.cells[instance]
            if pin == "SCD" and netlist.is_scan_flop(instance):
                stops.append((instance, inverted))
            elif pin == "A" and BUFFER_CELL.search(cell):
                output = netlist.net(instance, "X")
                if output:
                    pending.append((output, inverted))
            elif pin == "A" and INVERTER_CELL.search(cell):
                output = netlist.net(instance, "Y")
                if output:
                    pending.append((output, not inverted))
    return stops


def trace_chain(netlist, chain):
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    if start not in netlist.loads and start not in netlist.assigns:
        raise CheckError(f"chain {chain}: {start} drives nothing")
    order = []
    visited = set()
    net = start
    inverted = False
    while True:
        stops = next_stops(netlist, net)
        place = order[-1] if order else start
        if not stops:
            raise CheckError(f"chain {chain}: ends after {place} without reaching {end}")
        if len(stops) > 1:
            names = ", ".join(stop for stop, _ in stops[:4])
            raise CheckError(f"chain {chain}: forks after {place} into {names}")
        stop, flip = stops[0]
        inverted ^= flip
        if stop == end:
            return order, inverted
        if re.fullmatch(r"scan_out\[\d+\]", stop):
            raise CheckError(f"chain {chain}: reaches {stop} instead of {end}")
        if stop in visited:
            raise CheckError(f"chain {chain}: loops back to {stop}")
        visited.add(stop)
        order.append(stop)
        net = netlist.net(stop, "Q")
        if net is None:
            raise CheckError(f"chain {chain}: {stop} has no Q connection")


# ======================================================================
# Chain report
# ======================================================================

def read_report(path):
    chains = {}
    current = None
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                header = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s+\S+\s+\S+\s*$", line)
                if header:
                    current = int(header.group(1))
                    chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
                elif line.startswith("  ") and current is not None and len(line.split()) == 1:
                    chains[current]["flops"].append(line.strip().replace("\\", ""))
                else:
                    raise CheckError(f"chain report {path}:{number}: unreadable line")
    except OSError as error:
        raise CheckError(f"chain report {path}: {error.strerror}")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"chain report {path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["length"]:
            raise CheckError(f"chain report {path}: chain {chain} lists {len(entry['flops'])} flops "
                             f"under a length of {entry['length']}")
    return chains


# ======================================================================
# Simulation
# ======================================================================

def simulate(netlist_path, lengths, inversions, work):
    arguments = [f"+extra_bits={EXTRA_BITS}"]
    for chain in range(CHAINS):
        arguments.append(f"+chain{chain}_length={lengths[chain]}")
        arguments.append(f"+chain{chain}_inverted={int(inversions[chain])}")
    command = simulator_command("GATE_SIM", BENCH_TOP, [netlist_path, BENCH_FILE], arguments)
    log_path = os.path.join(work, "scan_flush.log")
    with open(os.path.join(work, "scan_flush.cmd"), "w") as handle:
        handle.write(shlex.join(command) + "\n")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except FileNotFoundError:
        raise CheckError(f"simulator {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran past {TIMEOUT_S} s, see {log_path}")
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    return result.returncode, lines, log_path


def judge(lines, lengths, code, log_path):
    faults = []
    summary = {}
    for line in lines:
        found = re.match(r"SCAN chain (\d+) length (\d+): (\d+) bits checked, (\d+) mismatches$", line)
        if found:
            summary[int(found.group(1))] = tuple(int(value) for value in found.groups()[1:])
    for line in lines:
        if line.startswith("SCAN MISMATCH"):
            faults.append(line[5:])
    for chain in range(CHAINS):
        if chain not in summary:
            faults.append(f"chain {chain}: no result line in {log_path}")
            continue
        length, checked, mismatches = summary[chain]
        if length != lengths[chain]:
            faults.append(f"chain {chain}: bench shifted {length} flops, the netlist has {lengths[chain]}")
        expected = 2 * (lengths[chain] + EXTRA_BITS)
        if checked != expected:
            faults.append(f"chain {chain}: {checked} bits checked, expected {expected}")
        if mismatches:
            faults.append(f"chain {chain}: {mismatches} mismatches at scan_out[{chain}]")
    if "SCAN DONE" not in lines:
        faults.append(f"the bench did not finish, see {log_path}")
    if code != 0:
        faults.append(f"simulator exit code {code}, see {log_path}")
    return summary, faults


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the layout")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    started = time.time()

    try:
        os.makedirs(options.work, exist_ok=True)
        netlist = Netlist(options.netlist)
        report = read_report(options.chains)

        # Chains as the netlist wires them
        lengths = {}
        inversions = {}
        faults = []
        on_chain = set()
        for chain in range(CHAINS):
            try:
                order, inverted = trace_chain(netlist, chain)
            except CheckError as error:
                faults.append(str(error))
                continue
            lengths[chain] = len(order)
            inversions[chain] = inverted
            on_chain.update(order)
            listed = report[chain]["flops"]
            if order != listed:
                differs = next((index for index, pair in enumerate(zip(order, listed)) if pair[0] != pair[1]),
                               min(len(order), len(listed)))
                faults.append(f"chain {chain}: netlist has {len(order)} flops, the report {len(listed)}, "
                              f"first difference at position {differs}")
        scan_flops = [name for name in netlist.cells if netlist.is_scan_flop(name)]
        missing = [name for name in scan_flops if name not in on_chain]
        if missing and len(lengths) == CHAINS:
            faults.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
        if faults:
            raise CheckError("\n".join(faults))

        print(f"netlist        {options.netlist}")
        print(f"scan flops     {len(scan_flops)}")
        for chain in range(CHAINS):
            print(f"chain {chain}        {report[chain]['clock']:<8} {lengths[chain]:4d} flops"
                  f"{'  inverted' if inversions[chain] else ''}")

        # Shift simulation
        code, lines, log_path = simulate(options.netlist, lengths, inversions, options.work)
        summary, faults = judge(lines, lengths, code, log_path)
        for chain in sorted(summary):
            length, checked, mismatches = summary[chain]
            print(f"shift {chain}        {checked:4d} bits at scan_out, {mismatches} mismatches")
        if faults:
            raise CheckError("\n".join(faults))
    except CheckError as error:
        for line in str(error).splitlines():
            print(f"FAIL  {line}")
        print(f"scan flush FAIL ({time.time() - started:.0f} s)")
        return 1

    print(f"scan flush PASS ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
