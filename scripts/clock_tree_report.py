#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_tree_report.py  Clock latencies and root gate places
# ----------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CLOCKS = ("sym_clk", "hclk")
CORNERS = ("ss", "ff")
LANE_GATES = [f"u_lane_gate[{lane}].u_cell" for lane in range(8)]
OUTPUT_GATE = "u_output_gate.u_cell"
TIMEOUT_S = 1800


class CheckError(Exception):
    pass


def run_corner(options, corner, work):
    os.makedirs(work, exist_ok=True)
    result = os.path.join(work, "result.txt")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, LEFS=options.lefs, DEF=options.def_file, SDC=options.sdc, CORNER=corner,
                       LIBS=getattr(options, f"{corner}_libs"), SPEF=getattr(options, f"{corner}_spef"),
                       RCX_RULES=getattr(options, f"{corner}_rules"), RESULT=result)
    command = [os.environ.get("OPENROAD_EXE", "openroad"), "-exit", "-no_init", "-no_splash", "-threads", "1",
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree_report.tcl")]
    log_path = os.path.join(work, "clock_tree.log")
    with open(log_path + ".cmd", "w") as handle:
        handle.write(shlex.join(command) + "\n")
    try:
        log = open(log_path, "w")
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    return process, log, log_path, result


def read_result(corner, code, log_path, result):
    faults = []
    with open(log_path, errors="replace") as handle:
        for line in handle:
            if line.startswith("FAIL"):
                faults.append(f"{corner}: {line[6:].strip()}")
    if code != 0 or not os.path.isfile(result):
        faults.append(f"{corner}: timing session failed (exit code {code}), see {log_path}")
        raise CheckError("\n".join(faults))

    figures = {"clocks": {}, "flops": {}, "srams": {}, "gates": {}}
    with open(result) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "parasitics":
                    figures["parasitics"] = line.strip()[len("parasitics "):]
                elif kind == "clock":
                    figures["clocks"][words[1]] = {words[i]: int(words[i + 1]) for i in range(2, len(words), 2)}
                elif kind == "latency" and words[2] == "flops":
                    figures["flops"][words[1]] = {words[i]: float(words[i + 1]) for i in range(3, len(words), 2)}
                elif kind == "latency" and words[2] == "srams":
                    figures["srams"][words[1]] = {words[i]: float(words[i + 1]) for i in range(3, len(words), 2)}
                elif kind == "gate":
                    name = words[2].replace("\\", "")
                    values = {words[i]: float(words[i + 1]) for i in range(3, len(words), 2)}
                    figures["gates"][name] = values
                elif kind == "band":
                    figures["band"] = {words[i]: float(words[i + 1]) for i in range(1, len(words), 2)}
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise CheckError(f"{corner}: unreadable line {number} of {result}")
    for clock in CLOCKS:
        if clock not in figures["clocks"] or clock not in figures["flops"]:
            raise CheckError(f"{corner}: no latency of {clock} in {result}")
    if "band" not in figures:
        raise CheckError(f"{corner}: no lane band in {result}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Clock tree figures at ss and ff, and the root gates")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--ss-libs", required=True)
    parser.add_argument("--ff-libs", required=True)
    parser.add_argument("--ss-spef", default="")
    parser.add_argument("--ff-spef", default="")
    parser.add_argument("--ss-rules", default="", help="extraction rules with maximum RC")
    parser.add_argument("--ff-rules", default="", help="extraction rules with minimum RC")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    started = time.time()

    try:
        for path in [options.def_file, options.sdc] + options.lefs.split():
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")

        # Both corners at once
        runs = {corner: run_corner(options, corner, os.path.join(options.work, corner)) for corner in CORNERS}
        figures = {}
        faults = []
        for corner, (process, log, log_path, result) in runs.items():
            try:
                code = process.wait(timeout=TIMEOUT_S)
            except subprocess.TimeoutExpired:
                process.kill()
                process.wait()
                code = "timeout"
            log.close()
            try:
                figures[corner] = read_result(corner, code, log_path, result)
            except CheckError as error:
                faults.append(str(error))
        if faults:
            raise CheckError("\n".join(faults))

        print(f"layout         {options.def_file}")
        for corner in CORNERS:
            print(f"parasitics {corner}  {figures[corner]['parasitics']}")
        print()
        print(f"{'clock':<8} {'corner':<6} {'flops':>6} {'buffers':>8} {'min ns':>8} {'mean ns':>8} "
              f"{'max ns':>8} {'skew ns':>8} {'SRAM ns':>14}")
        for clock in CLOCKS:
            for corner in CORNERS:
                counts = figures[corner]["clocks"][clock]
                flops = figures[corner]["flops"][clock]
                srams = figures[corner]["srams"].get(clock)
                sram_text = f"{srams['min']:.3f}-{srams['max']:.3f}*" if srams else "-"
                print(f"{clock:<8} {corner:<6} {counts['flops']:6d} {counts['repeaters']:8d} {flops['min']:8.3f} "
                      f"{flops['mean']:8.3f} {flops['max']:8.3f} {flops['max'] - flops['min']:8.3f} {sram_text:>14}")
        print("latency is the late arrival at the clock pins, with the SDC's derates; skew is max - min over flops")
        print("* estimate: the SRAMs have a typical view only")

        # The root is where the trunk leaves the clock gap, in the middle
        # of the lane band. A gate within one gap width of it sits at the
        # root and not out in the lanes.
        band = figures["ss"]["band"]
        try:
            root_x = (band["gap_x0"] + band["gap_x1"]) / 2.0
            root_y = (band["y0"] + band["y1"]) / 2.0
            bound = band["gap_x1"] - band["gap_x0"]
        except KeyError as error:
            raise CheckError(f"lane band without {error}")
        gates = figures["ss"]["gates"]
        print()
        print(f"root point     x {root_x:.1f} um, y {root_y:.1f} um (clock gap, middle of the lane band)")
        print(f"bound          {bound:.1f} um from the root point, the width of the clock gap")
        print()
        print(f"{'gate':<22} {'x um':>8} {'y um':>8} {'from root':>10} {'ss ns':>7} {'share':>6} {'ff ns':>7}")
        for name in LANE_GATES + [OUTPUT_GATE]:
            if name not in gates:
                faults.append(f"clock gate {name} is missing")
                continue
            gate = gates[name]
            distance = abs(gate["x"] - root_x) + abs(gate["y"] - root_y)
            ff_gate = figures["ff"]["gates"].get(name, {})
            share = gate["latency"] / gate["flop_mean"]
            print(f"{name:<22} {gate['x']:8.1f} {gate['y']:8.1f} {distance:10.1f} {gate['latency']:7.3f} "
                  f"{share:6.2f} {ff_gate.get('latency', float('nan')):7.3f}")
            if distance > bound:
                faults.append(f"{name} lies {distance:.1f} um from the root point, more than {bound:.1f} um")
        for name in sorted(set(gates) - set(LANE_GATES + [OUTPUT_GATE])):
            print(f"{name:<22} {gates[name]['x']:8.1f} {gates[name]['y']:8.1f}  (no rule on its place)")
        print("share is the gate's clock latency over the mean latency of the flops and SRAMs behind it, at ss")
        if faults:
            raise CheckError("\n".join(faults))
    except CheckError as error:
        for line in str(error).splitlines():
            print(f"FAIL  {line}")
        print(f"clock tree report FAIL ({time.time() - started:.0f} s)")
        return 1

    print(f"clock tree report PASS ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
