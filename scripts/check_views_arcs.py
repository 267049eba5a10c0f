#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views_arcs.py  Timing model arcs against flat timing
# ----------------------------------------------------------------------

import argparse
import bisect
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

DESIGN = "sifnos_bhp"
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
INPUTS = ("sym_data[0]", "hwdata[0]")
OUTPUTS = ("vec_strobe", "hrdata[0]")
# The functional constraints load every output with 0.035 pF, and leave
# the ports ideal once their driving cells are taken out.
LOAD_PF = 0.035

# The model's setup and hold arcs carry the block's 5% derates, its
# output arcs none. A top derates them as it derates every cell, so they
# are compared at the same derates.
DERATES = {"setup": 1.0, "hold": 1.0, "late": 1.05, "early": 0.95}

# Setup and hold agree to the rounding of the model. The output arcs come
# out up to 1% below flat timing, at a load on the table's grid too, so
# that is no error of the interpolation. They are held to 1% as sign-off
# holds a rebuilt Liberty figure, on top of the rounding.
ROUNDING_NS = 0.002
OUTPUT_TOLERANCE = 0.01
TIMEOUT_S = 900


class CheckError(Exception):
    pass


# ======================================================================
# Liberty
# ======================================================================

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    found = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        found.append(token.strip('"') if token.startswith('"') else token)
    return found


def parse_liberty(path):
    with open(path) as handle:
        words = tokens(handle.read())
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            index += 1
        elif index + 1 < len(words) and words[index + 1] == ":":
            stack[-1].attributes[word] = words[index + 2]
            index += 3
            if index < len(words) and words[index] == ";":
                index += 1
        elif index + 1 < len(words) and words[index + 1] == "(":
            end = words.index(")", index)
            arguments = [value for value in words[index + 2:end] if value != ","]
            index = end + 1
            if index < len(words) and words[index] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[word] = arguments
                if index < len(words) and words[index] == ";":
                    index += 1
        else:
            index += 1
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, value):
    position = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return position, (value - axis[position]) / (axis[position + 1] - axis[position])


# A table at the point that the flat timing sees, by linear inter- or
# extrapolation along each axis
def look_up(library, table, point):
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    template = templates.get(table.arguments[0])
    if template is None:
        raise CheckError(f"no table template {table.arguments[0]}")
    axes = []
    for order in ("1", "2"):
        variable = template.attributes.get(f"variable_{order}")
        if variable is None:
            break
        if variable not in point:
            raise CheckError(f"no value for the table variable {variable}")
        index = table.attributes.get(f"index_{order}") or template.attributes.get(f"index_{order}")
        axes.append((numbers(index[0]), point[variable]))
    rows = [numbers(row) for row in table.attributes["values"]]
    if len(axes) == 1:
        position, share = interpolate(*axes[0])
        values = rows[0]
        return values[position] + share * (values[position + 1] - values[position])
    (first, first_value), (second, second_value) = axes
    row, row_share = interpolate(first, first_value)
    column, column_share = interpolate(second, second_value)

    def along(values):
        return values[column] + column_share * (values[column + 1] - values[column])

    return along(rows[row]) + row_share * (along(rows[row + 1]) - along(rows[row]))


def model_pins(library):
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].arguments != [DESIGN]:
        raise CheckError(f"the model holds no single cell {DESIGN}")
    pins = {}
    for pin in cells[0].find("pin"):
        pins[pin.arguments[0]] = pin
    for bus in cells[0].find("bus"):
        for pin in bus.find("pin"):
            pins[pin.arguments[0]] = pin
    return pins


# Output arcs come twice, and the copy with an sdf_cond holds the early
# delays.
def model_value(library, pin, clock, kind, edge):
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": LOAD_PF}
    if kind in ("setup", "hold"):
        wanted = f"{kind}_rising"
        table_kind = f"{edge}_constraint"
        arcs = [group for group in pin.find("timing") if group.attributes.get("timing_type") == wanted
                and group.attributes.get("related_pin") == clock]
    else:
        early = kind == "early"
        table_kind = f"cell_{edge}"
        arcs = [group for group in pin.find("timing") if group.attributes.get("timing_type") == "rising_edge"
                and group.attributes.get("related_pin") == clock and ("sdf_cond" in group.attributes) == early]
    if len(arcs) != 1:
        raise CheckError(f"{pin.arguments[0]}: {len(arcs)} {kind} arcs from {clock} in the model")
    tables = arcs[0].find(table_kind)
    if len(tables) != 1:
        raise CheckError(f"{pin.arguments[0]}: no {table_kind} table for {kind} from {clock}")
    return look_up(library, tables[0], point)


# ======================================================================
# Flat timing
# ======================================================================

def run_corner(options, corner):
    work = os.path.join(options.work, corner)
    os.makedirs(work, exist_ok=True)
    result = os.path.join(work, "paths.txt")
    if os.path.exists(result):
        os.remove(result)
    libraries = [os.path.join(options.cell_lib_dir, f"sky130_fd_sc_hd__{corner}.lib")] + options.sram_libs.split()
    environment = dict(os.environ, LEFS=options.lefs, LIBS=" ".join(libraries), DEF=options.def_file,
                       SPEF=os.path.join(options.handoff, f"{DESIGN}_{corner}.spef"), SDC=options.sdc,
                       INPUTS=" ".join(INPUTS), OUTPUTS=" ".join(OUTPUTS), RESULT=result)
    environment.pop("SCAN_EN_FREE", None)
    command = [os.environ.get("OPENROAD_EXE", "openroad"), "-exit", "-no_init", "-no_splash", "-threads", "1",
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views_arcs.tcl")]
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
            raise CheckError(f"{corner}: no result after {TIMEOUT_S} s, see {log_path}")
    if code != 0 or not os.path.isfile(result):
        raise CheckError(f"{corner}: timing session failed (exit code {code}), see {log_path}")
    with open(result) as handle:
        text = handle.read()
    paths = {}
    for match in re.finditer(r"^path (\S+) (max|min) (rise|fall)\n(.*?)^end$", text, re.M | re.S):
        paths[match.group(1, 2, 3)] = match.group(4)
    return paths


ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:([v^])\s+)?(.+?)\s*$")
SUMMARY = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$")


# The port's figure from a full path report: the setup or hold time seen
# at the port for an input, the delay from the clock edge for an output.
def flat_value(port, side, report):
    if "Startpoint:" not in report:
        raise CheckError(f"{port} {side}: no path")
    rows = []
    totals = {}
    for line in report.splitlines():
        summary = SUMMARY.match(line)
        if summary:
            totals.setdefault(summary.group(2), float(summary.group(1)))
            continue
        row = ROW.match(line)
        if row:
            rows.append((float(row.group(1)), float(row.group(2)), row.group(3), row.group(4)))
    if len(totals) != 2:
        raise CheckError(f"{port} {side}: no arrival or required time in the report")
    arrival = totals["data arrival time"]
    required = totals["data required time"]
    clocks = [(time_ns, re.match(r"clock (\S+) \(rise edge\)$", text).group(1))
              for _, time_ns, _, text in rows if re.match(r"clock \S+ \(rise edge\)$", text)]
    if len(clocks) != 2:
        raise CheckError(f"{port} {side}: {len(clocks)} clock edges in the report")
    edges = [edge for _, _, edge, text in rows if text in (f"{port} (in)", f"{port} (out)")]
    if len(edges) != 1 or edges[0] is None:
        raise CheckError(f"{port} {side}: the port is not on the path")
    edge = "rise" if edges[0] == "^" else "fall"

    if any(text == f"{port} (out)" for _, _, _, text in rows):
        if not any(text == "output external delay" for _, _, _, text in rows):
            raise CheckError(f"{port} {side}: the path does not end at the port")
        kind = "late" if side == "max" else "early"
        return clocks[0][1], kind, edge, arrival - clocks[0][0]

    check = "setup" if side == "max" else "hold"
    if not any(text == f"library {check} time" for _, _, _, text in rows):
        raise CheckError(f"{port} {side}: the path ends at no register {check} check")
    port_time = [time_ns for _, time_ns, _, text in rows if text == f"{port} (in)"][0]
    uncertainty = [delay for delay, _, _, text in rows if text == "clock uncertainty"]
    if len(uncertainty) != 1:
        raise CheckError(f"{port} {side}: no clock uncertainty in the report")
    capture = required - uncertainty[0] - clocks[1][0]
    through = arrival - port_time
    return clocks[1][1], check, edge, through - capture if check == "setup" else capture - through


# ======================================================================
# Comparison
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Timing model arcs against flat timing of the same corner")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--cell-lib-dir", required=True)
    parser.add_argument("--sram-libs", required=True)
    parser.add_argument("--sdc", required=True, help="functional SDC that the models were written from")
    parser.add_argument("--handoff", required=True, help="folder of the SPEF and the models")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    started = time.time()

    try:
        models = {}
        for corner in CORNERS:
            path = os.path.join(options.handoff, f"{DESIGN}_{corner}.lib")
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
            library = parse_liberty(path)
            models[corner] = (library, model_pins(library))

        with ThreadPoolExecutor(max_workers=3) as pool:
            futures = {corner: pool.submit(run_corner, options, corner) for corner in CORNERS}
            flat = {}
            faults = []
            for corner, future in futures.items():
                try:
                    flat[corner] = future.result()
                except CheckError as error:
                    faults.append(str(error))
        if faults:
            raise CheckError("\n".join(faults))

        print(f"{'corner':<13} {'port':<12} {'clock':<8} {'arc':<6} {'edge':<5} "
              f"{'flat ns':>9} {'model ns':>9} {'diff ns':>8}")
        for corner in CORNERS:
            library, pins = models[corner]
            for port in INPUTS + OUTPUTS:
                if port not in pins:
                    faults.append(f"{corner}: no pin {port} in the model")
                    continue
                for side in ("max", "min"):
                    for edge in ("rise", "fall"):
                        key = (port, side, edge)
                        try:
                            if key not in flat[corner]:
                                raise CheckError(f"{port} {side} {edge}: not in the timing report")
                            clock, kind, found_edge, value = flat_value(port, side, flat[corner][key])
                            if found_edge != edge:
                                raise CheckError(f"{port} {side}: asked for {edge}, the path has {found_edge}")
                            model = model_value(library, pins[port], clock, kind, edge) * DERATES[kind]
                        except CheckError as error:
                            faults.append(f"{corner}: {error}")
                            continue
                        difference = model - value
                        print(f"{corner:<13} {port:<12} {clock:<8} {kind:<6} {edge:<5} "
                              f"{value:9.4f} {model:9.4f} {difference:+8.4f}")
                        tolerance = ROUNDING_NS
                        if kind in ("late", "early"):
                            tolerance += OUTPUT_TOLERANCE * abs(value)
                        if abs(difference) > tolerance:
                            faults.append(f"{corner} {port} {kind} {edge}: model {model:.4f} ns, "
                                          f"flat {value:.4f} ns")
        print(f"setup and hold are the times seen at the port, within {ROUNDING_NS} ns; late and early "
              f"the delay from the clock edge at {LOAD_PF} pF, within {OUTPUT_TOLERANCE:.0%} of it and {ROUNDING_NS} ns")
        print(f"model delays are scaled by the cell derates {DERATES['late']} and {DERATES['early']}")
        if faults:
            raise CheckError("\n".join(faults))
    except CheckError as error:
        for line in str(error).splitlines():
            print(f"FAIL  {line}")
        print(f"timing model arcs FAIL ({time.time() - started:.0f} s)")
        return 1

    print(f"timing model arcs PASS ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
