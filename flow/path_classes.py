#!/usr/bin/env python3
# ==============================================================================
#  path_classes.py    Setup endpoints by class and unit
# ==============================================================================

import argparse
import collections
import sys


def unit_of(endpoint):
    parts = endpoint.split("/")[0].split(".")
    if parts[0] == "u_reconstruct" and len(parts) > 2 and parts[1].startswith(("u_", "g_")):
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="endpoint table of path_classes.tcl")
    arguments = parser.parse_args()

    lines = open(arguments.table).read().splitlines()
    if not lines or lines[0].split("\t") != ["class", "slack_ns", "start", "end"]:
        sys.exit(f"path_classes: {arguments.table} is not an endpoint table")

    groups = collections.defaultdict(list)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"path_classes: {arguments.table}:{number} has {len(fields)} fields")
        path_class, slack, start, end = fields
        groups[(path_class, unit_of(end))].append((float(slack), start, end))

    print(f"{'class':14s}{'unit':38s}{'worst':>8s}{'misses':>8s}{'TNS':>9s}{'listed':>8s}  worst path")
    for (path_class, unit), paths in sorted(groups.items(), key=lambda item: min(item[1])[0]):
        paths.sort()
        misses = [slack for slack, _, _ in paths if slack < 0]
        slack, start, end = paths[0]
        print(f"{path_class:14s}{unit:38s}{slack:+8.3f}{len(misses):8d}{sum(misses):+9.3f}{len(paths):8d}  {start} -> {end}")


if __name__ == "__main__":
    main()
