#!/usr/bin/env python3
# ============================================================================
#  mask_changes.py    Mask layers and nets that an ECO changed
# ============================================================================

import collections
import os
import re
import sys
import xml.etree.ElementTree as xml

import klayout.db as db

USAGE = "usage: mask_changes.py BASE_GDS ECO_GDS BASE_DEF ECO_DEF REPORT"

# Layers of the interconnect, bottom up; each must be read in both layouts
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4",
         "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def fail(message):
    print(f"mask_changes.py: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
#  Layer names
# ----------------------------------------------------------------------------

def layer_names():
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    try:
        root = xml.parse(path).getroot()
    except (OSError, xml.ParseError) as error:
        fail(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        found = re.match(r"(\d+)/(\d+)", source or "")
        if name and found:
            names[(int(found.group(1)), int(found.group(2)))] = name
    if not names:
        fail(f"{path} names no layer")
    return names


# ----------------------------------------------------------------------------
#  GDS
# ----------------------------------------------------------------------------

def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells, not one")
    return layout


def top_shapes(layout, index):
    shapes = collections.Counter()
    for shape in layout.top_cell().shapes(index).each():
        shapes[str(shape)] += 1
    return shapes


def instances(layout):
    placed = collections.Counter()
    for instance in layout.top_cell().each_inst():
        placed[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), str(instance.is_regular_array()))] += 1
    return placed


def cell_shapes(layout, name, index, cache):
    key = (name, index)
    if key not in cache:
        cell = layout.cell(name)
        count = 0
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
        cache[key] = count
    return cache[key]


def cell_contents(layout, cell, index):
    return collections.Counter(str(shape) for shape in cell.shapes(index).each())


# ----------------------------------------------------------------------------
#  DEF wiring by layer
# ----------------------------------------------------------------------------

def via_layers(lef_path, def_lines):
    layers = {}
    try:
        with open(lef_path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {lef_path}: {error}")
    # The kit writes its via keywords in mixed case
    for found in re.finditer(r"^\s*VIA\s+(\S+).*?^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        layers[found.group(1)] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", found.group(0), re.M)
    if not layers:
        fail(f"{lef_path} defines no via")
    for line in def_lines:
        found = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", line)
        if found:
            layers[found.group(1)] = list(found.group(2, 3, 4))
    return layers


def read_def(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Every wiring statement of each net, kept by the layers that it draws on
def wiring(lines, vias, path):
    by_net = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
    inside = False
    net = None
    for line in lines:
        if re.match(r"(SPECIAL)?NETS \d+ ;", line):
            inside = True
            continue
        if re.match(r"END (SPECIAL)?NETS", line):
            inside = False
            continue
        if not inside:
            continue
        found = re.match(r"\s*- (\S+)", line)
        if found:
            net = found.group(1)
            continue
        found = re.match(r"\s*(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (.*?)\s*;?\s*$", line)
        if not found or net is None:
            continue
        words = found.group(1).split()
        text = " ".join(words)
        layers = {words[0]}
        for word in words[1:]:
            if word in vias:
                layers.update(vias[word])
        for layer in layers:
            by_net[net][layer][text] += 1
    if not by_net:
        fail(f"{path} holds no wiring")
    return by_net


# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 6:
        fail(USAGE)
    base_gds, eco_gds, base_def, eco_def, report_path = sys.argv[1:]
    names = layer_names()
    base = read_gds(base_gds)
    eco = read_gds(eco_gds)

    # Layers of both layouts, each named by the kit
    numbers = set()
    for layout in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            numbers.add((info.layer, info.datatype))
    unnamed = sorted(number for number in numbers if number not in names)
    if unnamed:
        fail("layers that the kit does not name: " + " ".join(f"{a}/{b}" for a, b in unnamed))
    drawn = {names[number].split(".")[0] for number in numbers}
    missing = [layer for layer in STACK if layer not in drawn]
    if missing:
        fail("interconnect layers in neither layout: " + " ".join(missing))

    base_instances = instances(base)
    eco_instances = instances(eco)
    removed = base_instances - eco_instances
    added = eco_instances - base_instances

    cache_base, cache_eco = {}, {}
    rows = []
    for number in sorted(numbers):
        index_base = base.find_layer(*number)
        index_eco = eco.find_layer(*number)
        if index_base is None or index_eco is None:
            side = base_gds if index_base is None else eco_gds
            fail(f"layer {names[number]} ({number[0]}/{number[1]}) cannot be read in {side}")
        old = top_shapes(base, index_base)
        new = top_shapes(eco, index_eco)
        changed = sum((old - new).values()) + sum((new - old).values())
        by_instance = 0
        for (cell, _, _), count in removed.items():
            by_instance += count * cell_shapes(base, cell, index_base, cache_base)
        for (cell, _, _), count in added.items():
            by_instance += count * cell_shapes(eco, cell, index_eco, cache_eco)
        # Cells of the kit are compared by name, in case a merge took another view
        in_cells = 0
        for cell in base.each_cell():
            if cell.cell_index() == base.top_cell().cell_index() or not eco.has_cell(cell.name):
                continue
            other = eco.cell(cell.name)
            a, b = cell_contents(base, cell, index_base), cell_contents(eco, other, index_eco)
            in_cells += sum((a - b).values()) + sum((b - a).values())
        total_old = sum(old.values())
        total_new = sum(new.values())
        rows.append((number, names[number], total_old, total_new, changed, by_instance, in_cells))

    cells_only = sorted({cell.name for cell in base.each_cell()} ^ {cell.name for cell in eco.each_cell()})

    base_lines, eco_lines = read_def(base_def), read_def(eco_def)
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
    vias = via_layers(lef, base_lines + eco_lines)
    base_wiring, eco_wiring = wiring(base_lines, vias, base_def), wiring(eco_lines, vias, eco_def)
    nets_by_layer = collections.defaultdict(list)
    for net in sorted(set(base_wiring) | set(eco_wiring)):
        old, new = base_wiring.get(net, {}), eco_wiring.get(net, {})
        for layer in set(old) | set(new):
            if old.get(layer, collections.Counter()) != new.get(layer, collections.Counter()):
                nets_by_layer[layer].append(net)

    out = []
    out.append(f"# Generated by eco/bist_exit/mask_changes.py")
    out.append(f"# base {base_gds} and {base_def}")
    out.append(f"# eco  {eco_gds} and {eco_def}")
    out.append("")
    out.append(f"{'layer':<20} {'gds':>7} {'base':>9} {'eco':>9} {'wires':>7} {'vias':>7} {'cells':>6}  changed")
    changed_layers = []
    for number, name, total_old, total_new, changed, by_instance, in_cells in rows:
        total = changed + by_instance + in_cells
        if total:
            changed_layers.append(name)
        out.append(f"{name:<20} {number[0]:>3}/{number[1]:<3} {total_old:>9} {total_new:>9} {changed:>7} "
                   f"{by_instance:>7} {in_cells:>6}  {'yes' if total else 'no'}")
    out.append("")
    out.append(f"top-cell instances: {sum(removed.values())} removed, {sum(added.values())} added, "
               f"{sum(base_instances.values())} in the base layout")
    out.append(f"cells in one layout only: {' '.join(cells_only) if cells_only else 'none'}")
    out.append("")
    out.append("Nets whose wiring differs, by DEF layer:")
    for layer in STACK:
        nets = nets_by_layer.get(layer, [])
        out.append(f"  {layer:<10} {len(nets):>4}  {' '.join(nets)}")
    other = sorted(set(nets_by_layer) - set(STACK))
    for layer in other:
        out.append(f"  {layer:<10} {len(nets_by_layer[layer]):>4}  {' '.join(nets_by_layer[layer])}")
    out.append("")
    out.append("Changed mask layers: " + (" ".join(changed_layers) if changed_layers else "none"))

    text = "\n".join(out) + "\n"
    with open(report_path, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
