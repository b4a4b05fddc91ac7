#!/usr/bin/env python3
# ============================================================================
#  ir_pin_shape.py    Drops one supply pin shape from a cell LEF
# ============================================================================

import sys


def fail(message):
    print(f"ir_pin_shape.py: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 6:
    fail("usage: ir_pin_shape.py SOURCE.lef TARGET.lef CELL PIN 'X0 Y0 X1 Y1'")
source, target, cell, pin, rect = sys.argv[1:]
wanted = [float(value) for value in rect.split()]

try:
    with open(source) as handle:
        lines = handle.readlines()
except OSError as error:
    fail(str(error))

# Find the shape inside the cell's pin
macro = None
in_pin = False
dropped = []
for number, line in enumerate(lines):
    words = line.replace(";", " ; ").split()
    if words[:1] == ["MACRO"]:
        macro = words[1]
    elif words[:2] == ["END", macro]:
        macro = None
    elif macro == cell and words[:2] == ["PIN", pin]:
        in_pin = True
    elif in_pin and words[:2] == ["END", pin]:
        in_pin = False
    elif in_pin and words[:1] == ["RECT"] and [float(value) for value in words[1:5]] == wanted:
        dropped.append(number)

if len(dropped) != 1:
    fail(f"{len(dropped)} shapes RECT {rect} in PIN {pin} of {cell}, expected exactly one")

with open(target, "w") as handle:
    handle.writelines(line for number, line in enumerate(lines) if number != dropped[0])
print(f"ir_pin_shape.py: RECT {rect} of {cell} {pin} dropped, line {dropped[0] + 1} of {source}, written to {target}")
