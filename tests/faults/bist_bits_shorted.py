#!/usr/bin/env python3
# ============================================================================
#  bist_bits_shorted.py    Drives two BIST data bits of a macro alike
# ============================================================================

import sys

from netlist import Netlist, fail, net

if len(sys.argv) != 3:
    fail("usage: bist_bits_shorted.py NETLIST INSTANCE")

netlist = Netlist(sys.argv[1])
name = netlist.find(sys.argv[2])
pins = netlist.pins(name)
if "A_BIST_DIN" not in pins:
    fail(f"{name} has no A_BIST_DIN pin")

# Bit 31 comes first in the concatenation
bits = [net(bit) for bit in pins["A_BIST_DIN"].group(2).strip("{}").split(",")]
if len(bits) != 32:
    fail(f"{name}: A_BIST_DIN has {len(bits)} bits")
if bits[0] == bits[1]:
    fail(f"{name}: A_BIST_DIN bits 31 and 30 share the net {bits[0]} already")
shorted = [bits[1]] + bits[1:]
netlist.connect(name, "A_BIST_DIN", "{" + ",\n    ".join(shorted) + "}")
netlist.write()
print(f"{name}: A_BIST_DIN[31] driven by {bits[1]} (bit 30) instead of {bits[0]}")
