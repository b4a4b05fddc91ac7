#!/usr/bin/env python3
# ==============================================================================
#  worst_paths.py    Worst paths of each clock from sign-off's reports
# ==============================================================================

import argparse
import collections
import os
import re
import sys

MODES   = ("func", "capture", "shift")
CLOCKS  = ("core_clk", "reg_clk")
POINT   = re.compile(r"^\s+(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)$")
LATENCY = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay|^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\^ (\S+)/CLK")


def paths(report):
    """Each path of a report as its lines, split at Startpoint."""
    text = open(report).read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        sys.exit(f"worst_paths: no path in {report}")
    return blocks


def summary(block, report):
    start = block.split()[0]
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    group = re.search(r"^Path Group: (.+)$", block, re.M)
    slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not (end and group and slack):
        sys.exit(f"worst_paths: a path of {report} lacks its endpoint, group or slack")

    # Clock pins split the launch tree from the data and the capture tree
    arrival = block.split("data arrival time")[0]
    clock_pins = [match.end() for match in re.finditer(r"/CLK \(", arrival)]
    launch = arrival[:clock_pins[0]] if clock_pins else ""
    data = arrival[clock_pins[0]:] if clock_pins else arrival
    launch_times = [float(match.group(5)) for match in map(POINT.match, launch.splitlines()) if match]
    launch_latency = launch_times[-1] if launch_times else 0.0

    stages = []
    for line in data.splitlines():
        match = POINT.match(line)
        if match and match.group(1):
            stages.append((match.group(8), float(match.group(4)), float(match.group(3))))
    cells = collections.Counter(re.sub(r"^sg13g2_", "", cell) for cell, _, _ in stages)
    slowest = max(stages, key=lambda stage: stage[1]) if stages else ("-", 0.0, 0.0)
    slow_edges = sum(1 for _, _, slew in stages if slew > 0.5)
    return {
        "group": group.group(1).strip(), "start": start, "end": end.group(1),
        "slack": float(slack.group(1)), "stages": len(stages), "launch": launch_latency,
        "cells": ", ".join(f"{count} {cell}" for cell, count in cells.most_common(3)),
        "slowest": f"{re.sub(r'^sg13g2_', '', slowest[0])} {slowest[1]:.3f} ns",
        "slow_edges": slow_edges,
    }


def main():
    parser = argparse.ArgumentParser(description="The worst paths of each clock in a sign-off run")
    parser.add_argument("run", help="sign-off run folder, e.g. build/signoff/ime")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--check", default="setup", choices=("setup", "hold"))
    parser.add_argument("--count", type=int, default=3)
    arguments = parser.parse_args()

    for mode in MODES:
        report = os.path.join(arguments.run, "timing", mode, arguments.corner, f"{arguments.check}.rpt")
        if not os.path.isfile(report):
            sys.exit(f"worst_paths: {report} does not exist")
        found = collections.defaultdict(list)
        for block in paths(report):
            path = summary(block, report)
            found[path["group"]].append(path)
        for clock in CLOCKS:
            if clock not in found:
                sys.exit(f"worst_paths: {report} has no path of {clock}")
            for path in sorted(found[clock], key=lambda path: path["slack"])[:arguments.count]:
                print(f"{mode}\t{clock}\t{path['slack']:+.3f}\t{path['start']}\t{path['end']}\t"
                      f"{path['stages']} stages ({path['cells']}), slowest {path['slowest']}, "
                      f"{path['slow_edges']} slews over 0.5 ns, launch clock {path['launch']:.3f} ns")


if __name__ == "__main__":
    main()
