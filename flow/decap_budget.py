#!/usr/bin/env python3
# ==============================================================================
#  decap_budget.py    Decoupling budget and first droop of the peak case
# ==============================================================================

import argparse
import collections
import csv
import math
import pathlib
import re
import sys

from power_breakdown import UNIT_ORDER, instance_unit

REGIONS = {
    "input": "u_input",
    "feature": "u_feature",
    "lane 0": "u_lane[0]",
    "lane 1": "u_lane[1]",
    "loop": "u_reconstruct",
    "output": "u_output",
    "registers": "u_registers",
    "bist": "u_bist",
    "top": "top level",
}

# Groups of summary.txt, and whether each switches in the burst after the
# core_clk edge
GROUPS = (
    ("Clock tree, core_clk ahead of the gates", True),
    ("Clock gates", True),
    ("Clock buffers after the gates", True),
    ("Clock tree, reg_clk", True),
    ("Register clock pins", True),
    ("Registers, data and output", True),
    ("Combinational logic", False),
    ("Macros", True),
    ("Leakage", False),
)
UNIT_BURST_COLUMNS = ("clock tree", "clock pins", "registers")

# Gate capacitance of the kit's decap cells, an estimate from the gate area in
# the kit's CDL netlist (decap_8: nmos 0.84 um and pmos 2.0 um wide, ng=2,
# l=1 um, 2.84 um2) at about 12.3 fF/um2 of thin oxide
DECAP_FF = {"sg13g2_decap_8": 35.0, "sg13g2_decap_4": 17.5}

# Row sites of the fill and decap masters (0.48 um each)
SITES = {
    "sg13g2_fill_1": 1,
    "sg13g2_fill_2": 2,
    "sg13g2_fill_4": 4,
    "sg13g2_fill_8": 8,
    "sg13g2_decap_4": 4,
    "sg13g2_decap_8": 7,
}
FILL_TAKES = {"sg13g2_fill_8": "sg13g2_decap_8", "sg13g2_fill_4": "sg13g2_decap_4"}

SPARE_PREFIX = "spare_c"
C_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
#  Power breakdown
# ------------------------------------------------------------------------------

def read_tsv(path, columns):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = [name.replace("_", " ") for name in next(reader, [])]
        missing = [column for column in columns if column.replace("_", " ") not in header]
        if missing:
            raise Failure(f"{path} lacks the columns {', '.join(missing)}")
        rows = []
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            rows.append(dict(zip(header, fields)))
    if not rows:
        raise Failure(f"{path} holds no rows")
    return rows


def number(row, column, path):
    try:
        return float(row[column.replace("_", " ")])
    except ValueError:
        raise Failure(f"{path}: unreadable {column} in {list(row.values())[0]}") from None


def read_breakdown(folder):
    if not folder.is_dir():
        raise Failure(f"breakdown folder {folder} does not exist")
    summary = folder / "summary.txt"
    if not summary.is_file():
        raise Failure(f"{summary} does not exist")
    text = summary.read_text()

    groups = collections.OrderedDict()
    for title, _ in GROUPS:
        found = re.search(rf"^{re.escape(title)}\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$", text, re.M)
        if not found:
            raise Failure(f"{summary}: no line for the group {title}")
        groups[title] = float(found.group(3))
    period = re.search(r"^energy\s.*\(\d+ cycles of (\S+) ns\)$", text, re.M)
    if not period:
        raise Failure(f"{summary}: no energy line with the clock period")
    traced_line = re.search(r"a total of (\S+) mW\.$", text, re.M)
    if not traced_line:
        raise Failure(f"{summary}: no total with the macros at their traced port states")

    units_path = folder / "units.tsv"
    units = {}
    for row in read_tsv(units_path, ("unit", "clock_tree", "clock_pins", "registers", "logic", "macros",
                                     "leakage", "total")):
        if row["unit"] not in UNIT_ORDER:
            raise Failure(f"{units_path}: unknown unit {row['unit']}")
        units[row["unit"]] = {column: number(row, column, units_path)
                              for column in ("clock tree", "clock pins", "registers", "logic", "macros",
                                             "leakage", "total")}
    absent = [unit for unit in UNIT_ORDER if unit not in units]
    if absent:
        raise Failure(f"{units_path} lacks the units {', '.join(absent)}")

    macros_path = folder / "macros.tsv"
    traced_extra = collections.defaultdict(float)
    for row in read_tsv(macros_path, ("macro", "unit", "clock_pins_mw", "traced_clock_mw")):
        if row["unit"] not in units:
            raise Failure(f"{macros_path}: {row['macro']} has the unknown unit {row['unit']}")
        traced_extra[row["unit"]] += (number(row, "traced_clock_mw", macros_path)
                                      - number(row, "clock_pins_mw", macros_path))
    return {"groups": groups, "period_ns": float(period.group(1)), "traced_total": float(traced_line.group(1)),
            "units": units, "traced_extra": traced_extra}


# ------------------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------------------

def read_def(path):
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    scale = None
    site_um = None
    declared = None
    components = []
    rails = {}
    section = None
    pending = []
    with path.open() as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[0] == "ROW" and site_um is None and "STEP" in words:
                    site_um = float(words[words.index("STEP") + 1])
                elif words[0] == "COMPONENTS":
                    section, declared = "components", int(words[1])
                elif words[0] == "SPECIALNETS":
                    section = "specialnets"
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and words[1:2] == [section.upper()]:
                section = None
                continue

            # Components and special nets can span lines, so statements
            # are gathered up to their semicolon.
            pending += words
            if pending[-1] != ";":
                continue
            statement, pending = pending, []
            if section == "components":
                components.append(component(statement, path))
            elif section == "specialnets":
                rail(statement, rails)
    if scale is None:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS line")
    if site_um is None:
        raise Failure(f"{path}: no ROW with a STEP")
    if declared is None or section is not None:
        raise Failure(f"{path}: no complete COMPONENTS section")
    if len(components) != declared:
        raise Failure(f"{path}: {len(components)} components read, COMPONENTS declares {declared}")
    for item in components:
        item["x"] /= scale
        item["y"] /= scale
    return {"components": components, "rails": rails, "site_um": site_um / scale}


def component(statement, path):
    if statement[0] != "-" or len(statement) < 3:
        raise Failure(f"{path}: unreadable component {' '.join(statement[:6])}")
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in statement:
            at = statement.index(keyword)
            try:
                return {"name": unescape(statement[1]), "master": statement[2],
                        "x": float(statement[at + 2]), "y": float(statement[at + 3])}
            except (IndexError, ValueError):
                break
    raise Failure(f"{path}: component {statement[1]} has no placement")


def rail(statement, rails):
    """Power and ground nets with the pins that they take, by instance or by *."""
    name = statement[1]
    use = statement[statement.index("USE") + 1] if "USE" in statement else ""
    if use not in ("POWER", "GROUND"):
        return
    pins = []
    index = 2
    while index + 3 < len(statement) and statement[index] == "(":
        pins.append((unescape(statement[index + 1]), statement[index + 2]))
        index += 4
    rails[name] = {"use": use, "pins": pins}


def rail_pair(name, rails):
    """VDD and VSS net of a decap cell, explicit connections before wildcards."""
    pair = []
    for use, pin in (("POWER", "VDD"), ("GROUND", "VSS")):
        explicit = [net for net, info in rails.items() if info["use"] == use and (name, pin) in info["pins"]]
        wild = [net for net, info in rails.items() if info["use"] == use and ("*", pin) in info["pins"]]
        found = explicit or wild
        pair.append(found[0] if found else f"no {pin} net")
    return "-".join(pair)


class Nearest:
    """Unit of the nearest function cell, by placement origin."""

    def __init__(self, anchors, bucket_um=20.0):
        self.bucket = bucket_um
        self.cells = collections.defaultdict(list)
        for x, y, unit in anchors:
            self.cells[(int(x // bucket_um), int(y // bucket_um))].append((x, y, unit))
        self.span = max(max(abs(key[0]), abs(key[1])) for key in self.cells)

    def unit(self, x, y):
        column, row = int(x // self.bucket), int(y // self.bucket)
        best, chosen = math.inf, None
        for ring in range(max(self.span, abs(column), abs(row)) + 2):
            if chosen is not None and (ring - 1) * self.bucket > math.sqrt(best):
                break
            for key in self.around(column, row, ring):
                for ax, ay, unit in self.cells.get(key, ()):
                    distance = (ax - x) ** 2 + (ay - y) ** 2
                    if distance < best:
                        best, chosen = distance, unit
        return chosen

    @staticmethod
    def around(column, row, ring):
        if ring == 0:
            yield column, row
            return
        for offset in range(-ring, ring + 1):
            yield column + offset, row - ring
            yield column + offset, row + ring
        for offset in range(-ring + 1, ring):
            yield column - ring, row + offset
            yield column + ring, row + offset


def classify(layout):
    kinds = collections.Counter()
    units = {}
    anchors = []
    for item in layout["components"]:
        master, name = item["master"], item["name"]
        if "decap" in master:
            if master not in DECAP_FF:
                raise Failure(f"unknown decap master {master} ({name})")
            item["kind"] = "decap"
        elif re.fullmatch(r"sg13g2_fill_\d+", master):
            if master not in SITES:
                raise Failure(f"unknown fill master {master} ({name})")
            item["kind"] = "fill"
        elif name.startswith(SPARE_PREFIX):
            item["kind"] = "spare"
        elif instance_unit(name):
            item["kind"] = "macro" if master.startswith("RM_") else "function"
            units[name] = instance_unit(name)
            if item["kind"] == "function":
                anchors.append((item["x"], item["y"], units[name]))
        else:
            item["kind"] = "unnamed"
        kinds[item["kind"]] += 1
    if not anchors:
        raise Failure("the layout holds no function cell with a unit name")

    nearest = Nearest(anchors)
    for item in layout["components"]:
        if item["kind"] in ("function", "macro"):
            item["unit"] = units[item["name"]]
        else:
            item["unit"] = nearest.unit(item["x"], item["y"])
    return kinds


def fill_gaps(components, site_um):
    """Decap cells that the free row space takes, gap by gap."""
    rows = collections.defaultdict(list)
    for item in components:
        if item["kind"] == "fill":
            rows[round(item["y"], 3)].append((item["x"], SITES[item["master"]], item["unit"]))
    taken = collections.Counter()
    gaps = 0
    for cells in rows.values():
        cells.sort()
        start, sites, unit = None, 0, None
        for x, width, owner in cells + [(math.inf, 0, None)]:
            if start is not None and abs(x - (start + sites * site_um)) < site_um / 2:
                sites += width
                continue
            if start is not None:
                gaps += 1
                taken[("sg13g2_decap_8", unit)] += sites // SITES["sg13g2_decap_8"]
                if sites % SITES["sg13g2_decap_8"] >= SITES["sg13g2_decap_4"]:
                    taken[("sg13g2_decap_4", unit)] += 1
            start, sites, unit = x, width, owner
    return taken, gaps


# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------

def read_spef(path, cell_units):
    """Capacitance in pF of every extracted net, each coupling capacitor
    counted once, by the unit of the cell that drives the net."""
    if not path.is_file():
        raise Failure(f"{path} does not exist")
    c_unit = None
    delimiter = ":"
    names = {}
    by_unit = collections.defaultdict(float)
    nets = 0
    totals = 0.0
    coupling = 0.0
    outside = 0
    net = None
    section = None
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                if len(words) != 3 or words[2].upper() not in C_UNITS:
                    raise Failure(f"{path}:{number}: unreadable *C_UNIT line")
                c_unit = float(words[1]) * C_UNITS[words[2].upper()]
            elif key == "*DELIMITER" and len(words) == 2:
                delimiter = words[1]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = None
            elif key == "*D_NET":
                if c_unit is None:
                    raise Failure(f"{path}: no *C_UNIT line ahead of the first *D_NET")
                if net is not None:
                    raise Failure(f"{path}:{number}: *D_NET before the *END of {net['name']}")
                try:
                    net = {"name": words[1], "total": float(words[2]) * c_unit, "coupling": 0.0, "cells": []}
                except (IndexError, ValueError):
                    raise Failure(f"{path}:{number}: unreadable *D_NET line") from None
                section = None
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key in ("*RES", "*INDUC"):
                section = None
            elif key == "*END":
                if net is None:
                    raise Failure(f"{path}:{number}: *END outside a net")
                # A net goes with its driving cell, or with the first of its
                # loads that the layout holds where the driver is a port or
                # was renamed after extraction.
                capacitance = net["total"] - net["coupling"] / 2
                unit = next((cell_units[cell] for cell in net["cells"] if cell in cell_units), None)
                if unit is None:
                    outside += 1
                    unit = "outside"
                by_unit[unit] += capacitance
                nets += 1
                totals += net["total"]
                coupling += net["coupling"]
                net, section = None, None
            elif section == "names" and key.startswith("*") and len(words) == 2:
                names[key] = unescape(words[1])
            elif section == "conn" and key == "*I" and len(words) >= 3:
                instance = words[1].rpartition(delimiter)[0]
                instance = names.get(instance, unescape(instance))
                if words[2] == "O":
                    net["cells"].insert(0, instance)
                else:
                    net["cells"].append(instance)
            elif section == "cap" and len(words) == 4:
                try:
                    net["coupling"] += float(words[3]) * c_unit
                except ValueError:
                    raise Failure(f"{path}:{number}: unreadable coupling capacitor") from None
    if net is not None:
        raise Failure(f"{path}: ends inside net {net['name']}, the file is truncated")
    if not nets:
        raise Failure(f"{path} holds no *D_NET")
    return {"nets": nets, "totals": totals, "coupling": coupling, "by_unit": by_unit, "outside": outside}


# ------------------------------------------------------------------------------
#  Budget
# ------------------------------------------------------------------------------

def budget(args):
    breakdown = read_breakdown(args.breakdown)
    frequency = args.frequency_mhz * 1e6
    if abs(breakdown["period_ns"] * args.frequency_mhz / 1e3 - 1.0) > 1e-3:
        raise Failure(f"the breakdown is of a {breakdown['period_ns']:g} ns run, the case is at "
                      f"{args.frequency_mhz:g} MHz")
    layout = read_def(args.def_path)
    kinds = classify(layout)
    placed = {item["unit"] for item in layout["components"] if item["kind"] in ("function", "macro")}
    empty = [REGIONS[unit] for unit in UNIT_ORDER if unit not in placed]
    if empty:
        raise Failure(f"the layout holds no function cell of {', '.join(empty)}")
    cell_units = {item["name"]: item["unit"] for item in layout["components"]
                  if item["kind"] not in ("fill", "decap")}
    parasitics = read_spef(args.spef, cell_units)

    supply = args.supply
    case_mw = args.peak_mw * args.factor
    units = breakdown["units"]
    traced_total = sum(row["total"] for row in units.values()) + sum(breakdown["traced_extra"].values())
    if abs(traced_total / breakdown["traced_total"] - 1.0) > 1e-3:
        raise Failure(f"units.tsv and macros.tsv add to {traced_total:.3f} mW, summary.txt gives "
                      f"{breakdown['traced_total']:.3f} mW")
    scale = case_mw / traced_total

    def charge_pc(mw):
        return mw * 1e-3 / (supply * frequency) * 1e12

    def capacitance_pf(mw):
        return mw * 1e-3 / (supply ** 2 * frequency) * 1e12

    # Burst by group, the macros at their traced port states
    groups = collections.OrderedDict(breakdown["groups"])
    groups["Macros"] += sum(breakdown["traced_extra"].values())
    burst_mw = sum(groups[title] for title, burst in GROUPS if burst)

    # Burst and switched capacitance by unit
    regions = collections.OrderedDict()
    for unit in UNIT_ORDER:
        row = units[unit]
        macros_mw = row["macros"] + breakdown["traced_extra"].get(unit, 0.0)
        regions[unit] = {
            "burst_mw": sum(row[column] for column in UNIT_BURST_COLUMNS) + macros_mw,
            "cells_mw": row["total"] - row["macros"] - row["leakage"],
            "macros_mw": macros_mw,
        }
    unit_burst = sum(region["burst_mw"] for region in regions.values())
    if abs(unit_burst / burst_mw - 1.0) > 5e-3:
        raise Failure(f"the units' burst power {unit_burst:.3f} mW differs from the groups' {burst_mw:.3f} mW")

    # Decap present, and what the free sites would take
    decap = collections.Counter()
    pairs = collections.defaultdict(lambda: [0, 0.0])
    for item in layout["components"]:
        if item["kind"] == "decap":
            decap[(item["master"], item["unit"])] += 1
            pair = pairs[rail_pair(item["name"], layout["rails"])]
            pair[0] += 1
            pair[1] += DECAP_FF[item["master"]] * 1e-3
    if not pairs:
        pairs[rail_pair("*", layout["rails"])] = [0, 0.0]
    fill = collections.Counter((item["master"], item["unit"]) for item in layout["components"]
                               if item["kind"] == "fill")
    fits = collections.Counter()
    for (master, unit), count in fill.items():
        if master in FILL_TAKES:
            fits[(FILL_TAKES[master], unit)] += count
    gap_fits, gaps = fill_gaps(layout["components"], layout["site_um"])

    def decap_pf(counter, unit=None):
        return sum(count * DECAP_FF[master] * 1e-3 for (master, owner), count in counter.items()
                   if unit is None or owner == unit)

    for unit, region in regions.items():
        region["burst_pc"] = charge_pc(region["burst_mw"] * scale)
        region["nets_pf"] = parasitics["by_unit"].get(unit, 0.0)
        region["switched_pf"] = capacitance_pf(region["cells_mw"] * scale)
        region["intrinsic_pf"] = max(0.0, region["nets_pf"] - region["switched_pf"])
        region["decap_cells"] = sum(count for (_, owner), count in decap.items() if owner == unit)
        region["decap_pf"] = decap_pf(decap, unit)
        region["fits_pf"] = decap_pf(fits, unit)
        region["cells"] = sum(1 for item in layout["components"]
                              if item["unit"] == unit and item["kind"] in ("function", "macro", "unnamed"))

    nets_pf = sum(parasitics["by_unit"].values())
    cells_mw = sum(region["cells_mw"] for region in regions.values())
    macros_mw = sum(region["macros_mw"] for region in regions.values())
    block = {
        "burst_pc": charge_pc(burst_mw * scale),
        "nets_pf": nets_pf,
        "switched_pf": capacitance_pf(cells_mw * scale),
        "macros_pf": capacitance_pf(macros_mw * scale),
        "decap_pf": decap_pf(decap),
        "fits_pf": decap_pf(fits),
        "gap_fits_pf": decap_pf(gap_fits),
    }
    block["intrinsic_pf"] = max(0.0, nets_pf - block["switched_pf"])
    return {"breakdown": breakdown, "layout": layout, "kinds": kinds, "parasitics": parasitics,
            "case_mw": case_mw, "traced_total": traced_total, "scale": scale, "groups": groups,
            "burst_mw": burst_mw, "regions": regions, "block": block, "decap": decap, "pairs": pairs,
            "fill": fill, "fits": fits, "gap_fits": gap_fits, "gaps": gaps,
            "charge_pc": charge_pc, "capacitance_pf": capacitance_pf}


def droop_mv(charge, capacitance):
    return math.inf if capacitance <= 0 else charge / capacitance * 1e3


def millivolts(value):
    return "inf" if math.isinf(value) else f"{value:.0f}"


def report(args, result):
    budget_v = args.budget
    block = result["block"]
    charge_pc = result["charge_pc"]
    capacitance_pf = result["capacitance_pf"]
    case_mw = result["case_mw"]
    scale = result["scale"]
    lines = [f"# Generated by flow/decap_budget.py from {args.breakdown}, {args.def_path} and {args.spef}", ""]

    # Case
    lines += [
        "Case",
        f"  peak power          {args.peak_mw:.2f} mW x {args.factor:g} = {case_mw:.2f} mW at "
        f"{args.frequency_mhz:g} MHz and {args.supply:.2f} V",
        f"  breakdown           {result['traced_total']:.3f} mW with the macros at their traced port states, "
        f"scaled by {scale:.4f} to the case",
        f"  switched            {capacitance_pf(case_mw):.1f} pF a cycle (P / V^2 f)",
        f"  charge              {charge_pc(case_mw):.1f} pC a cycle (P / V f)",
        f"  droop budget        {budget_v * 1e3:.1f} mV ({100 * budget_v / args.supply:.1f}% of VDD)",
        ""]

    # Burst
    lines += ["Burst after the core_clk edge, from the breakdown's groups (macros at their traced port states)",
              f"{'group':<42}{'breakdown mW':>13}{'case mW':>10}{'charge pC':>11}  burst"]
    for title, burst in GROUPS:
        value = result["groups"][title]
        lines.append(f"{title:<42}{value:13.3f}{value * scale:10.3f}{charge_pc(value * scale):11.2f}  "
                     f"{'yes' if burst else 'no'}")
    lines += [
        f"{'burst':<42}{result['burst_mw']:13.3f}{result['burst_mw'] * scale:10.3f}{block['burst_pc']:11.2f}  "
        f"{100 * block['burst_pc'] / charge_pc(case_mw):.1f}% of the cycle's charge",
        "  The clock network, the register clock pins, the register outputs and the macros switch",
        "  together within the first part of the cycle. reg_clk is asynchronous to core_clk, so its tree",
        "  and pins are taken as switching with the core_clk edge. The logic spreads over the cycle and",
        "  leakage is steady.",
        ""]

    # Intrinsic
    parasitics = result["parasitics"]
    lines += [
        "Intrinsic capacitance, the extracted net capacitance that does not switch in a cycle",
        f"  extracted nets      {parasitics['nets']} nets, {parasitics['totals']:.1f} pF of *D_NET totals, "
        f"{block['nets_pf']:.1f} pF with each coupling capacitor counted once",
        f"  switched by cells   {block['switched_pf']:.1f} pF a cycle (case power of the standard cells, "
        f"internal power included, over V^2 f)",
        f"  switched in macros  {block['macros_pf']:.1f} pF a cycle, drawn inside the macros and not on "
        f"extracted nets",
        f"  intrinsic           {block['intrinsic_pf']:.1f} pF = {block['nets_pf']:.1f} - "
        f"{block['switched_pf']:.1f}",
        "  left out            pin and device capacitance of the cells (the SPEF holds wires only),",
        "                      well junctions, the macros' own arrays, the grid's own metal"]
    if parasitics["outside"]:
        lines.append(f"  not in the layout   {parasitics['outside']} nets whose cells are not in the DEF, "
                     f"{parasitics['by_unit']['outside']:.1f} pF, counted for the block only")
    lines.append("")

    # Decap present
    kinds = result["kinds"]
    lines += [f"Cells: {kinds['function']} function, {kinds['macro']} macros, {kinds['unnamed']} unnamed "
              f"(repair, clock, synthesis), {kinds['spare']} spare, {kinds['decap']} decap, {kinds['fill']} fill. "
              f"Spare, unnamed, decap and fill cells take the unit of the nearest function cell.", ""]
    lines += ["Decap cells (an estimate of gate capacitance from the kit's netlist)",
              f"{'master':<18}{'cells':>8}{'fF each':>9}{'pF':>9}"]
    for master in DECAP_FF:
        count = sum(value for (name, _), value in result["decap"].items() if name == master)
        lines.append(f"{master:<18}{count:8d}{DECAP_FF[master]:9.1f}{count * DECAP_FF[master] * 1e-3:9.1f}")
    lines.append(f"{'all':<18}{sum(result['decap'].values()):8d}{'':9}{block['decap_pf']:9.1f}")
    lines += ["", f"{'rail pair':<18}{'cells':>8}{'pF':>18}"]
    for pair, (count, pair_pf) in sorted(result["pairs"].items()):
        lines.append(f"{pair:<18}{count:8d}{pair_pf:18.1f}")
    lines.append("")

    # Whole block
    present = block["intrinsic_pf"] + block["decap_pf"]
    needed = block["burst_pc"] / budget_v
    shortfall = max(0.0, needed - present)
    droop = droop_mv(block["burst_pc"], present)
    lines += [
        "Whole block, charge sharing: droop = Q_burst / (C_intrinsic + C_decap)",
        f"  burst charge        {block['burst_pc']:.1f} pC",
        f"  capacitance         {block['intrinsic_pf']:.1f} pF intrinsic + {block['decap_pf']:.1f} pF decap = "
        f"{present:.1f} pF",
        f"  droop               {millivolts(droop)} mV ESTIMATE, budget {budget_v * 1e3:.0f} mV",
        f"  needed              {needed:.0f} pF for {budget_v * 1e3:.0f} mV",
        f"  shortfall           {shortfall:.0f} pF ({math.ceil(shortfall / DECAP_FF['sg13g2_decap_8'] * 1e3)} "
        f"sg13g2_decap_8 cells)",
        ""]

    # Regions
    header = (f"{'region':<15}{'cells':>7}{'burst pC':>10}{'nets pF':>9}{'switched pF':>13}{'intrinsic pF':>14}"
              f"{'decap':>7}{'decap pF':>10}{'needed pF':>11}{'short pF':>10}{'fits pF':>9}{'droop mV':>10}")
    lines += ["Unit regions (where each unit's cells stand)", header]
    for unit, region in result["regions"].items():
        capacitance = region["intrinsic_pf"] + region["decap_pf"]
        region_needed = region["burst_pc"] / budget_v
        lines.append(
            f"{REGIONS[unit]:<15}{region['cells']:7d}{region['burst_pc']:10.2f}{region['nets_pf']:9.1f}"
            f"{region['switched_pf']:13.1f}{region['intrinsic_pf']:14.1f}{region['decap_cells']:7d}"
            f"{region['decap_pf']:10.1f}{region_needed:11.0f}{max(0.0, region_needed - capacitance):10.0f}"
            f"{region['fits_pf']:9.1f}{millivolts(droop_mv(region['burst_pc'], capacitance)):>10} ESTIMATE")
    lines += ["  A region's intrinsic capacitance is its nets' (by driving cell) less what its cells switch,",
              "  and never below zero. fits is the decap that the region's free sites would take cell by cell.", ""]

    # Free sites
    fill = result["fill"]
    lines += ["Free sites after routing, as decap",
              f"{'fill master':<18}{'cells':>8}  takes"]
    for master in sorted(SITES):
        if master.startswith("sg13g2_fill"):
            count = sum(value for (name, _), value in fill.items() if name == master)
            lines.append(f"{master:<18}{count:8d}  {FILL_TAKES.get(master, 'nothing')}")
    fits_cells = sum(result["fits"].values())
    gap_cells = sum(result["gap_fits"].values())
    with_fits = block["intrinsic_pf"] + block["decap_pf"] + block["fits_pf"]
    if fill:
        lines += [
            f"  cell by cell        {fits_cells} decap cells, {block['fits_pf']:.1f} pF (each fill_8 takes one "
            f"decap_8 of 7 sites, each fill_4 one decap_4)",
            f"  gap by gap          {gap_cells} decap cells, {block['gap_fits_pf']:.1f} pF ({result['gaps']} gaps of "
            f"abutting fill cells, each filled with decap_8 and a decap_4 where 4 sites remain)",
            f"  with the free sites as decap cell by cell, droop "
            f"{millivolts(droop_mv(block['burst_pc'], with_fits))} mV ESTIMATE with {with_fits:.1f} pF",
            ""]
    else:
        lines += ["  The DEF holds no fill cells, so the free sites are not counted here. A final DEF, written",
                  "  after the fill, gives them.", ""]

    # Verdict
    if shortfall <= 0:
        lines.append(f"Budget CLOSES: {present:.0f} pF against {needed:.0f} pF needed for {budget_v * 1e3:.0f} mV.")
    elif not fill:
        lines.append(f"Budget DOES NOT CLOSE: {shortfall:.0f} pF short of the {needed:.0f} pF needed for "
                     f"{budget_v * 1e3:.0f} mV.")
    else:
        remaining = max(0.0, needed - with_fits)
        lines.append(f"Budget DOES NOT CLOSE: {shortfall:.0f} pF short of the {needed:.0f} pF needed for "
                     f"{budget_v * 1e3:.0f} mV. The free sites take {block['fits_pf']:.0f} pF, which "
                     + ("would close it." if remaining <= 0 else f"leaves {remaining:.0f} pF short."))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Decoupling budget and first droop of the peak case")
    parser.add_argument("breakdown", type=pathlib.Path, help="folder of a 160 MHz power breakdown")
    parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path, help="final or routed DEF")
    parser.add_argument("--spef", required=True, type=pathlib.Path, help="typical-corner SPEF of the layout")
    parser.add_argument("--peak-mw", type=float, default=33.15,
                        help="peak power with the macros at their traced port states")
    parser.add_argument("--factor", type=float, default=1.25, help="case factor on the peak power")
    parser.add_argument("--frequency-mhz", type=float, default=160.0)
    parser.add_argument("--supply", type=float, default=1.2, help="VDD in V")
    parser.add_argument("--budget", type=float, default=0.036, help="first droop budget in V")
    parser.add_argument("--out", type=pathlib.Path, help="report file, decap_budget.txt of the breakdown by default")
    args = parser.parse_args()
    try:
        text = report(args, budget(args))
        out = args.out or args.breakdown / "decap_budget.txt"
        out.write_text(text)
    except (Failure, OSError) as error:
        print(f"decap-budget FAIL  {error}", file=sys.stderr)
        sys.exit(1)
    print(text, end="")


if __name__ == "__main__":
    main()
