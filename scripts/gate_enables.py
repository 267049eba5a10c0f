#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gate_enables.py  Root clock gate enables in every testbench run
# ----------------------------------------------------------------------

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

from simulator import CheckError, period_arguments, simulator_command

WRAPPER_TOP = "gate_enable_tb"
WRAPPER_FILE = "tb/gate_enable_tb.sv"
TIMEOUT_S = 600


def bench_runs(design_path, wrappers):
    try:
        with open(design_path) as handle:
            design = json.load(handle)
        files = design["files"] + design["bench"]["files"] + wrappers
        runs = design["bench"]["plusargs"]
        period = period_arguments(design)
    except (OSError, KeyError, json.JSONDecodeError) as error:
        raise CheckError(f"{design_path}: {error}")
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    if not runs:
        raise CheckError(f"{design_path}: no bench runs")
    return files, runs, period


def main():
    parser = argparse.ArgumentParser(description="Clock gate enables against the specification")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--wrapper", action="append",
                        help="files of the top that holds the testbench, in order; default " + WRAPPER_FILE)
    parser.add_argument("--top", default=WRAPPER_TOP)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    started = time.time()
    faults = []

    try:
        os.makedirs(options.work, exist_ok=True)
        files, runs, period = bench_runs(options.design, options.wrapper or [WRAPPER_FILE])
        for run in runs:
            name = run.replace("+", "").replace(" ", ",")
            command = simulator_command("FOUR_STATE_SIM", options.top, files, shlex.split(run) + period)
            log_path = os.path.join(options.work, name + ".log")
            with open(log_path + ".cmd", "w") as handle:
                handle.write(shlex.join(command) + "\n")
            try:
                with open(log_path, "w") as log:
                    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
            except FileNotFoundError:
                raise CheckError(f"simulator {command[0]} not found")
            except subprocess.TimeoutExpired:
                faults.append(f"{name}: ran past {TIMEOUT_S} s, see {log_path}")
                continue
            with open(log_path, errors="replace") as handle:
                lines = handle.read().splitlines()

            errors = [line for line in lines if line.startswith("GATE ERROR")]
            verdict = [line for line in lines if line.startswith("GATE CHECK PASS")]
            if errors:
                faults.append(f"{name}: {errors[0]}")
            elif not verdict or "BENCH PASS" not in lines or result.returncode != 0:
                faults.append(f"{name}: no pass (exit code {result.returncode}), see {log_path}")
            else:
                print(f"{name:<18} {verdict[0][len('GATE CHECK PASS: '):]}")
    except CheckError as error:
        faults.append(str(error))

    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        print(f"gate enables FAIL ({time.time() - started:.0f} s)")
        return 1
    print(f"gate enables PASS ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
