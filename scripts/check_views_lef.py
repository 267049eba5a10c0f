#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views_lef.py  Block abstract against the block's GDS
# ----------------------------------------------------------------------

import argparse
import re
import sys
import time

import klayout.db as db

DESIGN = "sifnos_bhp"
# GDS layer of each metal, with its label and pin datatypes
METALS = {69: "met2", 70: "met3", 71: "met4"}
LABEL_DATATYPE = 5
PIN_DATATYPE = 16
BOUNDARY = (235, 4)
SUPPLY_LAYER = "met4"
BLOCKED_LAYERS = ("met1", "met2", "met3", "met4")
FREE_LAYER = "met5"


class CheckError(Exception):
    pass


# ======================================================================
# LEF
# ======================================================================

def read_lef(path):
    with open(path) as handle:
        text = re.sub(r"#.*", "", handle.read())
    macros = re.findall(r"^\s*MACRO (\S+)(.*?)^\s*END \1\s*$", text, re.M | re.S)
    if len(macros) != 1 or macros[0][0] != DESIGN:
        raise CheckError(f"{path}: expected the one macro {DESIGN}")
    body = macros[0][1]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise CheckError(f"{path}: no SIZE")

    pins = {}
    for name, block in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE (\S+) ;", block, re.M)
        shapes = []
        for port in re.findall(r"^\s*PORT(.*?)^\s*END\s*$", block, re.M | re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            raise CheckError(f"{path}: pin {name} has no shape")
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    obstructions = {}
    for block in re.findall(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S):
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions, text


# ======================================================================
# GDS
# ======================================================================

def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    cells = [cell for cell in layout.top_cells() if cell.name == DESIGN]
    if len(cells) != 1:
        raise CheckError(f"{path}: no top cell {DESIGN}")
    top = cells[0]
    unit = layout.dbu

    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None or top.shapes(boundary).is_empty():
        raise CheckError(f"{path}: no boundary on {BOUNDARY[0]}/{BOUNDARY[1]}")
    outline = db.Region(top.shapes(boundary)).bbox()

    pins = {}
    for number, metal in METALS.items():
        labels = layout.find_layer(number, LABEL_DATATYPE)
        shapes = layout.find_layer(number, PIN_DATATYPE)
        if labels is None or shapes is None:
            continue
        pin_boxes = [shape.bbox() for shape in top.shapes(shapes).each() if not shape.is_text()]
        for shape in top.shapes(labels).each():
            if not shape.is_text():
                continue
            point = db.Point(shape.text_pos.x, shape.text_pos.y)
            found = [box for box in pin_boxes if box.contains(point)]
            if not found:
                raise CheckError(f"{path}: label {shape.text_string} on {metal} lies on no pin shape")
            pins.setdefault(shape.text_string, []).append(
                (metal, tuple(value * unit for value in (found[0].left, found[0].bottom,
                                                          found[0].right, found[0].top))))
    supply = layout.find_layer(71, PIN_DATATYPE)
    supply_boxes = set()
    if supply is not None:
        for shape in top.shapes(supply).each():
            if not shape.is_text():
                box = shape.bbox()
                supply_boxes.add(tuple(round(value * unit, 3) for value in (box.left, box.bottom, box.right, box.top)))
    return outline, unit, pins, supply_boxes


def side(box, width, height):
    left, bottom, right, top = box
    sides = [name for name, touches in (("W", left <= 0.0), ("E", right >= width),
                                        ("S", bottom <= 0.0), ("N", top >= height)) if touches]
    return "".join(sides) or "-"


# ======================================================================
# Comparison
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Outline, pins and layers of the abstract against the GDS")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    options = parser.parse_args()
    started = time.time()
    faults = []

    try:
        (width, height), lef_pins, obstructions, text = read_lef(options.lef)
        outline, unit, gds_pins, supply_boxes = read_gds(options.gds)

        # Outline
        gds_width = outline.width() * unit
        gds_height = outline.height() * unit
        print(f"outline        LEF {width:.3f} x {height:.3f} um, GDS {gds_width:.3f} x {gds_height:.3f} um "
              f"at ({outline.left * unit:.3f}, {outline.bottom * unit:.3f})")
        if outline.left != 0 or outline.bottom != 0:
            faults.append("the GDS boundary does not start at the origin")
        if abs(gds_width - width) > unit / 2 or abs(gds_height - height) > unit / 2:
            faults.append(f"outline differs: LEF {width} x {height}, GDS {gds_width:.3f} x {gds_height:.3f}")

        # Signal pins: name, layer, side and shape
        signals = {name: pin for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
        sides = {}
        for name in sorted(set(signals) | {name for name in gds_pins if name not in lef_pins}):
            if name not in gds_pins:
                faults.append(f"pin {name} is in the LEF only")
                continue
            if name not in signals:
                faults.append(f"pin {name} is in the GDS only")
                continue
            lef_shapes = signals[name]["shapes"]
            gds_shapes = gds_pins[name]
            if len(lef_shapes) != 1 or len(gds_shapes) != 1:
                faults.append(f"pin {name}: {len(lef_shapes)} LEF shapes, {len(gds_shapes)} GDS labels")
                continue
            (lef_layer, lef_box), (gds_layer, gds_box) = lef_shapes[0], gds_shapes[0]
            lef_side = side(lef_box, width, height)
            gds_side = side(gds_box, gds_width, gds_height)
            if lef_layer != gds_layer or lef_side != gds_side:
                faults.append(f"pin {name}: LEF {lef_layer} side {lef_side}, GDS {gds_layer} side {gds_side}")
            elif any(abs(a - b) > unit / 2 for a, b in zip(lef_box, gds_box)):
                faults.append(f"pin {name}: LEF shape {lef_box}, GDS shape {gds_box}")
            if lef_side not in ("W", "E", "S", "N"):
                faults.append(f"pin {name} lies on side {lef_side}, not on one edge")
            sides.setdefault((lef_layer, lef_side), 0)
            sides[(lef_layer, lef_side)] += 1
        print(f"signal pins    LEF {len(signals)}, GDS {sum(1 for name in gds_pins if name not in ('VDD', 'VSS'))}")
        for (layer, edge), count in sorted(sides.items()):
            print(f"               {count:4d} on {layer}, side {edge}")

        # Supply pins: the straps, labelled in the GDS
        supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
        lef_boxes = set()
        for name, pin in sorted(supplies.items()):
            layers = {layer for layer, _ in pin["shapes"]}
            if layers != {SUPPLY_LAYER}:
                faults.append(f"supply pin {name} on {' '.join(sorted(layers))}, not {SUPPLY_LAYER} alone")
            own = {tuple(round(value, 3) for value in box) for _, box in pin["shapes"]}
            lef_boxes |= own
            labels = [tuple(round(value, 3) for value in box) for layer, box in gds_pins.get(name, [])
                      if layer == SUPPLY_LAYER]
            if not labels or any(box not in own for box in labels):
                faults.append(f"supply pin {name}: its GDS label lies on no LEF shape of its own")
        print(f"supply pins    {' '.join(sorted(supplies))}: LEF {len(lef_boxes)} {SUPPLY_LAYER} shapes, "
              f"GDS {len(supply_boxes)} pin shapes")
        if set(supplies) != {"VDD", "VSS"}:
            faults.append(f"supply pins are {' '.join(sorted(supplies))}, not VDD and VSS")
        if lef_boxes != supply_boxes:
            faults.append(f"{len(lef_boxes - supply_boxes)} supply shapes in the LEF only, "
                          f"{len(supply_boxes - lef_boxes)} in the GDS only")

        # Obstructions cover the outline up to met4, and met5 stays free
        for layer in BLOCKED_LAYERS:
            if (0.0, 0.0, width, height) not in obstructions.get(layer, []):
                faults.append(f"no obstruction over the whole outline on {layer}")
        if re.search(rf"^\s*LAYER {FREE_LAYER}\b", text, re.M):
            faults.append(f"the LEF uses {FREE_LAYER}, which is left to the chip grid")
        print(f"obstructions   {' '.join(sorted(obstructions))}; {FREE_LAYER} free")
        if faults:
            raise CheckError("\n".join(faults))
    except (CheckError, OSError, RuntimeError) as error:
        for line in str(error).splitlines():
            print(f"FAIL  {line}")
        print(f"abstract against GDS FAIL ({time.time() - started:.0f} s)")
        return 1

    print(f"abstract against GDS PASS ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
