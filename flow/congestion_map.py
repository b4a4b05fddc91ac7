#!/usr/bin/env python3
# ==============================================================================
#  congestion_map.py    Global-route demand map of ime
# ==============================================================================

import argparse
import re
import subprocess
import sys

import numpy

GCELL  = 7.2
FONT   = "DejaVu-Sans"
LAYERS = {"Metal1": "H", "Metal2": "V", "Metal3": "H", "Metal4": "V", "Metal5": "H"}

# Free tracks across one gcell edge away from macros and straps: pitch 0.42 um
# on the horizontal layers and 0.48 um on the vertical ones, less the layer
# adjustments of the route stage (Metal1 0.30, the others 0.15).
CAPACITY = {"H": 17 * (0.70 + 0.85 + 0.85), "V": 15 * (0.85 + 0.85)}

# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------


def read_guides(path):
    """Each guide box of a net on a routing layer, in database units."""
    boxes = []
    with open(path) as guide:
        for line in guide:
            fields = line.split()
            if len(fields) == 5 and fields[4] in LAYERS:
                boxes.append((*map(int, fields[:4]), fields[4]))
    if not boxes:
        sys.exit(f"congestion_map: no guides in {path}")
    return boxes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    for name, x, y in re.findall(r"- (\S+u_macro) RM_\S+ \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", text):
        macros.append((name, int(x), int(y)))
    if len(macros) != 12:
        sys.exit(f"congestion_map: {len(macros)} macros in {path}, expected 12")
    return units, die, macros


def read_overflow(path):
    """Gcells that the router's congestion report names, in microns."""
    edges = []
    text = open(path).read()
    for box in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        edges.append(tuple(float(value) for value in box))
    if len(edges) != text.count("violation type:"):
        sys.exit(f"congestion_map: unparsed entries in {path}")
    return edges

# ------------------------------------------------------------------------------
#  Demand
# ------------------------------------------------------------------------------


def demand(boxes, units, die):
    """Tracks used across each gcell edge, horizontal and vertical."""
    step = GCELL * units
    columns = int(numpy.ceil(die[2] / step))
    rows = int(numpy.ceil(die[3] / step))
    horizontal = numpy.zeros((rows, columns))
    vertical = numpy.zeros((rows, columns))
    for x1, y1, x2, y2, layer in boxes:
        column1, column2 = int(x1 // step), int((x2 - 1) // step)
        row1, row2 = int(y1 // step), int((y2 - 1) // step)
        if LAYERS[layer] == "H" and column2 > column1:
            horizontal[row1, column1:column2] += 1
        elif LAYERS[layer] == "V" and row2 > row1:
            vertical[row1:row2, column1] += 1
    return numpy.maximum(horizontal / CAPACITY["H"], vertical / CAPACITY["V"])

# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------


def colour(ratio):
    """White through yellow to red as demand reaches the free tracks."""
    ratio = numpy.clip(ratio, 0.0, 1.0)
    red = numpy.full_like(ratio, 255.0)
    green = numpy.where(ratio < 0.5, 255.0, 255.0 * (1.0 - ratio) * 2.0)
    blue = numpy.where(ratio < 0.5, 255.0 * (1.0 - ratio * 2.0), 0.0)
    return numpy.stack([red, green, blue], axis=-1).astype(numpy.uint8)


def draw(ratio, units, die, macros, overflow, area, title, width, out_path):
    x1, y1, x2, y2 = area
    scale = width / (x2 - x1)
    height = int(round((y2 - y1) * scale))
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    columns = ((numpy.arange(width) + 0.5) / scale + x1) / GCELL
    rows = (y2 - (numpy.arange(height) + 0.5) / scale) / GCELL
    columns = numpy.clip(columns.astype(int), 0, ratio.shape[1] - 1)
    rows = numpy.clip(rows.astype(int), 0, ratio.shape[0] - 1)
    image[:, :] = colour(ratio[rows][:, columns])

    def pixel(x, y):
        return (x - x1) * scale, (y2 - y) * scale

    mvg = ["fill none", "stroke #303030", "stroke-width 1"]
    macro_w, macro_h = 702.83, 136.97
    for name, x, y in macros:
        left, top = pixel(x / units, y / units + macro_h)
        right, bottom = pixel(x / units + macro_w, y / units)
        mvg.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
    mvg += ["stroke #0000c0", "stroke-width 2"]
    for ex1, ey1, ex2, ey2 in overflow:
        left, top = pixel(ex1, ey2)
        right, bottom = pixel(ex2, ey1)
        mvg.append(f"rectangle {left - 3:.1f},{top - 3:.1f} {right + 3:.1f},{bottom + 3:.1f}")
    mvg += ["stroke none", "fill #1a1a1a", f"font {FONT}", "font-size 13"]
    for name, x, y in macros:
        label = re.search(r"u_([a-z]+_ram_\d)", name).group(1).replace("_", " ")
        left, top = pixel(x / units + 8, y / units + macro_h / 2)
        if 0 <= left < width and 0 <= top < height:
            mvg.append(f"text {left:.1f},{top:.1f} '{label}'")
    caption = f"{title}: use of free tracks (yellow 50%, red 100%), {len(overflow)} edges over capacity (blue)"
    command = ["magick", "ppm:-", "-draw", "\n".join(mvg),
               "-gravity", "south", "-background", "white", "-splice", "0x22",
               "-font", FONT, "-pointsize", "12", "-annotate", "+0+4", caption, out_path]
    header = f"P6 {width} {height} 255\n".encode()
    result = subprocess.run(command, input=header + image.tobytes(), capture_output=True)
    if result.returncode != 0:
        sys.exit("congestion_map: magick failed: " + result.stderr.decode(errors="replace"))


def main():
    parser = argparse.ArgumentParser(description="Draw the global-route demand of ime")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--area", nargs=4, type=float, help="x1 y1 x2 y2 in um, the whole die if left out")
    parser.add_argument("--title", default="ime")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("output")
    arguments = parser.parse_args()
    units, die, macros = read_def(arguments.def_path)
    ratio = demand(read_guides(arguments.guides), units, die)
    area = arguments.area or [0, 0, die[2] / units, die[3] / units]
    overflow = read_overflow(arguments.congestion)
    draw(ratio, units, die, macros, overflow, area, arguments.title, arguments.width, arguments.output)
    print(f"congestion map {arguments.output}: {len(overflow)} edges over capacity, "
          f"{100.0 * numpy.mean(ratio > 0.9):.2f}% of gcells over 90%")


if __name__ == "__main__":
    main()
