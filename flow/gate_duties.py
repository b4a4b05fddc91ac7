#!/usr/bin/env python3
# ==============================================================================
#  gate_duties.py    Table of clock-gate enable duties from a power breakdown
# ==============================================================================
#
# Reads gates.tsv of a power breakdown (make power-breakdown) and prints a
# reStructuredText table: one row for each clock gate, with the gates of one
# generate loop (index in brackets) or of like macros (u_NAME_ram_N) summed
# into one row and the range of their enable duties. The clock power of a row
# is that of its gates, their branches and the clock pins behind them
# (gate_mw + tree_mw + clock_pins_mw). The lanes keep their index, since each
# lane has gates of its own.
#
#   gate_duties.py build/power_breakdown_160/gates.tsv > table.rst

import argparse
import collections
import csv
import re
import sys

COLUMNS = ("gate", "enable", "flops", "gate_mw", "tree_mw", "clock_pins_mw")


def group_name(gate):
    name = re.sub(r"(?<!u_lane)\[\d+\]", "[*]", gate)
    return re.sub(r"(_ram)_\d+\.", r"\1_*.", name)


def read_rows(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or ())]
        if missing:
            sys.exit(f"gate_duties: {path} lacks the columns {', '.join(missing)}")
        rows = list(reader)
    if not rows:
        sys.exit(f"gate_duties: {path} lists no gate")
    return rows


def table(rows):
    groups = collections.OrderedDict()
    for row in sorted(rows, key=lambda row: group_name(row["gate"])):
        try:
            duty = float(row["enable"])
            flops = int(row["flops"])
            power = float(row["gate_mw"]) + float(row["tree_mw"]) + float(row["clock_pins_mw"])
        except ValueError:
            sys.exit(f"gate_duties: unreadable figures for {row['gate']}")
        group = groups.setdefault(group_name(row["gate"]), {"gates": 0, "duties": [], "flops": 0, "mw": 0.0})
        group["gates"] += 1
        group["duties"].append(duty)
        group["flops"] += flops
        group["mw"] += power
    lines = []
    width = max(len(f"``{name}``") for name in groups) + 3
    rule = "=" * (width - 3) + "   =====   =================   =====   ========"
    lines += [rule, f"{'Gate':<{width}}Gates   Enable duty         Flops   Clock mW", rule]
    for name, group in groups.items():
        low, high = min(group["duties"]), max(group["duties"])
        duty = f"{low:.4f}" if f"{low:.4f}" == f"{high:.4f}" else f"{low:.4f} to {high:.4f}"
        lines.append(f"{'``' + name + '``':<{width}}{group['gates']:>5}   {duty:<17}   {group['flops']:>5}   {group['mw']:>8.3f}")
    lines.append(rule)
    total_gates = sum(group["gates"] for group in groups.values())
    total_mw = sum(group["mw"] for group in groups.values())
    lines += ["", f"{len(groups)} rows, {total_gates} gates, {total_mw:.3f} mW of gated clock power."]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gates", help="gates.tsv of a power breakdown")
    print(table(read_rows(parser.parse_args().gates)))


if __name__ == "__main__":
    main()
