#!/usr/bin/env python3
# ==============================================================================
#  spare_view.py    Spare-cell table of a layout for metal-only changes
# ==============================================================================

import argparse
import collections
import fnmatch
import re
import sys

SPARE      = re.compile(r"^(spare_c(\d+))_")
SPARE_NAME = re.compile(r"^spare_c\d+_(\w+)_\d+$")
ORIENTS    = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Sections are known by name, since PROPERTYDEFINITIONS carries no count and
# its statements may start with DESIGN
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS"}
COMPONENT_OPTIONS = {"EEQMASTER", "SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "MASKSHIFT",
                     "HALO", "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY"}

# Cells of one cluster
CLUSTER_CELLS = {
    "sg13g2_inv_1":         2,
    "sg13g2_nand2_1":       2,
    "sg13g2_nor2_1":        2,
    "sg13g2_a21oi_1":       1,
    "sg13g2_o21ai_1":       1,
    "sg13g2_xor2_1":        1,
    "sg13g2_mux2_1":        1,
    "sg13g2_buf_2":         1,
    "sg13g2_dlygate4sd3_1": 1,
    "sg13g2_antennanp":     1,
    "sg13g2_sdfrbp_1":      2,
    "sg13g2_tielo":         1,
    "sg13g2_tiehi":         1,
}

# ==============================================================================
#  DEF reading
# ==============================================================================


def fail(message):
    sys.exit("spare_view: " + message)


def statements(path, wanted, header):
    """Statements of the wanted sections as (section, line number, words), the header lines into header."""
    section, words, start, declared, found = None, [], 0, 0, 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if section is None:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] in SECTIONS:
                    section, found = fields[0], 0
                    declared = int(fields[1]) if fields[1:2] and fields[1].isdigit() else None
                elif fields[0] == "END" and fields[1:2] == ["DESIGN"]:
                    header["END DESIGN"] = number
                else:
                    header.setdefault(fields[0], fields)
                continue

            text = line.strip()
            if text.startswith("END ") and text.split() == ["END", section]:
                if words:
                    fail(f"{path}:{start}: statement in {section} runs into END {section}")
                if section in wanted and declared is not None and found != declared:
                    fail(f"{path}:{number}: {section} declares {declared} statements, {found} read")
                section = None
                continue
            if section not in wanted or not text:
                continue

            fields = text.split()
            if not words:
                if fields[0] != "-":
                    fail(f"{path}:{number}: cannot parse in {section}: {text[:80]}")
                start = number
            words += fields
            if words[-1] == ";":
                found += 1
                yield section, start, words[:-1]
                words = []
            elif words[-1].endswith(";"):
                fail(f"{path}:{number}: cannot parse in {section}, ';' stands against a word: {text[:80]}")

    if section is not None or "END DESIGN" not in header:
        fail(f"{path} ends before END DESIGN")


def options(words):
    """The '+ KEYWORD values' options that follow a statement's names."""
    result = []
    for word in words:
        if word == "+":
            result.append(None)
        elif result and result[-1] is None:
            result[-1] = (word, [])
        elif result:
            result[-1][1].append(word)
        else:
            return None
    return None if None in result else result


def unescape(name):
    return name.replace("\\", "")


def component(words, where):
    text = " ".join(words)[:80]
    found = options(words[3:]) if len(words) >= 3 else None
    if found is None:
        fail(f"{where}: cannot parse in COMPONENTS: {text}")
    place, region = None, None
    for keyword, values in found:
        if keyword not in COMPONENT_OPTIONS:
            fail(f"{where}: cannot parse in COMPONENTS, unknown option {keyword}: {text}")
        if keyword in ("PLACED", "FIXED", "COVER"):
            if (len(values) != 5 or values[0] != "(" or values[3] != ")" or values[4] not in ORIENTS
                    or not all(re.fullmatch(r"-?\d+", value) for value in values[1:3])):
                fail(f"{where}: cannot parse the location in COMPONENTS: {text}")
            place = (int(values[1]), int(values[2]), values[4])
        elif keyword == "REGION":
            if len(values) != 1:
                fail(f"{where}: cannot parse the region in COMPONENTS: {text}")
            region = values[0]
    return unescape(words[1]), words[2], place, region


def region(words, where):
    points, index = [], 2
    while (index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")"
           and all(re.fullmatch(r"-?\d+", word) for word in words[index + 1:index + 3])):
        points.append((int(words[index + 1]), int(words[index + 2])))
        index += 4
    found = options(words[index:])
    if not points or len(points) % 2 or found is None:
        fail(f"{where}: cannot parse region {words[1]}")
    kind = dict(found).get("TYPE", ["GUIDE"])[0]
    boxes = [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
             for a, b in zip(points[0::2], points[1::2])]
    return boxes, kind


def net_pins(words, where):
    pins, index = [], 2
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            fail(f"{where}: cannot parse the pins of net {words[1]}")
        pins.append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    if index < len(words) and words[index] != "+":
        fail(f"{where}: cannot parse net {words[1]}")
    return pins


def read_def(path):
    header, regions, members, patterns, spares = {}, {}, {}, [], []
    spare_nets = collections.defaultdict(list)
    nets_read = 0
    for section, number, words in statements(path, ("REGIONS", "COMPONENTS", "GROUPS", "NETS"), header):
        where = f"{path}:{number}"
        if len(words) < 2:
            fail(f"{where}: cannot parse in {section}: {' '.join(words)[:80]}")

        if section == "REGIONS":
            regions[words[1]] = region(words, where)

        elif section == "NETS":
            nets_read += 1
            for inst, pin in net_pins(words, where):
                if inst != "PIN" and SPARE.match(inst):
                    spare_nets[inst].append((pin, unescape(words[1])))

        elif section == "GROUPS":
            names = words[2:words.index("+")] if "+" in words else words[2:]
            found = options(words[2 + len(names):])
            if found is None:
                fail(f"{where}: cannot parse group {words[1]}")
            group_region = (dict(found).get("REGION") or [None])[0]
            if group_region is None:
                continue
            if group_region not in regions:
                fail(f"{where}: group {words[1]} names region {group_region}, which REGIONS lacks")
            for name in map(unescape, names):
                if "*" in name or "?" in name:
                    patterns.append((name, group_region))
                else:
                    members[name] = group_region

        else:
            name, master, place, own_region = component(words, where)
            if SPARE.match(name):
                if place is None:
                    fail(f"{where}: spare cell {name} is not placed")
                spares.append((name, master, place, own_region))

    if not spares:
        fail(f"{path} holds no spare cell (no component named spare_cNNN_...)")
    units = header.get("UNITS", [])
    if units[1:3] != ["DISTANCE", "MICRONS"] or not units[3:4] or not units[3].isdigit():
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    design = header.get("DESIGN", ["DESIGN", "?"])[1]
    if nets_read == 0:
        fail(f"{path} holds no net")
    return design, int(units[3]), regions, members, patterns, spares, spare_nets


# ==============================================================================
#  Rows and checks
# ==============================================================================


def region_of(name, own_region, members, patterns):
    if own_region:
        return own_region
    if name in members:
        return members[name]
    for pattern, group_region in patterns:
        if fnmatch.fnmatchcase(name, pattern):
            return group_region
    return "core"


def inside(x, y, boxes):
    return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in boxes)


# A spare is used once any of its pins is on a net other than its own
# cluster's ties
def use_of(name, pins):
    cluster = SPARE.match(name).group(1)
    ties = {cluster + "_tie_lo", cluster + "_tie_hi"}
    used = sorted(f"{pin}={net}" for pin, net in pins if net not in ties)
    return ("used", ",".join(sorted(f"{pin}={net}" for pin, net in pins))) if used else ("free", "-")


def view_rows(dbu, regions, members, patterns, spares, spare_nets):
    rows, warnings = [], []
    for name, master, (x, y, orient), own_region in spares:
        where = region_of(name, own_region, members, patterns)
        state, nets = use_of(name, spare_nets.get(name, []))
        parts = SPARE_NAME.match(name)
        if not parts or "sg13g2_" + parts.group(1) != master:
            warnings.append(f"{name} is a {master}, which its name does not say")

        # Cells are judged by their origin, since the DEF alone gives no sizes
        if where in regions and not inside(x, y, regions[where][0]):
            warnings.append(f"{name} stands outside its region {where}")
        if where == "core":
            for fence, (boxes, kind) in regions.items():
                if kind == "FENCE" and inside(x, y, boxes):
                    warnings.append(f"{name} stands in the fence {fence} but is no member of its group")
        rows.append((SPARE.match(name).group(1), name, master, x / dbu, y / dbu, orient, where, state, nets))
    rows.sort(key=lambda row: (int(SPARE.match(row[1]).group(2)), row[1]))

    clusters = collections.defaultdict(collections.Counter)
    for cluster, name, master, *rest in rows:
        clusters[cluster][master] += 1
    for cluster, counts in clusters.items():
        lacks = collections.Counter(CLUSTER_CELLS) - counts
        extra = counts - collections.Counter(CLUSTER_CELLS)
        if lacks or extra:
            listed = [f"lacks {count} {master}" for master, count in sorted(lacks.items())]
            listed += [f"holds {count} more {master}" for master, count in sorted(extra.items())]
            warnings.append(f"{cluster} " + ", ".join(listed))
    return rows, warnings


# ==============================================================================
#  View
# ==============================================================================


def write_view(path, def_path, design, dbu, rows):
    decimals = next(digits for digits in range(7) if 10 ** digits % dbu == 0 or digits == 6)
    counts = collections.Counter(row[2] for row in rows)
    clusters = {row[0] for row in rows}
    in_channels = {row[0] for row in rows if row[6] != "core"}
    free = collections.Counter(row[2] for row in rows if row[7] == "free")
    width = max(len(master) for master in counts)

    with open(path, "w") as view:
        view.write(f"# Generated by flow/spare_view.py from {def_path} (design {design})\n")
        view.write("cluster\tinstance\tmaster\tx_um\ty_um\torient\tregion\tstate\tnets\n")
        for cluster, name, master, x, y, orient, where, state, nets in rows:
            view.write(f"{cluster}\t{name}\t{master}\t{x:.{decimals}f}\t{y:.{decimals}f}\t{orient}\t{where}"
                       f"\t{state}\t{nets}\n")

        view.write(f"# {'master':{width}s}  cells   free\n")
        for master in sorted(counts):
            view.write(f"# {master:{width}s}  {counts[master]:5d}  {free[master]:5d}\n")
        view.write(f"# {'total':{width}s}  {len(rows):5d}  {sum(free.values()):5d}\n")
        view.write(f"# {len(clusters)} clusters, {len(in_channels)} of them in macro channels\n")
    return len(clusters), len(in_channels), len(rows) - sum(free.values())


# ==============================================================================
#  Main
# ==============================================================================


def main():
    parser = argparse.ArgumentParser(description="Spare-cell view of a layout, one row a spare cell.")
    parser.add_argument("def_file", help="the layout, as DEF")
    parser.add_argument("tsv_file", help="the view to write")
    arguments = parser.parse_args()

    design, dbu, regions, members, patterns, spares, spare_nets = read_def(arguments.def_file)
    rows, warnings = view_rows(dbu, regions, members, patterns, spares, spare_nets)
    clusters, in_channels, used = write_view(arguments.tsv_file, arguments.def_file, design, dbu, rows)

    for warning in warnings:
        print("spare_view: warning: " + warning, file=sys.stderr)
    print(f"spare_view: {len(rows)} spare cells in {clusters} clusters, {in_channels} of them in macro "
          f"channels, {used} used, {len(warnings)} warnings, {arguments.tsv_file}")


if __name__ == "__main__":
    main()
