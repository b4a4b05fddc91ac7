#!/usr/bin/env python3
# ==============================================================================
#  correlate.py    Flow against sign-off slack, endpoint by endpoint
# ==============================================================================

import argparse
import math
import pathlib
import sys

MODES = ("func", "capture", "shift")

# Setup at the slow corner, hold at the fast one. The difference is flow
# minus sign-off, so a positive one is optimism of the flow.
CHECKS = (("setup", "max", "slow"), ("hold", "min", "fast"))


class Missing(Exception):
    pass


def read_flow(path):
    """Worst slack by (mode, side, endpoint) from correlate.tcl's table."""
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    slacks = {}
    with path.open() as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise Missing(f"{path}:{number}: expected 5 fields, found {len(fields)}")
            mode, side, _, slack, endpoint = fields
            key = (mode, side, endpoint)
            slacks[key] = min(float(slack), slacks.get(key, math.inf))
    return slacks


def read_signoff(path):
    """Worst slack by (side, endpoint) from sign-off's sta.tsv slack lines."""
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    slacks = {}
    ended = False
    with path.open() as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise Missing(f"{path}:{number}: expected 7 fields, found {len(fields)}")
            _, side, _, _, slack, endpoint, _ = fields
            key = (side, endpoint)
            slacks[key] = min(float(slack), slacks.get(key, math.inf))
    if not ended:
        raise Missing(f"{path} is cut short (no end line)")
    if not slacks:
        raise Missing(f"{path} holds no slack lines")
    return slacks


def corner_folder(mode_dir, corner):
    found = sorted(p for p in mode_dir.glob(f"{corner}_*") if p.is_dir())
    if len(found) != 1:
        raise Missing(f"{mode_dir} holds {len(found)} folders for corner {corner}")
    return found[0]


def stats(differences):
    mean = sum(differences) / len(differences)
    spread = math.sqrt(sum((d - mean) ** 2 for d in differences) / len(differences))
    worst = max(differences, key=abs)
    return worst, mean, spread


def main():
    parser = argparse.ArgumentParser(description="Flow against sign-off slack, endpoint by endpoint")
    parser.add_argument("flow", type=pathlib.Path, help="folder with CORNER/slacks.tsv of correlate.tcl")
    parser.add_argument("signoff", type=pathlib.Path, help="sign-off run folder with timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--count", type=int, default=50, help="sign-off's worst endpoints per mode and check")
    parser.add_argument("--rows", type=pathlib.Path, help="write every joined endpoint here")
    args = parser.parse_args()

    flow = {corner: read_flow(args.flow / corner / "slacks.tsv") for corner in ("slow", "fast")}

    rows = []
    summary = []
    for mode in MODES:
        for check, side, corner in CHECKS:
            folder = corner_folder(args.signoff / "timing" / mode, corner)
            signoff = read_signoff(folder / "sta.tsv")
            ends = sorted((slack, endpoint) for (s, endpoint), slack in signoff.items() if s == side)
            ends = ends[: args.count]
            if len(ends) < args.count:
                raise Missing(f"{folder} has only {len(ends)} {check} endpoints")
            differences = []
            for slack, endpoint in ends:
                key = (mode, side, endpoint)
                if key not in flow[corner]:
                    raise Missing(f"the flow has no {check} slack at {endpoint} in {mode}")
                difference = flow[corner][key] - slack
                differences.append(difference)
                rows.append((mode, check, folder.name, endpoint, slack, flow[corner][key], difference))
            flow_worst = min(s for (m, s2, _), s in flow[corner].items() if m == mode and s2 == side)
            summary.append((mode, check, folder.name, len(ends), ends[0][0], flow_worst, *stats(differences)))

    print(f"Difference = flow - sign-off slack (ns), on sign-off's {args.count} worst endpoints")
    print(f"{'mode':8} {'check':6} {'corner':16} {'ends':>4} {'sign-off':>9} {'flow':>9}"
          f" {'worst':>8} {'mean':>8} {'spread':>8}")
    for mode, check, corner, count, signoff_worst, flow_worst, worst, mean, spread in summary:
        print(f"{mode:8} {check:6} {corner:16} {count:4d} {signoff_worst:9.3f} {flow_worst:9.3f}"
              f" {worst:+8.3f} {mean:+8.3f} {spread:8.3f}")

    print()
    print("Ten largest differences")
    print(f"{'mode':8} {'check':6} {'sign-off':>9} {'flow':>9} {'diff':>8}  endpoint")
    for mode, check, corner, endpoint, signoff_slack, flow_slack, difference in \
            sorted(rows, key=lambda row: -abs(row[6]))[:10]:
        print(f"{mode:8} {check:6} {signoff_slack:9.3f} {flow_slack:9.3f} {difference:+8.3f}  {endpoint}")

    if args.rows:
        with args.rows.open("w") as table:
            table.write("mode\tcheck\tcorner\tendpoint\tsignoff_ns\tflow_ns\tdifference_ns\n")
            for row in rows:
                table.write("\t".join(f"{v:.4f}" if isinstance(v, float) else v for v in row) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (Missing, OSError, ValueError) as error:
        print(f"correlate FAIL  {error}", file=sys.stderr)
        sys.exit(1)
