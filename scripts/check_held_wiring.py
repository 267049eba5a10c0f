#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_held_wiring.py  Wiring of unchanged nets against the base
# ----------------------------------------------------------------------

import argparse
import sys
import time
from collections import Counter

SHOWN = 20
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
LINE_STARTS = {"+", "NEW", "(", "MUSTJOIN", ";"}
SINGLE_VALUE = {"USE", "NONDEFAULTRULE", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP",
                "WEIGHT", "FREQUENCY", "XTALK", "VOLTAGE", "SHIELDNET"}


class ParseError(Exception):
    def __init__(self, message, token=None):
        super().__init__(message)
        self.token = token


class Net:
    __slots__ = ("section", "name", "text", "line", "connections", "properties", "pieces")

    def __init__(self, section, name, text, line):
        self.section = section
        self.name = name
        self.text = text
        self.line = line
        self.connections = Counter()
        self.properties = Counter()
        self.pieces = Counter()

    def use(self):
        for key, value in self.properties:
            if key == "USE":
                return value
        return None


# ----------------------------------------------------------------------
# Net statement
# ----------------------------------------------------------------------

class Statement:
    def __init__(self, net, tokens, vias, strict):
        self.net = net
        self.tokens = tokens
        self.vias = vias
        self.strict = strict
        self.index = 0
        self.special = net.section == "SPECIALNETS"

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.index - 3):self.index + 4])
        raise ParseError(f"net {self.net.name}: {message} at '{context}'", self.index)

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self):
        if self.index >= len(self.tokens):
            self.fail("statement ends early")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect(self, word):
        if self.take() != word:
            self.index -= 1
            self.fail(f"'{word}' expected")

    def number(self):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            try:
                value = float(token)
            except ValueError:
                self.index -= 1
                self.fail("number expected")
            return int(value) if value.is_integer() else value

    def point(self, previous):
        self.expect("(")
        values = []
        while self.peek() != ")":
            if len(values) == 3:
                self.fail("point has more than three values")
            token = self.take()
            if token == "*" and len(values) < 2:
                if previous is None:
                    self.fail("'*' without a previous point")
                values.append(previous[len(values)])
            else:
                self.index -= 1
                values.append(self.number())
        self.take()
        if len(values) < 2:
            self.fail("point has fewer than two values")
        return (values[0], values[1], values[2] if len(values) == 3 else None)

    def parse(self):
        self.expect("-")
        self.take()
        self.connections()
        while self.index < len(self.tokens):
            self.expect("+")
            self.property(self.take())
        return self.net

    # Connections
    def connections(self):
        while self.index < len(self.tokens) and self.peek() != "+":
            must_join = self.peek() == "MUSTJOIN"
            if must_join:
                self.take()
            self.expect("(")
            component = self.take()
            pin = self.take()
            synthesized = False
            if self.peek() == "+":
                self.take()
                self.expect("SYNTHESIZED")
                synthesized = True
            self.expect(")")
            self.net.connections[(component, pin, must_join, synthesized)] += 1

    # Properties and wiring
    def property(self, keyword):
        properties = self.net.properties
        if keyword in STATUSES:
            status = keyword
            if keyword == "SHIELD":
                status = f"SHIELD {self.take()}"
            if self.special:
                self.special_wiring(status)
            else:
                self.regular_wiring(status)
        elif keyword in SINGLE_VALUE:
            properties[(keyword, self.take())] += 1
        elif keyword == "FIXEDBUMP":
            properties[(keyword, "")] += 1
        elif keyword == "PROPERTY":
            while self.index < len(self.tokens) and self.peek() != "+":
                name = self.take()
                properties[("PROPERTY", f"{name} {self.quoted()}")] += 1
        elif keyword == "RECT":
            layer = self.take()
            mask = self.plus_option("MASK")
            first = self.point(None)
            second = self.point(first)
            self.net.pieces[("rect", None, layer, mask, box(first, second))] += 1
        elif keyword == "POLYGON":
            layer = self.take()
            mask = self.plus_option("MASK")
            corners = []
            while self.peek() == "(":
                corners.append(self.point(corners[-1] if corners else None)[:2])
            if len(corners) < 3:
                self.fail("polygon with fewer than three points")
            self.net.pieces[("polygon", None, layer, mask, tuple(corners))] += 1
        elif keyword == "VIA":
            name = self.take()
            orient = self.take() if self.peek() in ORIENTS else None
            mask = self.plus_option("MASK")
            count = 0
            while self.peek() == "(":
                x, y, _ = self.point(None)
                self.net.pieces[("via", None, name, x, y, orient, mask, None)] += 1
                count += 1
            if not count:
                self.fail("VIA without a point")
        else:
            self.index -= 1
            self.fail(f"unknown net property '{keyword}'")

    def quoted(self):
        token = self.take()
        if not token.startswith('"') or (len(token) > 1 and token.endswith('"')):
            return token
        words = [token]
        while not words[-1].endswith('"'):
            words.append(self.take())
        return " ".join(words)

    def plus_option(self, word):
        if self.peek() == "+" and self.peek(1) == word:
            self.index += 2
            return self.take()
        return None

    def regular_wiring(self, status):
        while True:
            layer = self.take()
            taper = None
            if self.peek() == "TAPER":
                taper = self.take()
            elif self.peek() == "TAPERRULE":
                self.take()
                taper = f"TAPERRULE {self.take()}"
            style = None
            if self.peek() == "STYLE":
                self.take()
                style = self.take()
            self.path(status, layer, None, None, style, taper, None)
            if self.peek() != "NEW":
                return
            self.take()

    def special_wiring(self, status):
        while True:
            layer = self.take()
            width = self.number()
            options = {"SHAPE": None, "STYLE": None, "MASK": None}
            while self.peek() == "+" and self.peek(1) in options:
                self.take()
                word = self.take()
                options[word] = self.take()
            self.path(status, layer, width, options["SHAPE"], options["STYLE"], None,
                      options["MASK"])
            if self.peek() != "NEW":
                return
            self.take()

    # Routing points
    def path(self, status, layer, width, shape, style, taper, wire_mask):
        pieces = self.net.pieces
        current = None
        mask = None
        placed = 0
        while True:
            token = self.peek()
            if token is None or token in ("NEW", "+"):
                break
            if token == "(":
                point = self.point(current)
                if current is not None:
                    ends = (current, point) if current <= point else (point, current)
                    pieces[("wire", status, layer, width, shape, style, taper,
                            mask or wire_mask, ends)] += 1
                    placed += 1
                current = point
                mask = None
            elif token == "MASK":
                self.take()
                mask = self.take()
            elif token == "RECT":
                if current is None:
                    self.fail("RECT before the first point")
                self.take()
                self.expect("(")
                deltas = [self.number() for _ in range(4)]
                self.expect(")")
                corner = (current[0] + deltas[0], current[1] + deltas[1])
                other = (current[0] + deltas[2], current[1] + deltas[3])
                pieces[("rect", status, layer, mask, box(corner, other))] += 1
                placed += 1
                mask = None
            elif token == "VIRTUAL":
                if current is None:
                    self.fail("VIRTUAL before the first point")
                self.take()
                point = self.point(current)
                ends = (current, point) if current <= point else (point, current)
                pieces[("virtual", status, layer, ends)] += 1
                placed += 1
                current = point
            else:
                if current is None:
                    self.fail("via before the first point")
                if token in (")", "*", ";") or token[0] in "-0123456789":
                    self.fail("token not read")
                if self.strict and token not in self.vias:
                    self.fail(f"'{token}' is no via of the DEF or LEF")
                name = self.take()
                orient = self.take() if self.peek() in ORIENTS else None
                columns = rows = 1
                step_x = step_y = 0
                if self.peek() == "DO":
                    self.take()
                    columns = self.number()
                    self.expect("BY")
                    rows = self.number()
                    self.expect("STEP")
                    step_x = self.number()
                    step_y = self.number()
                for column in range(columns):
                    for row in range(rows):
                        pieces[("via", status, name, current[0] + column * step_x,
                                current[1] + row * step_y, orient, mask, shape)] += 1
                placed += columns * rows
                layer = self.other_layer(name, layer)
                current = (current[0], current[1], None)
                mask = None
        if current is None:
            self.fail(f"{layer} path without points")
        if not placed:
            pieces[("point", status, layer, width, shape, style, taper, current)] += 1

    # Continuing after a via of the tech LEF, whose layers the DEF does not
    # hold, the layer is named after the via, which keeps both sides alike.
    def other_layer(self, via, layer):
        layers = self.vias.get(via)
        if layers:
            if layer == layers[0]:
                return layers[1]
            if layer == layers[1]:
                return layers[0]
        return f"{layer}/{via}"


def box(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]),
            max(first[0], second[0]), max(first[1], second[1]))


# ----------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------

class Design:
    def __init__(self, path, lef_vias):
        self.path = path
        self.name = None
        self.units = None
        self.vias = {}
        self.via_layers = dict(lef_vias)
        self.strict = bool(lef_vias)
        self.nets = {}
        self.counts = {}


def statements(lines, start, end_word, path):
    buffer = []
    first = None
    for number in range(start, len(lines)):
        line = lines[number]
        stripped = line.strip()
        if not buffer:
            if not stripped or stripped.startswith("#"):
                continue
            if stripped.split() == ["END", end_word]:
                return number
            first = number
        buffer.append(line)
        words = stripped.split()
        if ";" in words:
            if words[-1] != ";" or words.count(";") > 1:
                raise ParseError(f"{path}:{number + 1}: text after ';'")
            yield first + 1, "\n".join(buffer)
            buffer = []
    raise ParseError(f"{path}: END {end_word} not found")


def read_section(lines, start, end_word, path, handle):
    generator = statements(lines, start, end_word, path)
    while True:
        try:
            line, text = next(generator)
        except StopIteration as stop:
            return stop.value
        handle(line, text)


def read_def(path, lef_vias):
    design = Design(path, lef_vias)
    try:
        with open(path, errors="strict") as stream:
            lines = stream.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise ParseError(f"{path}: {error}")

    number = 0
    while number < len(lines):
        words = lines[number].split()
        keyword = words[0] if words else ""
        if keyword == "DESIGN" and len(words) >= 2:
            design.name = words[1]
        elif keyword == "UNITS" and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design.units = words[3]
        elif keyword == "VIAS" and len(words) == 3:
            number = read_section(lines, number + 1, "VIAS", path,
                                  lambda line, text: read_via(design, text))
        elif keyword in ("NETS", "SPECIALNETS") and len(words) == 3:
            if keyword in design.counts:
                raise ParseError(f"{path}:{number + 1}: second {keyword} section")
            declared = int(words[1])
            before = len(design.nets)
            number = read_section(lines, number + 1, keyword, path,
                                  lambda line, text: read_net(design, keyword, line, text))
            design.counts[keyword] = len(design.nets) - before
            if design.counts[keyword] != declared:
                raise ParseError(f"{path}: {keyword} declares {declared} nets, "
                                 f"{design.counts[keyword]} read")
        number += 1

    for section in ("NETS", "SPECIALNETS"):
        if section not in design.counts:
            raise ParseError(f"{path}: no {section} section")
    if design.units is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    return design


def read_via(design, text):
    words = text.split()
    if len(words) < 3 or words[0] != "-":
        raise ParseError(f"{design.path}: via statement not read: {text[:60]}")
    groups = " ".join(words[2:-1]).split("+ ")
    design.vias[words[1]] = tuple(sorted(group.strip() for group in groups if group.strip()))
    if "LAYERS" in words:
        position = words.index("LAYERS")
        design.via_layers[words[1]] = (words[position + 1], words[position + 3])
    else:
        design.via_layers.setdefault(words[1], None)


def read_lef_vias(paths):
    order = {}
    layers = {}
    for path in paths:
        try:
            with open(path) as stream:
                lines = stream.read().split("\n")
        except OSError as error:
            raise ParseError(f"{path}: {error}")
        owner = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if line[0] not in " \t" and words[0] != "END":
                owner = (words[0], words[1]) if words[0] in ("LAYER", "VIA") and len(words) > 1 else None
                if owner and owner[0] == "VIA":
                    layers[owner[1]] = []
            elif words[0] == "END" and owner and words[1:2] == [owner[1]]:
                owner = None
            elif owner and owner[0] == "LAYER" and words[:2] == ["TYPE", "ROUTING"]:
                order.setdefault(owner[1], len(order))
            elif owner and owner[0] == "VIA" and words[0] == "LAYER" and len(words) >= 2:
                layers[owner[1]].append(words[1])

    # Routing layers of a via, bottom first
    vias = {}
    for via, names in layers.items():
        metals = sorted({name for name in names if name in order}, key=order.get)
        if len(metals) != 2:
            raise ParseError(f"LEF via {via} has routing layers {metals}")
        vias[via] = tuple(metals)
    if paths and not vias:
        raise ParseError(f"no VIA in {' '.join(paths)}")
    return vias


def read_net(design, section, line, text):
    tokens = text.split()
    if len(tokens) < 3 or tokens[0] != "-":
        raise ParseError(f"{design.path}:{line}: {section} statement not read: {text[:60]}")
    net = Net(section, tokens[1], text, line)

    # A DEF may wrap a statement anywhere, but the writers in use start every
    # line of a net with one of these words. Other lines are refused, because
    # a stray name there would read as a via.
    for offset, words in enumerate(text.split("\n")[1:], 1):
        words = words.split()
        if words and words[0] not in LINE_STARTS:
            raise ParseError(f"{design.path}:{line + offset}: net {net.name}: line not read: "
                             f"{' '.join(words)[:60]}")
    try:
        Statement(net, tokens[:-1], design.via_layers, design.strict).parse()
    except ParseError as error:
        if error.token is not None:
            seen = 0
            for offset, words in enumerate(text.split("\n")):
                seen += len(words.split())
                if seen > error.token:
                    line += offset
                    break
        raise ParseError(f"{design.path}:{line}: {error}")
    key = (section, net.name)
    if key in design.nets:
        raise ParseError(f"{design.path}:{line}: net {net.name} twice in {section}")
    design.nets[key] = net


# ----------------------------------------------------------------------
# Differences
# ----------------------------------------------------------------------

def spot(point):
    text = f"({point[0]} {point[1]}"
    return text + (f" {point[2]})" if point[2] is not None else ")")


def describe(piece):
    kind = piece[0]
    if kind == "wire":
        _, status, layer, width, shape, style, taper, mask, ends = piece
        extras = [f"width {width}" if width is not None else "", shape or "",
                  f"STYLE {style}" if style else "", taper or "",
                  f"MASK {mask}" if mask else "", status if status != "ROUTED" else ""]
        extra = " ".join(word for word in extras if word)
        return f"{layer} segment {spot(ends[0])}-{spot(ends[1])}" + (f" {extra}" if extra else "")
    if kind == "via":
        _, status, name, x, y, orient, mask, shape = piece
        extras = " ".join(word for word in (orient, f"MASK {mask}" if mask else None, shape) if word)
        return f"via {name} at ({x} {y})" + (f" {extras}" if extras else "")
    if kind == "rect":
        _, status, layer, mask, (x1, y1, x2, y2) = piece
        return f"{layer} patch ({x1} {y1}) ({x2} {y2})"
    if kind == "polygon":
        return f"{piece[2]} polygon of {len(piece[4])} points at {piece[4][0]}"
    if kind == "virtual":
        return f"{piece[2]} virtual link {spot(piece[3][0])}-{spot(piece[3][1])}"
    return f"{piece[2]} lone point {spot(piece[-1])}"


def compare(base, revised):
    notes = []
    if base.text == revised.text:
        return notes

    for label, left, right in (("property", base.properties, revised.properties),
                               ("connection", base.connections, revised.connections)):
        for item in sorted(left - right):
            notes.append(f"{label} {format_item(label, item)} missing")
        for item in sorted(right - left):
            notes.append(f"{label} {format_item(label, item)} added")

    missing = base.pieces - revised.pieces
    added = revised.pieces - base.pieces
    for piece in sorted(missing, key=repr):
        notes.append(f"{describe(piece)} missing")
    for piece in sorted(added, key=repr):
        notes.append(f"{describe(piece)} added")
    return notes


def format_item(label, item):
    if label == "property":
        return f"{item[0]} {item[1]}".strip()
    component, pin, must_join, synthesized = item
    text = f"( {component} {pin}{' + SYNTHESIZED' if synthesized else ''} )"
    return f"MUSTJOIN {text}" if must_join else text


def summary(notes):
    more = f" (+{len(notes) - 2} more)" if len(notes) > 2 else ""
    return ", ".join(notes[:2]) + more


# ----------------------------------------------------------------------
# Changed list
# ----------------------------------------------------------------------

def read_changed(path):
    try:
        with open(path) as stream:
            names = [line.strip() for line in stream]
    except OSError as error:
        raise ParseError(f"changed list {path}: {error}")
    names = [name for name in names if name and not name.startswith("#")]
    if not names:
        raise ParseError(f"changed list {path} names no net")
    return set(names)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Wiring of the nets an ECO holds, against the base DEF")
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--revised", required=True, help="DEF of the ECO revision")
    parser.add_argument("--changed", required=True, help="nets the ECO may reroute, one a line")
    parser.add_argument("--report", help="file for the full list of findings")
    parser.add_argument("--lef", action="append", default=[],
                        help="tech LEF whose vias the nets use; unknown vias then fail")
    options = parser.parse_args()
    started = time.time()

    try:
        changed = read_changed(options.changed)
        lef_vias = read_lef_vias(options.lef)
        base = read_def(options.base, lef_vias)
        revised = read_def(options.revised, lef_vias)
    except (ParseError, ValueError, IndexError) as error:
        print(f"error: {error}")
        print("HELD WIRING FAIL not checked, input not read")
        return 2

    lines = []
    faults = []

    def out(text=""):
        lines.append(text)

    # Headers
    if base.units != revised.units:
        faults.append(f"units differ: {base.units} and {revised.units}")
    if base.name != revised.name:
        faults.append(f"design differs: {base.name} and {revised.name}")

    # Net pairs
    base_names = {name for _, name in base.nets}
    revised_names = {name for _, name in revised.nets}
    unknown = sorted(changed - base_names - revised_names)
    compared = Counter()
    differing = []
    missing = []
    for key, net in base.nets.items():
        if net.name in changed:
            continue
        other = revised.nets.get(key)
        if other is None:
            elsewhere = [section for section, name in revised.nets if name == net.name]
            where = f"now in {elsewhere[0]}" if elsewhere else "not in the revised DEF"
            missing.append(f"{net.name}: {net.section} net {where}")
            continue
        compared[net.section] += 1
        if net.use() == "CLOCK":
            compared["CLOCK"] += 1
        notes = compare(net, other)
        if notes:
            differing.append((net, notes))

    added = [f"{net.name}: {net.section} net not in the base DEF"
             for key, net in revised.nets.items()
             if key not in base.nets and net.name not in changed]

    # Via definitions of held nets
    used = set()
    for key, net in base.nets.items():
        if net.name not in changed:
            used.update(piece[2] for piece in net.pieces if piece[0] == "via")
    unchecked = sorted(via for via in used if via not in base.via_layers)
    for via in sorted(used):
        if base.vias.get(via) != revised.vias.get(via):
            faults.append(f"via {via} is defined differently in the VIAS sections")

    # Findings
    total = compared["NETS"] + compared["SPECIALNETS"]
    held = sum(1 for key, net in base.nets.items() if net.name not in changed)
    out(f"base       {base.path}")
    out(f"revised    {revised.path}")
    out(f"changed    {len(changed)} names, {len(changed) - len(unknown)} found, "
        f"{len(unknown)} in neither DEF")
    out()
    out(f"{'held nets in base':<26}{held:>8}")
    out(f"{'nets compared':<26}{total:>8}")
    out(f"{'  regular':<26}{compared['NETS']:>8}")
    out(f"{'  special':<26}{compared['SPECIALNETS']:>8}")
    out(f"{'  clock (USE CLOCK)':<26}{compared['CLOCK']:>8}")
    out(f"{'identical':<26}{total - len(differing):>8}")
    out(f"{'differing':<26}{len(differing):>8}")
    out(f"{'missing from revised':<26}{len(missing):>8}")
    out(f"{'new, not in changed list':<26}{len(added):>8}")
    if unchecked:
        out()
        out(f"vias from the LEF, taken as named: {' '.join(unchecked)}")

    full = list(lines)
    shown = list(lines)

    def listing(title, items):
        if not items:
            return
        for target, limit in ((full, None), (shown, SHOWN)):
            target.append("")
            target.append(f"{title} ({len(items)})")
            for item in items[:limit]:
                target.append(f"  {item}")
            if limit is not None and len(items) > limit:
                target.append(f"  ... {len(items) - limit} more")

    listing("Differing nets", [f"{net.name}: {summary(notes)}" for net, notes in differing])
    listing("Nets missing from the revised DEF", missing)
    listing("Nets new in the revised DEF", added)
    listing("Other faults", faults)
    if unknown:
        listing("Warning: changed names in neither DEF", unknown)

    if options.report:
        detail = []
        for net, notes in differing:
            detail.append("")
            detail.append(f"{net.name} ({net.section}, base line {net.line})")
            detail.extend(f"  {note}" for note in notes)
        if detail:
            full += ["", "Differences by net"] + detail
        try:
            with open(options.report, "w") as stream:
                stream.write("\n".join(full) + "\n")
        except OSError as error:
            faults.append(f"report not written: {error}")
            shown += ["", f"Report not written: {error}"]

    failures = len(differing) + len(missing) + len(added) + len(faults)
    elapsed = time.time() - started
    print("\n".join(shown))
    print()
    if failures:
        print(f"HELD WIRING FAIL {len(differing)} differing, {len(missing)} missing, "
              f"{len(added)} new, {len(faults)} other, of {held} held nets ({elapsed:.1f} s)")
        return 1
    print(f"HELD WIRING PASS {total} held nets identical, {len(changed) - len(unknown)} changed "
          f"nets skipped ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
