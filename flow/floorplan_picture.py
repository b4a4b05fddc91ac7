#!/usr/bin/env python3
# ==============================================================================
#  floorplan_picture.py    Floorplan picture of ime from its DEF
# ==============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys

import numpy

WIDTH        = 800
MARGIN       = 10
TITLE_HEIGHT = 26
SUPERSAMPLE  = 4
ROW_HEIGHT   = 18
COLUMN_WIDTH = 250
MIN_TAP_PX   = 5
FONT         = "DejaVu-Sans"
FONT_BOLD    = "DejaVu-Sans-Bold"

# Nets with more pins than this (resets, scan enable, test mode) join far
# apart parts of the design, so they are not followed when gates are traced.
TRACE_FANOUT = 32

# Cells added in layout are known by their names. The clock tree is drawn
# apart from the buffers that timing, slew and hold repair insert.
CLOCK_TREE = re.compile(r"^clk(buf|inv)_")
REPAIR     = re.compile(r"^(rebuffer|hold|fanout|load_slew|max_cap|input|output|split|wire)\d+$|_buffer\d*$")
SPARE      = re.compile(r"^(spare_c\d+)_")

# Capacitance of each decap master in fF, an estimate from its gate area
DECAP_FEMTOFARADS = {"sg13g2_decap_8": 35.0, "sg13g2_decap_4": 17.5}

UNIT_COLOURS = {
    "u_input":       (78, 121, 167),
    "u_feature":     (242, 142, 43),
    "u_lane[0]":     (89, 161, 79),
    "u_lane[1]":     (118, 183, 178),
    "u_reconstruct": (176, 122, 161),
    "u_output":      (237, 201, 72),
    "u_registers":   (255, 157, 167),
    "u_bist":        (156, 117, 95),
}
EXTRA_COLOURS  = [(188, 189, 34), (23, 190, 207), (127, 60, 141), (140, 86, 75)]
CLOCK_COLOUR   = (80, 80, 80)
REPAIR_COLOUR  = (185, 185, 185)
DECAP_COLOUR   = (212, 230, 165)
DECAP_EDGE     = (150, 172, 95)
SPARE_COLOUR   = (230, 0, 126)
MIN_SPARE_PX   = 5
MACRO_FILL     = (226, 230, 236)
MACRO_EDGE     = (60, 60, 60)
VDD_COLOUR     = (200, 0, 0)
VSS_COLOUR     = (0, 0, 0)
KEEPOUT_COLOUR = (190, 30, 30)
MOUTH_COLOUR   = (40, 90, 200)
DIE_EDGE       = (0, 0, 0)
TEXT_COLOUR    = "#1a1a1a"
NOTE_COLOUR    = "#555555"

# ==============================================================================
#  LEF and DEF reading
# ==============================================================================


def read_lef(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes, classes


def statements(path):
    """Each statement of the DEF's sections as (section, text), nets without their wires."""
    section, parts, wires, ended = None, [], False, False
    declared, found = 0, 0
    with open(path) as source:
        for line in source:
            text = line.strip()
            if not text:
                continue
            if section is None or text.startswith("END " + section):
                words = text.split()
                if words[0] == "END" and section:
                    if found != declared:
                        sys.exit(f"floorplan_picture: {section} declares {declared} entries, {found} read")
                    section = None
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section, declared, found = words[0], int(words[1]), 0
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                else:
                    yield "HEADER", text
                continue
            if not wires:
                if section == "NETS" and "+" in text:
                    parts.append(text[:text.index("+")])
                    wires = True
                else:
                    parts.append(text)
            if text.endswith(";"):
                found += 1
                yield section, " ".join(parts)
                parts, wires = [], False
    if not ended:
        sys.exit(f"floorplan_picture: {path} ends before END DESIGN")


def unescape(name):
    return name.replace("\\", "")


def oriented(rect, orient):
    x0, y0, x1, y1 = rect
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    (ax, ay), (bx, by) = turns(x0, y0), turns(x1, y1)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def read_def(path):
    design = {"die": None, "dbu": None, "cells": [], "supply": [], "keepouts": [], "mouths": [], "nets": [], "unplaced": 0}
    for section, text in statements(path):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if section == "HEADER":
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif section == "COMPONENTS":
            status = [word for word in ("PLACED", "FIXED", "COVER") if word in words]
            if status:
                at = words.index(status[0])
                design["cells"].append((unescape(words[1]), words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5]))
            else:
                design["unplaced"] += 1
        elif section == "PINS":
            if "USE" not in words or words[words.index("USE") + 1] not in ("POWER", "GROUND"):
                continue
            net = words[words.index("NET") + 1]
            layer, rect = None, None
            for index, word in enumerate(words):
                if word == "LAYER":
                    layer = words[index + 1]
                    rect = tuple(int(words[index + k]) for k in (3, 4, 7, 8))
                elif word in ("FIXED", "PLACED") and rect:
                    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                    x0, y0, x1, y1 = oriented(rect, orient)
                    design["supply"].append((net, layer, (x + x0, y + y0, x + x1, y + y1)))
        elif section == "BLOCKAGES":
            numbers = [int(word) for word in words[words.index("RECT"):] if re.fullmatch(r"-?\d+", word)]
            if "PLACEMENT" in words and len(numbers) == 4:
                design["mouths" if "PARTIAL" in words else "keepouts"].append(tuple(numbers))
        elif section == "NETS":
            pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", text)
            design["nets"].append([unescape(pin) for pin in pins if pin != "PIN"])
    if design["unplaced"]:
        sys.exit(f"floorplan_picture: {design['unplaced']} components in {path} are not placed")
    if design["die"] is None or design["dbu"] is None:
        sys.exit("floorplan_picture: no DIEAREA or UNITS in " + path)
    return design


# ==============================================================================
#  Cell groups
# ==============================================================================


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def trace_units(groups, nets):
    """Gives each unnamed gate the unit most common among the nearest named cells."""
    neighbours = collections.defaultdict(set)
    for pins in nets:
        members = [pin for pin in pins if groups.get(pin) not in (None, "clock tree")]
        if len(members) > TRACE_FANOUT:
            continue
        for pin in members:
            neighbours[pin].update(members)
    units = {name: unit_of(name) for name in groups if unit_of(name)}
    frontier = set(units)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other in neighbours[name]:
                if other not in units:
                    votes[other][units[name]] += 1
        reached = {}
        for name, counter in votes.items():
            best = max(counter.values())
            reached[name] = min(unit for unit, count in counter.items() if count == best)
        units.update(reached)
        frontier = set(reached)
    return units


def classify(design, classes):
    groups, macros, decaps = {}, [], []
    spares = collections.defaultdict(list)
    for name, master, x, y, orient in design["cells"]:
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            macros.append(name)
        elif master in DECAP_FEMTOFARADS:
            decaps.append(name)
        elif kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP") or kind.startswith("ENDCAP"):
            continue
        elif SPARE.match(name):
            spares[SPARE.match(name).group(1)].append(name)
        elif unit_of(name):
            groups[name] = "unit"
        elif CLOCK_TREE.search(name):
            groups[name] = "clock tree"
        elif REPAIR.search(name):
            groups[name] = "repair"
        else:
            groups[name] = "traced"
    # Repair buffers and macros pass a unit on, but keep their own colour
    units = trace_units(dict(groups, **{name: "unit" for name in macros}), design["nets"])
    colour_of = {}
    for name, group in groups.items():
        if group in ("unit", "traced"):
            colour_of[name] = units.get(name, "untraced")
        else:
            colour_of[name] = group
    return colour_of, macros, spares, decaps


# ==============================================================================
#  Drawing
# ==============================================================================


def macro_label(name):
    path = name.split(".")
    wrapper = path[-2] if len(path) > 1 else path[-1]
    return re.sub(r"^u_", "", wrapper).replace("_", " ")


def mvg_text(x, y, text, size, colour=TEXT_COLOUR, anchor="start", font=FONT):
    text = text.replace("\\", "\\\\").replace("'", "\\'")
    return [f"font '{font}'", f"font-size {size}", f"fill '{colour}'", f"text-anchor {anchor}",
            f"text {x:.1f},{y:.1f} '{text}'"]


def legend_entries(design, counts, names, palette, macros, spares, decaps):
    """Legend columns: the cell groups, then the floorplan's own shapes."""
    cells = [(unit, palette[unit], f"{unit}, {counts[unit]:,} cells") for unit in names]
    for group, colour, text in [("clock tree", CLOCK_COLOUR, "clock tree"),
                                ("repair", REPAIR_COLOUR, "repair and port buffers"),
                                ("untraced", (0, 0, 0), "not traced to a unit")]:
        if counts[group]:
            cells.append(("cells", colour, f"{text}, {counts[group]:,} cells"))
    if decaps:
        placed = {name: master for name, master, *rest in design["cells"]}
        nanofarads = sum(DECAP_FEMTOFARADS[placed[name]] for name in decaps) / 1e6
        cells.append(("decap", DECAP_COLOUR, f"decap cells, {len(decaps):,} ({nanofarads:.3g} nF)"))

    shapes = [("macro", MACRO_FILL, f"SRAM macros ({len(macros)}), labelled by instance")]
    if spares:
        shapes.append(("spare", SPARE_COLOUR, f"spare clusters ({len(spares)})"))
    taps = design["supply"]
    for net in sorted({net for net, layer, rect in taps}, key=lambda net: net != "VDD"):
        layers = "/".join(sorted({layer for tap_net, layer, rect in taps if tap_net == net}))
        number = sum(1 for tap_net, layer, rect in taps if tap_net == net)
        shapes.append(("tap", VDD_COLOUR if net == "VDD" else VSS_COLOUR, f"{net} supply taps on {layers} ({number})"))
    dbu = design["dbu"]
    for rect in sorted(set(design["keepouts"])):
        size = f"{(rect[2] - rect[0]) / dbu:g} x {(rect[3] - rect[1]) / dbu:g} um"
        shapes.append(("keep-out", KEEPOUT_COLOUR, f"monitor keep-out, {size}"))
    if design["mouths"]:
        shapes.append(("mouth", MOUTH_COLOUR, f"no cells at the channel mouths ({len(design['mouths'])})"))

    rows = max((len(cells) + 1) // 2, len(shapes))
    columns = [cells[:rows], cells[rows:], shapes]
    return [column for column in columns if column], rows


def draw(design, sizes, colour_of, macros, spares, decaps, title, out_path):
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = (value / dbu for value in design["die"])
    die_w = WIDTH - 2 * MARGIN
    scale = die_w / (die_x1 - die_x0)
    die_h = int(round((die_y1 - die_y0) * scale))
    left, top = MARGIN, TITLE_HEIGHT

    # unit colours
    counts = collections.Counter(colour_of.values())
    names = [unit for unit in UNIT_COLOURS if counts[unit]]
    names += sorted(unit for unit in counts if unit not in UNIT_COLOURS and unit not in ("clock tree", "repair", "untraced"))
    extra = iter(EXTRA_COLOURS)
    palette = {unit: UNIT_COLOURS.get(unit) or next(extra) for unit in names}
    palette.update({"clock tree": CLOCK_COLOUR, "repair": REPAIR_COLOUR, "untraced": (0, 0, 0), "decap": DECAP_COLOUR})
    keys = ["background"] + list(palette)
    index = {key: number for number, key in enumerate(keys)}
    colours = numpy.array([(255, 255, 255)] + [palette[key] for key in keys[1:]], dtype=numpy.float32)

    columns, rows = legend_entries(design, counts, names, palette, macros, spares, decaps)
    legend_top = top + die_h + 12
    height = legend_top + rows * ROW_HEIGHT + 24
    image = numpy.full((height, WIDTH, 3), 255.0, dtype=numpy.float32)

    def footprint(name):
        master, x, y, orient = placed[name]
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        return x / dbu, y / dbu, x / dbu + width, y / dbu + tall

    def box(x0, y0, x1, y1):
        px0 = int(round(left + (x0 - die_x0) * scale))
        px1 = int(round(left + (x1 - die_x0) * scale))
        py0 = int(round(top + (die_y1 - y1) * scale))
        py1 = int(round(top + (die_y1 - y0) * scale))
        return px0, py0, max(px1, px0 + 1), max(py1, py0 + 1)

    def outline(px0, py0, px1, py1, colour):
        image[py0, px0:px1] = colour
        image[py1 - 1, px0:px1] = colour
        image[py0:py1, px0] = colour
        image[py0:py1, px1 - 1] = colour

    def hatch(px0, py0, px1, py1, colour):
        ys, xs = numpy.mgrid[py0:py1, px0:px1]
        stripes = (xs + ys) % 6 < 2
        image[py0:py1, px0:px1][stripes] = colour
        image[py0:py1, px0:px1][~stripes] = (255, 255, 255)
        outline(px0, py0, px1, py1, colour)

    # standard cells over the decap cells, averaged over a finer grid
    placed = {name: (master, x, y, orient) for name, master, x, y, orient in design["cells"]}
    fine = scale * SUPERSAMPLE
    grid = numpy.zeros((die_h * SUPERSAMPLE, die_w * SUPERSAMPLE), dtype=numpy.uint8)
    for name, group in [(name, "decap") for name in decaps] + list(colour_of.items()):
        x0, y0, x1, y1 = footprint(name)
        gx0 = int(round((x0 - die_x0) * fine))
        gx1 = max(gx0 + 1, int(round((x1 - die_x0) * fine)))
        gy0 = int(round((die_y1 - y1) * fine))
        gy1 = max(gy0 + 1, int(round((die_y1 - y0) * fine)))
        grid[gy0:gy1, gx0:gx1] = index[group]
    shaded = colours[grid].reshape(die_h, SUPERSAMPLE, die_w, SUPERSAMPLE, 3).mean(axis=(1, 3))
    image[top:top + die_h, left:left + die_w] = shaded

    mvg = mvg_text(left, 18, title, 14, font=FONT_BOLD)

    # macros
    for name in macros:
        px0, py0, px1, py1 = box(*footprint(name))
        image[py0:py1, px0:px1] = MACRO_FILL
        outline(px0, py0, px1, py1, MACRO_EDGE)
        mvg += mvg_text((px0 + px1) / 2, (py0 + py1) / 2 + 5, macro_label(name), 14, anchor="middle")

    # keep-outs
    for rect in set(design["keepouts"]):
        hatch(*box(*(value / dbu for value in rect)), KEEPOUT_COLOUR)

    # channel mouths
    for rect in set(design["mouths"]):
        outline(*box(*(value / dbu for value in rect)), MOUTH_COLOUR)

    # supply taps, drawn no thinner than MIN_TAP_PX
    for net, layer, rect in design["supply"]:
        px0, py0, px1, py1 = box(*(value / dbu for value in rect))
        if py1 - py0 < MIN_TAP_PX:
            py0 = (py0 + py1) // 2 - MIN_TAP_PX // 2
            py1 = py0 + MIN_TAP_PX
        image[py0:py1, px0:px1] = VDD_COLOUR if net == "VDD" else VSS_COLOUR
        outline(px0, py0 - 1, px1, py1 + 1, (255, 255, 255))

    # spare clusters, no smaller than MIN_SPARE_PX
    # They are drawn over the supply taps, so that no cluster is hidden under one.
    for members in spares.values():
        x0s, y0s, x1s, y1s = zip(*(footprint(name) for name in members))
        px0, py0, px1, py1 = box(min(x0s), min(y0s), max(x1s), max(y1s))
        if px1 - px0 < MIN_SPARE_PX:
            px0 = (px0 + px1) // 2 - MIN_SPARE_PX // 2
            px1 = px0 + MIN_SPARE_PX
        if py1 - py0 < MIN_SPARE_PX:
            py0 = (py0 + py1) // 2 - MIN_SPARE_PX // 2
            py1 = py0 + MIN_SPARE_PX
        image[py0:py1, px0:px1] = SPARE_COLOUR
        outline(px0 - 1, py0 - 1, px1 + 1, py1 + 1, (255, 255, 255))

    outline(left, top, left + die_w, top + die_h, DIE_EDGE)

    # legend
    for column, entries in enumerate(columns):
        x = left + column * COLUMN_WIDTH
        for row, (key, colour, text) in enumerate(entries):
            y = legend_top + row * ROW_HEIGHT
            if key == "keep-out":
                hatch(x, y + 2, x + 16, y + 14, colour)
            elif key == "mouth":
                outline(x, y + 2, x + 16, y + 14, colour)
            elif key == "tap":
                image[y + 6:y + 11, x:x + 16] = colour
            elif key == "spare":
                image[y + 4:y + 12, x + 2:x + 14] = colour
            elif key == "decap":
                image[y + 2:y + 14, x:x + 16] = colour
                outline(x, y + 2, x + 16, y + 14, DECAP_EDGE)
            else:
                image[y + 2:y + 14, x:x + 16] = colour
                outline(x, y + 2, x + 16, y + 14, MACRO_EDGE if key == "macro" else colour)
            mvg += mvg_text(x + 22, y + 12.5, text, 12)

    note = (f"Gates without a hierarchical name take the unit of the nearest named cells in the netlist. "
            f"Drawn from {os.path.basename(design['path'])}.")
    mvg += mvg_text(left, height - 8, note, 11, colour=NOTE_COLOUR)

    pixels = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8)
    header = f"P6 {WIDTH} {height} 255\n".encode()
    comment = f"{title}. Drawn by flow/floorplan_picture.py from {os.path.basename(design['path'])}."
    # Dates are left out, so that the same DEF gives the same file
    command = ["magick", "ppm:-", "-draw", "\n".join(mvg),
               "-define", "png:exclude-chunk=date,time,bKGD,pHYs",
               "-set", "comment", comment, "png24:" + out_path]
    result = subprocess.run(command, input=header + pixels.tobytes(), capture_output=True)
    if result.returncode != 0 or not os.path.exists(out_path):
        sys.exit("floorplan_picture: magick failed: " + result.stderr.decode(errors="replace"))
    return [entry for entries in columns for entry in entries]


# ==============================================================================
#  Main
# ==============================================================================


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture from a placed or final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with cell and macro sizes")
    parser.add_argument("--title", help="title line of the picture")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    arguments = parser.parse_args()

    sizes, classes = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    design["path"] = arguments.def_file
    missing = sorted({master for name, master, *rest in design["cells"] if master not in sizes})
    if missing:
        sys.exit("floorplan_picture: no LEF size for " + ", ".join(missing[:5]))

    colour_of, macros, spares, decaps = classify(design, classes)
    if not colour_of:
        sys.exit("floorplan_picture: no placed standard cells in " + arguments.def_file)
    title = arguments.title or f"{design.get('name', '')} floorplan, {arguments.def_file}"
    entries = draw(design, sizes, colour_of, macros, spares, decaps, title, arguments.png_file)

    for key, colour, text in entries:
        print(f"legend  {text}")
    for name in sorted(macros):
        print(f"macro   {macro_label(name):20s} {name}")
    print(f"picture {arguments.png_file}")


if __name__ == "__main__":
    main()
