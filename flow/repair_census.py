#!/usr/bin/env python3
# ==============================================================================
#  repair_census.py    Repair, port and tie cells of a layout by cause
# ==============================================================================

import argparse
import collections
import re
import sys

# The resizer names each cell after the repair that put it in. Timing-driven
# placement names the buffers of its own repairs rebuffer as well, so the
# place column of setup holds those too. Tie and antenna cells are known by
# their master, whatever their name.
KINDS = (
    ("hold",        re.compile(r"^hold\d+$")),
    ("setup",       re.compile(r"^(rebuffer|split|clone)\d+$")),
    ("slew",        re.compile(r"^load_slew\d+$")),
    ("capacitance", re.compile(r"^max_cap\d+$")),
    ("fanout",      re.compile(r"^fanout\d+$")),
    ("wire length", re.compile(r"^wire\d+$")),
    ("ports",       re.compile(r"^(input|output)\d+$|^(scan_en|test_mode)_buffer\d*$")),
    ("clock tree",  re.compile(r"^clkbuf_|_tree$")),
)
BUFFER_KINDS = ("hold", "setup", "slew", "capacitance", "fanout", "wire length", "ports")
TIE_MASTERS = ("sg13g2_tiehi", "sg13g2_tielo")
ANTENNA_MASTERS = ("sg13g2_antennanp",)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = float(words[1]) * float(words[3].rstrip(";"))
                elif master and words[:2] == ["END", master]:
                    master = None
    if not sizes:
        sys.exit("repair_census: no MACRO with a SIZE in " + " ".join(paths))
    return sizes


def read_components(path):
    cells = {}
    inside = False
    with open(path) as deffile:
        for line in deffile:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                cells[words[1].replace("\\", "")] = words[2]
    if not cells:
        sys.exit(f"repair_census: {path} has no COMPONENTS")
    return cells


def kind_of(name, master):
    if master in TIE_MASTERS:
        return "tie"
    if master in ANTENNA_MASTERS:
        return "antenna"
    for kind, pattern in KINDS:
        if pattern.search(name):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser(description="Counts a layout's repair, port and tie cells by cause.")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="an earlier stage's DEF, in flow order, to tell where each cell first stands")
    parser.add_argument("def_file", help="the layout to count, as DEF")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    stages = []
    for entry in args.stage:
        name, _, path = entry.partition("=")
        if not path:
            sys.exit(f"repair_census: --stage {entry} is not NAME=DEF")
        stages.append((name, set(read_components(path))))
    stages.append(("last", None))

    cells = read_components(args.def_file)
    missing = sorted({master for master in cells.values() if master not in sizes})
    if missing:
        sys.exit("repair_census: no LEF size for " + ", ".join(missing))

    count = collections.Counter()
    area = collections.Counter()
    by_stage = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    for name, master in cells.items():
        kind = kind_of(name, master)
        if kind is None:
            continue
        count[kind] += 1
        area[kind] += sizes[master]
        masters[kind][master.replace("sg13g2_", "")] += 1
        first = next(stage for stage, names in stages if names is None or name in names)
        by_stage[kind, first] += 1

    order = list(BUFFER_KINDS) + ["tie", "antenna", "clock tree"]
    stage_names = [stage for stage, _ in stages]
    header = f"{'Kind':<12} {'Cells':>6} {'Area um2':>10}  " + " ".join(f"{stage:>7}" for stage in stage_names)
    print(header)
    print("-" * len(header))
    for kind in order:
        stage_counts = " ".join(f"{by_stage[kind, stage]:>7}" for stage in stage_names)
        print(f"{kind:<12} {count[kind]:>6} {area[kind]:>10.1f}  {stage_counts}")
    print("-" * len(header))
    buffers = sum(count[kind] for kind in BUFFER_KINDS)
    buffer_area = sum(area[kind] for kind in BUFFER_KINDS)
    print(f"{'buffers':<12} {buffers:>6} {buffer_area:>10.1f}  (repair and port buffers, ties and clock aside)")
    print()
    for kind in order:
        if masters[kind]:
            print(f"{kind:<12} " + ", ".join(f"{number} {master}" for master, number in masters[kind].most_common()))


if __name__ == "__main__":
    main()
