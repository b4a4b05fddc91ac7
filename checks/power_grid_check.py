#!/usr/bin/env python3
# ============================================================================
#  power_grid_check.py    Drop and current density at 1.25 times peak
# ============================================================================

import argparse
import collections
import csv
import math
import os
import sys

SCALE            = 1.25
DROP_LIMIT_PCT   = 2.0
DENSITY_LIMIT    = 0.70
SUPPLY_V         = 1.20
NETS             = ("VDD", "VSS")
BUCKET_UM        = 20.0
TOLERANCE_UM     = 0.005
VIA_SLACK_UM     = 3.0


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
#  Technology LEF
# ----------------------------------------------------------------------------

class Technology:
    def __init__(self, path):
        self.order = []
        self.kind = {}
        self.width = {}
        self.limit = {}
        self.vias = {}
        self.read(path)

    # Only LAYER and VIA blocks are read. Other blocks are skipped whole,
    # because some of them hold LAYER statements of their own.
    def read(self, path):
        block = None
        layer = None
        via_layer = None
        for number, line in enumerate(open(path), 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if block is None:
                if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                    block = (keyword, words[1])
                elif keyword in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                    block = (keyword, words[0])
                if block and block[0] == "LAYER":
                    layer = block[1]
                    if layer in self.order:
                        raise InputError(f"{path}:{number}: layer {layer} defined twice")
                    self.order.append(layer)
                elif block and block[0] == "VIA":
                    self.vias[block[1]] = {"layers": [], "cuts": 0, "rects": []}
                continue
            if words[0] == "END" and words[1:2] == [block[1]]:
                block = None
                continue
            if block[0] == "LAYER":
                if words[0] == "TYPE":
                    self.kind[layer] = words[1]
                elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
                    self.width[layer] = float(words[1])
                elif words[0] == "DCCURRENTDENSITY":
                    if words[1:2] != ["AVERAGE"] or len(words) != 4 or words[3] != ";":
                        raise InputError(f"{path}:{number}: only a single AVERAGE value is understood")
                    self.limit[layer] = float(words[2])
            elif block[0] == "VIA":
                if words[0] == "LAYER":
                    via_layer = words[1]
                    self.vias[block[1]]["layers"].append(via_layer)
                elif words[0] == "RECT":
                    self.vias[block[1]]["rects"].append(tuple(float(value) for value in words[1:5]))
                    if self.kind.get(via_layer) == "CUT":
                        self.vias[block[1]]["cuts"] += 1

        self.routing = [name for name in self.order if self.kind.get(name) == "ROUTING"]
        if not self.routing:
            raise InputError(f"{path}: no routing layers")

    def cut_between(self, lower, upper):
        low = self.order.index(lower)
        high = self.order.index(upper)
        if low > high:
            low, high = high, low
        between = [name for name in self.order[low + 1:high] if self.kind.get(name) == "CUT"]
        routing = [name for name in self.order[low + 1:high] if self.kind.get(name) == "ROUTING"]
        if len(between) != 1 or routing:
            raise InputError(f"{lower} and {upper} are not neighbouring routing layers")
        return between[0]


# ----------------------------------------------------------------------------
#  Geometry index
# ----------------------------------------------------------------------------

class Shapes:
    """Rectangles of one layer, bucketed on a coarse grid."""

    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, box, item):
        x0, y0, x1, y1 = box
        for bx in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for by in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                self.buckets[(bx, by)].append((box, item))

    def at(self, x, y):
        found = []
        for box, item in self.buckets.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), ()):
            if (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
                    and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM):
                found.append((box, item))
        return found


def union(boxes):
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def placed_box(box, origin, orientation, size):
    x, y = origin
    width, height = size
    x0, y0, x1, y1 = box
    if orientation == "N":
        corners = [(x + x0, y + y0), (x + x1, y + y1)]
    elif orientation == "FS":
        corners = [(x + x0, y + height - y0), (x + x1, y + height - y1)]
    elif orientation == "S":
        corners = [(x + width - x0, y + height - y0), (x + width - x1, y + height - y1)]
    elif orientation == "FN":
        corners = [(x + width - x0, y + y0), (x + width - x1, y + y1)]
    else:
        raise InputError(f"macro orientation {orientation} is not handled")
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# ----------------------------------------------------------------------------
#  Macro LEF
# ----------------------------------------------------------------------------

def read_macro_pins(path):
    """Supply pin rectangles of each macro: {macro: (size, {pin: [(layer, box)]})}."""
    macros = {}
    macro = None
    pin = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            macros[macro] = [None, {}]
        elif macro is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            macros[macro][0] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            layer = None
        elif pin is not None and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
            macros[macro][1][pin] = []
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT" and pin in macros[macro][1]:
            if len(words) != 6:
                raise InputError(f"{path}:{number}: RECT not understood")
            macros[macro][1][pin].append((layer, tuple(float(value) for value in words[1:5])))
        elif pin is not None and words[0] == "POLYGON" and pin in macros[macro][1]:
            raise InputError(f"{path}:{number}: supply pin polygons are not handled")
        elif words[0] == "END" and words[1:2] == [pin]:
            pin = None
        elif words[0] == "END" and words[1:2] == [macro]:
            macro = None
    return macros


# ----------------------------------------------------------------------------
#  DEF
# ----------------------------------------------------------------------------

def def_sections(path):
    """The DEF's units and its VIAS, COMPONENTS and SPECIALNETS statements."""
    units = None
    sections = {"VIAS": [], "COMPONENTS": [], "SPECIALNETS": []}
    current = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in sections:
                current = words[0]
            continue
        if words[:2] == ["END", current]:
            current = None
            continue
        statement.extend(line.replace("(", " ( ").replace(")", " ) ").split())
        if statement and statement[-1] == ";":
            sections[current].append(statement[:-1])
            statement = []
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    return units, sections


def read_def_vias(statements, units, technology):
    """Cut count, layers and footprint of each via, from DEF and LEF."""
    vias = {}
    for name, entry in technology.vias.items():
        routing = [layer for layer in entry["layers"] if technology.kind.get(layer) == "ROUTING"]
        if len(routing) == 2 and entry["cuts"] > 0:
            vias[name] = {"layers": tuple(routing), "cuts": entry["cuts"], "box": union(entry["rects"])}
    for words in statements:
        name = words[1]
        fields = {}
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise InputError(f"via {name}: '{words[index]}' not understood")
            key = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            fields.setdefault(key, []).append(words[index + 2:end])
            index = end
        if "PATTERN" in fields or "POLYGON" in fields:
            raise InputError(f"via {name}: patterns and polygons are not handled")
        if "VIARULE" not in fields:
            rects = [(entry[0], [float(value) / units for value in entry[1:] if value not in ("(", ")")][:4])
                     for entry in fields.get("RECT", [])]
            routing = sorted({layer for layer, _ in rects if technology.kind.get(layer) == "ROUTING"},
                             key=technology.order.index)
            cuts = sum(1 for layer, _ in rects if technology.kind.get(layer) == "CUT")
            if len(routing) != 2 or cuts == 0:
                raise InputError(f"via {name}: neither a via rule nor cut rectangles")
            vias[name] = {"layers": tuple(routing), "cuts": cuts, "box": union([box for _, box in rects])}
            continue
        cut_x, cut_y = (float(value) / units for value in fields["CUTSIZE"][0])
        space_x, space_y = (float(value) / units for value in fields["CUTSPACING"][0])
        bottom_x, bottom_y, top_x, top_y = (float(value) / units for value in fields["ENCLOSURE"][0])
        rows, columns = (int(value) for value in fields.get("ROWCOL", [["1", "1"]])[0])
        origin_x, origin_y = (float(value) / units for value in fields.get("ORIGIN", [["0", "0"]])[0])
        offsets = [float(value) / units for value in fields.get("OFFSET", [["0", "0", "0", "0"]])[0]]
        lower, _, upper = fields["LAYERS"][0]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        reach_x = half_x + max(bottom_x + abs(offsets[0]), top_x + abs(offsets[2]))
        reach_y = half_y + max(bottom_y + abs(offsets[1]), top_y + abs(offsets[3]))
        vias[name] = {"layers": (lower, upper), "cuts": rows * columns,
                      "box": (origin_x - reach_x, origin_y - reach_y, origin_x + reach_x, origin_y + reach_y)}
    return vias


def read_supply_net(statement, units, vias, wires, via_places):
    """Wires and vias of one special net, into wires[layer] and via_places[(lower, upper)]."""
    pins = [statement[index + 2] for index in range(len(statement) - 3)
            if statement[index] == "(" and statement[index + 1] == "*"]
    index = 2
    while index < len(statement) and statement[index] != "+":
        index += 1
    while index < len(statement):
        if statement[index] != "+":
            raise InputError(f"net {statement[1]}: '{statement[index]}' not understood")
        key = statement[index + 1]
        if key in ("ROUTED", "FIXED", "COVER"):
            index = read_paths(statement, index + 2, units, vias, wires, via_places)
        elif key in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "VOLTAGE"):
            index += 3
        else:
            raise InputError(f"net {statement[1]}: '+ {key}' not understood")
    return pins


def read_paths(words, index, units, vias, wires, via_places):
    while True:
        layer = words[index]
        width = float(words[index + 1]) / units
        index += 2
        while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        last = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            if words[index] == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else float(values[0]) / units
                y = last[1] if values[1] == "*" else float(values[1]) / units
                if last is not None:
                    half = width / 2
                    box = (min(last[0], x) - half, min(last[1], y) - half,
                           max(last[0], x) + half, max(last[1], y) + half)
                    wires[layer].add(box, min(box[2] - box[0], box[3] - box[1]))
                last = (x, y)
                index = close + 1
            elif words[index] in vias:
                via = vias[words[index]]
                if last is None or via["box"] is None:
                    raise InputError(f"via {words[index]} has no place or no footprint")
                # The solver puts a via's nodes on the node grid of each
                # layer, up to a few microns beside the via itself
                x0, y0, x1, y1 = via["box"]
                box = (last[0] + x0 - VIA_SLACK_UM, last[1] + y0 - VIA_SLACK_UM,
                       last[0] + x1 + VIA_SLACK_UM, last[1] + y1 + VIA_SLACK_UM)
                via_places[via["layers"]].add(box, (last, via["cuts"]))
                index += 1
            else:
                raise InputError(f"path word '{words[index]}' not understood")
        if index >= len(words) or words[index] == "+":
            return index
        index += 1


def read_layout(def_path, technology, macro_lefs):
    units, sections = def_sections(def_path)
    vias = read_def_vias(sections["VIAS"], units, technology)
    macros = {}
    for path in macro_lefs:
        macros.update(read_macro_pins(path))

    wires = {net: collections.defaultdict(Shapes) for net in NETS}
    via_places = {net: collections.defaultdict(Shapes) for net in NETS}
    pins = {}
    for statement in sections["SPECIALNETS"]:
        if statement[1] in NETS:
            pins[statement[1]] = read_supply_net(statement, units, vias, wires[statement[1]],
                                                 via_places[statement[1]])
    for net in NETS:
        if net not in pins:
            raise InputError(f"{def_path}: no special net {net}")

    placed_macros = 0
    for words in sections["COMPONENTS"]:
        if words[2] not in macros:
            continue
        try:
            place = words.index("(")
        except ValueError:
            raise InputError(f"macro {words[1]} is not placed")
        origin = (float(words[place + 1]) / units, float(words[place + 2]) / units)
        orientation = words[place + 4]
        size, supply_pins = macros[words[2]]
        for net in NETS:
            for pin in pins[net]:
                for layer, box in supply_pins.get(pin, ()):
                    placed = placed_box(box, origin, orientation, size)
                    wires[net][layer].add(placed, min(placed[2] - placed[0], placed[3] - placed[1]))
        placed_macros += 1
    return wires, via_places, placed_macros


# ----------------------------------------------------------------------------
#  Segment currents and pin voltages
# ----------------------------------------------------------------------------

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_table(path, columns):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = [name.strip() for name in next(rows, [])]
        if header != columns:
            raise InputError(f"{path}: header {header} not understood")
        for number, row in enumerate(rows, 2):
            if len(row) != len(columns):
                raise InputError(f"{path}:{number}: {len(row)} fields")
            yield number, row


def worst_drop(path, net, supply):
    worst = None
    place = None
    for number, row in read_table(path, VOLTAGE_COLUMNS):
        try:
            voltage = float(row[5])
        except ValueError:
            raise InputError(f"{path}:{number}: voltage '{row[5]}' not understood")
        drop = supply - voltage if net == "VDD" else voltage
        if worst is None or drop > worst:
            worst = drop
            place = f"{row[0]}/{row[1]}"
    if worst is None:
        raise InputError(f"{path}: no pins")
    return worst, place


def densities(path, net, technology, wires, via_places):
    """Worst density per layer as a share of its DC limit, at peak."""
    worst = {}
    unmatched = collections.Counter()
    via_current = collections.defaultdict(float)
    via_cuts = {}

    def note(layer, share, value, where):
        if layer not in worst or share > worst[layer][0]:
            worst[layer] = (share, value, where)

    for number, row in read_table(path, CURRENT_COLUMNS):
        try:
            x0, y0, x1, y1 = (float(row[index]) for index in (1, 2, 4, 5))
            current_ma = abs(float(row[6])) * 1000.0
        except ValueError:
            raise InputError(f"{path}:{number}: numbers not understood")
        lower, upper = row[0], row[3]
        for layer in (lower, upper):
            if technology.kind.get(layer) != "ROUTING":
                raise InputError(f"{path}:{number}: {layer} is no routing layer")

        if lower == upper:
            start = {id(box): width for box, width in wires[net][lower].at(x0, y0)}
            widths = [width for box, width in wires[net][lower].at(x1, y1) if id(box) in start]
            if widths:
                value = current_ma / max(widths)
                note(lower, value / technology.limit[lower], value, f"({x0:.2f}, {y0:.2f})")
            else:
                value = current_ma / technology.width[lower]
                note((lower, "pins"), value / technology.limit[lower], value, f"({x0:.2f}, {y0:.2f})")
                unmatched[lower] += 1
            continue

        key = (lower, upper) if technology.order.index(lower) < technology.order.index(upper) else (upper, lower)
        cut = technology.cut_between(*key)
        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
        candidates = via_places[net][key].at(x0, y0) + via_places[net][key].at(x1, y1)
        if candidates:
            (centre, cuts) = min(candidates, key=lambda entry: math.dist(entry[1][0], middle))[1]
            via_current[(cut, centre)] += current_ma
            via_cuts[(cut, centre)] = cuts
        else:
            note((cut, "pins"), current_ma / technology.limit[cut], current_ma, f"({x0:.2f}, {y0:.2f})")
            unmatched[cut] += 1

    # A via array may carry several segments, so its current is summed first
    for (cut, centre), current_ma in via_current.items():
        value = current_ma / via_cuts[(cut, centre)]
        note(cut, value / technology.limit[cut], value, f"({centre[0]:.2f}, {centre[1]:.2f})")
    return worst, unmatched


# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--case", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--supply", type=float, default=SUPPLY_V)
    arguments = parser.parse_args()

    failures = 0
    items = 0

    def report(passed, text):
        nonlocal failures, items
        items += 1
        failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {text}")

    try:
        technology = Technology(arguments.lef)
        wires, via_places, macros = read_layout(arguments.def_path, technology, arguments.macro_lef)
    except (InputError, OSError, StopIteration, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  layout not read: {error}")
        print("ir-density FAIL  the layout could not be read")
        return 1
    print(f"layout {arguments.def_path}: {macros} macros, limits from {arguments.lef}")

    drop_limit_mv = arguments.supply * DROP_LIMIT_PCT * 10.0
    for name, folder in arguments.case:
        for net in NETS:
            try:
                drop, place = worst_drop(os.path.join(folder, f"{net}.voltage.csv"), net, arguments.supply)
                worst, unmatched = densities(os.path.join(folder, f"{net}.current.csv"), net,
                                             technology, wires, via_places)
            except (InputError, OSError, StopIteration) as error:
                report(False, f"{name} {net}: {error}")
                continue

            scaled_mv = drop * SCALE * 1000.0
            report(scaled_mv <= drop_limit_mv,
                   f"{name} {net} drop {scaled_mv:.2f} mV at 1.25 x peak "
                   f"({scaled_mv / arguments.supply / 10.0:.2f}% of {arguments.supply:.2f} V, "
                   f"limit {DROP_LIMIT_PCT:.1f}%), {drop * 1000.0:.2f} mV at peak, at {place}")

            for layer in technology.order:
                for key in (layer, (layer, "pins")):
                    if key not in worst:
                        continue
                    share, value, where = worst[key]
                    if technology.kind[layer] == "ROUTING":
                        unit = "mA/um"
                        what = layer if key == layer else f"{layer} off the grid wires ({unmatched[layer]} segments at the minimum width)"
                    else:
                        unit = "mA/cut"
                        what = layer if key == layer else f"{layer} off the grid vias ({unmatched[layer]} segments as single cuts)"
                    report(share * SCALE <= DENSITY_LIMIT,
                           f"{name} {net} {what} {value * SCALE:.3f} {unit} at 1.25 x peak, "
                           f"{share * SCALE * 100.0:.1f}% of {technology.limit[layer]:g} "
                           f"(limit {DENSITY_LIMIT * 100.0:.0f}%), at {where}")

    if failures:
        print(f"ir-density FAIL  {failures} of {items} items failed")
        return 1
    print(f"ir-density PASS  {items} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
