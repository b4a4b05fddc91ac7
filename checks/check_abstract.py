#!/usr/bin/env python3
# ==============================================================================
#  check_abstract.py    Abstract LEF of ime against its final DEF
# ==============================================================================

import argparse
import re
import sys
import traceback
from decimal import Decimal, InvalidOperation
from fractions import Fraction

# Keep-out layers and pin rules of the specification
OPEN_LAYERS   = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CLOSED_LAYERS = OPEN_LAYERS + ("TopMetal2",)
STRAP_LAYER   = "TopMetal2"
SUPPLY_USES   = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_PORTS  = 5
SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
SIGNAL_EDGES  = (
    (r"s_axis_", "west"),
    (r"m_axis_", "east"),
    (r"reg_|core_clk$|core_rst_n$", "north"),
    (r"test_mode$|scan_", "south"),
)

PIN_ANTENNA = {
    "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
    "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR",
    "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR",
}
DEF_SKIPPED_SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
    "NETS", "GROUPS", "SCANCHAINS", "FILLS",
}
DEF_SKIPPED_STATEMENTS = {"ROW", "TRACKS", "GCELLGRID", "HISTORY"}


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
#  Tokens
# ------------------------------------------------------------------------------

class Tokens:
    def __init__(self, path, numbered_lines):
        self.path = path
        self.items = []
        for number, line in numbered_lines:
            line = line.split("#", 1)[0]
            for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
                self.items.append((token, number))
        self.position = 0

    def fail(self, message):
        number = self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0
        raise ParseError(f"{self.path}:{number}: {message}")

    def done(self):
        return self.position >= len(self.items)

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.items[index][0] if index < len(self.items) else None

    def next(self):
        if self.done():
            self.fail("unexpected end of file")
        token = self.items[self.position][0]
        self.position += 1
        return token

    def expect(self, value):
        token = self.next()
        if token != value:
            self.position -= 1
            self.fail(f"expected '{value}', found '{token}'")

    def statement(self):
        """Tokens up to the closing semicolon, which is consumed."""
        values = []
        while self.peek() != ";":
            values.append(self.next())
        self.next()
        return values


def to_dbu(tokens, text, units):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        tokens.fail(f"'{text}' is not a number")
    if value != value.to_integral_value():
        tokens.fail(f"{text} is off the {units} per micron grid")
    return int(value)


# ------------------------------------------------------------------------------
#  LEF
# ------------------------------------------------------------------------------

def read_lef(path, units):
    with open(path) as handle:
        tokens = Tokens(path, enumerate(handle, 1))
    macros = {}
    while not tokens.done():
        keyword = tokens.next()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            tokens.statement()
        elif keyword == "UNITS":
            while tokens.peek() != "END":
                if tokens.next() != "DATABASE":
                    tokens.position -= 1
                    tokens.fail(f"unknown UNITS statement '{tokens.peek()}'")
                tokens.expect("MICRONS")
                lef_units = int(tokens.next())
                tokens.expect(";")
                if lef_units != units:
                    tokens.fail(f"LEF has {lef_units} units per micron, the DEF {units}")
            tokens.expect("END")
            tokens.expect("UNITS")
        elif keyword == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name, units)
        elif keyword == "END" and tokens.peek() == "LIBRARY":
            tokens.next()
            if not tokens.done():
                tokens.fail("text after END LIBRARY")
        else:
            tokens.position -= 1
            tokens.fail(f"unknown statement '{keyword}'")
    return macros


def read_macro(tokens, name, units):
    macro = {"pins": {}, "obs": [], "header": {}}
    while True:
        keyword = tokens.next()
        if keyword in ("CLASS", "FOREIGN", "SYMMETRY"):
            macro["header"][keyword] = tokens.statement()
        elif keyword == "ORIGIN":
            values = tokens.statement()
            if len(values) != 2:
                tokens.fail("ORIGIN takes two values")
            macro["header"]["ORIGIN"] = tuple(to_dbu(tokens, value, units) for value in values)
        elif keyword == "SIZE":
            values = tokens.statement()
            if len(values) != 3 or values[1] != "BY":
                tokens.fail("SIZE takes WIDTH BY HEIGHT")
            macro["header"]["SIZE"] = (to_dbu(tokens, values[0], units), to_dbu(tokens, values[2], units))
        elif keyword == "PIN":
            pin_name = tokens.next()
            if pin_name in macro["pins"]:
                tokens.fail(f"pin {pin_name} is given twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name, units)
        elif keyword == "OBS":
            macro["obs"].extend(read_geometry(tokens, units))
        elif keyword == "END":
            if tokens.next() != name:
                tokens.position -= 1
                tokens.fail(f"MACRO {name} ends with END {tokens.peek()}")
            return macro
        else:
            tokens.position -= 1
            tokens.fail(f"unknown MACRO statement '{keyword}'")


def read_pin(tokens, name, units):
    pin = {"DIRECTION": None, "USE": None, "ports": []}
    while True:
        keyword = tokens.next()
        if keyword in ("DIRECTION", "USE"):
            values = tokens.statement()
            if len(values) != 1:
                tokens.fail(f"{keyword} takes one value")
            pin[keyword] = values[0]
        elif keyword == "SHAPE" or keyword in PIN_ANTENNA:
            tokens.statement()
        elif keyword == "PORT":
            pin["ports"].append(read_geometry(tokens, units))
        elif keyword == "END":
            if tokens.next() != name:
                tokens.position -= 1
                tokens.fail(f"PIN {name} ends with END {tokens.peek()}")
            return pin
        else:
            tokens.position -= 1
            tokens.fail(f"unknown PIN statement '{keyword}'")


def read_geometry(tokens, units):
    """Shapes of a PORT or OBS up to its END, as (layer, kind, values)."""
    shapes = []
    layer = None
    while True:
        keyword = tokens.next()
        if keyword == "END":
            return shapes
        if keyword == "LAYER":
            values = tokens.statement()
            if len(values) != 1:
                tokens.fail("LAYER with options is not read")
            layer = values[0]
            continue
        if keyword not in ("RECT", "POLYGON"):
            tokens.position -= 1
            tokens.fail(f"unknown geometry statement '{keyword}'")
        if layer is None:
            tokens.fail(f"{keyword} before any LAYER")
        values = [to_dbu(tokens, value, units) for value in tokens.statement()]
        if keyword == "RECT":
            if len(values) != 4:
                tokens.fail("RECT takes four values")
            x1, y1, x2, y2 = values
            shapes.append((layer, "rect", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        else:
            if len(values) < 8 or len(values) % 2:
                tokens.fail("POLYGON takes at least four points")
            shapes.append((layer, "polygon", list(zip(values[0::2], values[1::2]))))


# ------------------------------------------------------------------------------
#  DEF
# ------------------------------------------------------------------------------

def read_def(path):
    layout = {"pins": {}, "blockages": [], "wires": [], "vias": []}
    sections = {}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            statement = [(number, line)]
            if keyword == "END" and words[1:2] == ["DESIGN"]:
                break
            if keyword in DEF_SKIPPED_SECTIONS or keyword in ("PINS", "BLOCKAGES", "SPECIALNETS"):
                keep = keyword not in DEF_SKIPPED_SECTIONS
                for number, line in lines:
                    if line.split()[:2] == ["END", keyword]:
                        break
                    if keep:
                        statement.append((number, line))
                else:
                    raise ParseError(f"{path}: section {keyword} has no END")
                if keep:
                    sections[keyword] = statement
                continue
            while not statement[-1][1].rstrip().endswith(";"):
                following = next(lines, None)
                if following is None:
                    raise ParseError(f"{path}:{number}: statement '{keyword}' has no semicolon")
                statement.append(following)
            if keyword in DEF_SKIPPED_STATEMENTS:
                continue
            tokens = Tokens(path, statement)
            tokens.next()
            values = tokens.statement()
            if keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS"):
                pass
            elif keyword == "DESIGN":
                layout["design"] = values[0]
            elif keyword == "UNITS":
                if values[:2] != ["DISTANCE", "MICRONS"] or len(values) != 3:
                    tokens.fail("UNITS statement not read")
                layout["units"] = int(values[2])
            elif keyword == "DIEAREA":
                points = def_points(tokens, values)
                if len(points) != 2:
                    tokens.fail("only a rectangular DIEAREA is read")
                (x1, y1), (x2, y2) = points
                layout["die"] = (x1, y1, x2, y2)
            else:
                tokens.fail(f"unknown statement '{keyword}'")
    for keyword, reader in (("PINS", read_def_pins), ("BLOCKAGES", read_def_blockages),
                            ("SPECIALNETS", read_def_specialnets)):
        if keyword not in sections:
            raise ParseError(f"{path}: no {keyword} section")
        tokens = Tokens(path, sections[keyword])
        tokens.statement()
        reader(tokens, layout)
    for key in ("design", "units", "die"):
        if key not in layout:
            raise ParseError(f"{path}: no {key.upper()} statement")
    return layout


def def_points(tokens, values):
    points = []
    index = 0
    while index < len(values):
        if values[index] != "(" or index + 3 >= len(values) or values[index + 3] != ")":
            tokens.fail(f"expected a point in {' '.join(values)}")
        points.append((int(values[index + 1]), int(values[index + 2])))
        index += 4
    return points


def read_point(tokens, previous):
    tokens.expect("(")
    values = []
    while tokens.peek() != ")":
        values.append(tokens.next())
    tokens.next()
    if len(values) != 2:
        tokens.fail("a point with an extension is not read")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return x, y


def read_def_pins(tokens, layout):
    while not tokens.done():
        tokens.expect("-")
        name = tokens.next()
        pin = {"DIRECTION": None, "USE": "SIGNAL", "ports": []}
        port = None
        while True:
            token = tokens.next()
            if token == ";":
                break
            if token != "+":
                tokens.position -= 1
                tokens.fail(f"unknown PINS statement '{token}'")
            keyword = tokens.next()
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword] = tokens.next()
            elif keyword == "SPECIAL":
                pass
            elif keyword == "PORT" or port is None and keyword in ("LAYER", "FIXED", "PLACED", "COVER"):
                port = {"shapes": [], "at": None}
                pin["ports"].append(port)
                if keyword != "PORT":
                    tokens.position -= 1
            elif keyword == "LAYER":
                layer = tokens.next()
                (x1, y1) = read_point(tokens, (0, 0))
                (x2, y2) = read_point(tokens, (x1, y1))
                port["shapes"].append((layer, (x1, y1, x2, y2)))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                port["at"] = read_point(tokens, (0, 0))
                orientation = tokens.next()
                if orientation != "N":
                    tokens.fail(f"pin orientation {orientation} is not read")
            else:
                tokens.position -= 1
                tokens.fail(f"unknown PINS statement '+ {keyword}'")
        for port in pin["ports"]:
            if port["at"] is None:
                tokens.fail(f"pin {name} has an unplaced port")
            ox, oy = port["at"]
            port["shapes"] = [(layer, (x1 + ox, y1 + oy, x2 + ox, y2 + oy))
                              for layer, (x1, y1, x2, y2) in port["shapes"]]
        layout["pins"][name] = pin


def read_def_blockages(tokens, layout):
    while not tokens.done():
        tokens.expect("-")
        kind = tokens.next()
        if kind == "LAYER":
            layer = tokens.next()
        elif kind == "PLACEMENT":
            layer = None
        else:
            tokens.position -= 1
            tokens.fail(f"unknown blockage '{kind}'")
        partial = False
        if kind == "PLACEMENT" and tokens.peek() == "+":
            tokens.next()
            tokens.expect("PARTIAL")
            float(tokens.next())
            partial = True
        if tokens.peek() != "RECT":
            tokens.fail(f"blockage option '{tokens.peek()}' is not read")
        while tokens.peek() == "RECT":
            tokens.next()
            x1, y1 = read_point(tokens, (0, 0))
            x2, y2 = read_point(tokens, (x1, y1))
            if not partial:
                layout["blockages"].append((layer, (x1, y1, x2, y2)))
        tokens.expect(";")


def read_def_specialnets(tokens, layout):
    while not tokens.done():
        tokens.expect("-")
        tokens.next()
        while tokens.peek() == "(":
            tokens.next()
            tokens.next()
            tokens.next()
            tokens.expect(")")
        while True:
            token = tokens.next()
            if token == ";":
                break
            if token != "+":
                tokens.position -= 1
                tokens.fail(f"unknown SPECIALNETS statement '{token}'")
            keyword = tokens.next()
            if keyword == "USE":
                tokens.next()
            elif keyword in ("ROUTED", "FIXED", "COVER"):
                read_def_routing(tokens, layout)
            else:
                tokens.position -= 1
                tokens.fail(f"unknown SPECIALNETS statement '+ {keyword}'")


def read_def_routing(tokens, layout):
    # Special wires end flush at their points, as the layout database holds them
    while True:
        layer = tokens.next()
        half = Fraction(int(tokens.next()), 2)
        if tokens.peek() == "+" and tokens.peek(1) == "SHAPE":
            tokens.next()
            tokens.next()
            tokens.next()
        point = None
        while True:
            token = tokens.peek()
            if token == "(":
                following = read_point(tokens, point or (0, 0))
                if point is not None:
                    (x1, y1), (x2, y2) = point, following
                    if y1 == y2:
                        rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    elif x1 == x2:
                        rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        tokens.fail("a diagonal special wire is not read")
                    layout["wires"].append((layer, rect))
                point = following
            elif token == "NEW":
                tokens.next()
                break
            elif token in ("+", ";"):
                return
            else:
                if point is None or not re.match(r"^[A-Za-z_][\w$]*$", token):
                    tokens.fail(f"unknown special wire item '{token}'")
                tokens.next()
                if tokens.peek() == "DO":
                    tokens.fail("a via array is not read")
                layout["vias"].append((token, point))


# ------------------------------------------------------------------------------
#  Geometry
# ------------------------------------------------------------------------------

def area_overlaps(rect, other):
    return rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]


def clip(rect, other):
    return (max(rect[0], other[0]), max(rect[1], other[1]), min(rect[2], other[2]), min(rect[3], other[3]))


def covers(target, rects):
    """True when the union of rects covers the target rectangle."""
    pieces = [clip(rect, target) for rect in rects if area_overlaps(rect, target)]
    xs = sorted({target[0], target[2]} | {x for piece in pieces for x in (piece[0], piece[2])})
    for left, right in zip(xs, xs[1:]):
        spans = sorted((piece[1], piece[3]) for piece in pieces if piece[0] <= left and piece[2] >= right)
        reach = target[1]
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach < target[3]:
            return False
    return True


def polygon_rects(points, tokens_path):
    """Rectangles of a rectilinear polygon, slab by slab."""
    edges = list(zip(points, points[1:] + points[:1]))
    if any(a[0] != b[0] and a[1] != b[1] for a, b in edges):
        raise ParseError(f"{tokens_path}: an OVERLAP polygon is not rectilinear")
    xs = sorted({x for x, _ in points})
    rects = []
    for left, right in zip(xs, xs[1:]):
        middle = Fraction(left + right, 2)
        crossings = sorted(a[1] for a, b in edges
                           if a[1] == b[1] and min(a[0], b[0]) < middle < max(a[0], b[0]))
        for low, high in zip(crossings[0::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


def edge_of(rect, die):
    edges = [name for name, touches in (("west", rect[0] == die[0]), ("south", rect[1] == die[1]),
                                        ("east", rect[2] == die[2]), ("north", rect[3] == die[3]))
             if touches]
    return edges[0] if len(edges) == 1 else "/".join(edges) or "inside"


def microns(rect, units):
    return " ".join(f"{float(value) / units:g}" for value in rect)


# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

def check(lef_path, def_path):
    findings = []
    layout = read_def(def_path)
    units = layout["units"]
    die = layout["die"]
    macros = read_lef(lef_path, units)
    design = layout["design"]
    if design not in macros:
        return [f"{lef_path} has no MACRO {design}"], None
    macro = macros[design]

    # Header
    header = macro["header"]
    if header.get("CLASS") != ["BLOCK"]:
        findings.append(f"CLASS is {' '.join(header.get('CLASS', ['missing']))}, not BLOCK")
    if header.get("SIZE") != (die[2] - die[0], die[3] - die[1]):
        findings.append(f"SIZE {header.get('SIZE')} differs from the DEF die {microns(die, units)}")
    if header.get("ORIGIN") != (-die[0], -die[1]):
        findings.append(f"ORIGIN is {header.get('ORIGIN', 'missing')}")
    for keyword in ("FOREIGN", "SYMMETRY"):
        if keyword not in header:
            findings.append(f"no {keyword} statement")

    # Keep-out from the DEF
    placement = [rect for layer, rect in layout["blockages"] if layer is None]
    if len(placement) != 1:
        return findings + [f"the DEF has {len(placement)} hard placement blockages, not one keep-out"], None
    keepout = placement[0]
    if keepout[2] != die[2] or keepout[1] != die[1]:
        return findings + [f"the keep-out {microns(keepout, units)} is not at the south-east corner"], None
    footprint = [(die[0], keepout[3], die[2], die[3]), (die[0], die[1], keepout[0], keepout[3])]

    # Obstructions
    obstructions = {}
    for layer, kind, values in macro["obs"]:
        if kind == "polygon":
            rects = polygon_rects(values, lef_path)
        else:
            rects = [values]
        obstructions.setdefault(layer, []).extend(rects)
    for layer in OPEN_LAYERS:
        inside = [rect for rect in obstructions.get(layer, []) if area_overlaps(rect, keepout)]
        if inside:
            findings.append(f"{len(inside)} {layer} obstructions overlap the keep-out, "
                            f"first {microns(inside[0], units)}")
    for layer in CLOSED_LAYERS:
        if not all(covers(part, obstructions.get(layer, [])) for part in footprint):
            findings.append(f"{layer} obstructions leave part of the footprint outside the keep-out open")

    # Straps across the keep-out
    strap_shapes = obstructions.get(STRAP_LAYER, []) + [
        rect for pin in macro["pins"].values() for port in pin["ports"]
        for layer, kind, rect in port if layer == STRAP_LAYER and kind == "rect"]
    straps = [clip(rect, keepout) for layer, rect in layout["wires"]
              if layer == STRAP_LAYER and area_overlaps(rect, keepout)]
    for strap in straps:
        if not covers(strap, strap_shapes):
            findings.append(f"the {STRAP_LAYER} strap {microns(strap, units)} in the keep-out "
                            "is neither obstruction nor pin")
    for via, point in layout["vias"]:
        if keepout[0] < point[0] < keepout[2] and keepout[1] < point[1] < keepout[3]:
            findings.append(f"the DEF has via {via} in the keep-out at {microns(point, units)}")

    # Footprint for the placer
    overlap = obstructions.get("OVERLAP", [])
    if not overlap:
        findings.append("no OVERLAP footprint")
    else:
        if not all(covers(part, overlap) for part in footprint):
            findings.append("the OVERLAP footprint does not cover the block outside the keep-out")
        if any(area_overlaps(rect, keepout) for rect in overlap):
            findings.append("the OVERLAP footprint covers the keep-out")
        if any(rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3]
               for rect in overlap):
            findings.append("the OVERLAP footprint reaches past the outline")

    # Supply pins
    for name, use in SUPPLY_USES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            findings.append(f"supply pin {name} is missing")
            continue
        if pin["USE"] != use or pin["DIRECTION"] != "INOUT":
            findings.append(f"supply pin {name} has USE {pin['USE']} and DIRECTION {pin['DIRECTION']}")
        lef_ports = sorted(tuple(sorted((layer, rect) for layer, kind, rect in port)) for port in pin["ports"])
        def_ports = sorted(tuple(sorted(port["shapes"])) for port in layout["pins"].get(name, {"ports": []})["ports"])
        if len(lef_ports) != SUPPLY_PORTS:
            findings.append(f"supply pin {name} has {len(lef_ports)} ports, not {SUPPLY_PORTS}")
        if any(layer != STRAP_LAYER or kind != "rect" for port in pin["ports"] for layer, kind, _ in port):
            findings.append(f"supply pin {name} has shapes off {STRAP_LAYER}")
        if lef_ports != def_ports:
            findings.append(f"supply pin {name} is shaped unlike the DEF")

    # Signal pins
    signals = {name: pin for name, pin in layout["pins"].items() if pin["USE"] not in ("POWER", "GROUND")}
    for name in sorted(set(macro["pins"]) - set(signals) - set(SUPPLY_USES)):
        findings.append(f"pin {name} is in the LEF only")
    for name, pin in sorted(signals.items()):
        lef_pin = macro["pins"].get(name)
        if lef_pin is None:
            findings.append(f"signal pin {name} is missing")
            continue
        def_shapes = sorted(shape for port in pin["ports"] for shape in port["shapes"])
        lef_shapes = sorted((layer, rect) for port in lef_pin["ports"] for layer, kind, rect in port)
        def_where = sorted({(layer, edge_of(rect, die)) for layer, rect in def_shapes})
        lef_where = sorted({(layer, edge_of(rect, die)) for layer, rect in lef_shapes})
        if lef_where != def_where:
            findings.append(f"signal pin {name} is on {lef_where}, the DEF has {def_where}")
        elif lef_shapes != def_shapes:
            findings.append(f"signal pin {name} is shaped unlike the DEF")
        if lef_pin["DIRECTION"] != pin["DIRECTION"]:
            findings.append(f"signal pin {name} is {lef_pin['DIRECTION']}, the DEF has {pin['DIRECTION']}")
        expected = next((edge for pattern, edge in SIGNAL_EDGES if re.match(pattern, name)), None)
        for layer, rect in def_shapes:
            if layer not in SIGNAL_LAYERS or edge_of(rect, die) != expected:
                findings.append(f"signal pin {name} is on {layer} at the {edge_of(rect, die)} edge, "
                                f"the specification gives {'/'.join(SIGNAL_LAYERS)} at the {expected} edge")
            if (rect[1] == die[1] and rect[2] > keepout[0]) or (rect[2] == die[2] and rect[1] < keepout[3]):
                findings.append(f"signal pin {name} lies on an edge of the keep-out")

    summary = (f"keep-out {microns(keepout, units)} open on {OPEN_LAYERS[0]} to {OPEN_LAYERS[-1]}, "
               f"{len(straps)} {STRAP_LAYER} straps kept, OVERLAP footprint, "
               f"{sum(len(macro['pins'][name]['ports']) for name in SUPPLY_USES if name in macro['pins'])} "
               f"supply ports, {len(signals)} signal pins as in {def_path}")
    return findings, summary


# ------------------------------------------------------------------------------
#  Footprint against a released abstract
# ------------------------------------------------------------------------------

def footprint(macro):
    """Header, pins and obstructions of an abstract as sorted lines, antenna data left out."""
    lines = [f"header {key} {macro['header'][key]}" for key in sorted(macro["header"])]
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        for number, port in enumerate(pin["ports"]):
            for layer, kind, values in port:
                lines.append(f"pin {name} {pin['DIRECTION']} {pin['USE']} port {number} {layer} {kind} {values}")
    for layer, kind, values in macro["obs"]:
        lines.append(f"obs {layer} {kind} {values}")
    return sorted(lines)


def compare_footprint(macro, released_path):
    with open(released_path) as handle:
        released = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not released:
        return [f"{released_path} holds no footprint"]
    current = footprint(macro)
    findings = [f"released {line} is missing" for line in sorted(set(released) - set(current))]
    findings += [f"new {line}" for line in sorted(set(current) - set(released))]
    return findings


def main():
    parser = argparse.ArgumentParser(description="Check the abstract LEF against the final DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--released", help="footprint of the released abstract, which pins and obstructions must equal")
    parser.add_argument("--write-footprint", metavar="FILE", help="write the abstract's footprint and stop")
    arguments = parser.parse_args()
    try:
        if arguments.write_footprint:
            layout = read_def(arguments.def_path)
            macro = read_lef(arguments.lef, layout["units"])[layout["design"]]
            with open(arguments.write_footprint, "w") as handle:
                handle.write(f"# Footprint of {arguments.lef}, written by checks/check_abstract.py --write-footprint\n")
                handle.write("\n".join(footprint(macro)) + "\n")
            print(f"check-abstract wrote {arguments.write_footprint}")
            return 0
        findings, summary = check(arguments.lef, arguments.def_path)
        if arguments.released and summary is not None:
            layout = read_def(arguments.def_path)
            macro = read_lef(arguments.lef, layout["units"])[layout["design"]]
            changes = compare_footprint(macro, arguments.released)
            findings += changes
            summary += f", pins and obstructions equal to {arguments.released}"
    except (OSError, ParseError) as error:
        print(f"check-abstract FAIL {error}")
        return 1
    except Exception:
        traceback.print_exc()
        print("check-abstract FAIL the check itself failed")
        return 1
    if findings:
        for finding in findings[:40]:
            print(f"check-abstract FAIL {finding}")
        if len(findings) > 40:
            print(f"check-abstract FAIL ... and {len(findings) - 40} more")
        print(f"check-abstract FAIL {arguments.lef}: {len(findings)} findings")
        return 1
    print(f"check-abstract PASS {arguments.lef}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
