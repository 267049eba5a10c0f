#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views_constraints.py  Stand-alone SDC against the sign-off SDC
# ----------------------------------------------------------------------

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

DESIGN = "sifnos_bhp"
MODES = ("func", "shift")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
TOLERANCE_NS = 0.001
TIMEOUT_S = 900


class CheckError(Exception):
    pass


def run_session(options, mode, corner, source, sdc):
    work = os.path.join(options.work, f"{mode}_{corner}_{source}")
    os.makedirs(work, exist_ok=True)
    result = os.path.join(work, "slack.txt")
    if os.path.exists(result):
        os.remove(result)
    libraries = [os.path.join(options.cell_lib_dir, f"sky130_fd_sc_hd__{corner}.lib")] + options.sram_libs.split()
    environment = dict(os.environ, LEFS=options.lefs, LIBS=" ".join(libraries), DEF=options.def_file,
                       SPEF=os.path.join(options.handoff, f"{DESIGN}_{corner}.spef"), SDC=sdc, RESULT=result)
    environment.pop("SCAN_EN_FREE", None)
    command = [os.environ.get("OPENROAD_EXE", "openroad"), "-exit", "-no_init", "-no_splash", "-threads", "1",
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views_constraints.tcl")]
    log_path = os.path.join(work, "session.log")
    with open(log_path + ".cmd", "w") as handle:
        handle.write(shlex.join(command) + "\n")
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                  timeout=TIMEOUT_S).returncode
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{mode} {corner} {source}: no result after {TIMEOUT_S} s, see {log_path}")
    if code != 0 or not os.path.isfile(result):
        raise CheckError(f"{mode} {corner} {source}: timing session failed (exit code {code}), see {log_path}")
    return read_tables(result)


# {(side, paths, crpr): {group: slack}} and {crpr: {port: (direction, setup, hold)}}
def read_tables(path):
    tables = {}
    ports = {}
    key = None
    port_key = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or set(line.strip()) == {"-"}:
                continue
            try:
                if words[0] == "table" and len(words) == 5:
                    key = (words[1], words[2], words[4])
                    tables[key] = {}
                elif words[0] == "ports" and len(words) == 3:
                    port_key = words[2]
                    ports[port_key] = {}
                elif words[0] == "end":
                    key = port_key = None
                elif key is not None and words[:2] == ["Group", "Slack"]:
                    continue
                elif key is not None and len(words) >= 2:
                    group, value = line.strip().rsplit(None, 1)
                    tables[key][group] = float(value)
                elif port_key is not None and len(words) == 4:
                    ports[port_key][words[0]] = (words[1], float(words[2]), float(words[3]))
                else:
                    raise ValueError(line)
            except ValueError:
                raise CheckError(f"unreadable line {number} of {path}")
    if not tables.get(("max", "all", "1")) or not tables.get(("min", "all", "1")) or not ports.get("1"):
        raise CheckError(f"no slack tables in {path}")
    return tables, ports


def differ(first, second):
    if math.isinf(first) or math.isinf(second):
        return 0.0 if first == second else math.inf
    return second - first


def compare(mode, corner, signoff, standalone):
    rows = []
    faults = []
    for key in sorted(signoff):
        side, paths, crpr = key
        reference = signoff[key]
        found = standalone.get(key, {})
        for group in sorted(set(reference) | set(found)):
            if group not in reference or group not in found:
                faults.append(f"{mode} {corner} {side} {paths}: group {group} in one SDC only")
                continue
            difference = differ(reference[group], found[group])
            rows.append((side, paths, crpr, group, reference[group], found[group], difference))
            # With the credit, port paths of the stand-alone SDC may lose
            # what the reference pin gave them, but never gain.
            if crpr == "1" and paths != "all":
                if difference > TOLERANCE_NS:
                    faults.append(f"{mode} {corner} {side} {paths} {group}: {difference:+.4f} ns, optimistic")
            elif abs(difference) > TOLERANCE_NS:
                faults.append(f"{mode} {corner} {side} {paths} {group}: {difference:+.4f} ns")
    return rows, faults


# Ports that the sign-off SDC defines clocks on
def clock_ports(sdc_path):
    with open(sdc_path) as handle:
        text = handle.read()
    ports = set(re.findall(r"create_clock\b[^\n]*\[get_ports\s+\{?\s*([^\]\}\s]+)", text))
    if not ports:
        raise CheckError(f"{sdc_path} defines no clock on a port")
    return ports


# Each port's worst setup and hold slack, held to the same rules as the
# port tables. A clock port's slack is the worst of every path that its
# clock launches or captures, the output paths included, so it follows the
# rule of the outputs. Returns the largest differences by direction and
# credit.
def compare_ports(mode, corner, signoff, standalone, clocks):
    faults = []
    extremes = {}
    for crpr, reference in sorted(signoff.items()):
        found = standalone.get(crpr, {})
        if set(found) != set(reference):
            faults.append(f"{mode} {corner}: the SDCs time different ports")
            continue
        for port, (direction, *slacks) in sorted(reference.items()):
            for check, first, second in zip(("setup", "hold"), slacks, found[port][1:]):
                difference = differ(first, second)
                key = (direction, crpr)
                extremes[key] = max(extremes.get(key, 0.0), abs(difference))
                optimistic_only = crpr == "1" and (direction == "output" or port in clocks)
                if (difference > TOLERANCE_NS) if optimistic_only else (abs(difference) > TOLERANCE_NS):
                    faults.append(f"{mode} {corner} {port} {check} with credit {'on' if crpr == '1' else 'off'}: "
                                  f"{difference:+.4f} ns")
    return extremes, faults


def main():
    parser = argparse.ArgumentParser(description="Worst slack of the stand-alone SDC against the sign-off SDC")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--cell-lib-dir", required=True)
    parser.add_argument("--sram-libs", required=True)
    parser.add_argument("--handoff", required=True, help="folder of the SPEF")
    parser.add_argument("--standalone", required=True, help="folder of the stand-alone SDC")
    parser.add_argument("--constraints", required=True, help="folder of the sign-off SDC")
    parser.add_argument("--sdc-stem", default=DESIGN, help="sign-off SDC files are STEM_MODE.sdc")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    started = time.time()

    try:
        jobs = []
        for mode in MODES:
            for corner in CORNERS:
                signoff_sdc = os.path.join(options.constraints, f"{options.sdc_stem}_{mode}.sdc")
                standalone_sdc = os.path.join(options.standalone, f"{DESIGN}_{mode}_{corner}.sdc")
                for path in (signoff_sdc, standalone_sdc):
                    if not os.path.isfile(path):
                        raise CheckError(f"{path} is missing")
                jobs.append((mode, corner, "signoff", signoff_sdc))
                jobs.append((mode, corner, "standalone", standalone_sdc))

        with ThreadPoolExecutor(max_workers=4) as pool:
            futures = {job[:3]: pool.submit(run_session, options, *job) for job in jobs}
            tables = {}
            faults = []
            for key, future in futures.items():
                try:
                    tables[key] = future.result()
                except CheckError as error:
                    faults.append(str(error))
        if faults:
            raise CheckError("\n".join(faults))

        port_lines = []
        print(f"{'mode':<6} {'corner':<13} {'check':<6} {'paths':<8} {'credit':<6} {'group':<13} "
              f"{'sign-off ns':>11} {'stand-alone':>11} {'diff ns':>8}")
        for mode in MODES:
            for corner in CORNERS:
                (signoff_tables, signoff_ports) = tables[(mode, corner, "signoff")]
                (standalone_tables, standalone_ports) = tables[(mode, corner, "standalone")]
                rows, found = compare(mode, corner, signoff_tables, standalone_tables)
                faults += found
                clocks = clock_ports(os.path.join(options.constraints, f"{options.sdc_stem}_{mode}.sdc"))
                extremes, found = compare_ports(mode, corner, signoff_ports, standalone_ports, clocks)
                faults += found
                port_lines.append(f"{mode:<6} {corner:<13} " + "  ".join(
                    f"{direction}s credit {'on' if crpr == '1' else 'off'} {value:.4f}"
                    for (direction, crpr), value in sorted(extremes.items())))
                for side, paths, crpr, group, reference, value, difference in rows:
                    check = "setup" if side == "max" else "hold"
                    credit = "on" if crpr == "1" else "off"
                    print(f"{mode:<6} {corner:<13} {check:<6} {paths:<8} {credit:<6} {group:<13} "
                          f"{reference:11.4f} {value:11.4f} {difference:+8.4f}")
        print()
        print("largest difference in ns of any port's worst setup or hold slack")
        for line in port_lines:
            print(line)
        print(f"credit is the timer's clock reconvergence pessimism removal; the tolerance is {TOLERANCE_NS} ns")
        if faults:
            raise CheckError("\n".join(faults))
    except CheckError as error:
        for line in str(error).splitlines():
            print(f"FAIL  {line}")
        print(f"stand-alone constraints FAIL ({time.time() - started:.0f} s)")
        return 1

    print(f"stand-alone constraints PASS ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
