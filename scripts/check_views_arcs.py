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

# Register inputs and outputs of both clocks, by mode
PORTS = {
    "func": (("sym_data[0]", "hwdata[0]"), ("vec_strobe", "hrdata[0]")),
    "shift": (("scan_in[0]", "scan_in[7]"), ("scan_out[0]", "scan_out[7]")),
}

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
PUNCTUATION = set("(){}:;,")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Words with their line numbers. Quoted strings lose their quotes, but a
# quoted "{" stays a word and never opens a group.
def tokens(path, text):
    found = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            quoted = token.startswith('"')
            found.append((token[1:-1] if quoted else token, quoted, line))
        line += token.count("\n")
        position = match.end()
    return found


# Every statement must be a group, a simple or a complex attribute, or
# the model fails. Nothing is skipped.
def parse_liberty(path):
    with open(path) as handle:
        words = tokens(path, handle.read())
    root = Group("file", [])
    stack = [root]
    index = 0

    def word_at(offset):
        if index + offset >= len(words):
            return None, True
        text, quoted, _ = words[index + offset]
        return text, quoted

    def is_mark(offset, mark):
        text, quoted = word_at(offset)
        return text == mark and not quoted

    while index < len(words):
        word, quoted, line = words[index]
        if word == "}" and not quoted:
            if len(stack) == 1:
                raise CheckError(f"{path}:{line}: '}}' closes no group")
            stack.pop()
            index += 1
        elif not quoted and word in PUNCTUATION:
            raise CheckError(f"{path}:{line}: unexpected '{word}'")
        elif is_mark(1, ":"):
            value, value_quoted = word_at(2)
            if value is None or (not value_quoted and value in PUNCTUATION) or not is_mark(3, ";"):
                raise CheckError(f"{path}:{line}: attribute {word} is not 'name : value ;'")
            stack[-1].attributes[word] = value
            index += 4
        elif is_mark(1, "("):
            end = index + 2
            arguments = []
            while end < len(words) and not (words[end][0] == ")" and not words[end][1]):
                text, text_quoted, _ = words[end]
                if not text_quoted and text in PUNCTUATION - {","}:
                    raise CheckError(f"{path}:{line}: unexpected '{text}' in the arguments of {word}")
                if text != "," or text_quoted:
                    arguments.append(text)
                end += 1
            if end == len(words):
                raise CheckError(f"{path}:{line}: {word} has no ')'")
            index = end + 1
            if is_mark(0, "{"):
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            elif is_mark(0, ";"):
                stack[-1].attributes[word] = arguments
                index += 1
            else:
                raise CheckError(f"{path}:{line}: {word}(...) is followed by neither '{{' nor ';'")
        else:
            raise CheckError(f"{path}:{line}: cannot read '{word}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: {stack[-1].kind} {' '.join(stack[-1].arguments)} is not closed")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise CheckError(f"not a list of numbers: {text[:40]!r}")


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
    if "values" not in table.attributes:
        raise CheckError(f"{table.kind} table without values")
    rows = [numbers(row) for row in table.attributes["values"]]
    shape = [1, len(axes[0][0])] if len(axes) == 1 else [len(axes[0][0]), len(axes[1][0])]
    if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
        raise CheckError(f"{table.kind} table does not match its {shape[0]} x {shape[1]} index")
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


def model_pins(library, name):
    if library.arguments != [name]:
        raise CheckError(f"the library is named {' '.join(library.arguments)}, not {name}")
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
def model_value(library, pin, clock, kind, edge, load):
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load}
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

# The output load that the model SDC sets. Its ports must be ideal, as
# the model's are.
def sdc_load(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    if re.search(r"^\s*set_driving_cell", text, re.M):
        raise CheckError(f"{path} sets driving cells")
    loads = re.findall(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]\s*$", text, re.M)
    if len(loads) != 1:
        raise CheckError(f"{path}: {len(loads)} loads on all outputs")
    return float(loads[0])


def run_session(options, mode, corner, sdc):
    work = os.path.join(options.work, mode, corner)
    os.makedirs(work, exist_ok=True)
    result = os.path.join(work, "paths.txt")
    if os.path.exists(result):
        os.remove(result)
    inputs, outputs = PORTS[mode]
    libraries = [os.path.join(options.cell_lib_dir, f"sky130_fd_sc_hd__{corner}.lib")] + options.sram_libs.split()
    environment = dict(os.environ, LEFS=options.lefs, LIBS=" ".join(libraries), DEF=options.def_file,
                       SPEF=os.path.join(options.handoff, f"{DESIGN}_{corner}.spef"), SDC=sdc,
                       INPUTS=" ".join(inputs), OUTPUTS=" ".join(outputs), RESULT=result)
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
            raise CheckError(f"{mode} {corner}: no result after {TIMEOUT_S} s, see {log_path}")
    if code != 0 or not os.path.isfile(result):
        raise CheckError(f"{mode} {corner}: timing session failed (exit code {code}), see {log_path}")
    with open(result) as handle:
        text = handle.read()
    paths = {}
    block = re.compile(r"^path (\S+) (max|min) (rise|fall)\n(.*?)^end$\n?", re.M | re.S)
    position = 0
    while position < len(text):
        match = block.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{mode} {corner}: {result}:{line} is no path block")
        paths[match.group(1, 2, 3)] = match.group(4)
        position = match.end()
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

# The functional models keep the names of the first hand-off, without
# the mode.
def model_name(mode, corner):
    return f"{DESIGN}_{corner}" if mode == "func" else f"{DESIGN}_{mode}_{corner}"


def compare(mode, corner, library, pins, load, flat, faults):
    inputs, outputs = PORTS[mode]
    differences = []
    for port in inputs + outputs:
        if port not in pins:
            faults.append(f"{mode} {corner}: no pin {port} in the model")
            continue
        for side in ("max", "min"):
            for edge in ("rise", "fall"):
                key = (port, side, edge)
                try:
                    if key not in flat:
                        raise CheckError(f"{port} {side} {edge}: not in the timing report")
                    clock, kind, found_edge, value = flat_value(port, side, flat[key])
                    if found_edge != edge:
                        raise CheckError(f"{port} {side}: asked for {edge}, the path has {found_edge}")
                    model = model_value(library, pins[port], clock, kind, edge, load) * DERATES[kind]
                except CheckError as error:
                    faults.append(f"{mode} {corner}: {error}")
                    continue
                difference = model - value
                tolerance = ROUNDING_NS
                if kind in ("late", "early"):
                    tolerance += OUTPUT_TOLERANCE * abs(value)
                differences.append((kind, difference, tolerance))
                print(f"{mode:<6} {corner:<13} {port:<12} {clock:<8} {kind:<6} {edge:<5} "
                      f"{value:9.4f} {model:9.4f} {difference:+8.4f}")
                if abs(difference) > tolerance:
                    faults.append(f"{mode} {corner} {port} {kind} {edge}: model {model:.4f} ns, "
                                  f"flat {value:.4f} ns")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Timing model arcs against flat timing of the same mode and corner")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--cell-lib-dir", required=True)
    parser.add_argument("--sram-libs", required=True)
    parser.add_argument("--func-sdc", required=True, help="functional SDC that the models were written from")
    parser.add_argument("--shift-sdc", required=True, help="shift SDC that the shift models were written from")
    parser.add_argument("--handoff", required=True, help="folder of the SPEF and the models")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    started = time.time()
    sessions = [(mode, corner) for mode in PORTS for corner in CORNERS]

    try:
        sdc = {"func": options.func_sdc, "shift": options.shift_sdc}
        loads = {}
        models = {}
        faults = []
        for mode in PORTS:
            try:
                loads[mode] = sdc_load(sdc[mode])
            except CheckError as error:
                faults.append(str(error))
        for mode, corner in sessions:
            path = os.path.join(options.handoff, f"{model_name(mode, corner)}.lib")
            try:
                if not os.path.isfile(path):
                    raise CheckError(f"{path} is missing")
                library = parse_liberty(path)
                models[mode, corner] = (library, model_pins(library, model_name(mode, corner)))
            except CheckError as error:
                faults.append(f"{mode} {corner}: {error}")
        if faults:
            raise CheckError("\n".join(faults))

        with ThreadPoolExecutor(max_workers=3) as pool:
            futures = {session: pool.submit(run_session, options, *session, sdc[session[0]]) for session in sessions}
            flat = {}
            for session, future in futures.items():
                try:
                    flat[session] = future.result()
                except CheckError as error:
                    faults.append(str(error))
        if faults:
            raise CheckError("\n".join(faults))

        print(f"{'mode':<6} {'corner':<13} {'port':<12} {'clock':<8} {'arc':<6} {'edge':<5} "
              f"{'flat ns':>9} {'model ns':>9} {'diff ns':>8}")
        summary = []
        for mode, corner in sessions:
            library, pins = models[mode, corner]
            differences = compare(mode, corner, library, pins, loads[mode], flat[mode, corner], faults)
            summary.append((mode, corner, differences))
        print(f"setup and hold are the times seen at the port, within {ROUNDING_NS} ns; late and early "
              f"the delay from the clock edge at the SDC's output load, within {OUTPUT_TOLERANCE:.0%} of it "
              f"and {ROUNDING_NS} ns")
        print(f"model delays are scaled by the cell derates {DERATES['late']} and {DERATES['early']}")
        print()
        print(f"{'mode':<6} {'corner':<13} {'arcs':>4} {'setup/hold ns':>14} {'output ns':>10} {'of limit':>9}")
        for mode, corner, differences in summary:
            checks = [abs(difference) for kind, difference, _ in differences if kind in ("setup", "hold")]
            outputs = [abs(difference) for kind, difference, _ in differences if kind in ("late", "early")]
            share = max([abs(difference) / tolerance for _, difference, tolerance in differences], default=0.0)
            print(f"{mode:<6} {corner:<13} {len(differences):>4} {max(checks, default=0.0):14.4f} "
                  f"{max(outputs, default=0.0):10.4f} {share:9.0%}")
        print("worst differences by size, and the largest share of an arc's limit")
        if faults:
            raise CheckError("\n".join(dict.fromkeys(faults)))
    except CheckError as error:
        for line in str(error).splitlines():
            print(f"FAIL  {line}")
        print(f"timing model arcs FAIL ({time.time() - started:.0f} s)")
        return 1

    print(f"timing model arcs PASS ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
