#!/usr/bin/env python3
# ============================================================================
#  reset_tied_off.py    Ties one flop's reset pin inactive
# ============================================================================

import sys

from netlist import Netlist, fail

if len(sys.argv) != 3:
    fail("usage: reset_tied_off.py NETLIST INSTANCE")

netlist = Netlist(sys.argv[1])
name = netlist.find(sys.argv[2])
if "RESET_B" not in netlist.pins(name):
    fail(f"{name} has no RESET_B pin")
netlist.connect(name, "RESET_B", "1'b1")
netlist.write()
print(f"{name}: RESET_B tied to 1'b1")
