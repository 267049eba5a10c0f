#!/usr/bin/env python3
# ----------------------------------------------------------------------
# idle_power.py  Idle against full-load standard-cell power
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

from simulator import CheckError, period_arguments, simulator_command

LIMIT = 0.15
UNANNOTATED_SHARE = 0.01
WINDOWS = ("full", "idle")
WRAPPER_TOP = "idle_power_tb"
WRAPPER_FILE = "tb/idle_power_tb.sv"
SCOPE = "idle_power_tb/bench/dut"
SIM_TIMEOUT_S = 1800
POWER_TIMEOUT_S = 1800


def start(command, log_path, environment=None):
    with open(log_path + ".cmd", "w") as handle:
        handle.write(shlex.join(command) + "\n")
    try:
        log = open(log_path, "w")
        return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment), log
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")


def finish(process, log, timeout, log_path):
    try:
        code = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise CheckError(f"{os.path.basename(log_path)} ran past {timeout} s")
    finally:
        log.close()
    with open(log_path, errors="replace") as handle:
        return code, handle.read().splitlines()


def bench_faults(lines, name):
    faults = []
    for line in lines:
        if re.match(r"(BENCH (FAIL|ERROR)|MISMATCH)", line):
            faults.append(f"{name}: {line.strip()}")
    return faults[:5]


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Idle and full-load standard-cell power of the workload")
    parser.add_argument("--netlist", required=True, help="netlist that is simulated")
    parser.add_argument("--def", dest="def_file", required=True, help="layout of the same netlist")
    parser.add_argument("--spef", default="", help="extracted parasitics at the typical corner")
    parser.add_argument("--stage", required=True, choices=("placed", "final"))
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--libs", required=True, help="typical Liberty, cells first")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc-script", default="")
    parser.add_argument("--rcx-rules", default="")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    started = time.time()

    try:
        os.makedirs(options.work, exist_ok=True)
        for path in [options.netlist, options.def_file, options.sdc, WRAPPER_FILE] + options.lefs.split() + \
                options.libs.split() + ([options.spef] if options.spef else []):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        try:
            with open(options.design) as handle:
                design = json.load(handle)
            bench = design["bench"]
            period = period_arguments(design)
        except (OSError, KeyError, json.JSONDecodeError) as error:
            raise CheckError(f"{options.design}: no bench ({error})")
        files = [options.netlist] + bench["files"]

        # Workload run for its windows
        log_path = os.path.join(options.work, "workload.log")
        process, log = start(simulator_command("POWER_SIM", bench["top"], files, ["+test=workload"] + period), log_path)
        code, lines = finish(process, log, SIM_TIMEOUT_S, log_path)
        faults = bench_faults(lines, "workload")
        if code != 0 or "BENCH PASS" not in lines:
            faults.append(f"workload on the netlist did not pass (exit code {code}), see {log_path}")
        figures = {}
        for line in lines:
            found = re.match(r"FIGURE (full|idle)_(start|end)_ns (\S+)$", line)
            if found:
                figures[f"{found.group(1)}_{found.group(2)}"] = float(found.group(3))
        for name in ("full_start", "full_end", "idle_start", "idle_end"):
            if name not in figures:
                faults.append(f"workload printed no FIGURE {name}_ns")
        if faults:
            raise CheckError("\n".join(faults))

        # One dump for each window, both at once
        runs = {}
        for window in WINDOWS:
            arguments = ["+test=workload",
                         f"+window_from_ns={figures[window + '_start']}",
                         f"+window_to_ns={figures[window + '_end']}",
                         f"+window_dump={os.path.join(options.work, window + '.vcd')}"] + period
            command = simulator_command("POWER_SIM", WRAPPER_TOP, files + [WRAPPER_FILE], arguments)
            log_path = os.path.join(options.work, f"dump_{window}.log")
            runs[window] = start(command, log_path) + (log_path,)
        for window, (process, log, log_path) in runs.items():
            code, lines = finish(process, log, SIM_TIMEOUT_S, log_path)
            faults += bench_faults(lines, f"{window} dump")
            if code != 0 or not any(line.startswith("WINDOW ") and line.endswith("dumped") for line in lines):
                faults.append(f"{window} dump did not finish (exit code {code}), see {log_path}")
        if faults:
            raise CheckError("\n".join(faults))

        # Power of each window, both at once
        openroad = os.environ.get("OPENROAD_EXE", "openroad")
        runs = {}
        for window in WINDOWS:
            environment = dict(os.environ,
                               LEFS=options.lefs, LIBS=options.libs, DEF=options.def_file, SDC=options.sdc,
                               SPEF=options.spef, RC_SCRIPT=options.rc_script, RCX_RULES=options.rcx_rules,
                               VCD=os.path.join(options.work, window + ".vcd"), SCOPE=SCOPE,
                               RESULT=os.path.join(options.work, window, "result.txt"))
            os.makedirs(os.path.join(options.work, window), exist_ok=True)
            result = environment["RESULT"]
            if os.path.exists(result):
                os.remove(result)
            command = [openroad, "-exit", "-no_init", "-no_splash", "-threads", "1",
                       os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")]
            log_path = os.path.join(options.work, window, "power.log")
            runs[window] = start(command, log_path, environment) + (log_path,)
        results = {}
        for window, (process, log, log_path) in runs.items():
            code, lines = finish(process, log, POWER_TIMEOUT_S, log_path)
            for line in lines:
                if line.startswith("FAIL"):
                    faults.append(f"{window} power: {line[6:]}")
            result = os.path.join(options.work, window, "result.txt")
            if code != 0 or not os.path.isfile(result):
                faults.append(f"{window} power did not finish (exit code {code}), see {log_path}")
                continue
            values = {}
            with open(result) as handle:
                for line in handle:
                    key, _, value = line.strip().partition(" ")
                    values[key] = value.strip()
            results[window] = values
        if faults:
            raise CheckError("\n".join(faults))

        # Standard cells are every group but the SRAMs and pads
        cells = {}
        for window, values in results.items():
            try:
                groups = {name: float(values[name + "_mw"])
                          for name in ("sequential", "combinational", "clock", "macro", "pad", "total")}
                annotated = int(values["annotated_pins"])
                unannotated = int(values["unannotated"])
            except (KeyError, ValueError) as error:
                raise CheckError(f"{window} power: unreadable result ({error})")
            cells[window] = groups["sequential"] + groups["combinational"] + groups["clock"]
            if abs(cells[window] + groups["macro"] + groups["pad"] - groups["total"]) > 0.01 * groups["total"]:
                faults.append(f"{window} power: groups do not add up to the total")
            if unannotated > UNANNOTATED_SHARE * (annotated + unannotated):
                faults.append(f"{window} power: {unannotated} pins without simulated activity")
            if cells[window] <= 0.0:
                faults.append(f"{window} power: no standard-cell power")
            values.update(groups=groups)
        if faults:
            raise CheckError("\n".join(faults))

        ratio = cells["idle"] / cells["full"]
        source = results["full"]["parasitics"]
        print(f"stage          {options.stage} ({options.netlist})")
        print(f"parasitics     {source}")
        print(f"corner         tt_025C_1v80, workload at the SDC's sym_clk period")
        print()
        print(f"{'window':<10} {'from ns':>10} {'to ns':>10} {'cells mW':>10} {'clock mW':>10} {'SRAM mW':>10} {'pins':>8}")
        for window in WINDOWS:
            groups = results[window]["groups"]
            print(f"{window:<10} {figures[window + '_start']:10.1f} {figures[window + '_end']:10.1f} "
                  f"{cells[window]:10.3f} {groups['clock']:10.3f} {groups['macro']:9.3f}* "
                  f"{results[window]['annotated_pins']:>8}")
        print()
        print("* estimate: the SRAMs have a typical view only, and their power is left out of the ratio")
        if options.stage == "placed":
            print("  all figures are estimates: placed netlist, no clock tree, parasitics estimated")
        print(f"idle / full    {100.0 * ratio:.2f} %  (limit {100.0 * LIMIT:.0f} %)")
        if ratio > LIMIT:
            raise CheckError(f"idle standard-cell power is {100.0 * ratio:.2f} % of full load, above {100.0 * LIMIT:.0f} %")
    except CheckError as error:
        for line in str(error).splitlines():
            print(f"FAIL  {line}")
        print(f"idle power FAIL ({time.time() - started:.0f} s)")
        return 1

    print(f"idle power PASS ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
