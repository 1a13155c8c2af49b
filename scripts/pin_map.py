#!/usr/bin/env python3
"""Pin map of the block's abstract LEF as an reStructuredText page."""

import argparse
import os
import re
import sys
import tempfile
import textwrap
from collections import OrderedDict

EDGES = ("north", "east", "south", "west")

# Pin statements that carry nothing for the map
PIN_IGNORED = {
    "SHAPE", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
    "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR",
    "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR",
}
MACRO_IGNORED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "FIXEDMASK", "PROPERTY"}
OBS_STATEMENTS = {"LAYER", "RECT", "POLYGON", "VIA"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []

    @property
    def is_supply(self):
        return self.use in ("POWER", "GROUND")


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = OrderedDict()


# Tokens

def tokenize(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            tokens.append((word, number))
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return None, self.tokens[-1][1] if self.tokens else 0
        return self.tokens[self.position]

    def word(self):
        word, line = self.peek()
        if word is None:
            raise LefError("unexpected end of file after line %d" % line)
        self.position += 1
        return word, line

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        start = self.peek()[1]
        while True:
            word, line = self.word()
            if word == ";":
                return words, start
            words.append(word)

    def expect_end(self, name, what):
        word, line = self.word()
        if word != "END":
            raise LefError("line %d: expected END of %s, found %s" % (line, what, word))
        if name is not None:
            closing, line = self.word()
            if closing != name:
                raise LefError("line %d: %s ends with END %s" % (line, what, closing))


def number(word, line):
    try:
        return float(word)
    except ValueError:
        raise LefError("line %d: %r is not a number" % (line, word))


# Parser

def parse(text):
    reader = Reader(tokenize(text))
    macros = []
    bus_chars = "[]"
    while True:
        word, line = reader.peek()
        if word is None:
            break
        if word in HEADER_STATEMENTS:
            words, line = reader.statement()
            if word == "BUSBITCHARS":
                if len(words) != 2 or len(words[1].strip('"')) != 2:
                    raise LefError("line %d: BUSBITCHARS needs two characters" % line)
                bus_chars = words[1].strip('"')
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            skip_block(reader, word)
        elif word == "MACRO":
            reader.word()
            name, line = reader.word()
            macros.append(parse_macro(reader, name))
        elif word == "END":
            reader.word()
            closing, line = reader.word()
            if closing != "LIBRARY":
                raise LefError("line %d: END %s outside any section" % (line, closing))
        else:
            raise LefError("line %d: %s is not expected in a block abstract" % (line, word))
    if not macros:
        raise LefError("no MACRO in the file")
    if len(macros) > 1:
        raise LefError("%d MACROs in the file (%s), expected one"
                       % (len(macros), ", ".join(m.name for m in macros)))
    macro = macros[0]
    if macro.size is None:
        raise LefError("MACRO %s has no SIZE" % macro.name)
    return macro, bus_chars


def skip_block(reader, keyword):
    reader.word()
    while True:
        word, line = reader.word()
        if word == "END":
            closing, line = reader.word()
            if closing == keyword:
                return


def parse_macro(reader, name):
    macro = Macro(name)
    while True:
        word, line = reader.peek()
        if word == "END":
            reader.expect_end(name, "MACRO " + name)
            return macro
        if word == "PIN":
            reader.word()
            pin_name, line = reader.word()
            if pin_name in macro.pins:
                raise LefError("line %d: PIN %s is defined twice" % (line, pin_name))
            macro.pins[pin_name] = parse_pin(reader, pin_name, line)
        elif word == "OBS":
            reader.word()
            parse_obs(reader)
        elif word == "SIZE":
            words, line = reader.statement()
            if len(words) != 4 or words[2] != "BY":
                raise LefError("line %d: SIZE should read SIZE w BY h" % line)
            macro.size = (number(words[1], line), number(words[3], line))
        elif word == "ORIGIN":
            words, line = reader.statement()
            if len(words) != 3:
                raise LefError("line %d: ORIGIN should read ORIGIN x y" % line)
            macro.origin = (number(words[1], line), number(words[2], line))
        elif word in MACRO_IGNORED:
            reader.statement()
        else:
            raise LefError("line %d: %s is not understood in MACRO %s" % (line, word, name))


def parse_obs(reader):
    while True:
        word, line = reader.peek()
        if word == "END":
            reader.word()
            return
        if word not in OBS_STATEMENTS:
            raise LefError("line %d: %s is not understood in OBS" % (line, word))
        reader.statement()


def parse_pin(reader, name, start):
    pin = Pin(name, start)
    while True:
        word, line = reader.peek()
        if word == "END":
            reader.expect_end(name, "PIN " + name)
            return pin
        if word == "PORT":
            reader.word()
            parse_port(reader, pin)
        elif word in ("DIRECTION", "USE"):
            words, line = reader.statement()
            if len(words) < 2:
                raise LefError("line %d: %s without a value in PIN %s" % (line, word, name))
            if word == "DIRECTION":
                pin.direction = words[1]
            else:
                pin.use = words[1]
        elif word in PIN_IGNORED:
            reader.statement()
        else:
            raise LefError("line %d: %s is not understood in PIN %s" % (line, word, name))


def parse_port(reader, pin):
    layer = None
    while True:
        word, line = reader.peek()
        if word == "END":
            reader.word()
            return
        words, line = reader.statement()
        if word == "LAYER":
            if len(words) < 2:
                raise LefError("line %d: LAYER without a name in PIN %s" % (line, pin.name))
            layer = words[1]
        elif word == "CLASS" and len(words) == 2:
            continue
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError("line %d: %s before any LAYER in PIN %s" % (line, word, pin.name))
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if "ITERATE" in values:
                raise LefError("line %d: %s ITERATE is not understood in PIN %s" % (line, word, pin.name))
            points = [number(value, line) for value in values]
            if word == "RECT" and len(points) != 4:
                raise LefError("line %d: RECT needs four numbers in PIN %s" % (line, pin.name))
            if word == "POLYGON" and (len(points) < 6 or len(points) % 2):
                raise LefError("line %d: POLYGON needs three or more points in PIN %s" % (line, pin.name))
            xs, ys = points[0::2], points[1::2]
            pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        else:
            raise LefError("line %d: %s is not understood in PORT of PIN %s" % (line, word, pin.name))


# Edges

def outline(macro):
    x0, y0 = -macro.origin[0], -macro.origin[1]
    return x0, y0, x0 + macro.size[0], y0 + macro.size[1]


def shape_edges(shape, box, tolerance):
    _, x0, y0, x1, y1 = shape
    left, bottom, right, top = box
    edges = []
    if y1 >= top - tolerance:
        edges.append("north")
    if x1 >= right - tolerance:
        edges.append("east")
    if y0 <= bottom + tolerance:
        edges.append("south")
    if x0 <= left + tolerance:
        edges.append("west")
    return edges


def place_pin(pin, box, tolerance):
    """The pin's edge, its position along it and its layers on it."""
    left, bottom, right, top = box
    found = {}
    for shape in pin.shapes:
        _, x0, y0, x1, y1 = shape
        if (x0 < left - tolerance or y0 < bottom - tolerance
                or x1 > right + tolerance or y1 > top + tolerance):
            raise LefError("PIN %s (line %d) has a shape outside the SIZE outline: %.3f %.3f %.3f %.3f"
                           % (pin.name, pin.line, x0, y0, x1, y1))
        edges = shape_edges(shape, box, tolerance)
        if len(edges) > 1:
            raise LefError("PIN %s (line %d) has a shape at the corner of the %s edges"
                           % (pin.name, pin.line, " and ".join(edges)))
        if edges:
            found.setdefault(edges[0], []).append(shape)
    if not found:
        shape = pin.shapes[0]
        raise LefError("PIN %s (line %d) lies on no edge: its shapes are more than %g um inside the "
                       "outline (first on %s at %.3f %.3f %.3f %.3f)"
                       % ((pin.name, pin.line, tolerance) + shape))
    if len(found) > 1:
        raise LefError("PIN %s (line %d) has shapes on the %s edges"
                       % (pin.name, pin.line, " and ".join(sorted(found, key=EDGES.index))))
    edge, shapes = next(iter(found.items()))
    along = 0 if edge in ("north", "south") else 1
    centres = [(shape[1 + along] + shape[3 + along]) / 2 - box[along] for shape in shapes]
    return edge, min(centres), max(centres), {shape[0] for shape in shapes}


# Buses

def split_bit(name, bus_chars):
    opening, closing = re.escape(bus_chars[0]), re.escape(bus_chars[1])
    match = re.fullmatch(r"(.+)%s(\d+)%s" % (opening, closing), name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bit_ranges(bits):
    """Descending index ranges, such as 63:32,30:0."""
    ranges = []
    for bit in sorted(bits, reverse=True):
        if ranges and ranges[-1][1] == bit + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ",".join(str(high) if high == low else "%d:%d" % (high, low) for high, low in ranges)


def bit_order(edge, placed):
    if len(placed) < 2:
        return ""
    positions = [low for _, low, _ in sorted(placed)]
    steps = [after - before for before, after in zip(positions, positions[1:])]
    low_end, high_end = ("west", "east") if edge in ("north", "south") else ("south", "north")
    if all(step > 0 for step in steps):
        return "bit %d %s to bit %d %s" % (min(p[0] for p in placed), low_end,
                                           max(p[0] for p in placed), high_end)
    if all(step < 0 for step in steps):
        return "bit %d %s to bit %d %s" % (max(p[0] for p in placed), low_end,
                                           min(p[0] for p in placed), high_end)
    return "mixed"


def group_rows(macro, bus_chars, tolerance):
    box = outline(macro)
    groups = OrderedDict()
    for pin in macro.pins.values():
        if not pin.shapes:
            raise LefError("PIN %s (line %d) has no RECT or POLYGON shape" % (pin.name, pin.line))
        if pin.is_supply:
            continue
        edge, low, high, layers = place_pin(pin, box, tolerance)
        base, bit = split_bit(pin.name, bus_chars)
        group = groups.setdefault((base, bit is None), {"edges": {}, "direction": set()})
        group["direction"].add(pin.direction or "-")
        group["edges"].setdefault(edge, []).append((bit, low, high, layers))

    rows = []
    for (base, scalar), group in groups.items():
        if len(group["edges"]) > 1:
            parts = []
            for edge in sorted(group["edges"], key=EDGES.index):
                bits = [entry[0] for entry in group["edges"][edge]]
                parts.append("%s[%s] %s" % (base, bit_ranges(bits), edge))
            raise LefError("bus %s lies on more than one edge: %s" % (base, ", ".join(parts)))
        edge, entries = next(iter(group["edges"].items()))
        layers = set().union(*(entry[3] for entry in entries))
        name = base if scalar else "%s[%s]" % (base, bit_ranges(entry[0] for entry in entries))
        order = "" if scalar else bit_order(edge, [(bit, low, high) for bit, low, high, _ in entries])
        rows.append({
            "name": name,
            "edge": edge,
            "direction": "/".join(sorted(group["direction"])).lower(),
            "layers": ", ".join(sorted(layers)),
            "order": order,
            "low": min(entry[1] for entry in entries),
            "high": max(entry[2] for entry in entries),
            "count": len(entries),
        })
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["low"], row["name"]))
    return rows


def supply_rows(macro):
    left, bottom, _, _ = outline(macro)
    rows = []
    for pin in macro.pins.values():
        if not pin.is_supply:
            continue
        xs = [value - left for shape in pin.shapes for value in (shape[1], shape[3])]
        ys = [value - bottom for shape in pin.shapes for value in (shape[2], shape[4])]
        rows.append({
            "name": pin.name,
            "use": pin.use.lower(),
            "layers": ", ".join(sorted({shape[0] for shape in pin.shapes})),
            "count": len(pin.shapes),
            "extent": "x %s to %s, y %s to %s" % tuple(um(value) for value in
                                                   (min(xs), max(xs), min(ys), max(ys))),
        })
    return rows


# Page

def um(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + cell).rstrip())
    return lines


def render(macro, rows, supplies, lef_name, tolerance, note=""):
    width, height = macro.size
    title = "Scarban-BIST pin map"
    summary = ("The abstract of ``%s`` is %s um wide and %s um high (SIZE %s BY %s). It has %d signal "
               "pins in %d rows, with the bits of a bus in one row." % (
                   macro.name, um(width), um(height), um(width), um(height),
                   sum(row["count"] for row in rows), len(rows)))
    method = ("Positions are the centres of the pin shapes along the edge, x from the west edge and y "
              "from the south edge of the outline. A shape is on an edge when it reaches within %s um "
              "of it. Rows run north, east, south and west, and by position along each edge. A bus "
              "whose bits do not rise or fall steadily along the edge has its bit order shown as mixed."
              % um(tolerance))
    lines = [".. Generated by scripts/pin_map.py from %s; do not edit." % lef_name, "",
             title, "=" * len(title), ""]
    lines += textwrap.wrap(summary, 105) + [""] + textwrap.wrap(method, 105)
    if note:
        lines += [""] + textwrap.wrap(note, 105)
    lines += ["", "Signal pins", "-----------", ""]
    header = ["pin", "edge", "direction", "layer", "bit order", "position (um)", "pins"]
    body = []
    for row in rows:
        axis = "x" if row["edge"] in ("north", "south") else "y"
        if row["count"] == 1 and row["low"] == row["high"]:
            position = "%s %s" % (axis, um(row["low"]))
        else:
            position = "%s %s to %s" % (axis, um(row["low"]), um(row["high"]))
        body.append(["``%s``" % row["name"], row["edge"], row["direction"], row["layers"],
                     row["order"], position, str(row["count"])])
    lines += list_table(header, body, [26, 8, 8, 8, 26, 18, 6])
    if supplies:
        lines += ["", "Power pins", "----------", ""]
        body = [["``%s``" % row["name"], row["use"], row["layers"], str(row["count"]), row["extent"]]
                for row in supplies]
        lines += list_table(["pin", "use", "layer", "shapes", "extent (um)"], body, [10, 10, 10, 8, 40])
    return "\n".join(lines) + "\n"


def write_atomic(path, text):
    folder = os.path.dirname(os.path.abspath(path))
    os.makedirs(folder, exist_ok=True)
    handle, scratch = tempfile.mkstemp(dir=folder, prefix=".pin_map.")
    try:
        with os.fdopen(handle, "w") as stream:
            stream.write(text)
        os.replace(scratch, path)
    except BaseException:
        os.unlink(scratch)
        raise


def main():
    parser = argparse.ArgumentParser(description="Write the pin map of a block abstract LEF as RST.")
    parser.add_argument("lef")
    parser.add_argument("-o", "--output", help="RST file to write (standard output if not given)")
    parser.add_argument("--tolerance", type=float, default=0.1,
                        help="distance in um within which a shape counts as on an edge (default 0.1)")
    parser.add_argument("--note", default="", help="a paragraph for the die team, after the summary")
    options = parser.parse_args()

    try:
        with open(options.lef) as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        sys.exit("pin_map: cannot read %s: %s" % (options.lef, error))

    try:
        macro, bus_chars = parse(text)
        rows = group_rows(macro, bus_chars, options.tolerance)
        supplies = supply_rows(macro)
    except LefError as error:
        sys.exit("pin_map: %s: %s" % (options.lef, error))
    if not rows:
        sys.exit("pin_map: %s: MACRO %s has no signal pins" % (options.lef, macro.name))

    page = render(macro, rows, supplies, os.path.basename(options.lef), options.tolerance, options.note)
    print("pin_map: MACRO %s SIZE %s BY %s, %d signal pins in %d rows, %d power pins"
          % (macro.name, um(macro.size[0]), um(macro.size[1]),
             sum(row["count"] for row in rows), len(rows), len(supplies)),
          file=sys.stderr if options.output is None else sys.stdout)
    if options.output is None:
        sys.stdout.write(page)
    else:
        write_atomic(options.output, page)
        print("pin_map: wrote %s" % options.output)


if __name__ == "__main__":
    main()
