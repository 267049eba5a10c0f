#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_gds_layers.py  Layer XOR of a metal-only revision against base
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers a metal-only revision may change
ALLOWED_LAYER_NUMBERS = {
    68: "met1 and via",
    69: "met2 and via2",
    70: "met3 and via3",
    71: "met4 and via4",
    72: "met5",
}
ALLOWED_LAYER_DATATYPES = {
    (67, 44): "mcon",
}

LABEL_PROPERTY = "label"
LABEL_MARKER = 1


class InputError(Exception):
    pass


def allowed(key):
    return key[0] in ALLOWED_LAYER_NUMBERS or key in ALLOWED_LAYER_DATATYPES


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compares two GDS files layer by layer from the top cell.")
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--revised", required=True, help="GDS of the metal-only revision")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    return parser.parse_args()


# ======================================================================
# Layer names
# ======================================================================

def name_files():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    candidates = sorted(glob.glob(os.path.join(flow_home, "platforms", "sky130hd", "*.lyp")))
    candidates += sorted(glob.glob(os.path.join(pdk_root, "sky130A", "libs.tech", "klayout", "tech", "*.lyp")))
    candidates += sorted(glob.glob(os.path.join(pdk_root, "sky130A", "libs.tech", "klayout", "tech", "*.map")))
    return [path for path in candidates if os.path.isfile(path)]


def read_layer_properties(path):
    names = {}
    root = ElementTree.parse(path).getroot()
    for element in root.iter():
        source = element.find("source")
        name = element.find("name")
        if source is None or name is None or not source.text or not name.text:
            continue
        match = re.match(r"\s*(\d+)/(\d+)@", source.text)
        if match:
            key = (int(match.group(1)), int(match.group(2)))
            names.setdefault(key, re.sub(r"\s+-\s+\d+/\d+\s*$", "", name.text.strip()))
    return names


# The .map is the LEF/DEF layer map, so it names only the routing layers.
def read_layer_map(path):
    names = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                continue
            key = (int(fields[2]), int(fields[3]))
            if fields[0] == "NAME":
                names.setdefault(key, fields[1].split(",")[0].replace("/", "."))
            else:
                names.setdefault(key, f"{fields[0]}.{fields[1].split(',')[0].lower()}")
    return names


def layer_names():
    names = {}
    used = []
    for path in name_files():
        try:
            found = read_layer_properties(path) if path.endswith(".lyp") else read_layer_map(path)
        except (OSError, ElementTree.ParseError):
            continue
        if found:
            used.append(path)
            for key, name in found.items():
                names.setdefault(key, name)
    return names, used


# ======================================================================
# Layouts
# ======================================================================

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise InputError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")

    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [top_name]:
        raise InputError(f"{path} has top cells {' '.join(tops) or '(none)'}, expected exactly {top_name}")
    return layout, layout.cell(top_name)


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def empty_layer(layout, key):
    return layout.layer(db.LayerInfo(*key))


def compare_layer(base, revised, key, store):
    base_layout, base_top, base_index = base
    revised_layout, revised_top, revised_index = revised

    base_shapes = db.Region(base_layout.begin_shapes(base_top, base_index), store)
    revised_shapes = db.Region(revised_layout.begin_shapes(revised_top, revised_index), store)
    difference = base_shapes ^ revised_shapes

    # Labels become small squares that carry their string as a property, so
    # that a moved, added, removed or renamed label leaves a square behind.
    base_texts = db.Texts(base_layout.begin_shapes(base_top, base_index), store)
    revised_texts = db.Texts(revised_layout.begin_shapes(revised_top, revised_index), store)
    base_labels = base_texts.count()
    revised_labels = revised_texts.count()
    label_difference = db.Region()
    if base_labels or revised_labels:
        base_markers = base_texts.polygons(LABEL_MARKER, LABEL_PROPERTY)
        revised_markers = revised_texts.polygons(LABEL_MARKER, LABEL_PROPERTY)
        same = db.Region.SamePropertiesConstraint
        label_difference = base_markers.not_(revised_markers, same) + revised_markers.not_(base_markers, same)

    return {
        "key": key,
        "base_shapes": base_shapes.count(),
        "revised_shapes": revised_shapes.count(),
        "base_labels": base_labels,
        "revised_labels": revised_labels,
        "xor_area": difference.area() * base_layout.dbu ** 2,
        "label_changes": label_difference.count(),
        "changed": not difference.is_empty() or not label_difference.is_empty(),
    }


# ======================================================================
# Report
# ======================================================================

def table(rows, names):
    header = ("Layer", "Name", "Shapes base", "Shapes revised", "Labels base", "Labels revised",
              "XOR area um2", "Label diffs", "Changed")
    lines = []
    for row in rows:
        key = row["key"]
        lines.append((f"{key[0]}/{key[1]}", names.get(key, "-"),
                      str(row["base_shapes"]), str(row["revised_shapes"]),
                      str(row["base_labels"]), str(row["revised_labels"]),
                      f"{row['xor_area']:.4f}", str(row["label_changes"]),
                      "yes" if row["changed"] else "no"))
    widths = [max(len(text) for text in column) for column in zip(header, *lines)]
    ruler = "  ".join("-" * width for width in widths)
    text = ["  ".join(cell.ljust(width) for cell, width in zip(header, widths)), ruler]
    for line in lines:
        text.append("  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                              for column, (cell, width) in enumerate(zip(line, widths))))
    return text


def layer_label(key, names):
    name = names.get(key)
    return f"{key[0]}/{key[1]} ({name})" if name else f"{key[0]}/{key[1]}"


def main():
    arguments = parse_arguments()
    if arguments.threads < 1:
        sys.exit("check_gds_layers: --threads must be at least 1")
    started = time.time()
    output = []

    def say(line=""):
        print(line, flush=True)
        output.append(line)

    def finish(verdict, code):
        say(verdict)
        if arguments.report:
            with open(arguments.report, "w") as handle:
                handle.write("\n".join(output) + "\n")
        sys.exit(code)

    # Inputs
    names, name_sources = layer_names()
    say(f"Base:     {arguments.base}")
    say(f"Revised:  {arguments.revised}")
    say(f"Top cell: {arguments.top}")
    if name_sources:
        say(f"Layer names from {' and '.join(name_sources)}")
    else:
        say("No sky130 layer map or layer properties found, layers are given by number only")
    say("Labels are compared by string and position, not by orientation, size or font")

    try:
        base_layout, base_top = read_layout(arguments.base, arguments.top)
        revised_layout, revised_top = read_layout(arguments.revised, arguments.top)
    except InputError as error:
        finish(f"GDS LAYERS FAIL: {error}", 1)

    if abs(base_layout.dbu - revised_layout.dbu) > 1e-12:
        finish(f"GDS LAYERS FAIL: database units differ ({base_layout.dbu} um against {revised_layout.dbu} um)", 1)

    # Bounding box
    base_box = base_top.dbbox()
    revised_box = revised_top.dbbox()
    say(f"Bounding box base:    {base_box}")
    say(f"Bounding box revised: {revised_box}")
    box_changed = base_top.bbox() != revised_top.bbox()

    # Layer XOR
    base_keys = layer_keys(base_layout)
    revised_keys = layer_keys(revised_layout)
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for key in sorted(set(base_keys) | set(revised_keys)):
        base_index = base_keys.get(key)
        if base_index is None:
            base_index = empty_layer(base_layout, key)
        revised_index = revised_keys.get(key)
        if revised_index is None:
            revised_index = empty_layer(revised_layout, key)
        try:
            rows.append(compare_layer((base_layout, base_top, base_index),
                                      (revised_layout, revised_top, revised_index), key, store))
        except RuntimeError as error:
            finish(f"GDS LAYERS FAIL: layer {key[0]}/{key[1]} not compared: {error}", 1)

    say()
    for line in table(rows, names):
        say(line)
    say()

    # Verdict
    changed = [row["key"] for row in rows if row["changed"]]
    forbidden = [key for key in changed if not allowed(key)]
    say(f"Changed layers: {len(changed)}")
    for key in changed:
        say(f"  {layer_label(key, names):28s} {'allowed' if allowed(key) else 'NOT ALLOWED'}")
    say(f"Compared {len(rows)} layers in {time.time() - started:.1f} s with {arguments.threads} threads")

    problems = []
    if forbidden:
        problems.append("changed outside mcon to met5: " + ", ".join(layer_label(key, names) for key in forbidden))
    if box_changed:
        problems.append(f"top cell bounding box changed from {base_box} to {revised_box}")
    if problems:
        finish("GDS LAYERS FAIL: " + "; ".join(problems), 1)

    listed = ", ".join(layer_label(key, names) for key in changed) or "none"
    finish(f"GDS LAYERS PASS: changed layers: {listed}", 0)


if __name__ == "__main__":
    main()
