#!/usr/bin/env python3
# ============================================================================
#  table.py    Stream release cycles by release and core period
# ============================================================================
import glob
import re
import sys

line_pattern = re.compile(r"^cycles (\S+)\s+(.+?)\s{2,}(-?\d+|-)\s+(-?\d+|-)\s+(-?\d+|-)\s*(\S*)$")
count_pattern = re.compile(r"^cycles (\S+)\s+(cycles with tready 1, a collar holding ports)\s+(\d+)$")
name_pattern = re.compile(r"r(1\.[45])_([\d.]+)_p([\d.]+)\.log$")

offsets = {}
stated = {}
order = []
folder = sys.argv[1] if len(sys.argv) > 1 else "."
for path in sorted(glob.glob(f"{folder}/r1.*_p*.log")):
    match = name_pattern.search(path)
    if not match:
        continue
    release, period, phase = match.groups()
    text = open(path).read()
    # A stated figure may differ, which the table shows. Anything else stops it.
    verdict = re.search(r"^release-cycles (PASS|FAIL)  (\d+) items failed, (\d+) stated figures differ", text, re.M)
    if not verdict:
        sys.exit(f"{path}: no verdict line")
    if verdict.group(2) != "0" or "AssertFail" in text:
        sys.exit(f"{path}: {verdict.group(2)} items failed or an assertion failed")
    for line in text.splitlines():
        if not line.startswith("cycles "):
            continue
        found = line_pattern.match(line)
        if found:
            case, label, _, offset, expected, _ = found.groups()
        else:
            found = count_pattern.match(line)
            if not found:
                sys.exit(f"{path}: unparsed line: {line}")
            case, label, offset = found.groups()
            expected = "-"
        key = (case, label)
        if key not in order:
            order.append(key)
        offsets.setdefault(key, {}).setdefault((release, period), set()).add(offset)
        stated[(key, release)] = expected

columns = [(release, period) for release in ("1.4", "1.5") for period in ("7.5", "6.25")]
header = ["case", "event"] + [f"{r} {p} ns" for r, p in columns] + ["stated 1.4", "stated 1.5"]
rows = []
for key in order:
    cells = []
    for column in columns:
        values = offsets[key].get(column, {"?"})
        cells.append("/".join(sorted(values, key=lambda v: int(v) if v.lstrip("-").isdigit() else 0)))
    rows.append([key[0], key[1]] + cells + [stated.get((key, "1.4"), "-"), stated.get((key, "1.5"), "-")])

widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
for row in [header] + rows:
    print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
