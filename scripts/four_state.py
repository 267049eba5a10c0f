#!/usr/bin/env python3
# ----------------------------------------------------------------------
# four_state.py  Four-state run of the RTL after reset
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

from simulator import CheckError, simulator_command

BENCH_TOP = "four_state_tb"
BENCH_FILE = "tb/four_state_tb.sv"
TIMEOUT_S = 600

CONTROL_OUTPUTS = ["sym_ready", "vec_strobe", "vec_lit", "hreadyout", "hresp", "irq"]

# Least activity that makes the run count: a few hundred cycles of both
# clocks, OKAY and ERROR responses, lit vectors and an interrupt.
MINIMUM = {
    "sym_clk cycles":   300,
    "hclk cycles":      180,
    "okay transfers":   10,
    "error transfers":  2,
    "vector strobes":   30,
    "lit vectors":      1,
    "irq rises":        1,
}


def rtl_files(design_path):
    try:
        with open(design_path) as handle:
            design = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise CheckError(f"{design_path}: {error}")
    files = design.get("files") or []
    if not files:
        raise CheckError(f"{design_path}: no RTL files")
    for path in files + [BENCH_FILE]:
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    return files


def read_figures(lines):
    figures = {}
    unknown = {}
    patterns = [
        (r"FOUR_STATE cycles sym_clk (\d+) hclk (\d+)$", ("sym_clk cycles", "hclk cycles")),
        (r"FOUR_STATE transfers okay (\d+) error (\d+)$", ("okay transfers", "error transfers")),
        (r"FOUR_STATE vectors strobes (\d+) lit (\d+)$", ("vector strobes", "lit vectors")),
        (r"FOUR_STATE irq rises (\d+)$", ("irq rises",)),
        (r"FOUR_STATE bench errors (\d+)$", ("bench errors",)),
    ]
    for line in lines:
        for pattern, names in patterns:
            found = re.match(pattern, line)
            if found:
                figures.update(zip(names, (int(value) for value in found.groups())))
        found = re.match(r"FOUR_STATE unknown (\w+) (\d+)$", line)
        if found:
            unknown[found.group(1)] = int(found.group(2))
    return figures, unknown


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the RTL")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    started = time.time()
    faults = []

    try:
        os.makedirs(options.work, exist_ok=True)
        command = simulator_command("FOUR_STATE_SIM", BENCH_TOP, rtl_files(options.design) + [BENCH_FILE], [])
        log_path = os.path.join(options.work, "four_state.log")
        with open(os.path.join(options.work, "four_state.cmd"), "w") as handle:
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

        figures, unknown = read_figures(lines)
        if "FOUR_STATE DONE" not in lines:
            faults.append(f"the bench did not finish, see {log_path}")
        for name in CONTROL_OUTPUTS:
            if name not in unknown:
                faults.append(f"{name}: no result line")
            elif unknown[name]:
                faults.append(f"{name}: unknown at {unknown[name]} checks after reset")
        for name, least in MINIMUM.items():
            if name not in figures:
                faults.append(f"{name}: no result line")
            elif figures[name] < least:
                faults.append(f"{name}: {figures[name]}, fewer than {least}")
        if figures.get("bench errors", 1):
            faults.append(f"bench errors: {figures.get('bench errors', 'no result line')}, see {log_path}")
        if result.returncode != 0:
            faults.append(f"simulator exit code {result.returncode}, see {log_path}")

        for name in MINIMUM:
            if name in figures:
                print(f"{name:<16} {figures[name]:6d}")
        for name in CONTROL_OUTPUTS:
            if name in unknown:
                print(f"unknown {name:<10} {unknown[name]:4d}")
    except CheckError as error:
        faults.append(str(error))

    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        print(f"four-state FAIL ({time.time() - started:.0f} s)")
        return 1
    print(f"four-state PASS ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
