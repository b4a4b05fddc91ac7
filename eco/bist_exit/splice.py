#!/usr/bin/env python3
# ============================================================================
#  splice.py    Puts the ECO's routed nets into the patched DEF
# ============================================================================

import re
import sys


def fail(message):
    print(f"splice.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        fail(str(error))


def nets_section(lines, path):
    start = next((i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        fail(f"{path} has no NETS section")
    return start, end


# Each entry of NETS as (name, first line, last line), its lines ending in ';'
def net_entries(lines, start, end, path):
    entries = []
    index = start + 1
    while index < end:
        found = re.match(r"\s*- (\S+) ", lines[index])
        if not found:
            fail(f"{path}:{index + 1}: no net entry starts here")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"{path}: net {found.group(1)} has no end")
        entries.append((found.group(1), first, index))
        index += 1
    return entries


def pins(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", head))


def main():
    if len(sys.argv) != 5:
        fail("usage: splice.py PATCHED_DEF ROUTED_DEF NET_LIST OUTPUT_DEF")
    patched_path, routed_path, list_path, output_path = sys.argv[1:]
    names = [line.strip() for line in read_lines(list_path) if line.strip()]
    if not names:
        fail(f"{list_path} names no net")

    patched = read_lines(patched_path)
    routed = read_lines(routed_path)
    patched_start, patched_end = nets_section(patched, patched_path)
    routed_start, routed_end = nets_section(routed, routed_path)
    patched_entries = {name: (first, last) for name, first, last
                       in net_entries(patched, patched_start, patched_end, patched_path)}
    routed_entries = {name: (first, last) for name, first, last
                      in net_entries(routed, routed_start, routed_end, routed_path)}

    replacements = {}
    for name in names:
        if name not in patched_entries:
            fail(f"net {name} is not in {patched_path}")
        if name not in routed_entries:
            fail(f"net {name} is not in {routed_path}")
        first, last = patched_entries[name]
        old = patched[first:last + 1]
        first, last = routed_entries[name]
        new = routed[first:last + 1]
        if pins(" ".join(old)) != pins(" ".join(new)):
            fail(f"net {name} joins other pins in {routed_path}")
        if not any("+ ROUTED" in line for line in new):
            fail(f"net {name} is not routed in {routed_path}")
        replacements[patched_entries[name][0]] = (patched_entries[name][1], new)

    output = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, new = replacements[index]
            output.extend(new)
            index = last + 1
        else:
            output.append(patched[index])
            index += 1

    with open(output_path, "w") as handle:
        handle.write("\n".join(output))
    for name in names:
        first, last = routed_entries[name]
        layers = sorted(set(re.findall(r"(?:ROUTED|NEW) (\S+)", " ".join(routed[first:last + 1]))))
        print(f"splice: {name} routed on {' '.join(layers)}")
    print(f"splice: {len(names)} nets spliced into {output_path}")


if __name__ == "__main__":
    main()
