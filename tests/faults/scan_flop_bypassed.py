#!/usr/bin/env python3
# ============================================================================
#  scan_flop_bypassed.py    Takes one flop out of its scan chain
# ============================================================================

import sys

from netlist import Netlist, fail, net

if len(sys.argv) != 2:
    fail("usage: scan_flop_bypassed.py NETLIST")

netlist = Netlist(sys.argv[1])
flops = [name for name, match in netlist.instances.items() if match.group(1).startswith("sg13g2_sdf")]
driver = {}
for name in flops:
    pins = netlist.pins(name)
    if "Q" in pins:
        driver[net(pins["Q"].group(2))] = name

# The first flop whose scan input is a neighbour's output takes that
# neighbour's scan input instead, so its chain is one flop shorter.
for name in flops:
    scan_in = net(netlist.pins(name)["SCD"].group(2))
    if scan_in in driver and driver[scan_in] != name:
        skipped = driver[scan_in]
        upstream = net(netlist.pins(skipped)["SCD"].group(2))
        netlist.connect(name, "SCD", upstream)
        netlist.write()
        print(f"{name}: SCD from {upstream.strip()}, so {skipped} is left out of its chain")
        sys.exit(0)
fail("no flop takes its scan input straight from another flop")
