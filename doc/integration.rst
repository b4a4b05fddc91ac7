==========================================================
Kerkrade-IME Intra 4x4 Mode Estimator: Integration Notes
==========================================================

1 Block
=======

The mode estimator is one hard block, the flat top module ``ime`` in IHP
SG13G2, with a core clock of 133.3 MHz, a register clock of 50 MHz and twelve
two-port SRAM macros. The transcoder contains one instance. Its function is
given in the specification and its ports and registers in the interface
specification.

2 Views
=======

The views below are built by the Makefile of the block from a clean checkout.

=================  ============================================================  =============================
View               Content                                                       Corner or mode
=================  ============================================================  =============================
GDS                Final layout, merged with the standard-cell and macro
                   layouts of the PDK
Abstract LEF       Outline, pins, supply pins and obstructions
Liberty            Timing model of the block                                     Slow (1.08 V, 125 C), typical
                                                                                 (1.2 V, 25 C) and fast
                                                                                 (1.32 V, -40 C)
Netlist            Final Verilog netlist with scan chains and macros
SPEF               Parasitics extracted from the final routing                   Slow, typical and fast
SDC                Constraints of the block                                      func, capture, shift
=================  ============================================================  =============================

``make views`` writes them to ``build/ime/final`` and ``build/ime/views``. The
three SPEF files come from one extraction, because the PDK's extraction rules
hold a single model.

Timing figures that rest on an abstract or typical-only SRAM model are
estimates.

3 Physical Integration
======================

3.1 Outline and Pins
--------------------

The outline is a rectangle 1.4 times as wide as it is high, 2075.52 x 1481.76
um, sized at the first synthesis with two lanes (specification, section 7.1).
The
decoder stream enters on the west edge, the entropy-coder stream leaves on the
east edge, the register port, clocks and resets are on the north edge, and the
test ports on the south edge (specification, section 7.4). Signals inside the
block use Metal1 to Metal5, and the power grid uses Metal5, TopMetal1 and
TopMetal2.

3.2 Keep-Out
------------

The south-east corner of the block holds a 140 x 140 um keep-out for the chip's
process and temperature monitor. It contains no rows, cells or shapes other
than the block's TopMetal2 straps, and no pin lies on its edges. The chip
places the monitor there and crosses the area only on TopMetal2.

3.3 Supply
----------

Supply enters only at ten TopMetal2 pins on the horizontal centre line of the
block, five VDD and five VSS, at x = (2i + 1) W / 20 for i = 0 to 9 with VDD at
even i (specification, section 8.1). The chip grid must land on all ten.

The static drop of the block is limited to 1.6% of the supply at peak power,
measured from these pins, which corresponds to 2% at 1.25 times peak power. The
drop of the chip grid up to the pins adds to it. The chip's budget for the
supply path to the block must therefore include the block's 1.6%. The peak case is the
sustained workload of the block's testbench, and the memory BIST run is
analysed as a second case.

4 Clocks, Resets and Timing
===========================

``core_clk`` (7.5 ns) and ``reg_clk`` (20 ns) are asynchronous in functional
operation. In shift both clocks run at 20 ns, in phase, from the tester, and
in capture at their functional periods. No clock is divided or generated
inside the block apart from gated clocks. The constraints of each mode, the
port budgets at the block pins and the single crossing between the clocks are
given in the specification, section 6.

``core_rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and
released through synchronizers inside the block. Each must be held for at least
80 ns (interface specification, section 5.1). After a core reset the host must
rewrite the settings and set CONTROL.ENABLE before the decoder stream is
accepted.

5 Test Access
=============

Scan uses ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``
with eight chains. ``test_mode`` is 1 in shift and capture, and ``scan_en`` is
1 in shift. The chains are balanced for the test time of the block as one
module (specification, section 9.1). Chains 0 and 7 hold 630 flops and the
other six 631, 5,046 scan flops in all. Chain 0 starts with the 81 flops of
``reg_clk``, followed by a lock-up latch and core flops.

Memory BIST is run through the register port. The host writes 1 to the BIST
register while the block is idle, waits for DONE, and reads the 12-bit FAIL
mask (interface specification, section 6). A run takes about 7,700 core
cycles, and the next picture must begin with a picture-start header.

6 Status
========

The final layout of run R07 passes the whole sign-off run (SIGNOFF PASS) and
the project's own checks. The workload draws 38.2 mW, and the block's own drop
is 0.30% of the supply at that power. The open items are listed in the
project README.
