#!/usr/bin/env python3
# ============================================================================
# m1_mask.py
# M1 pads of a metal-only fix against cell pins
# ============================================================================

import argparse
import collections
import concurrent.futures
import os
import re
import sys
from fractions import Fraction

from tables import CheckError, rst_table

LAYER = "M1"
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")

Via = collections.namedtuple("Via", "layers pads")
Macro = collections.namedtuple("Macro", "size origin pins")


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def turn(orient, x, y):
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "W":
        return -y, x
    if orient == "E":
        return y, -x
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    if orient == "FW":
        return -y, -x
    if orient == "FE":
        return y, x
    raise CheckError(f"orientation '{orient}' is unknown")


def turn_rect(orient, rect):
    x1, y1 = turn(orient, rect[0], rect[1])
    x2, y2 = turn(orient, rect[2], rect[3])
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def shift(rect, dx, dy):
    return rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy


def normal(x1, y1, x2, y2):
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def whole(value):
    return int(value) if value.denominator == 1 else value


def scaled(rect, units):
    return tuple(whole(value * units) for value in rect)


def subtract(piece, cut):
    x1, y1, x2, y2 = piece
    a1, b1, a2, b2 = cut
    if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
        return [piece]
    pieces = []
    if x1 < a1:
        pieces.append((x1, y1, a1, y2))
        x1 = a1
    if a2 < x2:
        pieces.append((a2, y1, x2, y2))
        x2 = a2
    if y1 < b1:
        pieces.append((x1, y1, x2, b1))
    if b2 < y2:
        pieces.append((x1, b2, x2, y2))
    return pieces


def uncovered(target, rects):
    pieces = [target]
    for rect in rects:
        pieces = [part for piece in pieces for part in subtract(piece, rect)]
        if not pieces:
            break
    return pieces


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(rects):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rects)


# Slabs between the distinct x values, cut where horizontal edges cross them
def polygon_rects(points, where):
    count = len(points)
    for index in range(count):
        (x1, y1), (x2, y2) = points[index], points[(index + 1) % count]
        if x1 != x2 and y1 != y2:
            raise CheckError(f"{where}: polygon with a slanted edge")
    edges = [(points[index][1], points[index][0], points[(index + 1) % count][0]) for index in range(count)
             if points[index][1] == points[(index + 1) % count][1]]
    columns = sorted({x for x, _ in points})
    rects = []
    for left, right in zip(columns, columns[1:]):
        middle = Fraction(left + right, 2)
        levels = sorted(y for y, xa, xb in edges if min(xa, xb) < middle < max(xa, xb))
        for bottom, top in zip(levels[0::2], levels[1::2]):
            rects.append((left, bottom, right, top))
    return rects


# Cut array centred on the origin, metal grown by the enclosures, then both
# shifted by ORIGIN and each metal by its OFFSET
def generated(params, where):
    try:
        cut_x, cut_y = params["CUTSIZE"]
        bottom, cut, top = params["LAYERS"]
        space_x, space_y = params["CUTSPACING"]
        enclosure = params["ENCLOSURE"]
    except (KeyError, ValueError):
        raise CheckError(f"{where}: generated via lacks CUTSIZE, LAYERS, CUTSPACING or ENCLOSURE")
    rows, columns = params.get("ROWCOL", (1, 1))
    origin_x, origin_y = params.get("ORIGIN", (0, 0))
    offset = params.get("OFFSET", (0, 0, 0, 0))
    half_x = Fraction(columns * cut_x + (columns - 1) * space_x) / 2
    half_y = Fraction(rows * cut_y + (rows - 1) * space_y) / 2
    shapes = {}
    for layer, (grow_x, grow_y), (move_x, move_y) in ((bottom, enclosure[0:2], offset[0:2]),
                                                      (top, enclosure[2:4], offset[2:4])):
        rect = (-half_x - grow_x, -half_y - grow_y, half_x + grow_x, half_y + grow_y)
        rect = shift(rect, origin_x + move_x, origin_y + move_y)
        shapes.setdefault(layer, []).append(tuple(whole(Fraction(value)) for value in rect))
    shapes.setdefault(cut, [])
    return [bottom, cut, top], shapes


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')

LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                  "MANUFACTURINGGRID", "USEMINSPACING", "CLEARANCEMEASURE", "FIXEDMASK", "MAXVIASTACK",
                  "INPUTPINANTENNASIZE", "OUTPUTPINANTENNASIZE", "INOUTPINANTENNASIZE",
                  "ANTENNAINPUTGATEAREA", "ANTENNAINOUTDIFFAREA", "ANTENNAOUTPUTDIFFAREA"}
LEF_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
LEF_NAMED = {"VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"}


class LefReader:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
        with open(path) as handle:
            self.text = handle.read()
        self.path = path
        self.tokens = []
        self.starts = []
        for match in LEF_TOKEN.finditer(self.text):
            if not match.group().startswith("#"):
                self.tokens.append(match.group())
                self.starts.append(match.start())
        self.index = 0

    def where(self, index=None):
        index = self.index if index is None else index
        start = self.starts[min(index, len(self.starts) - 1)] if self.starts else 0
        return f"{self.path}:{self.text.count(chr(10), 0, start) + 1}"

    def peek(self, ahead=0):
        if self.index + ahead >= len(self.tokens):
            raise CheckError(f"{self.path} ends early")
        return self.tokens[self.index + ahead]

    def statement(self):
        begin = self.index
        while self.peek() != ";":
            self.index += 1
        words = self.tokens[begin:self.index]
        self.index += 1
        return words

    def skip_to_end(self, name):
        while not (self.peek() == "END" and self.peek(1) == name):
            self.index += 1
        self.index += 2

    def number(self, word):
        try:
            return Fraction(word)
        except ValueError:
            raise CheckError(f"{self.where()}: '{word}' is not a number")


def repeat(shapes, words, reader):
    if "DO" not in words:
        return shapes
    at = words.index("DO")
    try:
        count_x, count_y = int(words[at + 1]), int(words[at + 3])
        step_x, step_y = reader.number(words[at + 5]), reader.number(words[at + 6])
    except (IndexError, ValueError):
        raise CheckError(f"{reader.where()}: cannot read '{' '.join(words)}'")
    return [shift(rect, column * step_x, row * step_y)
            for rect in shapes for column in range(count_x) for row in range(count_y)]


def lef_shape(words, layer, width, reader):
    kind = words[0]
    body = [word for word in words[1:] if word != "ITERATE"]
    if body[:1] == ["MASK"]:
        body = body[2:]
    values = body[:body.index("DO")] if "DO" in body else body
    if kind == "RECT":
        if len(values) != 4:
            raise CheckError(f"{reader.where()}: cannot read '{' '.join(words)}'")
        shapes = [normal(*(reader.number(value) for value in values))]
    elif kind == "POLYGON":
        numbers = [reader.number(value) for value in values]
        points = list(zip(numbers[0::2], numbers[1::2]))
        shapes = polygon_rects(points, reader.where())
    else:
        if width is None:
            raise CheckError(f"{reader.where()}: PATH on {layer} with no width")
        numbers = [reader.number(value) for value in values]
        points = list(zip(numbers[0::2], numbers[1::2]))
        half = width / 2
        shapes = [(min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)
                  for (xa, ya), (xb, yb) in zip(points, points[1:] or points)]
    return repeat(shapes, body, reader)


def read_lef_via(reader, name, layer_types):
    order = []
    shapes = {}
    params = {}
    layer = None
    while True:
        word = reader.peek()
        if word == "END":
            if reader.peek(1) != name:
                raise CheckError(f"{reader.where()}: via {name} ends as {reader.peek(1)}")
            reader.index += 2
            break
        words = reader.statement()
        if words[0] == "LAYER":
            layer = words[1]
            order.append(layer)
            shapes.setdefault(layer, [])
        elif words[0] in ("RECT", "POLYGON") and layer:
            shapes[layer].extend(lef_shape(words, layer, None, reader))
        elif words[0] in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN", "ENCLOSURE", "OFFSET"):
            kind = int if words[0] == "ROWCOL" else reader.number
            params[words[0]] = tuple(kind(value) for value in words[1:])
        elif words[0] == "LAYERS":
            params["LAYERS"] = tuple(words[1:])
        elif words[0] in ("VIARULE", "PATTERN", "RESISTANCE", "PROPERTY", "FOREIGN", "TOPOFSTACKONLY"):
            pass
        else:
            raise CheckError(f"{reader.where()}: cannot read '{' '.join(words)}' in via {name}")
    if params:
        order, shapes = generated(params, f"{reader.where()}: via {name}")
    routing = tuple(layer for layer in order if layer_types.get(layer) == "ROUTING")
    return routing, shapes


def read_port(reader, widths):
    shapes = []
    layer = width = None
    while reader.peek() != "END":
        words = reader.statement()
        if words[0] == "LAYER":
            layer, width = words[1], widths.get(words[1])
        elif words[0] == "WIDTH":
            width = reader.number(words[1])
        elif words[0] in ("RECT", "POLYGON", "PATH"):
            if layer is None:
                raise CheckError(f"{reader.where()}: {words[0]} before LAYER")
            shapes.extend((layer, rect) for rect in lef_shape(words, layer, width, reader))
        elif words[0] == "VIA":
            body = [word for word in words[1:] if word != "ITERATE"]
            if body[:1] == ["MASK"]:
                body = body[2:]
            x, y = reader.number(body[0]), reader.number(body[1])
            steps = repeat([(x, y, x, y)], body, reader)
            shapes.extend(("via", (body[2], rect[0], rect[1])) for rect in steps)
        elif words[0] != "CLASS":
            raise CheckError(f"{reader.where()}: cannot read '{' '.join(words)}' in a port")
    reader.index += 1
    return shapes


def read_macro(reader, name, widths):
    size = None
    origin = (Fraction(0), Fraction(0))
    pins = {}
    while True:
        word = reader.peek()
        if word == "END" and reader.peek(1) == name:
            reader.index += 2
            break
        if word == "PIN":
            pin = reader.peek(1)
            reader.index += 2
            shapes = []
            while not (reader.peek() == "END" and reader.peek(1) == pin):
                if reader.peek() == "PORT":
                    reader.index += 1
                    shapes.extend(read_port(reader, widths))
                else:
                    reader.statement()
            reader.index += 2
            pins.setdefault(pin.replace("\\", ""), []).extend(shapes)
        elif word in ("OBS", "DENSITY"):
            reader.index += 1
            while reader.peek() != "END":
                reader.statement()
            reader.index += 1
        else:
            words = reader.statement()
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise CheckError(f"{reader.where()}: cannot read '{' '.join(words)}'")
                size = (reader.number(words[1]), reader.number(words[3]))
            elif words[0] == "ORIGIN":
                origin = (reader.number(words[1]), reader.number(words[2]))
    if size is None:
        raise CheckError(f"{reader.where()}: macro {name} has no SIZE")
    return Macro(size, origin, pins)


def read_lefs(paths):
    layer_types = {}
    widths = {}
    vias = {}
    macros = {}
    for path in paths:
        reader = LefReader(path)
        while reader.index < len(reader.tokens):
            word = reader.peek()
            begin = reader.index
            if word == "END" and reader.peek(1) == "LIBRARY":
                break
            if word == "LAYER":
                name = reader.peek(1)
                reader.index += 2
                while not (reader.peek() == "END" and reader.peek(1) == name):
                    words = reader.statement()
                    if words[0] == "TYPE":
                        layer_types[name] = words[1]
                    elif words[0] == "WIDTH" and len(words) == 2:
                        widths[name] = reader.number(words[1])
                reader.index += 2
            elif word == "VIA":
                name = reader.peek(1)
                reader.index += 2
                while reader.peek().upper() in ("DEFAULT", "GENERATED"):
                    reader.index += 1
                vias[name] = read_lef_via(reader, name, layer_types)
            elif word == "MACRO":
                name = reader.peek(1)
                reader.index += 2
                macro = read_macro(reader, name, widths)
                if name in macros and macros[name] != macro:
                    raise CheckError(f"{reader.where(begin)}: macro {name} differs from its first definition")
                macros[name] = macro
            elif word == "BEGINEXT":
                while reader.peek() != "ENDEXT":
                    reader.index += 1
                reader.index += 1
            elif word in LEF_BLOCKS:
                reader.index += 1
                reader.skip_to_end(word)
            elif word in LEF_NAMED:
                reader.index += 1
                reader.skip_to_end(reader.peek())
            elif word in LEF_STATEMENTS or word == "PROPERTY":
                reader.statement()
            else:
                raise CheckError(f"{reader.where(begin)}: cannot read '{word}'")
    if LAYER not in layer_types:
        raise CheckError(f"no LEF defines layer {LAYER}, the tech LEF must come first")
    return layer_types, vias, macros


# Pin shapes on the layer, with the vias of a port resolved to their pads
def pin_pads(macro, pin, vias):
    rects = []
    for layer, shape in macro.pins.get(pin, []):
        if layer == LAYER:
            rects.append(shape)
        elif layer == "via":
            name, x, y = shape
            if name not in vias:
                raise CheckError(f"port via {name} is not defined")
            rects.extend(shift(rect, x, y) for rect in vias[name][1].get(LAYER, []))
    return rects


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

DEF_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
                  "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "HISTORY", "COMPONENTMASKSHIFT"}
DEF_SKIPPED = {"PROPERTYDEFINITIONS", "PINS", "PINPROPERTIES", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
               "SLOTS", "NONDEFAULTRULES", "STYLES", "SCANCHAINS"}
DEF_READ = {"VIAS", "COMPONENTS", "SPECIALNETS", "NETS"}
DEF_TOKEN = re.compile(r'"[^"]*"|\S+')


def def_lines(path):
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if '"' in line or "#" in line:
                tokens = []
                for token in DEF_TOKEN.findall(line):
                    if token.startswith("#"):
                        break
                    tokens.append(token)
                yield number, tokens
            else:
                yield number, line.split()


# Statements of a section, each with the line it starts on
def def_statements(lines, path, section):
    words = []
    start = None
    for number, tokens in lines:
        if not words and tokens[:2] == ["END", section]:
            return
        if not tokens:
            continue
        if start is None:
            start = number
        if tokens[-1] == ";" and tokens.count(";") == 1:
            words.extend(tokens)
            yield start, words
            words, start = [], None
            continue
        for token in tokens:
            words.append(token)
            if token == ";":
                yield start, words
                words, start = [], number
        if not words:
            start = None
    raise CheckError(f"{path} ends inside {section}")


def number_of(token, where):
    try:
        return int(token)
    except ValueError:
        raise CheckError(f"{where}: '{token}' is not a whole number")


def read_def_via(words, where, layer_types):
    name = words[1]
    params = {}
    shapes = {}
    order = []
    index = 2
    while words[index] != ";":
        if words[index] != "+":
            raise CheckError(f"{where}: via {name}: unexpected '{words[index]}'")
        key = words[index + 1]
        index += 2
        if key in ("RECT", "POLYGON"):
            layer = words[index]
            index += 1
            if words[index:index + 2] == ["+", "MASK"]:
                index += 3
            points = []
            while words[index] == "(":
                points.append((number_of(words[index + 1], where), number_of(words[index + 2], where)))
                index += 4
            if layer not in order:
                order.append(layer)
            if key == "RECT":
                rects = [normal(*points[0], *points[1])] if len(points) == 2 else None
                if rects is None:
                    raise CheckError(f"{where}: via {name}: RECT needs two points")
            else:
                rects = polygon_rects(points, where)
            shapes.setdefault(layer, []).extend(rects)
            continue
        values = []
        while words[index] not in ("+", ";"):
            values.append(words[index])
            index += 1
        if key == "LAYERS":
            params[key] = tuple(values)
        elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
            params[key] = tuple(number_of(value, where) for value in values)
        elif key not in ("VIARULE", "PATTERN"):
            raise CheckError(f"{where}: via {name}: cannot read '+ {key}'")
    if params:
        order, shapes = generated(params, f"{where}: via {name}")
    routing = tuple(layer for layer in order if layer_types.get(layer) == "ROUTING")
    return name, routing, shapes


# Route elements of one net that put shapes on the layer
class Wiring:
    def __init__(self, vias, where):
        self.vias = vias
        self.where = where
        self.found = []

    def fail(self, words, index, text):
        near = " ".join(words[max(0, index - 4):index + 4])
        raise CheckError(f"{self.where}: {text} near '{near}'")

    def point(self, words, index, last):
        try:
            x, y = words[index + 1], words[index + 2]
            if words[index + 3] == ")":
                ext, index = None, index + 4
            else:
                ext, index = int(words[index + 3]), index + 5
                if words[index - 1] != ")":
                    raise ValueError
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
        except (IndexError, ValueError, TypeError):
            self.fail(words, index, "cannot read a point")
        return (x, y, ext), index

    # A path ends at NEW, at the end of the statement or at the next option.
    # After a via the path goes on in the via's other metal.
    def read(self, words, index, special):
        while True:
            layer = words[index]
            index += 1
            width = None
            if special:
                width = number_of(words[index], self.where)
                index += 1
            rule = style = mask = None
            last = None
            points = 0
            other = virtual = False
            while True:
                word = words[index]
                if word == "(":
                    here, index = self.point(words, index, last)
                    if last is not None and not virtual and layer == LAYER:
                        ends = tuple(sorted((last, here), key=lambda end: (end[0], end[1])))
                        self.found.append(("wire", layer, ends, width, rule, style, mask))
                    last, virtual, mask = here, False, None
                    points += 1
                elif word == "MASK":
                    mask = words[index + 1]
                    index += 2
                elif word == "VIRTUAL":
                    virtual = True
                    index += 1
                elif word == "TAPER":
                    rule = word
                    index += 1
                elif word in ("TAPERRULE", "STYLE"):
                    if word == "STYLE":
                        style = words[index + 1]
                    else:
                        rule = words[index + 1]
                    index += 2
                elif word == "+" and special and words[index + 1] in ("SHAPE", "STYLE"):
                    if words[index + 1] == "STYLE":
                        style = words[index + 2]
                    index += 3
                elif word == "RECT":
                    if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                        self.fail(words, index, "RECT without a point or four values")
                    deltas = [number_of(value, self.where) for value in words[index + 2:index + 6]]
                    if layer == LAYER:
                        rect = normal(last[0] + deltas[0], last[1] + deltas[1],
                                      last[0] + deltas[2], last[1] + deltas[3])
                        self.found.append(("rect", layer, rect, mask))
                    other, mask = True, None
                    index += 7
                elif word in ("NEW", ";", "+"):
                    if points == 1 and not other and layer == LAYER:
                        self.found.append(("point", layer, last, width, rule, style, mask))
                    if word != "NEW":
                        return index
                    index += 1
                    break
                else:
                    index = self.via(words, index, last, layer, mask, special)
                    layer = self.other_layer(words, index, word, layer)
                    other, mask = True, None

    def via(self, words, index, last, layer, mask, special):
        name = words[index]
        if name not in self.vias:
            self.fail(words, index, f"unknown via or keyword '{name}'")
        if last is None:
            self.fail(words, index, f"via {name} with no point")
        index += 1
        orient = "N"
        if words[index] in ORIENTS:
            orient = words[index]
            index += 1
        array = None
        if special and words[index] == "DO":
            try:
                array = tuple(int(words[index + offset]) for offset in (1, 3, 5, 6))
            except (IndexError, ValueError):
                self.fail(words, index, "cannot read a via array")
            index += 7
        pads = self.vias[name].pads
        if pads:
            self.found.append(("via", name, last[0], last[1], orient, mask, array, pads))
        return index

    def other_layer(self, words, index, name, layer):
        routing = self.vias[name].layers
        if len(routing) != 2 or layer not in routing:
            self.fail(words, index, f"via {name} does not join {layer} to another metal")
        return routing[1] if layer == routing[0] else routing[0]


def read_net(words, where, vias, special):
    name = words[1]
    pins = []
    index = 2
    if name == "MUSTJOIN":
        name = " ".join(words[1:5])
    while words[index] == "(":
        close = words.index(")", index)
        fields = [word for word in words[index + 1:close] if word not in ("+", "SYNTHESIZED")]
        if len(fields) != 2:
            raise CheckError(f"{where}: net {name}: cannot read pin '{' '.join(words[index:close + 1])}'")
        pins.append(tuple(fields))
        index = close + 1
    wiring = Wiring(vias, f"{where}: net {name}")
    while words[index] != ";":
        if words[index] != "+":
            raise CheckError(f"{where}: net {name}: unexpected '{words[index]}'")
        key = words[index + 1]
        if key in WIRING or (special and key == "SHIELD"):
            index = wiring.read(words, index + (3 if key == "SHIELD" else 2), special)
        elif key == "SUBNET":
            raise CheckError(f"{where}: net {name}: subnets are not read")
        elif special and key in ("RECT", "POLYGON", "VIA"):
            index = special_shape(words, index + 2, key, wiring)
        else:
            index += 2
            while words[index] not in ("+", ";"):
                index += 1
    return name, tuple(pins), wiring.found


def special_shape(words, index, key, wiring):
    where = wiring.where
    first = words[index]
    index += 1
    mask = None
    if words[index:index + 2] == ["+", "MASK"]:
        mask = words[index + 2]
        index += 3
    orient = "N"
    if key == "VIA" and words[index] in ORIENTS:
        orient = words[index]
        index += 1
    points = []
    while words[index] == "(":
        points.append((number_of(words[index + 1], where), number_of(words[index + 2], where)))
        index += 4
    if key == "VIA":
        if first not in wiring.vias:
            raise CheckError(f"{where}: unknown via {first}")
        pads = wiring.vias[first].pads
        if pads:
            wiring.found.extend(("via", first, x, y, orient, mask, None, pads) for x, y in points)
    elif first == LAYER:
        if key == "RECT":
            wiring.found.append(("rect", first, normal(*points[0], *points[1]), mask))
        else:
            wiring.found.append(("polygon", first, tuple(points), mask))
    return index


def lef_vias_in(units, lef_vias):
    vias = {}
    for name, (routing, shapes) in lef_vias.items():
        pads = tuple(sorted(scaled(rect, units) for rect in shapes.get(LAYER, [])))
        vias[name] = Via(routing, pads)
    return vias


def read_def(path, lef_vias, layer_types):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    units = None
    vias = None
    components = {}
    nets = {}
    shapes = collections.defaultdict(list)
    special = collections.Counter()
    counts = {}
    wires = 0
    lines = def_lines(path)
    for number, tokens in lines:
        if not tokens:
            continue
        word = tokens[0]
        where = f"{path}:{number}"
        if word == "END" and tokens[1:] == ["DESIGN"]:
            break
        if word == "UNITS":
            if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 5:
                raise CheckError(f"{where}: cannot read '{' '.join(tokens)}'")
            units = number_of(tokens[3], where)
            vias = lef_vias_in(units, lef_vias)
        elif word in DEF_STATEMENTS:
            while not tokens or tokens[-1] != ";":
                number, tokens = next(lines, (number, None))
                if tokens is None:
                    raise CheckError(f"{path} ends inside {word}")
        elif word in DEF_SKIPPED or word == "BEGINEXT":
            end = ["ENDEXT"] if word == "BEGINEXT" else ["END", word]
            for number, tokens in lines:
                if tokens[:len(end)] == end:
                    break
            else:
                raise CheckError(f"{path} ends inside {word}")
        elif word in DEF_READ:
            if vias is None:
                raise CheckError(f"{where}: {word} before UNITS")
            expected = number_of(tokens[1], where) if len(tokens) == 3 else None
            seen = 0
            for start, words in def_statements(lines, path, word):
                spot = f"{path}:{start}"
                if words[0] != "-":
                    raise CheckError(f"{spot}: cannot read '{' '.join(words[:6])}' in {word}")
                seen += 1
                if word == "VIAS":
                    name, routing, via_shapes = read_def_via(words, spot, layer_types)
                    pads = tuple(sorted(rect for rect in via_shapes.get(LAYER, [])))
                    vias[name] = Via(routing, pads)
                elif word == "COMPONENTS":
                    components[words[1]] = tuple(words[2:-1])
                elif word == "SPECIALNETS":
                    name, _, found = read_net(words, spot, vias, True)
                    for shape in found:
                        special[(name,) + shape] += 1
                else:
                    name, pins, found = read_net(words, spot, vias, False)
                    nets[name] = pins
                    for shape in found:
                        shapes[shape].append(name)
                        wires += shape[0] != "via"
            if expected is not None and seen != expected:
                raise CheckError(f"{where}: {word} gives {expected} but holds {seen}")
            counts[word] = seen
        else:
            raise CheckError(f"{where}: cannot read '{word}'")
    else:
        raise CheckError(f"{path} has no END DESIGN")
    missing = [section for section in ("COMPONENTS", "SPECIALNETS", "NETS") if section not in counts]
    if units is None or missing:
        raise CheckError(f"{path} lacks {', '.join(missing or ['UNITS'])}")
    return {"path": path, "units": units, "components": components, "nets": nets, "shapes": dict(shapes),
            "special": special, "counts": counts, "wires": wires}


# ----------------------------------------------------------------------------
# Pads against pins
# ----------------------------------------------------------------------------

def placement(record):
    words = list(record)
    for index, word in enumerate(words[:-5]):
        if word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER") and words[index + 2] == "(":
            return record[0], int(words[index + 3]), int(words[index + 4]), words[index + 6]
    return None


def place_rects(macro, rects, units, x, y, orient):
    width, height = (value * units for value in macro.size)
    origin = tuple(value * units for value in macro.origin)
    outline = turn_rect(orient, (0, 0, width, height))
    dx, dy = x - outline[0], y - outline[1]
    placed = []
    for rect in rects:
        local = shift(tuple(value * units for value in rect), *origin)
        placed.append(tuple(whole(Fraction(value)) for value in shift(turn_rect(orient, local), dx, dy)))
    return placed


def via_pads(shape):
    _, _, x, y, orient, _, array, pads = shape
    rects = [shift(turn_rect(orient, pad), x, y) for pad in pads]
    if array:
        columns, rows, step_x, step_y = array
        rects = [shift(rect, column * step_x, row * step_y)
                 for rect in rects for column in range(columns) for row in range(rows)]
    return rects


def judge(shape, net, design, other, macros, vias, units):
    pins = design["nets"].get(net)
    if pins is None:
        raise CheckError(f"net {net} is not in {design['path']}")
    pads = via_pads(shape)
    holders = []
    union = []
    for component, pin in pins:
        if component == "PIN":
            continue
        record = design["components"].get(component)
        if record is None:
            raise CheckError(f"{design['path']}: net {net} names component {component}, which is not placed")
        place = placement(record)
        if place is None:
            raise CheckError(f"{design['path']}: component {component} is not placed")
        master, x, y, orient = place
        if master not in macros:
            raise CheckError(f"no LEF defines {master} of {component}")
        if pin.replace("\\", "") not in macros[master].pins:
            raise CheckError(f"{master} of {component} has no pin {pin} in the LEFs")
        rects = place_rects(macros[master], pin_pads(macros[master], pin.replace("\\", ""), vias),
                            units, x, y, orient)
        union.extend(rects)
        if any(overlaps(pad, rect) for pad in pads for rect in rects):
            holders.append((component, pin, place))

    left = [piece for pad in pads for piece in uncovered(pad, union)]
    problems = []
    if left:
        share = 100 * area(left) / area(pads)
        problems.append(f"{float(share):.0f}% of the pad outside the pins of net {net}")
    for component, pin, place in holders:
        record = other["components"].get(component)
        if record is None or placement(record) != place:
            problems.append(f"{component} is not the same cell in {other['path']}")
    landing = ", ".join(f"{component} {pin} ({place[0]} {place[3]})" for component, pin, place in holders)
    return landing or "no pin of the net", problems


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def examples(items, limit=5):
    text = ", ".join(items[:limit])
    if len(items) > limit:
        text += f" and {len(items) - limit} more"
    return text


def ordered(shape):
    if shape[0] == "via":
        return shape[0], shape[1], shape[2], shape[3], str(shape[4:])
    return shape[0], shape[1], str(shape[2:])


def shape_text(shape):
    kind = shape[0]
    if kind == "via":
        text = f"{shape[1]} ({shape[2]} {shape[3]})" + (f" {shape[4]}" if shape[4] != "N" else "")
        if shape[6]:
            text += " DO {} BY {} STEP {} {}".format(*shape[6])
        return text
    if kind == "wire":
        (x1, y1, _), (x2, y2, _) = shape[2]
        return f"{shape[1]} wire ({x1} {y1}) ({x2} {y2})"
    if kind == "point":
        return f"{shape[1]} point ({shape[2][0]} {shape[2][1]})"
    if kind == "rect":
        return f"{shape[1]} rect ({' '.join(str(value) for value in shape[2])})"
    return f"{shape[1]} polygon {shape[2]}"


def compare_components(start, final):
    before, after = start["components"], final["components"]
    differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    verdict = "FAIL" if differ else "PASS"
    print(f"{verdict} components: {len(before)} and {len(after)}, {len(differ)} differ"
          + (f" ({examples(differ)})" if differ else ""))
    removed = sum(1 for name, record in before.items() if after.get(name) != record)
    added = sum(1 for name, record in after.items() if before.get(name) != record)
    return [len(before), len(after), removed, added, len(differ)]


def compare_special(start, final):
    before, after = start["special"], final["special"]
    removed = before - after
    added = after - before
    for label, changes in (("removed", removed), ("added", added)):
        for shape in sorted(changes, key=lambda key: (key[0],) + ordered(key[1:]))[:10]:
            print(f"FAIL special net {shape[0]} {label} {shape_text(shape[1:])}")
    changed = sum(removed.values()) + sum(added.values())
    verdict = "FAIL" if changed else "PASS"
    print(f"{verdict} special nets: {sum(after.values())} {LAYER} shapes and vias with {LAYER}, "
          f"{sum(removed.values())} removed, {sum(added.values())} added")
    return [sum(before.values()), sum(after.values()), sum(removed.values()), sum(added.values())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the base layout")
    parser.add_argument("--final", required=True, help="DEF of the fixed layout")
    parser.add_argument("--lef", action="append", required=True, help="tech LEF first, then cell and macro LEFs")
    parser.add_argument("--table")
    args = parser.parse_args()

    for path in [args.start, args.final] + args.lef:
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
    layer_types, lef_vias, macros = read_lefs(args.lef)

    # The two layouts are read side by side
    with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
        jobs = [pool.submit(read_def, path, lef_vias, layer_types) for path in (args.start, args.final)]
        start, final = (job.result() for job in jobs)
    if start["units"] != final["units"]:
        raise CheckError(f"units differ: {start['units']} and {final['units']} per micron")
    units = start["units"]
    print(f"read {start['path']}: {start['counts']['COMPONENTS']} components, {start['counts']['NETS']} nets")
    print(f"read {final['path']}: {final['counts']['COMPONENTS']} components, {final['counts']['NETS']} nets")

    components = compare_components(start, final)
    special = compare_special(start, final)
    failures = components[4] + special[2] + special[3]

    # Shapes of the regular nets, whichever net holds them
    before = collections.Counter({shape: len(names) for shape, names in start["shapes"].items()})
    after = collections.Counter({shape: len(names) for shape, names in final["shapes"].items()})
    changes = [("removed", shape, start) for shape in sorted(before - after, key=ordered)]
    changes += [("added", shape, final) for shape in sorted(after - before, key=ordered)]

    wires = [(label, shape, design) for label, shape, design in changes if shape[0] != "via"]
    for label, shape, design in wires:
        print(f"FAIL {label} {shape_text(shape)} net {examples(design['shapes'][shape])}: not a via")
    verdict = "FAIL" if wires else "PASS"
    print(f"{verdict} {LAYER} wires: {len(wires)} differ, none may "
          f"({start['wires']} and {final['wires']} {LAYER} wires, rects and points in all)")
    failures += len(wires)

    # Pads of added and removed vias
    counts = collections.Counter()
    bad = []
    for label, shape, design in changes:
        if shape[0] != "via":
            continue
        other = final if design is start else start
        results = [(net,) + judge(shape, net, design, other, macros, lef_vias, units)
                   for net in dict.fromkeys(design["shapes"][shape])]
        problems = [problem for _, _, found in results for problem in found]
        verdict = "FAIL" if problems else "PASS"
        nets = ", ".join(net for net, _, _ in results)
        landing = "; ".join(text for _, text, _ in results)
        print(f"{verdict} {label:7} {shape_text(shape)} net {nets} on {landing}"
              + (f": {'; '.join(problems)}" if problems else ""))
        counts[label] += 1
        if problems:
            bad.append((label, shape, nets, "; ".join(problems)))
    failures += len(bad)

    if args.table:
        rows = [
            ["Cells", *components[:4], ""],
            [f"{LAYER} shapes and vias of special nets", special[0], special[1], special[2], special[3], ""],
            [f"{LAYER} wires of nets", start["wires"], final["wires"],
             sum(label == "removed" for label, _, _ in wires), sum(label == "added" for label, _, _ in wires), ""],
            [f"Vias with an {LAYER} pad", sum(before.values()) - start["wires"],
             sum(after.values()) - final["wires"], counts["removed"], counts["added"], len(bad)],
        ]
        with open(args.table, "w") as handle:
            handle.write(f".. Generated by flow/checks/m1_mask.py from {args.start} and {args.final}.\n\n")
            handle.write(f"The {LAYER} shapes of the base layout and of the fix are compared below. A via "
                         f"counts as outside when its {LAYER} pad is not inside the pins of its net or lands "
                         f"on a cell that the fix changed.\n\n")
            handle.write(rst_table(["Shapes", "Base", "Fix", "Removed", "Added", "Outside"], rows))
            if bad:
                handle.write("\nThe vias outside are listed below.\n\n")
                handle.write(rst_table(["Change", "Via", "x (um)", "y (um)", "Net", "Finding"],
                                       [[label, shape[1], f"{shape[2] / units:.3f}", f"{shape[3] / units:.3f}",
                                         nets, problem] for label, shape, nets, problem in bad]))

    added, removed = counts["added"], counts["removed"]
    if failures:
        listed = [f"{label} {shape_text(shape)}" for label, shape, _, _ in bad]
        text = f"{len(bad)} not inside the pins of an unchanged cell" + (f" ({examples(listed)})" if listed else "")
        print(f"FAIL m1 mask: {added} vias added, {removed} removed, {text}, "
              f"{failures} failure{'s' if failures > 1 else ''} in all")
    else:
        print(f"PASS m1 mask: {added} vias added, {removed} removed, all {LAYER} pads inside pin shapes")
    return failures


# A check that cannot run fails with its own code
if __name__ == "__main__":
    try:
        sys.exit(1 if main() else 0)
    except CheckError as error:
        print(f"FAIL cannot check: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"FAIL cannot check: {type(error).__name__}: {error}")
        sys.exit(2)
