#!/usr/bin/env python3
# ============================================================================
#  spares.py    Plants spare-cell and decap faults in a DEF
# ============================================================================

import re
import sys


def fail(message):
    print(f"spares.py: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        fail(str(error))


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def units(lines):
    for line in lines:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if found:
            return int(found.group(1))
    fail("no UNITS line")


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


PLACE = re.compile(r"^(\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$")


def shift(lines, pattern, dx_um, dy_um, limit=None):
    scale = units(lines)
    start, end = section(lines, "COMPONENTS")
    moved = 0
    for index in range(start, end):
        found = PLACE.match(lines[index])
        if not found or not re.match(pattern, found.group(2)):
            continue
        x = int(found.group(4)) + round(dx_um * scale)
        y = int(found.group(5)) + round(dy_um * scale)
        lines[index] = f"{found.group(1)}{x} {y}{found.group(6)}"
        moved += 1
        if limit is not None and moved >= limit:
            break
    if moved == 0:
        fail(f"no placed component matches {pattern}")
    return moved


# Entries of NETS as (name, first line, last line, pins)
def net_entries(lines, start, end):
    entries = []
    index = start + 1
    while index < end:
        found = re.match(r"\s*- (\S+) ", lines[index])
        if not found:
            fail(f"line {index + 1}: no net entry starts here")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        head = " ".join(lines[first:index + 1]).split(" + ", 1)[0]
        pins = [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"]
        entries.append((found.group(1), first, index, pins))
        index += 1
    return entries


def region_box(lines, name):
    scale = units(lines)
    start, end = section(lines, "REGIONS")
    for line in lines[start:end]:
        found = re.match(r"\s*- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if found and found.group(1) == name:
            return [int(value) / scale for value in found.groups()[1:]]
    fail(f"no region {name}")


def first_decap(lines):
    start, end = section(lines, "COMPONENTS")
    for line in lines[start:end]:
        found = PLACE.match(line)
        if found and found.group(3).startswith("sg13g2_decap_"):
            return found
    fail("no decap component")


def main():
    if len(sys.argv) < 3:
        fail("usage: spares.py KIND DEF [DEF]")
    kind, path = sys.argv[1], sys.argv[2]
    lines = read(path)

    # Cluster 0 moved 400 um north: the cells round its grid point lose it
    if kind == "cluster_moved":
        count = shift(lines, r"spare_c000_", 0.0, 400.0)
        print(f"{path}: {count} cells of spare_c000 moved 400 um north")

    # One spare gate of another size than the table's
    elif kind == "mix_changed":
        start, end = section(lines, "COMPONENTS")
        for index in range(start, end):
            if re.match(r"\s*- spare_c001_inv_1_0 sg13g2_inv_1 ", lines[index]):
                lines[index] = lines[index].replace("sg13g2_inv_1", "sg13g2_inv_2", 1)
                break
        else:
            fail("no spare_c001_inv_1_0")
        print(f"{path}: spare_c001_inv_1_0 made a sg13g2_inv_2")

    # One spare input taken off its tie net
    elif kind == "input_floats":
        start, end = section(lines, "NETS")
        for index in range(start, end):
            if "( spare_c002_nand2_1_0 A )" in lines[index]:
                lines[index] = lines[index].replace("( spare_c002_nand2_1_0 A ) ", "", 1)
                break
        else:
            fail("no pin spare_c002_nand2_1_0 A")
        print(f"{path}: spare_c002_nand2_1_0/A floats")

    # A channel's cluster taken out of the channel's group
    elif kind == "cluster_ungrouped":
        start, end = section(lines, "GROUPS")
        text = "\n".join(lines[start:end])
        channel = re.search(r"spare_c(\d+)_", text)
        if not channel:
            fail("no spare cell in a group")
        cluster = f"spare_c{channel.group(1)}_"
        text, count = re.subn(rf" {cluster}\S+", "", text)
        lines[start:end] = text.split("\n")
        print(f"{path}: {count} cells of {cluster[:-1]} taken out of their channel group")

    # Cluster 0 moved into the mouth of the first west channel
    elif kind == "cluster_in_mouth":
        start, end = section(lines, "BLOCKAGES")
        scale = units(lines)
        for line in lines[start:end]:
            found = re.search(r"PLACEMENT \+ PARTIAL \S+ RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if found:
                x1, y1 = int(found.group(1)) / scale, int(found.group(2)) / scale
                break
        else:
            fail("no channel mouth blockage")
        first = next(PLACE.match(line) for line in lines if PLACE.match(line) and "spare_c000_" in line)
        dx = x1 + 5.0 - int(first.group(4)) / scale
        dy = y1 + 40.0 - int(first.group(5)) / scale
        count = shift(lines, r"spare_c000_", dx, dy)
        print(f"{path}: {count} cells of spare_c000 moved into the mouth at ({x1:.2f}, {y1:.2f})")

    # The port buffer of the scan enable taken off its port, so that no
    # scan-enable net traces back to scan_en
    elif kind == "enable_cut":
        start, end = section(lines, "NETS")
        for index in range(start, end):
            found = re.match(r"\s*- scan_en \( PIN scan_en \) (\( \S+ A \) )", lines[index])
            if found:
                lines[index] = lines[index].replace(found.group(1), "", 1)
                break
        else:
            fail("no net scan_en with its port buffer")
        print(f"{path}: the port buffer of scan_en taken off its net")

    # The first decap cell moved one site east in this DEF only
    elif kind == "decap_moved":
        name = first_decap(lines).group(2)
        shift(lines, re.escape(name) + "$", 0.48, 0.0)
        print(f"{path}: {name} moved 0.48 um east")

    # The first decap cell moved into a channel, in both DEFs
    elif kind == "decap_in_channel":
        if len(sys.argv) != 4:
            fail("decap_in_channel needs the DEF before detailed routing and the final DEF")
        box = region_box(lines, "channel_pixel_ram_0_pixel_ram_1")
        found = first_decap(lines)
        name = found.group(2)
        scale = units(lines)
        dx = box[0] + 300.0 - int(found.group(4)) / scale
        dy = box[1] + 45.36 - int(found.group(5)) / scale
        for each in (path, sys.argv[3]):
            other = read(each)
            shift(other, re.escape(name) + "$", dx, dy)
            write(each, other)
            print(f"{each}: {name} moved into channel_pixel_ram_0_pixel_ram_1")
        return

    # A hundred more decap cells in the bin of the first one, before detailed routing
    elif kind == "decap_packed":
        found = first_decap(lines)
        start, end = section(lines, "COMPONENTS")
        count = int(re.match(r"COMPONENTS (\d+) ;", lines[start]).group(1))
        added = [f"    - DECAP_PACKED_{index} sg13g2_decap_8 + FIXED ( {found.group(4)} {found.group(5)} ) N ;"
                 for index in range(100)]
        lines[start] = f"COMPONENTS {count + len(added)} ;"
        lines[end:end] = added
        print(f"{path}: 100 sg13g2_decap_8 added at {found.group(2)}")

    # A spare that a metal-only change did not take joins the change's net:
    # its first input leaves its tie net for a net of a used spare
    elif kind == "other_spare_untied":
        start, end = section(lines, "NETS")
        entries = net_entries(lines, start, end)
        used = set()
        for name, first, last, pins in entries:
            for inst, _ in pins:
                cluster = re.match(r"(spare_c\d+)_", inst)
                if cluster and name not in (cluster.group(1) + "_tie_lo", cluster.group(1) + "_tie_hi"):
                    used.add(inst)
        if not used:
            fail("no used spare cell")
        cluster = re.match(r"(spare_c\d+)_", sorted(used)[0]).group(1)
        target = next((name, first) for name, first, last, pins in entries
                      if any(inst in used for inst, _ in pins)
                      and any(not inst.startswith("spare_c") for inst, _ in pins))
        tie = next(((first, last, pins) for name, first, last, pins in entries if name == cluster + "_tie_hi"), None)
        if tie is None:
            fail(f"no net {cluster}_tie_hi")
        victim = next(((inst, pin) for inst, pin in tie[2]
                       if inst not in used and not inst.startswith(cluster + "_tiehi")), None)
        if victim is None:
            fail(f"no free spare on {cluster}_tie_hi")
        text = f"( {victim[0]} {victim[1]} ) "
        index = next((index for index in range(tie[0], tie[1] + 1) if text in lines[index]), None)
        if index is None:
            fail(f"pin {victim[0]} {victim[1]} not found on {cluster}_tie_hi")
        lines[index] = lines[index].replace(text, "", 1)
        head = f"- {target[0]} "
        lines[target[1]] = lines[target[1]].replace(head, head + text, 1)
        print(f"{path}: {victim[0]}/{victim[1]} moved from {cluster}_tie_hi to {target[0]}")

    else:
        fail(f"unknown fault {kind}")

    write(path, lines)


if __name__ == "__main__":
    main()
