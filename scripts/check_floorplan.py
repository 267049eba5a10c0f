#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py  Placed sifnos_bhp against its floorplan targets
# ----------------------------------------------------------------------

import argparse
import fnmatch
import math
import os
import re
import statistics
import sys
import tomllib

UTILIZATION_PCT = 46.0
UTILIZATION_TOLERANCE = 1.5
MAX_GIVEN_UTILIZATION_PCT = 50.0
ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
CHANNEL_TOLERANCE = 0.5
EDGE_TOLERANCE = 2.0
CLOCK_MIDDLE_SHARE = 0.05
HOST_PIN_CLEARANCE = 10.0

# Outline rules by level. The utilization is held to the setting, to a
# ceiling in a given core, or to the floorplan report's figure for a core
# that was chosen by its die area. The aspect ratio is held to the
# setting or to a range on the given core.
OUTLINES = {
    "sifnos_bhp":         {"utilization": "setting", "aspect": "setting", "die_area": False},
    "sifnos_bhp_100":     {"utilization": "ceiling", "aspect": "setting", "die_area": False},
    "sifnos_bhp_compact": {"utilization": "floorplan", "aspect": (1.3, 1.6), "die_area": True},
    "sifnos_bhp_lp":      {"utilization": "ceiling", "aspect": "setting", "die_area": False},
}

# Root clock gates of the RTL by level; the low-power revision adds six.
# The spare islands' own gates are not counted.
ROOT_GATES = {"sifnos_bhp": 10, "sifnos_bhp_100": 10, "sifnos_bhp_compact": 10, "sifnos_bhp_lp": 16}
ISLAND_GATE = re.compile(r"island_gate_")

DWELL = "u_dwell"
HOST_PORTS = re.compile(r"^(h|irq$)")

KIT_PREFIX = "sky130_fd_sc_hd__"
SPARE_FLOP = "sdfrtp_1"
FILLER = re.compile(r"__(fill|decap)_[0-9]+$")
SPARE_TIE = "conb_1"
SPARE_REACH = 120.0


class InputError(Exception):
    pass


# ======================================================================
# Flow settings
# ======================================================================

def read_settings(path, values=None):
    """Reads the plain 'set NAME VALUE' lines of a Tcl settings file."""
    values = {} if values is None else values
    with open(path) as handle:
        lines = handle.read().splitlines()
    number = 0
    while number < len(lines):
        line = lines[number].strip()
        number += 1
        if not line.startswith("set "):
            continue
        match = re.match(r"set\s+(\S+)\s+(.+)$", line)
        if not match:
            raise InputError(f"{path}:{number}: unreadable setting")
        name, value = match.groups()

        # Braced values may run over several lines.
        if value.startswith("{"):
            first = number
            while value.count("{") != value.count("}"):
                if number == len(lines):
                    raise InputError(f"{path}:{first}: setting {name} has no closing brace")
                value += " " + lines[number].strip()
                number += 1
            if not value.endswith("}"):
                raise InputError(f"{path}:{first}: unreadable setting {name}")
            values[name] = value[1:-1]
            continue

        def substitute(found):
            key = found.group(1) or found.group(2)
            if found.group(1):
                if key not in os.environ:
                    raise InputError(f"{path}:{number}: environment variable {key} is not set")
                return os.environ[key]
            if key not in values:
                raise InputError(f"{path}:{number}: unknown variable {key}")
            return values[key]

        values[name] = re.sub(r"\$::env\((\w+)\)|\$(\w+)", substitute, value)
    return values


def setting(settings, name, kind=str):
    if name not in settings:
        raise InputError(f"setting {name} is missing")
    try:
        return kind(settings[name])
    except ValueError:
        raise InputError(f"setting {name} = {settings[name]} is not a {kind.__name__}")


def tcl_list(text, name):
    """Elements of a Tcl list, braced ones kept as they stand."""
    elements = []
    for braced, bare, stray in re.findall(r"\{([^{}]*)\}|([^\s{}]+)|(\S)", text):
        if stray:
            raise InputError(f"setting {name} is not a plain Tcl list: {text}")
        elements.append(braced if bare == "" else re.sub(r"\\(.)", r"\1", bare))
    return elements


def glob_pattern(pattern):
    """A Tcl string match pattern as a regular expression."""
    parts = []
    for token in re.findall(r"\\.|\[[^\]]*\]|.", pattern):
        if token == "*":
            parts.append(".*")
        elif token == "?":
            parts.append(".")
        elif token.startswith("[") and len(token) > 2:
            parts.append("[" + re.sub(r"([\\\]^])", r"\\\1", token[1:-1]) + "]")
        else:
            parts.append(re.escape(token[1:] if token.startswith("\\") else token))
    return re.compile("".join(parts) + r"\Z")


def level_of(paths, settings, limits_path):
    """The level that the settings files name, which must own the limits."""
    revisions = paths[1:]
    if len(revisions) > 1:
        raise InputError(f"more than one revision settings file: {' '.join(revisions)}")
    level = os.path.splitext(os.path.basename(revisions[0]))[0] if revisions else setting(settings, "design")
    if level not in OUTLINES:
        raise InputError(f"no floorplan targets for the level {level}")
    if os.path.basename(limits_path) != f"{level}.limits.toml":
        raise InputError(f"{limits_path} is not the limits file of {level}")

    # The flow takes a revision file from the environment, the check from
    # its arguments, and both must name the same one.
    named = os.environ.get("REVISION_SETTINGS", "")
    if named and not any(os.path.abspath(named) == os.path.abspath(path) for path in revisions):
        raise InputError(f"REVISION_SETTINGS names {named}, which --settings does not give")
    return level


def has_host_band(settings):
    return bool(tcl_list(setting(settings, "spare_host_band"), "spare_host_band"))


def read_floorplan_report(path, core):
    if not os.path.exists(path):
        raise InputError(f"no floorplan report at {path}")
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^core\s+(\S+) x (\S+) um$", text, re.M)
    utilization = re.search(r"^utilization\s+(\S+) %$", text, re.M)
    if not size or not utilization:
        raise InputError(f"{path} has no core or utilization line")
    width, height = (float(value) for value in size.groups())
    if abs(width - (core[2] - core[0])) > 1e-3 or abs(height - (core[3] - core[1])) > 1e-3:
        raise InputError(f"{path} is of a {width:.2f} x {height:.2f} um core, not the DEF's")
    return float(utilization.group(1))


# ======================================================================
# LEF
# ======================================================================

def read_lef(path, library):
    if not os.path.exists(path):
        raise InputError(f"no LEF at {path}")
    with open(path) as handle:
        text = handle.read()
    for layer, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", body):
            library["layers"].append(layer)
    for site, body in re.findall(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
        if size:
            library["sites"][site] = tuple(float(value) for value in size.groups())
    for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
        kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
        if not size or not kind:
            raise InputError(f"{path}: macro {name} has no SIZE or CLASS")
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1", body, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin_body)
            pins[pin] = {
                "direction": direction.group(1) if direction else "INOUT",
                "rect": tuple(float(value) for value in rect.groups()) if rect else None,
            }
        library["macros"][name] = {
            "size": tuple(float(value) for value in size.groups()),
            "class": kind.group(1),
            "pins": pins,
        }


# ======================================================================
# DEF
# ======================================================================

def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
    if not match:
        raise InputError(f"DEF has no {section} section")
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip()]


def read_def(path):
    if not os.path.exists(path):
        raise InputError(f"no DEF at {path}")
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError("DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    tracks = re.search(r"^TRACKS\s+Y\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+met3\s*;", text, re.M)
    if not tracks:
        raise InputError("DEF has no horizontal met3 tracks")
    design["met3_tracks"] = (int(tracks.group(1)) / scale, int(tracks.group(2)) / scale)

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise InputError("DEF has no rows")
    design["rows"] = [(site, int(x) / scale, int(y) / scale, int(nx), int(ny), int(sx) / scale)
                      for site, x, y, nx, ny, sx, _ in rows]

    components = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise InputError(f"unreadable component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise InputError(f"unreadable pin: {statement[:80]}")
        name, net, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        pins[name] = {
            "net": net,
            "special": "+ SPECIAL" in rest,
            "layers": set(re.findall(r"LAYER\s+(\S+)", rest)),
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        }
    design["pins"] = pins

    nets = {}
    for statement in statements(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise InputError(f"unreadable net: {statement[:80]}")
        name, rest = match.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        nets[name] = {
            "connections": [(owner, pin) for owner, pin in connections if not re.match(r"-?\d", owner)],
            "layers": set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", rest)),
        }
    design["nets"] = nets

    special_layers = set()
    for statement in statements(text, "SPECIALNETS"):
        special_layers |= set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    design["special_layers"] = special_layers

    blockages = []
    if re.search(r"^BLOCKAGES", text, re.M):
        for statement in statements(text, "BLOCKAGES"):
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if statement.startswith("- PLACEMENT") and rect:
                blockages.append({"soft": "+ SOFT" in statement,
                                  "rect": tuple(int(value) / scale for value in rect.groups())})
    design["blockages"] = blockages
    return design


# ======================================================================
# Geometry
# ======================================================================

def box_of(component, library):
    x, y = component["location"]
    width, height = library["macros"][component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macro_pin_location(component, library, pin):
    rect = library["macros"][component["master"]]["pins"][pin]["rect"]
    x, y = component["location"]
    height = library["macros"][component["master"]]["size"][1]
    px = (rect[0] + rect[2]) / 2.0
    py = (rect[1] + rect[3]) / 2.0
    if component["orient"] == "N":
        return (x + px, y + py)
    if component["orient"] == "FS":
        return (x + px, y + height - py)
    raise InputError(f"macro orientation {component['orient']} is not handled")


def centre(component, library):
    box = box_of(component, library)
    return ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)


# ======================================================================
# Checks
# ======================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, figure):
        status = "pass" if passed else "FAIL"
        if not passed:
            self.failures += 1
        print(f"{status:5} {name:34} {figure}")


def find_macros(design, library, units):
    found = {}
    for name, component in design["components"].items():
        if library["macros"].get(component["master"], {}).get("class") != "BLOCK":
            continue
        match = re.match(r"^\\?(u_[a-z]+\d*)[^0-9]", name + " ")
        found.setdefault(match.group(1) if match else name, []).append(name)
    macros = {}
    for unit in units:
        names = found.get(unit, [])
        if len(names) != 1:
            raise InputError(f"expected one macro {unit}, found {len(names)}")
        macros[unit] = names[0]
    return macros


def check_outline(design, library, settings, limits, level, report):
    rows = design["rows"]
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] * row[5] for row in rows),
            max(row[2] + row[4] * library["sites"][row[0]][1] for row in rows))
    width = core[2] - core[0]
    height = core[3] - core[1]

    # Fill and decap cells of a finished layout take what the others leave.
    area = 0.0
    for component in design["components"].values():
        master = library["macros"].get(component["master"])
        if master is None:
            raise InputError(f"no LEF view of {component['master']}")
        if FILLER.search(component["master"]):
            continue
        area += master["size"][0] * master["size"][1]
    utilization = 100.0 * area / (width * height)
    aspect = width / height

    # A revision with a given core keeps that outline, and its
    # utilization follows from its cells.
    rules = OUTLINES[level]
    given = setting(settings, "core_size").split()
    if bool(given) == (rules["utilization"] == "setting"):
        raise InputError(f"core_size is {'given' if given else 'empty'}, against the outline rules of {level}")
    if given:
        size = [float(value) for value in given]
        report.item("given core", abs(width - size[0]) < 1e-3 and abs(height - size[1]) < 1e-3,
                    f"{width:.2f} x {height:.2f} um against {size[0]:.2f} x {size[1]:.2f}")
    if rules["utilization"] == "ceiling":
        report.item("utilization", utilization <= MAX_GIVEN_UTILIZATION_PCT,
                    f"{utilization:.2f} % (at most {MAX_GIVEN_UTILIZATION_PCT:.0f} % in a given core)")
    elif rules["utilization"] == "floorplan":
        expected = read_floorplan_report(os.path.join(setting(settings, "report_dir"), "floorplan.rpt"), core)
        report.item("utilization", abs(utilization - expected) <= UTILIZATION_TOLERANCE,
                    f"{utilization:.2f} % against {expected:.2f} % in the floorplan report")
    else:
        report.item("utilization setting",
                    abs(setting(settings, "utilization", float) * 100.0 - UTILIZATION_PCT) < 1e-6,
                    f"{setting(settings, 'utilization', float) * 100.0:.1f} %")
        report.item("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                    f"{utilization:.2f} % (cells, taps and macros over {width:.2f} x {height:.2f} um)")

    if rules["aspect"] == "setting":
        report.item("aspect setting", abs(setting(settings, "aspect", float) - ASPECT) < 1e-6, settings["aspect"])
        report.item("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"{aspect:.3f}")
    else:
        low, high = rules["aspect"]
        report.item("aspect", low <= aspect <= high, f"{aspect:.3f} ({low:g} to {high:g} on the core)")

    if rules["die_area"]:
        goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
        if len(goals) != 1 or not {"min", "max"} & set(goals[0]):
            raise InputError(f"the limits of {level} have no die_area_um2 goal with a min or max")
        die = design["die"]
        die_area = (die[2] - die[0]) * (die[3] - die[1])
        low = goals[0].get("min", 0.0)
        high = goals[0].get("max", math.inf)
        bounds = " and ".join(f"{word} {value / 1e6:.2f} mm2" for word, value in
                              (("at least", low), ("at most", high)) if 0.0 < value < math.inf)
        report.item("die area", low <= die_area <= high,
                    f"{die_area / 1e6:.3f} mm2, {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um ({bounds})")
    return core


def macro_rows(settings):
    """South and north macro rows, each from west to east."""
    rows = [tcl_list(setting(settings, name), name) for name in ("south_row", "north_row")]
    if not all(rows) or len(set(rows[0] + rows[1] + [DWELL])) != len(rows[0] + rows[1]) + 1:
        raise InputError("south_row and north_row must name distinct macros other than " + DWELL)
    return rows


def check_macros(design, library, settings, macros, core, report):
    south_row, north_row = macro_rows(settings)
    components = design["components"]
    boxes = {unit: box_of(components[name], library) for unit, name in macros.items()}
    period = setting(settings, "macro_track_period", float)
    offset = setting(settings, "macro_track_offset", float)

    wrong = [unit for unit in south_row + [DWELL] if components[macros[unit]]["orient"] != "N"]
    wrong += [unit for unit in north_row if components[macros[unit]]["orient"] != "FS"]
    report.item("orientation (south R0, north MX)", not wrong, ", ".join(wrong) or f"{len(macros)} macros")

    loose = [unit for unit, name in macros.items() if components[name]["status"] not in ("FIXED", "FIRM")]
    report.item("macros fixed", not loose, ", ".join(loose) or f"{len(macros)} macros")

    off_grid = [unit for unit, box in boxes.items()
                if any(abs(value * 200.0 - round(value * 200.0)) > 1e-6 for value in box[:2])]
    report.item("manufacturing grid", not off_grid, ", ".join(off_grid) or "0.005 um")

    outside = [unit for unit, box in boxes.items()
               if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    report.item("inside the core", not outside, ", ".join(outside) or f"{len(macros)} macros")

    units = list(boxes)
    crossing = [f"{a}/{b}" for i, a in enumerate(units) for b in units[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.item("no overlap", not crossing, ", ".join(crossing) or f"{len(macros)} macros")

    misaligned = [unit for unit in south_row + [DWELL]
                  if abs((boxes[unit][3] - offset) / period - round((boxes[unit][3] - offset) / period)) * period > 0.006]
    report.item("south and dwell tops on the track period", not misaligned,
                ", ".join(misaligned) or f"{period} k + {offset} um")

    # The north row's bottom edge mirrors the south row's top edge about
    # the met3 track grid, so its pins meet the tracks alike.
    origin, step = design["met3_tracks"]
    south_top = boxes[south_row[0]][3]
    unmirrored = []
    for unit in north_row:
        residue = (boxes[unit][1] + south_top - 2 * origin) % step
        if min(residue, step - residue) > 0.003:
            unmirrored.append(f"{unit} off by {residue:.3f} um")
    report.item("north bottoms mirror the south tops on met3", not unmirrored,
                ", ".join(unmirrored) or f"met3 tracks {origin} + {step} k um")

    south_tops = {round(boxes[unit][3], 3) for unit in south_row}
    north_bottoms = [boxes[unit][1] for unit in north_row]
    report.item("south row tops aligned", len(south_tops) == 1, " ".join(f"{top:.3f}" for top in sorted(south_tops)))
    report.item("north row bottoms within a period", max(north_bottoms) - min(north_bottoms) < period,
                f"{max(north_bottoms) - min(north_bottoms):.3f} um")

    # u_dwell over a macro column
    east_of = setting(settings, "dwell_east_of")
    if east_of:
        if east_of not in south_row + north_row:
            raise InputError(f"dwell_east_of names {east_of}, which is in neither macro row")
        shift = boxes[DWELL][2] - boxes[east_of][2]
        report.item(f"{DWELL} east edge on {east_of}'s", abs(shift) <= CHANNEL_TOLERANCE, f"{shift:+.2f} um")
    return boxes


def check_channels(design, library, settings, boxes, core, report):
    south_row, north_row = macro_rows(settings)
    west = setting(settings, "west_channel", float)
    gap = setting(settings, "macro_gap", float)
    clock_gap = setting(settings, "clock_gap", float)
    clock_after = setting(settings, "clock_gap_after").split()
    halo_x = setting(settings, "halo_x", float)
    halo_y = setting(settings, "halo_y", float)

    channels = []
    for row in (south_row, north_row):
        first = boxes[row[0]][0] - core[0]
        report.item(f"west channel {row[0]}", abs(first - west) <= CHANNEL_TOLERANCE, f"{first:.2f} um")
        channels.append((core[0], boxes[row[0]][1], boxes[row[0]][0], boxes[row[0]][3]))
        for left, right in zip(row, row[1:]):
            width = boxes[right][0] - boxes[left][2]
            wanted = clock_gap if left in clock_after else gap
            report.item(f"gap {left}/{right}", abs(width - wanted) <= CHANNEL_TOLERANCE and width >= gap,
                        f"{width:.2f} um")
            channels.append((boxes[left][2], max(boxes[left][1], boxes[right][1]),
                             boxes[right][0], min(boxes[left][3], boxes[right][3])))

    # Without a host band, host_band sets the channel below the south row,
    # which the track period of the row's tops may widen.
    if not has_host_band(settings):
        host_band = setting(settings, "host_band", float)
        period = setting(settings, "macro_track_period", float)
        height = min(boxes[unit][1] for unit in south_row) - core[1]
        report.item("south channel", host_band - 0.005 <= height < host_band + period,
                    f"{height:.2f} um ({host_band:g} um and less than {period:g} um more)")

    soft = [blockage["rect"] for blockage in design["blockages"] if blockage["soft"]]
    open_channels = [channel for channel in channels
                     if not any(rect[0] <= channel[0] + 0.01 and rect[2] >= channel[2] - 0.01 and
                                rect[1] <= channel[1] + 0.01 and rect[3] >= channel[3] - 0.01 for rect in soft)]
    report.item("soft blockages over channels", not open_channels,
                f"{len(channels) - len(open_channels)} of {len(channels)}")

    intruders = []
    for name, component in design["components"].items():
        master = library["macros"][component["master"]]
        if master["class"] == "BLOCK" or component["location"] is None:
            continue
        box = box_of(component, library)
        for unit, macro in boxes.items():
            keep_out = (macro[0] - halo_x + 0.001, macro[1] - halo_y + 0.001,
                        macro[2] + halo_x - 0.001, macro[3] + halo_y - 0.001)
            if overlaps(box, keep_out):
                intruders.append(f"{name} at {unit}")
    report.item("keep-outs free of cells", not intruders,
                ", ".join(intruders[:5]) or f"{halo_x} um beside, {halo_y} um above and below")


def pin_side(location, die):
    x, y = location
    if abs(x - die[0]) <= EDGE_TOLERANCE:
        return "west"
    if abs(x - die[2]) <= EDGE_TOLERANCE:
        return "east"
    if abs(y - die[1]) <= EDGE_TOLERANCE:
        return "south"
    if abs(y - die[3]) <= EDGE_TOLERANCE:
        return "north"
    return "inside"


def clock_gap(settings, boxes):
    """Edges of the south row's gap that clock_gap_after names first."""
    south_row = sorted(macro_rows(settings)[0], key=lambda unit: boxes[unit][0])
    west = next((unit for unit in setting(settings, "clock_gap_after").split() if unit in south_row), None)
    if west is None or west == south_row[-1]:
        raise InputError("no macro of the south row lies east of the clock gap")
    return boxes[west][2], boxes[south_row[south_row.index(west) + 1]][0]


def check_pins(design, library, settings, limits, boxes, report):
    die = design["die"]
    top_layer = limits["routing"]["top_layer"]
    layers = library["layers"]
    misplaced = []
    high = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["location"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        if re.match(r"^sym_(valid|ready|data)", name):
            wanted = "west"
        elif name.startswith("vec_"):
            wanted = "east"
        else:
            wanted = "south"
        side = pin_side(pin["location"], die)
        if side != wanted:
            misplaced.append(f"{name} {side}")
        if any(layers.index(layer) > layers.index(top_layer) for layer in pin["layers"]):
            high.append(name)
    report.item("pin sides by interface", not misplaced, ", ".join(misplaced[:5]) or f"{len(design['pins'])} pins")
    report.item(f"signal pins up to {top_layer}", not high, ", ".join(high[:5]) or "met2, met3")

    clock = design["pins"]["sym_clk"]["location"]
    middle = (die[0] + die[2]) / 2.0
    gap_west, gap_east = clock_gap(settings, boxes)
    in_gap = gap_west <= clock[0] <= gap_east
    near_middle = abs(clock[0] - middle) <= CLOCK_MIDDLE_SHARE * (die[2] - die[0])
    report.item("sym_clk in the middle gap", in_gap and near_middle and pin_side(clock, die) == "south",
                f"x {clock[0]:.2f} um, {clock[0] - middle:+.2f} um from the middle")

    # Host pins in a span of the settings' width east of sym_clk
    span = setting(settings, "host_pin_width")
    if span:
        west = clock[0] + HOST_PIN_CLEARANCE - EDGE_TOLERANCE
        east = clock[0] + HOST_PIN_CLEARANCE + float(span) + EDGE_TOLERANCE
        host = {name: pin["location"] for name, pin in design["pins"].items()
                if HOST_PORTS.match(name) and not pin["special"] and pin["location"]}
        astray = [name for name, location in host.items()
                  if not west <= location[0] <= east or pin_side(location, die) != "south"]
        xs = [location[0] for location in host.values()] or [0.0]
        report.item("host pins beside sym_clk", bool(host) and not astray, ", ".join(astray[:5]) or
                    f"{len(host)} pins at x {min(xs):.2f} to {max(xs):.2f} um, {span} um span")


def check_layers(design, library, settings, limits, report):
    layers = library["layers"]
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    ranges = {name: setting(settings, name).split("-") for name in ("signal_layers", "clock_layers")}
    high = [f"{name} {'-'.join(value)}" for name, value in ranges.items()
            if any(layer not in layers for layer in value) or layers.index(value[1]) > layers.index(top_layer)]
    report.item(f"routing settings up to {top_layer}", not high, ", ".join(high) or
                ", ".join(f"{name} {'-'.join(value)}" for name, value in ranges.items()))

    supply_high = [layer for layer in design["special_layers"] if layer in layers and
                   layers.index(layer) > layers.index(top_supply)]
    report.item(f"grid up to {top_supply}", not supply_high,
                ", ".join(supply_high) or " ".join(sorted(design["special_layers"])))

    supply_pins = [pin for pin in design["pins"].values() if pin["special"]]
    pin_layers = set().union(*(pin["layers"] for pin in supply_pins)) if supply_pins else set()
    report.item(f"supply pins on {top_supply}", bool(supply_pins) and pin_layers == {top_supply},
                " ".join(sorted(pin_layers)) or "none")

    routed_high = [name for name, net in design["nets"].items()
                   if any(layer in layers and layers.index(layer) > layers.index(top_layer) for layer in net["layers"])]
    report.item(f"signal wires up to {top_layer}", not routed_high, ", ".join(routed_high[:5]) or "none above")


# ======================================================================
# Scan chains
# ======================================================================

class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = {}
        for name, net in design["nets"].items():
            for owner, pin in net["connections"]:
                self.net_of[(owner, pin)] = name

    def pins(self, component, direction):
        master = self.library["macros"][self.design["components"][component]["master"]]
        return [pin for pin, data in master["pins"].items() if data["direction"] == direction]

    def driver(self, net):
        for owner, pin in self.design["nets"][net]["connections"]:
            if owner == "PIN":
                if self.design["pins"][pin]["net"] == net and pin not in self.outputs():
                    return ("PIN", pin)
                continue
            if pin in self.pins(owner, "OUTPUT"):
                return (owner, pin)
        return None

    def outputs(self):
        if not hasattr(self, "_outputs"):
            self._outputs = {name for name in self.design["pins"]
                             if re.match(r"^(sym_ready|vec_|hrdata|hreadyout|hresp|irq|scan_out)", name)}
        return self._outputs

    def through(self, component):
        """The output of a buffer or inverter, for tracing through repair cells."""
        inputs = self.pins(component, "INPUT")
        outputs = self.pins(component, "OUTPUT")
        if len(inputs) == 1 and len(outputs) == 1:
            return outputs[0]
        return None

    def is_flop(self, component):
        master = self.library["macros"][self.design["components"][component]["master"]]
        return "CLK" in master["pins"] and "Q" in master["pins"]

    def is_scan_flop(self, component):
        master = self.library["macros"][self.design["components"][component]["master"]]
        return "SCD" in master["pins"] and "SCE" in master["pins"]

    def clock_port(self, component):
        pin = "CLK"
        for _ in range(32):
            net = self.net_of.get((component, pin))
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            component = source[0]
            if "CLK" in self.pins(component, "INPUT"):
                pin = "CLK"
            else:
                inputs = self.pins(component, "INPUT")
                if len(inputs) != 1:
                    return None
                pin = inputs[0]
        return None

    def scan_loads(self, net, seen):
        """Scan flops and ports that a net reaches through buffers."""
        flops, ports = [], []
        for owner, pin in self.design["nets"][net]["connections"]:
            if owner == "PIN":
                ports.append(pin)
            elif pin == "SCD" and self.is_scan_flop(owner):
                flops.append(owner)
            elif owner not in seen and self.through(owner) and pin in self.pins(owner, "INPUT"):
                seen.add(owner)
                next_net = self.net_of.get((owner, self.through(owner)))
                if next_net:
                    more_flops, more_ports = self.scan_loads(next_net, seen)
                    flops += more_flops
                    ports += more_ports
        return flops, ports


def check_scan(design, library, settings, report):
    netlist = Netlist(design, library)
    components = design["components"]
    maximum = setting(settings, "max_chain_length", int)
    domains = {"sym_clk": [int(value) for value in setting(settings, "chains_sym_clk").split()],
               "hclk": [int(value) for value in setting(settings, "chains_hclk").split()]}
    sync_pattern = setting(settings, "sync_pattern")

    flops = [name for name in components if netlist.is_flop(name)]
    unscanned = [name for name in flops if not netlist.is_scan_flop(name)]
    report.item("every flop a scan flop", not unscanned, ", ".join(unscanned[:5]) or f"{len(flops)} flops")

    stitched = [name for name in flops if netlist.is_scan_flop(name) and (name, "SCD") in netlist.net_of]
    if not stitched:
        report.item("scan chains", True, "not stitched in this database")
        return

    domain_of = {name: netlist.clock_port(name) for name in flops}
    in_chain = {}
    faults = []
    lengths = {}
    for domain, chains in domains.items():
        for chain in chains:
            start = f"scan_in[{chain}]"
            if start not in design["pins"]:
                raise InputError(f"no port {start}")
            net = design["pins"][start]["net"]
            order = []
            for _ in range(len(flops) + 1):
                loads, ports = netlist.scan_loads(net, set())
                if len(loads) > 1:
                    faults.append(f"chain {chain} forks after {order[-1] if order else start}")
                    break
                if not loads:
                    if f"scan_out[{chain}]" not in ports:
                        faults.append(f"chain {chain} does not reach scan_out[{chain}]")
                    break
                flop = loads[0]
                if flop in in_chain:
                    faults.append(f"{flop} in chains {in_chain[flop]} and {chain}")
                    break
                in_chain[flop] = chain
                order.append(flop)
                if domain_of[flop] != domain:
                    faults.append(f"chain {chain} ({domain}) holds {flop} of {domain_of[flop]}")
                net = netlist.net_of.get((flop, "Q"))
                if net is None:
                    faults.append(f"{flop} has no Q net")
                    break
            lengths[chain] = len(order)
            if order and is_first_sync_stage(order[-1], netlist, sync_pattern):
                faults.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")

    report.item("chains per domain", not [c for c in lengths.values() if c == 0],
                ", ".join(f"{domain} {len(chains)}" for domain, chains in domains.items()))
    report.item(f"chains of at most {maximum}", max(lengths.values()) <= maximum,
                " ".join(f"{chain}:{length}" for chain, length in sorted(lengths.items())))

    # Restitched chains are stripes of equal count in each domain, so
    # their lengths differ by less than the domain's number of chains.
    if setting(settings, "spare_restitch", int):
        spreads = {domain: [lengths[chain] for chain in chains] for domain, chains in domains.items()}
        uneven = [domain for domain, spread in spreads.items() if max(spread) - min(spread) >= len(spread)]
        report.item("chains balanced by domain", not uneven,
                    ", ".join(f"{domain} {min(spread)} to {max(spread)}" for domain, spread in spreads.items()))
    missing = [name for name in flops if name not in in_chain]
    report.item("every scan flop in a chain", not missing, ", ".join(missing[:5]) or f"{len(in_chain)} flops")
    report.item("chains whole, by domain, ends", not faults, "; ".join(faults[:4]) or
                f"no end on a first synchronizer stage ({sync_pattern})")


def is_first_sync_stage(flop, netlist, pattern):
    if not fnmatch.fnmatchcase(flop, pattern):
        return False
    prefix = flop.rsplit(".", 1)[0]
    net = netlist.net_of.get((flop, "D"))
    source = netlist.driver(net) if net else None
    return not (source and source[0] != "PIN" and netlist.is_flop(source[0]) and
                source[0].rsplit(".", 1)[0] == prefix and fnmatch.fnmatchcase(source[0], pattern))


# ======================================================================
# SRAM pin drivers
# ======================================================================

def check_drivers(design, library, settings, macros, report):
    netlist = Netlist(design, library)
    pattern = re.compile(setting(settings, "sram_driver_pins"))
    reach = setting(settings, "sram_driver_reach", float)
    tie = setting(settings, "tie_cells")
    far = []
    driven = 0
    tied = 0
    worst = 0.0
    for unit, name in macros.items():
        component = design["components"][name]
        for pin in library["macros"][component["master"]]["pins"]:
            if not pattern.search(pin):
                continue
            net = netlist.net_of.get((name, pin))
            source = netlist.driver(net) if net else None
            if source is None or source[0] == "PIN":
                far.append(f"{unit}/{pin} undriven")
                continue
            if fnmatch.fnmatchcase(design["components"][source[0]]["master"], tie):
                tied += 1
                continue
            px, py = macro_pin_location(component, library, pin)
            dx, dy = centre(design["components"][source[0]], library)
            distance = abs(px - dx) + abs(py - dy)
            worst = max(worst, distance)
            driven += 1
            if distance > reach:
                far.append(f"{unit}/{pin} {distance:.0f} um")
    report.item(f"SRAM pin drivers within {reach:g} um", not far,
                ", ".join(far[:5]) or f"{driven} pins, worst {worst:.1f} um, {tied} tied")


# ======================================================================
# Spare cells
# ======================================================================

def read_spare_table(path, island_names):
    with open(path) as handle:
        lines = handle.read().splitlines()
    heading = next((number for number, line in enumerate(lines) if line.strip() == "18.2 Contents"), None)
    if heading is None:
        raise InputError(f"{path} has no section 18.2 Contents")
    borders = [number for number in range(heading, len(lines)) if re.fullmatch(r"=+( +=+)+ *", lines[number])][:3]
    if len(borders) < 3 or borders[1] != borders[0] + 2:
        raise InputError(f"{path}: no simple table after 18.2 Contents")
    starts = [match.start() for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(number):
        return [lines[number][left:right].strip() for left, right in zip(starts, starts[1:] + [None])]

    header = cells(borders[0] + 1)
    islands = header[1:-1]
    if header[-1] != "Total" or set(islands) != set(island_names):
        raise InputError(f"{path}:{borders[0] + 2}: spare table columns are not the islands and Total")
    table = {}
    for number in range(borders[1] + 1, borders[2]):
        row = cells(number)
        if row[0] in table or not all(re.fullmatch(r"\d+", value) for value in row[1:]):
            raise InputError(f"{path}:{number + 1}: unreadable spare table row")
        table[row[0]] = dict(zip(header[1:], (int(value) for value in row[1:])))
    if list(table)[-1:] != ["Total"]:
        raise InputError(f"{path}:{borders[2]}: spare table has no Total row")
    return islands, table


def island_anchors(design, library, settings, south_bottom):
    """Anchor registers and their medians, by island, as the settings give them."""
    islands = tcl_list(setting(settings, "spare_islands"), "spare_islands")
    patterns = {island: [glob_pattern(pattern) for pattern in
                         tcl_list(setting(settings, f"spare_anchor({island})"), f"spare_anchor({island})")]
                for island in islands}
    host_band = tcl_list(setting(settings, "spare_host_band"), "spare_host_band")
    lane_band = tcl_list(setting(settings, "spare_lane_band"), "spare_lane_band")
    gates = [glob_pattern(pattern) for pattern in tcl_list(setting(settings, "clock_gate_cells"), "clock_gate_cells")]

    # Islands without anchor registers take the root clock gates.
    groups = {island: [] for island in islands}
    for name, component in design["components"].items():
        location = component["location"]
        if location is None:
            continue
        if any(gate.match(component["master"]) for gate in gates) and not ISLAND_GATE.match(name):
            for island in islands:
                if not patterns[island]:
                    groups[island].append(location)
        if "SCD" not in library["macros"][component["master"]]["pins"]:
            continue
        plain = re.sub(r"\\(.)", r"\1", name)
        in_host_band = location[1] < south_bottom
        for island in islands:
            if island in host_band and not in_host_band or island in lane_band and in_host_band:
                continue
            if any(pattern.match(plain) for pattern in patterns[island]):
                groups[island].append(location)
    anchors = {island: (statistics.median(x for x, _ in group), statistics.median(y for _, y in group))
               for island, group in groups.items() if group}
    return anchors, {island: len(group) for island, group in groups.items()}


def print_spare_tables(islands, expected, counted):
    columns = islands + ["Total"]
    label = max(len(master) for master in expected)

    def half(values):
        return " ".join(f"{value:>{max(len(column), 3)}}" for column, value in zip(columns, values))

    width = len(half(columns))
    print(f"      {'':{label}}  {'expected':{width}}    counted")
    print(f"      {'Master':{label}}  {half(columns)}    {half(columns)}")
    for master in expected:
        print(f"      {master:{label}}  {half(expected[master][column] for column in columns)}"
              f"    {half(counted[master][column] for column in columns)}")


def check_spares(design, library, settings, boxes, core, path, report, level):
    south_row, north_row = macro_rows(settings)
    islands, expected = read_spare_table(path, tcl_list(setting(settings, "spare_islands"), "spare_islands"))
    masters = [master for master in expected if master != "Total"]
    columns = islands + ["Total"]
    unbalanced = [f"{master} row" for master in expected
                  if sum(expected[master][island] for island in islands) != expected[master]["Total"]]
    unbalanced += [f"{column} column" for column in columns
                   if sum(expected[master][column] for master in masters) != expected["Total"][column]]
    report.item("spare table totals", not unbalanced,
                ", ".join(unbalanced) or f"{expected['Total']['Total']} spares in {len(islands)} islands")
    logic = [master for master in masters if not master.endswith(" flop")]
    foreign = [master for master in logic + [SPARE_FLOP, SPARE_TIE] if KIT_PREFIX + master not in library["macros"]]
    report.item("spare masters in the cell library", not foreign, ", ".join(foreign) or f"{len(logic)} logic masters")

    # Spares by name
    components = design["components"]
    spares = [name for name in components if name.startswith("spare_")]
    counted = {master: dict.fromkeys(columns, 0) for master in expected}
    members = {island: [] for island in islands}
    unreadable = []
    wrong_flops = []
    for name in spares:
        match = re.fullmatch(r"spare_([^_]+)_(\w+)_(\d+)", name)
        master = components[name]["master"].removeprefix(KIT_PREFIX)
        if not match or match.group(1) not in members:
            unreadable.append(name)
            continue
        island, cell = match.group(1), match.group(2)
        members[island].append(name)
        if cell == "tie":
            if master != SPARE_TIE:
                unreadable.append(f"{name} ({master})")
            continue
        if cell.endswith("_flop"):
            row = cell.removesuffix("_flop") + " flop"
            if master.rsplit("_", 1)[0] != SPARE_FLOP.rsplit("_", 1)[0]:
                wrong_flops.append(f"{name} ({master})")
        elif cell == master:
            row = master
        else:
            unreadable.append(f"{name} ({master})")
            continue
        if row not in masters:
            unreadable.append(name)
            continue
        for column in (island, "Total"):
            counted[row][column] += 1
            counted["Total"][column] += 1

    # Counts against the table
    print_spare_tables(islands, expected, counted)
    mismatches = [f"{island}/{master} {counted[master][island]} of {expected[master][island]}"
                  for master in masters for island in islands if counted[master][island] != expected[master][island]]
    report.item("spare counts by island and master", not mismatches,
                f"{len(mismatches)} mismatched: " + ", ".join(mismatches[:5]) if mismatches else
                f"{counted['Total']['Total']} spares")
    empty = [island for island in islands if counted["Total"][island] == 0]
    for island in empty:
        report.item(f"island {island} missing", False, f"none of its {expected['Total'][island]} spares")
    if not empty:
        report.item("every island populated", True, f"{len(islands)} islands")
    flops = sum(counted[master]["Total"] for master in masters if master.endswith(" flop"))
    report.item(f"spare flops {SPARE_FLOP.rsplit('_', 1)[0]}", not wrong_flops, ", ".join(wrong_flops[:5]) or f"{flops} flops")
    report.item("spare names", not unreadable, ", ".join(unreadable[:5]) or
                f"{len(spares)} cells with {len(spares) - counted['Total']['Total']} tie cells")

    # Distance to the island anchors
    south_bottom = min(boxes[unit][1] for unit in south_row)
    anchors, registers = island_anchors(design, library, settings, south_bottom)
    unanchored = [island for island in islands if island not in anchors]
    report.item("island anchors", not unanchored and registers["root"] == ROOT_GATES[level],
                " ".join(f"{island}:{count}" for island, count in registers.items()))
    far = []
    distances = []
    for island in [island for island in islands if island in anchors]:
        for name in members[island]:
            location = components[name]["location"]
            if location is None:
                far.append(f"{name} unplaced")
                continue
            distances.append((math.dist(location, anchors[island]), island))
            if distances[-1][0] > SPARE_REACH:
                far.append(f"{name} {distances[-1][0]:.0f} um")
    worst = max(distances, default=None)
    report.item(f"spares within {SPARE_REACH:g} um of anchors", not far,
                ", ".join(far[:5]) or (f"worst {worst[0]:.1f} um ({worst[1]})" if worst else "no spares"))

    # With the host band folded, the host island follows the AHB front end
    # wherever it lies, and every other island lies in the lane band.
    if not has_host_band(settings):
        bottom = max(boxes[unit][3] for unit in south_row)
        top = min(boxes[unit][1] for unit in north_row)
        front_end = [island for island in anchors
                     if set(tcl_list(setting(settings, f"spare_anchor({island})"), island)) == {"u_ahb.*"}]
        outside = [f"{island} at {anchor[0]:.1f}, {anchor[1]:.1f} um" for island, anchor in anchors.items()
                   if island not in front_end and not bottom <= anchor[1] <= top]
        report.item("islands but the front end's in the lane band", not outside,
                    ", ".join(outside) + f", lane band y {bottom:.2f} to {top:.2f} um" if outside else
                    f"{len(anchors)} anchors, y {bottom:.2f} to {top:.2f} um")

    # Empty west part of the lane band
    band = (core[0], min(boxes[unit][3] for unit in south_row),
            boxes[DWELL][0], max(boxes[unit][1] for unit in north_row))
    stray = [name for name in spares
             if components[name]["location"] and overlaps(box_of(components[name], library), band)]
    report.item("west lane band free of spares", not stray, ", ".join(stray[:5]) or
                f"x below {band[2]:.2f} um, y {band[1]:.2f} to {band[3]:.2f} um")


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds a placed sifnos_bhp DEF to its floorplan and scan targets.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--settings", action="append",
                        help="settings files in the order the flow reads them; default flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/sifnos_bhp.limits.toml")
    parser.add_argument("--views", help="run-time SRAM LEFs; default the views folder beside the DEF")
    parser.add_argument("--spares", help="specification whose section 18.2 lists the spare cells")
    arguments = parser.parse_args()

    os.environ.setdefault("BUILD_DIR", os.path.dirname(os.path.abspath(arguments.def_file)))
    report = Report()
    try:
        settings = {}
        paths = arguments.settings or ["flow/settings.tcl"]
        for path in paths:
            read_settings(path, settings)
        level = level_of(paths, settings, arguments.limits)
        with open(arguments.limits, "rb") as handle:
            limits = tomllib.load(handle)
        if "routing" not in limits or "top_layer" not in limits["routing"]:
            raise InputError(f"{arguments.limits} has no [routing] top_layer")

        library = {"layers": [], "sites": {}, "macros": {}}
        views = arguments.views or os.path.join(os.path.dirname(os.path.abspath(arguments.def_file)), "views")
        read_lef(setting(settings, "tech_lef"), library)
        read_lef(setting(settings, "cell_lef"), library)
        for master in setting(settings, "sram_masters").split():
            read_lef(os.path.join(views, master + ".lef"), library)

        design = read_def(arguments.def_file)
        south_row, north_row = macro_rows(settings)
        macros = find_macros(design, library, south_row + north_row + [DWELL])
        core = check_outline(design, library, settings, limits, level, report)
        boxes = check_macros(design, library, settings, macros, core, report)
        check_channels(design, library, settings, boxes, core, report)
        check_pins(design, library, settings, limits, boxes, report)
        check_layers(design, library, settings, limits, report)
        check_scan(design, library, settings, report)
        check_drivers(design, library, settings, macros, report)
        if arguments.spares:
            check_spares(design, library, settings, boxes, core, arguments.spares, report, level)
        else:
            report.item("spare cells", True, "not checked without --spares")
    except (InputError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR {error}")
        return 2

    print(f"{report.failures} failed" if report.failures else "all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
