#!/usr/bin/env python3
# ============================================================================
#  power_grid_check.py    Drop, taps and current density at 1.25 times peak
# ============================================================================

import argparse
import collections
import csv
import hashlib
import itertools
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

SCALE            = 1.25
# Release 1.1's workload case of 1.25 x 36.27 = 45.34 mW at 133 MHz, scaled
# with the clock to the 160 MHz grade: 45.34 x 7.5 / 6.25 = 54.41 mW
CASE_FLOOR_MW    = 54.41
DROP_LIMIT_PCT   = 2.0
DENSITY_LIMIT    = 0.70
SUPPLY_V         = 1.20
NETS             = ("VDD", "VSS")
BUCKET_UM        = 20.0
PIN_BUCKET_UM    = 2.0
TOLERANCE_UM     = 0.005
VIA_SLACK_UM     = 3.0
MACRO_PREFIX     = "RM_"
CLOCK_PINS       = ("A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK")
SOLVE_SCRIPT     = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_grid_solve.tcl")
SOLVE_TIMEOUT_S  = 1800
SOLVE_JOBS       = 4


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

    def __init__(self, bucket_um=BUCKET_UM):
        self.bucket_um = bucket_um
        self.buckets = collections.defaultdict(list)

    def add(self, box, item):
        x0, y0, x1, y1 = box
        size = self.bucket_um
        for bx in range(int((x0 - TOLERANCE_UM) // size), int((x1 + TOLERANCE_UM) // size) + 1):
            for by in range(int((y0 - TOLERANCE_UM) // size), int((y1 + TOLERANCE_UM) // size) + 1):
                self.buckets[(bx, by)].append((box, item))

    def at(self, x, y):
        found = []
        size = self.bucket_um
        for box, item in self.buckets.get((int(x // size), int(y // size)), ()):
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
        raise InputError(f"orientation {orientation} is not handled")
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
    """The DEF's units and its DIEAREA, VIAS, COMPONENTS, PINS and SPECIALNETS statements."""
    units = None
    sections = {"VIAS": [], "COMPONENTS": [], "PINS": [], "SPECIALNETS": [], "DIEAREA": []}
    current = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                sections["DIEAREA"] = [float(value) for value in words if value.lstrip("-").isdigit()]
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


PIN_MIRROR = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}


def read_block_pins(statements, units):
    """Shapes of the VDD and VSS block pins: {net: [(layer, box)]}."""
    shapes = {net: [] for net in NETS}
    for words in statements:
        if words[1] not in NETS:
            continue
        boxes = []
        index = 2
        while index < len(words):
            if words[index:index + 2] == ["+", "LAYER"]:
                layer = words[index + 2]
                index = words.index("(", index)
                corners = [value for value in words[index:index + 8] if value not in ("(", ")")]
                boxes.append((layer, [float(value) / units for value in corners]))
                index += 8
            elif words[index:index + 2] in (["+", "POLYGON"], ["+", "VIA"]):
                raise InputError(f"pin {words[1]}: {words[index + 1]} shapes are not handled")
            elif words[index:index + 2] in (["+", "FIXED"], ["+", "PLACED"]):
                x, y = float(words[index + 3]) / units, float(words[index + 4]) / units
                orientation = words[index + 6]
                if orientation not in PIN_MIRROR:
                    raise InputError(f"pin {words[1]}: orientation {orientation} is not handled")
                sign_x, sign_y = PIN_MIRROR[orientation]
                for layer, (x0, y0, x1, y1) in boxes:
                    xs = (x + sign_x * x0, x + sign_x * x1)
                    ys = (y + sign_y * y0, y + sign_y * y1)
                    shapes[words[1]].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                boxes = []
                index += 7
            else:
                index += 1
    for net in NETS:
        if not shapes[net]:
            raise InputError(f"no placed block pin on {net}")
    return shapes


def read_layout(def_path, technology, macro_lefs, cell_lefs):
    units, sections = def_sections(def_path)
    vias = read_def_vias(sections["VIAS"], units, technology)
    macros = {}
    for path in macro_lefs:
        macros.update(read_macro_pins(path))
    cells = {}
    for path in cell_lefs:
        cells.update(read_macro_pins(path))
    if not cells:
        raise InputError(f"no cell with supply pins in {', '.join(cell_lefs)}")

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

    # Supply pin shapes of the placed cells
    pin_shapes = {net: collections.defaultdict(lambda: Shapes(PIN_BUCKET_UM)) for net in NETS}
    placed_cells = 0
    for words in sections["COMPONENTS"]:
        if words[2] not in cells or words[2] in macros:
            continue
        try:
            place = words.index("(")
        except ValueError:
            raise InputError(f"cell {words[1]} is not placed")
        origin = (float(words[place + 1]) / units, float(words[place + 2]) / units)
        size, supply_pins = cells[words[2]]
        for net in NETS:
            for pin in pins[net]:
                for layer, box in supply_pins.get(pin, ()):
                    placed = placed_box(box, origin, words[place + 4], size)
                    pin_shapes[net][layer].add(placed, words[1])
        placed_cells += 1

    placed_macros = []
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
        placed_macros.append(placed_box((0.0, 0.0) + size, origin, orientation, size))

    die = sections["DIEAREA"]
    if len(die) < 4:
        raise InputError(f"{def_path}: no DIEAREA")
    outline = (min(die[0::2]) / units, min(die[1::2]) / units, max(die[0::2]) / units, max(die[1::2]) / units)
    return {"wires": wires, "via_places": via_places, "macros": placed_macros, "outline": outline,
            "pin_shapes": pin_shapes, "cells": placed_cells, "pin_statements": sections["PINS"], "units": units}


# ----------------------------------------------------------------------------
#  Power of the sign-off run and of its macros
# ----------------------------------------------------------------------------

def read_tsv(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def signoff_power(run):
    """Power in mW of a sign-off power run, its inputs, each macro's power,
    the run's figures, and each macro's leakage."""
    path = os.path.join(run, "report.json")
    try:
        report = json.load(open(path))
        figures = report["figures"]
        power_mw = float(figures["power_mw"])
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power figure or inputs ({error})")

    path = os.path.join(run, "power", "instances.tsv")
    macros = {}
    leakage = {}
    total_mw = 0.0
    try:
        for row in read_tsv(path):
            total_mw += float(row["total_w"]) * 1000.0
            if row["cell"].startswith(MACRO_PREFIX):
                macros[row["instance"]] = float(row["total_w"]) * 1000.0
                leakage[row["instance"]] = float(row["leakage_w"]) * 1000.0
    except (KeyError, ValueError, TypeError) as error:
        raise InputError(f"{path}: not understood ({error})")
    if not macros:
        raise InputError(f"{path}: no macros")
    if abs(total_mw - power_mw) > 0.001 * power_mw:
        raise InputError(f"{path}: the instances add up to {total_mw:.3f} mW, the run reports {power_mw:.3f} mW")
    return power_mw, inputs, macros, figures, leakage


def traced_from_breakdown(path, macros):
    """Macro power in mW with the clock-pin power of the traced port states,
    from the macro table of the power breakdown of the same run."""
    traced = {}
    try:
        for row in read_tsv(path):
            name = row["macro"]
            if name not in macros:
                raise InputError(f"{path}: {name} is no macro of the sign-off run")
            total = float(row["total_mw"])
            if abs(total - macros[name]) > 1e-4 + 1e-3 * macros[name]:
                raise InputError(f"{path}: {name} draws {total:.4f} mW there and {macros[name]:.4f} mW "
                                 f"in the sign-off run, so the breakdown is of another run")
            traced[name] = total - float(row["clock_pins_mw"]) + float(row["traced_clock_mw"])
    except (KeyError, ValueError, TypeError) as error:
        raise InputError(f"{path}: not understood ({error})")
    missing = sorted(set(macros) - set(traced))
    if missing:
        raise InputError(f"{path}: no figures for {', '.join(missing)}")
    return traced


def condition_terms(condition):
    """The (pin, value) terms of a when condition that is a plain conjunction."""
    if re.search(r"[|()^+]", condition):
        raise InputError(f"when condition '{condition}' is not a plain conjunction")
    return [(name, 0 if negated else 1)
            for negated, name in re.findall(r"(!?)\s*(\w+)", condition)]


def clock_tables(path):
    """Rise energy in pJ of each when condition of the macro's clock pins."""
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    text = open(path).read()
    tables = {}
    for pin in CLOCK_PINS:
        start = text.find(f"pin({pin})")
        if start < 0:
            raise InputError(f"{path}: no pin {pin}")
        ends = [index for index in (text.find("pin(", start + 1), text.find("bus(", start + 1)) if index > 0]
        block = text[start:min(ends, default=len(text))]
        found = re.findall(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(\s*"?([-+0-9.eE]+)"?\s*\)',
                           block)
        if not found:
            raise InputError(f"{path}: no state-dependent rise power on {pin}")
        tables[pin] = [(condition_terms(condition), float(value)) for condition, value in found]
    return tables


def pin_activity(path, instances):
    """(toggles per second, duty) of each pin of the instances, from the run's activity file."""
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    pattern = re.compile(r'^set "::so::activity\(([^)]*)\)" \{(\S+) (\S+)\}')
    activity = {}
    for line in open(path):
        found = pattern.match(line)
        if found and found.group(1).rpartition(".")[0] in instances:
            instance, _, pin = found.group(1).rpartition(".")
            activity[(instance, pin)] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise InputError(f"{path}: no activity on the macros")
    return activity


def instance_pin_nets(path, instances):
    """Net of each connected pin of the instances, from the NETS section of a DEF."""
    nets = {}
    section = False
    net = None
    for line in open(path):
        words = line.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if not section:
            section = words[0] == "NETS"
            continue
        if words[:2] == ["END", "NETS"]:
            break
        if words[0] == "-":
            net = words[1]
            words = words[2:]
        for index, word in enumerate(words):
            if word in ("+", ";"):
                net = None
                break
            if net is not None and word == "(" and words[index + 1] in instances:
                nets[(words[index + 1], words[index + 2])] = net
    return nets


def state_energy(table, state):
    return sum(value for terms, value in table if all(state[name] == level for name, level in terms))


def independent_energy(table, duties):
    """Energy of one rise with every condition weighted by a product of pin
    duties, as the timer of the sign-off run weights them."""
    energy = 0.0
    for terms, value in table:
        weight = 1.0
        for name, level in terms:
            weight *= duties[name] if level else 1.0 - duties[name]
        energy += weight * value
    return energy


def clock_energy(table, fixed, moving, nets, scale=1.0):
    """Energy of one rise with the moving pins at their duties times scale,
    and whether the joint states are bounded only."""
    duties = {pin: duty * scale for pin, duty in moving.items()}
    low = state_energy(table, dict(fixed, **{pin: 0 for pin in moving}))
    shared = {nets[pin] for pin in moving}
    if len(shared) == 1:
        duty = next(iter(duties.values()))
        return duty * state_energy(table, dict(fixed, **{pin: 1 for pin in moving})) + (1.0 - duty) * low, False
    if not moving:
        return low, False

    # Enables on one net change state together, so their duty gives the
    # joint states. Enables on several nets are bounded: a state with any of
    # them at 1 is taken at the worst such state, for the sum of the nets'
    # duties.
    reach = min(1.0, sum(max(duty for pin, duty in duties.items() if nets[pin] == net) for net in shared))
    worst = max(state_energy(table, dict(fixed, **dict(zip(moving, levels))))
                for levels in itertools.product((0, 1), repeat=len(moving)) if any(levels))
    return reach * max(worst, low) + (1.0 - reach) * low, True


def macro_clocks(run, def_path, macros):
    """Clock-pin power in mW of each macro: as the timer of the sign-off run
    weights it, at the joint port states of the activity, with every enable
    low, and the pin duties that the model reads."""
    tables = clock_tables(os.path.join(run, "power", "macro0.lib"))
    activity = pin_activity(os.path.join(run, "activity", "activity.tcl"), set(macros))
    nets = instance_pin_nets(def_path, set(macros))
    clocks = {}
    for macro in macros:
        entry = {"independent": 0.0, "joint": 0.0, "low": 0.0, "bounded": False, "pins": [], "activity": {}}
        for clock in CLOCK_PINS:
            if (macro, clock) not in activity:
                raise InputError(f"no activity on {macro}/{clock}")
            rises = activity[(macro, clock)][0] / 2.0
            table = tables[clock]
            duties = {}
            fixed = {}
            moving = {}
            for pin in sorted({name for terms, _ in table for name, _ in terms}):
                if (macro, pin) not in activity:
                    raise InputError(f"no activity on {macro}/{pin}")
                toggles, duty = activity[(macro, pin)]
                duties[pin] = duty
                if toggles > 0.0:
                    moving[pin] = duty
                elif min(duty, 1.0 - duty) < 1e-6:
                    fixed[pin] = round(duty)
                else:
                    raise InputError(f"{macro}/{pin} never toggles but has a duty of {duty:g}")
            pin_nets = {pin: nets.get((macro, pin), (macro, pin)) for pin in moving}
            joint, bounded = clock_energy(table, fixed, moving, pin_nets)
            entry["independent"] += rises * independent_energy(table, duties) * 1e-9
            entry["joint"] += rises * joint * 1e-9
            entry["low"] += rises * clock_energy(table, fixed, moving, pin_nets, 0.0)[0] * 1e-9
            entry["bounded"] |= bounded
            entry["pins"].append((rises, table, fixed, moving, pin_nets))
        entry["activity"] = {pin: value for (instance, pin), value in activity.items() if instance == macro}
        clocks[macro] = entry
    return clocks


def traced_from_activity(run, def_path, macros):
    """Macro power in mW with the clock pins at the port states that the
    activity gives, and the macros where it bounds them only."""
    clocks = macro_clocks(run, def_path, macros)
    traced = {macro: macros[macro] - clocks[macro]["independent"] + clocks[macro]["joint"] for macro in macros}
    return traced, {macro for macro in macros if clocks[macro]["bounded"]}


def march_groups(run, def_path, macros, leakage, groups):
    """Power in mW of every macro while its own group is marched and while
    another group is, and the share of the window that each group takes."""
    clocks = macro_clocks(run, def_path, macros)
    member = {}
    for group, prefixes in groups:
        for macro in macros:
            if any(macro.startswith(prefix) for prefix in prefixes.split(",")):
                if macro in member:
                    raise InputError(f"{macro} lies in groups {member[macro]} and {group}")
                member[macro] = group
    missing = sorted(set(macros) - set(member))
    if missing:
        raise InputError(f"{', '.join(missing)} in no march group")

    windows = {}
    tested = {}
    idle = {}
    for macro, power_mw in macros.items():
        entry = clocks[macro]
        if "A_BIST_EN" not in entry["activity"]:
            raise InputError(f"no activity on {macro}/A_BIST_EN")
        window = entry["activity"]["A_BIST_EN"][1]
        if window <= 1e-6:
            raise InputError(f"{macro} is never under test in the window (A_BIST_EN duty {window:g})")
        group = member[macro]
        windows.setdefault(group, []).append(window)

        # Within its window the enables of a macro keep the duty of the whole
        # run divided by the window, and outside it they are low
        window_clock = 0.0
        for rises, table, fixed, moving, pin_nets in entry["pins"]:
            if any(duty > window * 1.001 for duty in moving.values()):
                raise InputError(f"{macro}: an enable is high for longer than A_BIST_EN")
            window_clock += rises * clock_energy(table, fixed, moving, pin_nets, 1.0 / window)[0] * 1e-9

        # Every part of the sign-off figure other than the clock pins and the
        # leakage is taken as march activity, inside the window only
        rest = power_mw - entry["independent"] - leakage[macro]
        if rest < -1e-4:
            raise InputError(f"{macro}: clock pins {entry['independent']:.4f} mW and leakage exceed the "
                             f"sign-off figure {power_mw:.4f} mW")
        tested[macro] = window_clock + max(rest, 0.0) / window + leakage[macro]
        idle[macro] = entry["low"] + leakage[macro]

    shares = {}
    for group, values in windows.items():
        if max(values) - min(values) > 0.01 * max(values):
            raise InputError(f"group {group}: A_BIST_EN duties from {min(values):.4f} to {max(values):.4f}, "
                             f"so its macros are not marched together")
        shares[group] = sum(values) / len(values)
    if sum(shares.values()) > 1.0 + 1e-3:
        raise InputError(f"the group windows add up to {sum(shares.values()):.3f} of the run")

    powers = {group: {macro: tested[macro] if member[macro] == group else idle[macro] for macro in macros}
              for group, _ in groups}
    return powers, shares, member, tested, idle


# The case never drops below release 1.1's workload case, because the power
# work lowers the sign-off figure while the grid stays.
def case_power(peak_mw):
    return max(SCALE * peak_mw, CASE_FLOOR_MW)


# ----------------------------------------------------------------------------
#  Added macro current
# ----------------------------------------------------------------------------

def solve_added(cases, arguments):
    """Solve each case's grid with the macros alone at their added power. The
    solutions add to those of the sign-off run, because drop and current are
    linear in the load."""
    solved = [case for case in cases if any(case["added"].values())]
    if not arguments.grid_lef and solved:
        raise InputError("no LEF views of the layout for the solver")
    jobs = []
    for case in solved:
        folder = os.path.join(arguments.work, case["name"])
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        powers = os.path.join(folder, "powers.txt")
        with open(powers, "w") as handle:
            for macro, added_mw in sorted(case["added"].items()):
                handle.write(f"{macro} {added_mw / 1000.0!r}\n")
        case["added_folder"] = folder
        for net in NETS:
            environment = dict(os.environ, GRID_LEFS=" ".join(arguments.grid_lef), GRID_DEF=os.path.abspath(arguments.def_path),
                               GRID_NET=net, GRID_SUPPLY=f"{arguments.supply:g}", GRID_POWERS=os.path.abspath(powers),
                               GRID_OUT=os.path.abspath(folder))
            jobs.append((case, net, os.path.join(folder, f"{net}.log"), environment))

    # One solver thread a job, at most SOLVE_JOBS at once
    command = [arguments.solver, "-no_splash", "-no_init", "-threads", "1", "-exit", SOLVE_SCRIPT]
    running = []
    failed = []
    for index, (case, net, log, environment) in enumerate(jobs):
        try:
            with open(log, "w") as handle:
                process = subprocess.Popen(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
        except OSError as error:
            for entry in running:
                entry[3].kill()
            raise InputError(f"{arguments.solver} did not start: {error}")
        running.append((case, net, log, process, time.monotonic()))
        if len(running) == SOLVE_JOBS or index == len(jobs) - 1:
            while running:
                failed += finish_solve(*running.pop(0))

    if failed:
        raise InputError(f"the solve of the added macro power failed: {'; '.join(failed)}")


def finish_solve(case, net, log, process, start):
    try:
        status = process.wait(timeout=max(SOLVE_TIMEOUT_S - (time.monotonic() - start), 1.0))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        status = "time-out"
    text = open(log).read()
    found = re.search(r"^grid powers: (\d+) instances, (-?[0-9.]+) mW", text, re.MULTILINE)
    solved = (status == 0 and "grid solve done" in text and found is not None
              and int(found.group(1)) == len(case["added"])
              and abs(float(found.group(2)) - case["added_mw"]) <= 1e-4)
    return [] if solved else [f"{case['name']} {net} (exit {status}, see {log})"]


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


def read_summed(path, added, columns, keys):
    """Rows of a sign-off solution, each with the value of the same row of the
    added solution, "0" where there is none."""
    rows = read_table(path, columns)
    if added is None:
        for number, row in rows:
            yield number, row, "0"
        return
    for (number, row), (_, other) in itertools.zip_longest(rows, read_table(added, columns), fillvalue=(0, None)):
        if row is None or other is None or row[:keys] != other[:keys]:
            raise InputError(f"{path} and {added} differ at line {number}, so they are not of one grid")
        yield number, row, other[-1]


def pin_drops(path, net, supply, added=None):
    """Drop of every pin, as (x, y, drop) in um and V, and the worst pin's row."""
    drops = []
    worst = None
    for number, row, extra in read_summed(path, added, VOLTAGE_COLUMNS, 5):
        try:
            x, y, voltage, extra = float(row[3]), float(row[4]), float(row[5]), float(extra)
        except ValueError:
            raise InputError(f"{path}:{number}: place or voltage not understood")
        drop = supply - voltage if net == "VDD" else voltage
        if added is not None:
            drop += supply - extra if net == "VDD" else extra
        drops.append((x, y, drop))
        if worst is None or drop > worst[0]:
            worst = (drop, row)
    if worst is None:
        raise InputError(f"{path}: no pins")
    return drops, worst


def inside(box, x, y):
    return (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
            and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM)


def overlap(first, second):
    return (first[0] < second[2] - TOLERANCE_UM and second[0] < first[2] - TOLERANCE_UM
            and first[1] < second[3] - TOLERANCE_UM and second[1] < first[3] - TOLERANCE_UM)


# The solver writes the size of each segment current and not its direction.
# So the currents of the two solutions add as sizes, which never reads less
# than the true sum.
def densities(path, net, technology, wires, via_places, pin_shapes, taps=(), added=None):
    """Worst density per layer as a share of its DC limit, at peak, and the
    current of each tap in taps, a list of (layer, box), in mA."""
    worst = {}
    tap_current = [0.0] * len(taps)
    unmatched = collections.Counter()
    series = collections.Counter()
    refused = collections.Counter()
    worst_refused = None
    via_current = collections.defaultdict(float)
    via_cuts = {}

    def note(layer, share, value, where):
        if layer not in worst or share > worst[layer][0]:
            worst[layer] = (share, value, where)

    # The solver may put a cell's pin node in series with a rail, so that the
    # rail's current runs through a segment off the rail wire. Such a segment
    # is taken at the rail's width only if it runs from the rail wire to a
    # node that is no dead end, lies under the rail's span, and ends inside a
    # supply pin shape of a placed cell that overlaps that rail wire. Every
    # other segment off the grid wires stays at the minimum width.
    def rails_spanned(layer, start, end):
        found = []
        for rail_end, pin_end in ((start, end), (end, start)):
            for box, width in wires[net][layer].at(*rail_end):
                if (box[0] <= min(start[0], end[0]) and box[2] >= max(start[0], end[0])
                        and box[2] - box[0] > box[3] - box[1]):
                    found.append((box, width, pin_end))
        return found

    rows = list(read_summed(path, added, CURRENT_COLUMNS, 6))
    degree = collections.Counter()
    for number, row, extra in rows:
        degree[(row[0], row[1], row[2])] += 1
        degree[(row[3], row[4], row[5])] += 1

    for number, row, extra in rows:
        try:
            x0, y0, x1, y1 = (float(row[index]) for index in (1, 2, 4, 5))
            current_ma = (abs(float(row[6])) + abs(float(extra))) * 1000.0
        except ValueError:
            raise InputError(f"{path}:{number}: numbers not understood")
        lower, upper = row[0], row[3]
        for layer in (lower, upper):
            if technology.kind.get(layer) != "ROUTING":
                raise InputError(f"{path}:{number}: {layer} is no routing layer")

        # Every node inside a pin is held at the supply, so a tap's current
        # is the sum over the segments that leave the pin.
        for index, (layer, box) in enumerate(taps):
            if (lower == layer and inside(box, x0, y0)) != (upper == layer and inside(box, x1, y1)):
                tap_current[index] += current_ma

        if lower == upper:
            start = {id(box): width for box, width in wires[net][lower].at(x0, y0)}
            widths = [width for box, width in wires[net][lower].at(x1, y1) if id(box) in start]
            if not widths and min(degree[(row[0], row[1], row[2])], degree[(row[3], row[4], row[5])]) >= 2:
                rails = rails_spanned(lower, (x0, y0), (x1, y1))
                widths = [width for box, width, pin_end in rails
                          if any(overlap(box, pin) for pin, _ in pin_shapes[net][lower].at(*pin_end))]
                if widths:
                    series[lower] += 1
                elif rails:
                    refused[lower] += 1
                    share = current_ma / technology.width[lower] / technology.limit[lower]
                    if worst_refused is None or share > worst_refused[0]:
                        worst_refused = (share, lower, (x0, y0), (x1, y1))
            if widths:
                value = current_ma / max(widths)
                note(lower, value / technology.limit[lower], value, (x0, y0))
            else:
                value = current_ma / technology.width[lower]
                note((lower, "pins"), value / technology.limit[lower], value, (x0, y0))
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
            note((cut, "pins"), current_ma / technology.limit[cut], current_ma, (x0, y0))
            unmatched[cut] += 1

    # A via array may carry several segments, so its current is summed first
    for (cut, centre), current_ma in via_current.items():
        value = current_ma / via_cuts[(cut, centre)]
        note(cut, value / technology.limit[cut], value, centre)
    name = os.path.basename(path)
    print(f"{name}: {sum(series.values())} segments in series with a rail taken at its width")
    if refused:
        share, layer, start, end = worst_refused
        print(f"{name}: {sum(refused.values())} segments from a rail to a node in no pin shape over that rail "
              f"kept at the minimum width, the highest {layer} ({start[0]:.3f}, {start[1]:.3f}) to "
              f"({end[0]:.3f}, {end[1]:.3f}) at {share * 100.0:.1f}% of the limit at peak")
    return worst, unmatched, tap_current


# ----------------------------------------------------------------------------
#  Views
# ----------------------------------------------------------------------------

MAP_BIN_UM     = 10.0
MAP_ZOOM       = 4
MAP_MARGIN     = 24
MAP_TITLE      = 34
MAP_BAR        = 70
MAP_EMPTY      = (205, 205, 205)
MAP_COLOURS    = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def text_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [header, ["-" * width for width in widths]] + rows]
    return "\n".join(lines)


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def density_rows(net, technology, worst, unmatched, factor):
    rows = []
    for layer in technology.order:
        if layer not in technology.limit:
            continue
        routing = technology.kind[layer] == "ROUTING"
        unit = "mA/um" if routing else "mA/cut"
        kinds = [(layer, "grid wire" if routing else "grid via"),
                 ((layer, "pins"), "cell pin, minimum width" if routing else "single cut")]
        found = [(key, kind) for key, kind in kinds if key in worst]
        if not found:
            rows.append([net, layer, "no segment", "", "", "", unit, f"{technology.limit[layer]:g}", "", "", "", ""])
        for key, kind in found:
            share, value, (x, y) = worst[key]
            entries = unmatched[layer] if key != layer else ""
            rows.append([net, layer, kind, entries, f"{value:.4f}", f"{value * factor:.4f}", unit,
                         f"{technology.limit[layer]:g}", f"{share * factor * 100.0:.1f}",
                         f"{DENSITY_LIMIT * 100.0:.0f}", f"{x:.2f}", f"{y:.2f}"])
    return rows


# NumPy is imported only for the map, so that the judgement alone runs on any
# Python 3.
def colour_ramp(values):
    """Colours of values between 0 and 1 along MAP_COLOURS."""
    import numpy
    stops = numpy.linspace(0.0, 1.0, len(MAP_COLOURS))
    table = numpy.array(MAP_COLOURS, dtype=float)
    clipped = numpy.clip(values, 0.0, 1.0)
    return numpy.stack([numpy.interp(clipped, stops, table[:, channel]) for channel in range(3)], axis=-1)


def draw_map(path, case, nets, layout, scale_mv, supply):
    """One panel of binned drop at the case power for each net, stacked, with a colour bar."""
    factor = case["factor"]
    import numpy
    if shutil.which("convert") is None:
        raise InputError("ImageMagick convert is not installed")

    x_min, y_min, x_max, y_max = layout["outline"]
    columns = max(int(round((x_max - x_min) / MAP_BIN_UM)), 1)
    rows = max(int(round((y_max - y_min) / MAP_BIN_UM)), 1)
    bin_x, bin_y = (x_max - x_min) / columns, (y_max - y_min) / rows
    panel_width, panel_height = columns * MAP_ZOOM, rows * MAP_ZOOM
    width = panel_width + 2 * MAP_MARGIN
    height = len(nets) * (MAP_TITLE + panel_height) + MAP_BAR + MAP_MARGIN
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    labels = []

    def to_pixel(top, x, y):
        column = min(int((x - x_min) / bin_x * MAP_ZOOM), panel_width - 1)
        row = min(int((y - y_min) / bin_y * MAP_ZOOM), panel_height - 1)
        return MAP_MARGIN + column, top + panel_height - 1 - row

    def outline(top, box, colour, thickness=1):
        left, bottom = to_pixel(top, box[0], box[1])
        right, upper = to_pixel(top, box[2], box[3])
        for step in range(thickness):
            image[upper + step, left:right + 1] = colour
            image[bottom - step, left:right + 1] = colour
            image[upper:bottom + 1, left + step] = colour
            image[upper:bottom + 1, right - step] = colour

    for order, (net, result) in enumerate(nets.items()):
        top = order * (MAP_TITLE + panel_height) + MAP_TITLE
        points = numpy.array(result["drops"])
        column = numpy.clip(((points[:, 0] - x_min) / bin_x).astype(int), 0, columns - 1)
        row = numpy.clip(((points[:, 1] - y_min) / bin_y).astype(int), 0, rows - 1)
        binned = numpy.full((rows, columns), -1.0)
        numpy.maximum.at(binned, (row, column), points[:, 2] * factor * 1000.0)
        colours = colour_ramp(binned / scale_mv)
        colours[binned < 0] = MAP_EMPTY
        panel = numpy.repeat(numpy.repeat(colours[::-1], MAP_ZOOM, axis=0), MAP_ZOOM, axis=1)
        image[top:top + panel_height, MAP_MARGIN:MAP_MARGIN + panel_width] = panel.astype(numpy.uint8)

        for box in layout["macros"]:
            outline(top, box, (90, 90, 90))
        for pin_net, shapes in layout["pins"].items():
            for _, box in shapes:
                left, bottom = to_pixel(top, box[0], box[1])
                right, upper = to_pixel(top, box[2], box[3])
                image[upper:bottom + 1, left:right + 1] = (255, 255, 255) if pin_net == net else (0, 0, 0)
                outline(top, box, (0, 0, 0))

        drop, worst = result["worst"]
        x, y = to_pixel(top, float(worst[3]), float(worst[4]))
        for reach, thick, colour in ((12, 3, (255, 255, 255)), (10, 1, (220, 0, 0))):
            image[max(y - thick, 0):y + thick + 1, max(x - reach, 0):x + reach + 1] = colour
            image[max(y - reach, 0):y + reach + 1, max(x - thick, 0):x + thick + 1] = colour
        labels.append((MAP_MARGIN, top - 10,
                       f"{case['name']}, {net}: worst {drop * factor * 1000.0:.2f} mV at {case['case_mw']:.2f} mW "
                       f"({drop * factor * 100.0 / supply:.2f}%) at ({float(worst[3]):.0f}, {float(worst[4]):.0f}) um"))

    bar_top = height - MAP_BAR + 8
    ramp = colour_ramp(numpy.linspace(0.0, 1.0, panel_width))
    image[bar_top:bar_top + 18, MAP_MARGIN:MAP_MARGIN + panel_width] = ramp.astype(numpy.uint8)[None, :, :]
    for tick in range(6):
        x = MAP_MARGIN + min(int(tick * panel_width / 5), panel_width - 1)
        image[bar_top + 18:bar_top + 24, x] = (0, 0, 0)
        labels.append((min(max(x - 20, 0), width - 70), bar_top + 40, f"{scale_mv * tick / 5:.2f}"))
    labels.append((MAP_MARGIN, height - 6,
                   f"Drop at {case['case_mw']:.2f} mW (mV), worst pin of each {bin_x:.1f} x {bin_y:.1f} um bin. "
                   f"Grey: no pins. White bars: the net's taps."))

    with tempfile.TemporaryDirectory() as scratch:
        raw = os.path.join(scratch, "map.ppm")
        with open(raw, "wb") as handle:
            handle.write(f"P6 {width} {height} 255\n".encode())
            handle.write(image.tobytes())
        command = ["convert", raw, "-font", "DejaVu-Sans", "-pointsize", "15", "-fill", "black"]
        for x, y, text in labels:
            command += ["-annotate", f"+{x}+{y}", text]
        done = subprocess.run(command + [path], capture_output=True, text=True)
        if done.returncode != 0 or not os.path.isfile(path):
            raise InputError(f"convert failed: {done.stderr.strip()}")


def write_views(folder, case, nets, layout, technology, arguments, scale_mv, report):
    os.makedirs(folder, exist_ok=True)
    name = case["name"]
    factor = case["factor"]
    supply = arguments.supply
    expected_ma = case["peak_mw"] / supply
    layout_digest = digest(arguments.def_path)
    read_by_run = [path for path, value in case["inputs"].items()
                   if path.endswith(".def") and value == layout_digest]
    report(bool(read_by_run), f"{name} layout {arguments.def_path} is the DEF that the drop run read"
           + (f" ({read_by_run[0]})" if read_by_run else ""))

    macro_header = ["macro", "signoff_mw", "taken_mw", "added_mw", "port_states"]
    macro_rows = [[macro, f"{case['signoff'][macro]:.4f}", f"{case['traced'][macro]:.4f}",
                   f"{case['added'][macro]:.4f}", case["states"][macro]] for macro in sorted(case["signoff"])]
    drop_header = ["net", "drop_peak_mv", "drop_case_mv", "drop_case_pct", "limit_pct",
                   "x_um", "y_um", "layer", "pin"]
    drop_rows = []
    tap_header = ["tap", "net", "layer", "x0_um", "y0_um", "x1_um", "y1_um",
                  "current_peak_ma", "current_case_ma", "share_pct"]
    tap_rows = []
    density_header = ["net", "layer", "kind", "entries", "density_peak", "density_case", "unit",
                      "dc_limit", "share_case_pct", "allowed_pct", "x_um", "y_um"]
    all_density = []

    shapes = sorted(((shape[1][0], net, shape) for net in NETS for shape in layout["pins"][net]))
    tap_index = {(net, shape[1]): index for index, (_, net, shape) in enumerate(shapes)}
    for net, result in nets.items():
        drop, worst = result["worst"]
        drop_rows.append([net, f"{drop * 1000.0:.3f}", f"{drop * factor * 1000.0:.3f}",
                          f"{drop * factor * 100.0 / supply:.3f}", f"{DROP_LIMIT_PCT:.1f}",
                          f"{float(worst[3]):.3f}", f"{float(worst[4]):.3f}", worst[2], f"{worst[0]}/{worst[1]}"])
        total = sum(result["taps"])
        for (layer, box), current in zip(layout["pins"][net], result["taps"]):
            tap_rows.append([tap_index[(net, box)], net, layer] + [f"{value:.3f}" for value in box]
                            + [f"{current:.3f}", f"{current * factor:.3f}", f"{current * 100.0 / total:.1f}"])
        report(abs(total - expected_ma) <= 0.01 * expected_ma,
               f"{name} {net} taps carry {total:.3f} mA at peak, {expected_ma:.3f} mA from "
               f"{case['peak_mw']:.2f} mW at {supply:.2f} V")
        report(min(result["taps"]) > 0.0,
               f"{name} {net} every one of {len(result['taps'])} taps carries current")
        all_density += density_rows(net, technology, result["worst_density"], result["unmatched"], factor)
    tap_rows.sort(key=lambda row: row[0])

    write_csv(os.path.join(folder, "macros.csv"), macro_header, macro_rows)
    write_csv(os.path.join(folder, "drop.csv"), drop_header, drop_rows)
    write_csv(os.path.join(folder, "taps.csv"), tap_header, tap_rows)
    write_csv(os.path.join(folder, "density.csv"), density_header, all_density)
    draw_map(os.path.join(folder, "drop_map.png"), case, nets, layout, scale_mv, supply)

    title = f"Drop and current density at {case['case_mw']:.2f} mW: {name}"
    text = [title, "=" * len(title), "",
            f"Sign-off run  {case['run']}, {case['power_mw']:.2f} mW, macros {sum(case['signoff'].values()):.2f} mW",
            f"Macros        {sum(case['traced'].values()):.2f} mW, {case['source']}",
            f"Added         {case['added_mw']:.2f} mW in the macros alone, {case.get('added_folder', 'none')}",
            f"Peak          {case['peak_mw']:.2f} mW, {expected_ma:.2f} mA at {supply:.2f} V",
            f"Case          {case['case_mw']:.2f} mW, {SCALE:g} x peak and at least {CASE_FLOOR_MW:.2f} mW",
            f"Layout        {arguments.def_path} (sha256 {layout_digest[:16]})",
            f"DC limits     {arguments.lef}", "",
            "Macro power", "", text_table(macro_header, macro_rows), "",
            "Worst drop", "", text_table(drop_header, drop_rows), "",
            "Supply taps (TopMetal2 block pins, numbered from the west edge)", "",
            text_table(tap_header, tap_rows), "",
            f"Worst current density (allowed: {DENSITY_LIMIT * 100.0:.0f}% of the DC limit at the case power)", "",
            text_table(density_header, all_density), ""]
    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write("\n".join(text))


# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--cell-lef", action="append", required=True,
                        help="standard-cell LEF, whose supply pins mark the pin nodes in series with a rail")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--case", nargs=2, action="append", metavar=("NAME", "RUN"), required=True,
                        help="folder of a sign-off power and drop run")
    parser.add_argument("--traced", nargs=2, action="append", default=[], metavar=("NAME", "TABLE"),
                        help="macro table of the power breakdown of a case's run")
    parser.add_argument("--group", nargs=3, action="append", default=[], metavar=("NAME", "GROUP", "PREFIXES"),
                        help="macros marched together in a case's run, by instance prefixes separated by commas")
    parser.add_argument("--grid-lef", action="append", default=[], help="the layout's LEF views, for the solver")
    parser.add_argument("--solver", default="openroad")
    parser.add_argument("--work", required=True, help="folder for the solutions of the added macro power")
    parser.add_argument("--supply", type=float, default=SUPPLY_V)
    parser.add_argument("--views", metavar="FOLDER", help="also write tables and a drop map of each case here")
    arguments = parser.parse_args()
    check = "power-views" if arguments.views else "ir-density"

    failures = 0
    items = 0

    def report(passed, text):
        nonlocal failures, items
        items += 1
        failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {text}")

    try:
        technology = Technology(arguments.lef)
        layout = read_layout(arguments.def_path, technology, arguments.macro_lef, arguments.cell_lef)
    except (InputError, OSError, StopIteration, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  layout not read: {error}")
        print(f"{check} FAIL  the layout could not be read")
        return 1
    print(f"layout {arguments.def_path}: {len(layout['macros'])} macros, {layout['cells']} cells with supply pins, "
          f"limits from {arguments.lef}")

    # The block pins are read only for the views, so ir-density asks nothing more of the DEF
    layout["pins"] = {net: [] for net in NETS}
    if arguments.views:
        try:
            layout["pins"] = read_block_pins(layout["pin_statements"], layout["units"])
        except (InputError, ValueError, IndexError) as error:
            print(f"FAIL  block pins not read: {error}")
            print(f"{check} FAIL  the layout could not be read")
            return 1

    # Case power
    traced_tables = dict(arguments.traced)
    case_names = [name for name, _ in arguments.case]
    for name in sorted(set(traced_tables) - set(case_names)):
        report(False, f"macro table {traced_tables[name]} names no case {name}")
    march = collections.defaultdict(list)
    for name, group, prefixes in arguments.group:
        march[name].append((group, prefixes))
    for name in sorted(set(march) - set(case_names)):
        report(False, f"march groups name no case {name}")
    cases = []
    for name, run in arguments.case:
        try:
            power_mw, inputs, signoff, figures, leakage = signoff_power(run)
            if len(signoff) != len(layout["macros"]):
                raise InputError(f"{len(signoff)} macros in the run's power, {len(layout['macros'])} in the layout")
            activity_path = os.path.join(run, "activity", "activity.tcl")
            if name in traced_tables and name in march:
                raise InputError("a case takes either traced port states or march groups")
            if name in traced_tables:
                source = f"traced port states from {traced_tables[name]}"
                members = [(None, traced_from_breakdown(traced_tables[name], signoff),
                            {macro: "traced" for macro in signoff})]
            elif name in march:
                source = f"march groups, port states from {activity_path}"
                powers, shares, member, tested, idle = march_groups(run, arguments.def_path, signoff, leakage,
                                                                    march[name])
                members = [(group, powers[group],
                            {macro: "under test" if member[macro] == group else "idle" for macro in signoff})
                           for group, _ in march[name]]
            else:
                source = f"port states from {activity_path}"
                traced, bounded = traced_from_activity(run, arguments.def_path, signoff)
                members = [(None, traced, {macro: "bounded" if macro in bounded else "exact" for macro in signoff})]
        except (InputError, OSError) as error:
            report(False, f"{name} macro power not taken: {error}")
            continue

        period = figures.get("period_ns")
        print(f"{name} run {run}: {power_mw:.2f} mW, period "
              f"{f'{period:g} ns' if isinstance(period, (int, float)) else 'not among its figures'}")
        if name in march:
            print(f"{name} macros, {source}:")
            for macro in sorted(signoff):
                print(f"  {macro:<40} {signoff[macro]:8.4f} mW in sign-off, group {member[macro]} "
                      f"{tested[macro]:8.4f} mW under test, {idle[macro]:8.4f} mW idle")
            print(f"{name} windows: " + ", ".join(f"group {group} {shares[group] * 100.0:.1f}%"
                                                 for group, _ in march[name]) + " of the run")

        # A march group adds its difference to the run's average at every
        # macro, which is negative at the idle ones. Drops add with their
        # sign, while segment currents add as sizes and so read high there.
        for group, taken, states in members:
            added = {macro: taken[macro] - signoff[macro] for macro in signoff}
            if group is None:
                added = {macro: max(value, 0.0) for macro, value in added.items()}
            peak_mw = power_mw + sum(added.values())
            case = {"name": name if group is None else f"{name}_group_{group}", "judged": name, "group": group,
                    "run": run, "inputs": inputs, "power_mw": power_mw, "signoff": signoff, "traced": taken,
                    "states": states, "added": added, "added_mw": sum(added.values()), "source": source,
                    "peak_mw": peak_mw, "case_mw": case_power(peak_mw)}
            case["factor"] = case["case_mw"] / peak_mw
            cases.append(case)

            if group is None:
                print(f"{name} macros, {source}:")
                for macro in sorted(signoff):
                    notes = [", bounded"] if states[macro] == "bounded" else []
                    notes += [", sign-off's figure kept"] if taken[macro] < signoff[macro] else []
                    print(f"  {macro:<40} {signoff[macro]:8.4f} mW in sign-off, {taken[macro]:8.4f} mW taken"
                          f"{''.join(notes)}")
            title = name if group is None else f"{name} group {group}"
            print(f"{title} case {case['case_mw']:.2f} mW, the larger of {SCALE:g} x peak and {CASE_FLOOR_MW:.2f} mW. "
                  f"Peak {peak_mw:.2f} mW: sign-off {power_mw:.2f} mW, of which {sum(signoff.values()):.2f} mW "
                  f"in the macros, and {case['added_mw']:+.2f} mW added to the macros")

    # Added macro current
    start = time.monotonic()
    try:
        solve_added(cases, arguments)
    except InputError as error:
        report(False, str(error))
        print(f"{check} FAIL  the added macro power could not be solved")
        return 1
    if any("added_folder" in case for case in cases):
        print(f"added macro power solved in {arguments.work} in {time.monotonic() - start:.0f} s")

    # Solutions
    results = {}
    for case in cases:
        results[case["name"]] = {}
        for net in NETS:
            folder = os.path.join(case["run"], "ir")
            added = case.get("added_folder")
            try:
                drops, (drop, row) = pin_drops(os.path.join(folder, f"{net}.voltage.csv"), net, arguments.supply,
                                               added and os.path.join(added, f"{net}.voltage.csv"))
                worst, unmatched, tap_current = densities(os.path.join(folder, f"{net}.current.csv"), net,
                                                          technology, layout["wires"], layout["via_places"],
                                                          layout["pin_shapes"], layout["pins"][net],
                                                          added and os.path.join(added, f"{net}.current.csv"))
            except (InputError, OSError, StopIteration) as error:
                report(False, f"{case['name']} {net}: {error}")
                continue
            results[case["name"]][net] = {"drops": drops, "worst": (drop, row), "worst_density": worst,
                                          "unmatched": unmatched, "taps": tap_current}

    # A case with march groups is judged at its worst group, item by item
    drop_limit_mv = arguments.supply * DROP_LIMIT_PCT * 10.0
    for name in dict.fromkeys(case["judged"] for case in cases):
        members = [case for case in cases if case["judged"] == name]
        for case in members:
            if case["group"] is not None:
                worst_mv = max((result["worst"][0] * case["factor"] * 1000.0
                                for result in results[case["name"]].values()), default=math.nan)
                print(f"{name} group {case['group']}: worst drop {worst_mv:.2f} mV at {case['case_mw']:.2f} mW")
        for net in NETS:
            solved = [case for case in members if net in results[case["name"]]]
            if len(solved) < len(members):
                continue

            def where(case):
                return "" if case["group"] is None else f", group {case['group']} of {len(members)}"

            case = max(solved, key=lambda entry: results[entry["name"]][net]["worst"][0] * entry["factor"])
            result = results[case["name"]][net]
            drop, row = result["worst"]
            scaled_mv = drop * case["factor"] * 1000.0
            report(scaled_mv <= drop_limit_mv,
                   f"{name} {net} drop {scaled_mv:.2f} mV at {case['case_mw']:.2f} mW "
                   f"({scaled_mv / arguments.supply / 10.0:.2f}% of {arguments.supply:.2f} V, "
                   f"limit {DROP_LIMIT_PCT:.1f}%), {drop * 1000.0:.2f} mV at peak, at {row[0]}/{row[1]}{where(case)}")

            for layer in technology.order:
                for key in (layer, (layer, "pins")):
                    found = [entry for entry in solved if key in results[entry["name"]][net]["worst_density"]]
                    if not found:
                        continue
                    case = max(found, key=lambda entry: results[entry["name"]][net]["worst_density"][key][0]
                               * entry["factor"])
                    result = results[case["name"]][net]
                    share, value, spot = result["worst_density"][key]
                    factor = case["factor"]
                    unmatched = result["unmatched"]
                    if technology.kind[layer] == "ROUTING":
                        unit = "mA/um"
                        what = layer if key == layer else f"{layer} off the grid wires ({unmatched[layer]} segments at the minimum width)"
                    else:
                        unit = "mA/cut"
                        what = layer if key == layer else f"{layer} off the grid vias ({unmatched[layer]} segments as single cuts)"
                    report(share * factor <= DENSITY_LIMIT,
                           f"{name} {net} {what} {value * factor:.3f} {unit} at {case['case_mw']:.2f} mW, "
                           f"{share * factor * 100.0:.1f}% of {technology.limit[layer]:g} "
                           f"(limit {DENSITY_LIMIT * 100.0:.0f}%), at ({spot[0]:.2f}, {spot[1]:.2f}){where(case)}")

    if arguments.views:
        # One colour scale for every map, so that the cases compare at a glance
        worst_mv = max((result["worst"][0] * case["factor"] * 1000.0 for case in cases
                        for result in results[case["name"]].values()), default=0.0)
        scale_mv = max(math.ceil(worst_mv * 2.0) / 2.0, 0.5)
        for case in cases:
            name = case["name"]
            if len(results[name]) != len(NETS):
                report(False, f"{name} views not written, because a net could not be read")
                continue
            target = os.path.join(arguments.views, name)
            try:
                write_views(target, case, results[name], layout, technology, arguments, scale_mv, report)
            except (InputError, OSError, ValueError) as error:
                report(False, f"{name} views not written: {error}")
                continue
            print(f"{name} views in {target}: summary.txt, macros.csv, drop.csv, taps.csv, density.csv, drop_map.png")

    if failures:
        print(f"{check} FAIL  {failures} of {items} items failed")
        return 1
    print(f"{check} PASS  {items} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
