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

The figures in these notes are measured on the release layout (runs R14 and
R15) by the make targets of section 6. Sign-off's own figures are quoted from
run R14.

2 Views
=======

2.1 Content
-----------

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
Power              Drop, tap currents and current density at 1.25 times peak     Workload and BIST window
                   power, as tables and a drop map (section 3.3)
=================  ============================================================  =============================

``make views`` writes the GDS, abstract LEF, netlist and SPEF of the layout
to ``build/ime/final``, and the Liberty and SDC views of each speed grade to
``build/ime/views/133`` and ``build/ime/views/160``. ``make power-views``
writes the power views to ``build/ime/views/power``. The PDK's extraction
rules hold a single nominal model. Each SPEF file is extracted with a copy of these rules whose
capacitance is scaled to the corner, by 1.12 at the slow and 0.88 at the fast
corner, while the resistance stays nominal. This is the scaling that sign-off
applies to its own extraction.

Timing figures that rest on an abstract or typical-only SRAM model are
estimates.

2.2 Operating Conditions
------------------------

The block's Liberty views are timed with the PDK's cell and macro views of the
same corner. At the fast corner these differ in temperature. The nominal
operating conditions in the headers of the Liberty files are listed below
(``make integration-figures``, file ``3_views.txt``).

===================================================  ===========  ===============
Liberty file                                         Voltage (V)  Temperature (C)
===================================================  ===========  ===============
sg13g2_stdcell_fast_1p32V_m40C.lib (PDK cells)       1.32         -40
RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib  1.32         -55
(PDK macro)
ime_fast.lib (block)                                 1.32         -40
===================================================  ===========  ===============

The macro's fast view is characterized at -55 C (operating conditions
``fast_1p32V_m55C``), while the cells' fast view is at -40 C. The block's fast
view is labelled -40 C, but its arcs through the macros carry the -55 C data.
No -40 C view of the macro exists in the PDK. The slow and typical views of
cells and macro share 125 C and 25 C.

2.3 View Check
--------------

``make view-check`` loads each SDC view and each Liberty view of the grade
``GRADE`` in a fresh timing session with the final netlist, and fails on any
warning or error in the session's log, or where the views were written for
another core period. An SDC view is read with the slow corner's cell views
and parasitics and then timed. A Liberty view is read beside the netlist, and its
cell ``ime`` must have exactly the ports of the netlist, with the same
directions. The results on the release layout are below, with the worst
slacks of the SDC views at the slow corner.

==================  ============================================================
View                Result
==================  ============================================================
ime_func.sdc        Loads without a warning, setup 0.877 ns, hold 0.194 ns
ime_capture.sdc     Loads without a warning, setup 0.877 ns, hold 0.194 ns
ime_shift.sdc       Loads without a warning, setup 7.163 ns, hold 0.194 ns
ime_slow.lib        Loads without a warning, 201 pins equal to the 201 ports
ime_typ.lib         Loads without a warning, 201 pins equal to the 201 ports
ime_fast.lib        Loads without a warning, 201 pins equal to the 201 ports
==================  ============================================================

The check was seen to fail on an SDC view with one misspelled port and on a
Liberty view without the ``scan_en`` pin.

3 Physical Integration
======================

3.1 Outline and Pins
--------------------

The outline is a rectangle of 2075.52 x 1483.44 um around a core of
2075.52 x 1481.76 um, 1.4 times as wide as it is high and sized at the first
synthesis with two lanes (specification, section 7.1). The rows run from
y = 3.78 to 1481.76 um. No shape of the block
lies outside the outline.
The decoder stream enters on the west edge, the entropy-coder stream leaves on
the east edge, the register port, clocks and resets are on the north edge, and
the test ports on the south edge (specification, section 7.4). Signals inside
the block use Metal1 to Metal5, and the power grid uses Metal5, TopMetal1 and
TopMetal2.

3.2 Keep-Out
------------

The south-east corner of the block holds a 140 x 140 um keep-out for the chip's
process and temperature monitor. It contains no rows, cells or shapes other
than the block's TopMetal2 straps, and no pin lies on its edges.

The abstract LEF gives the block a rectilinear footprint. Its OVERLAP
obstruction covers the outline without the keep-out, so the chip's placer can
put the monitor in the corner. There the abstract has no obstruction on Metal1
to TopMetal1, and the chip wires to the monitor on these layers from the south
and east. Three TopMetal2 supply straps of the block, 10 um wide, cross the
keep-out from west to east with their lower edges at y = 10.5, 60.5 and
110.5 um. The abstract gives them as TopMetal2 obstructions, so the chip can
use TopMetal2 there only between them. Outside the keep-out every layer from
Metal1 to TopMetal2 is obstructed over the whole footprint, and the pins are
the only points of access. ``make check-abstract`` reads the written
abstract and fails where any of this does not hold.

3.3 Supply
----------

Supply enters only at ten TopMetal2 pins on the horizontal centre line of the
block, five VDD and five VSS, at x = (2i + 1) W / 20 for i = 0 to 9 with VDD at
even i (specification, section 8.1). The chip grid must land on all ten.

The static drop of the block is limited to 1.6% of the supply at peak power,
measured from these pins, which corresponds to 2% at 1.25 times peak power. The
drop of the chip grid up to the pins adds to it. The chip's budget for the
supply path to the block must therefore include the block's 1.6%. The peak case
is the sustained workload of the block's testbench (36.23 mW), and the memory
BIST run is analysed as a second case (25.99 mW).

The figures below come from ``make power-views`` on the release layout and
the segment currents of R14's sign-off drop runs (``signoff/ime.toml`` and
``signoff/ime_bist_power.toml``). A tap's current is the sum over the grid
segments that leave its pin. The five taps of each net together carry the
block's current at 1.2 V to within 0.01%.

===  ===  ======  ===========  ===========  ===========  ===========
Tap  Net  x (um)  Workload,    Workload,    BIST,        BIST,
                  peak (mA)    1.25 x (mA)  peak (mA)    1.25 x (mA)
===  ===  ======  ===========  ===========  ===========  ===========
0    VDD  103.8   6.484        8.105        4.765        5.956
1    VSS  311.3   5.189        6.486        3.859        4.824
2    VDD  518.9   6.777        8.471        4.981        6.226
3    VSS  726.4   4.461        5.576        3.298        4.123
4    VDD  934.0   7.494        9.367        5.362        6.703
5    VSS  1141.5  7.722        9.652        5.424        6.780
6    VDD  1349.1  4.695        5.869        3.214        4.018
7    VSS  1556.6  7.017        8.771        4.903        6.129
8    VDD  1764.2  4.740        5.925        3.339        4.174
9    VSS  1971.7  5.802        7.253        4.176        5.220
All  VDD          30.190       37.737       21.661       27.076
All  VSS          30.191       37.739       21.660       27.075
===  ===  ======  ===========  ===========  ===========  ===========

The worst drop of each rail at 1.25 times peak power, and the pin where it
lies, is given below. Every place is a Metal1 cell pin.

========  ===  ===========  ===========  =======  ===================
Case      Net  Peak (mV)    1.25 x (mV)  1.25 x   Place x, y (um)
========  ===  ===========  ===========  =======  ===================
Workload  VDD  3.310        4.137        0.345%   1911.360, 1285.200
Workload  VSS  3.344        4.180        0.348%   903.120, 185.220
BIST      VDD  2.600        3.250        0.271%   1911.360, 1285.200
BIST      VSS  2.652        3.315        0.276%   1357.920, 1107.246
========  ===  ===========  ===========  =======  ===================

The worst current density at 1.25 times peak power, over both rails, is given
below as a share of the DC limit (DCCURRENTDENSITY AVERAGE of the PDK's
technology LEF). The check allows 70%. Metal1 is listed twice: the grid's rail
wires, and the short segments from a rail to a cell pin, which are taken at the
minimum width. Via1 to Via4 form the stacks from the rails to Metal5 and carry
the same current. Metal2 and Metal3 carry no grid wire. The highest share is
that of the Metal1 segments to the cell pins, 43.4% of the limit in the
workload case.

==========  ==========  ==============  ========  ==============
Layer       DC limit    Workload        BIST      Unit
==========  ==========  ==============  ========  ==============
Metal1      1           19.7%           14.9%     mA/um, rails
Metal1      1           43.4%           40.9%     mA/um, pins
Via1 to 4   0.4         2.1%            1.8%      mA/cut
Metal4      2           4.8%            3.5%      mA/um
Metal5      2           7.8%            5.8%      mA/um
TopVia1     1.4         8.7%            6.4%      mA/cut
TopMetal1   15          6.1%            4.5%      mA/um
TopVia2     10          6.5%            4.8%      mA/cut
TopMetal2   16          2.9%            2.0%      mA/um
==========  ==========  ==============  ========  ==============

Each case's folder in the power views holds ``summary.txt``, the tables
``drop.csv``, ``taps.csv`` and ``density.csv`` with the place of every worst
value, and ``drop_map.png``, a map of the drop at 1.25 times peak power with
the taps and macros drawn in. The drop is lowest beside the taps and highest
in the rows between the north-east macros and at the north and south ends of
the centre channel.

3.4 Decoupling
--------------

The block carries no decoupling cells. Its free row space is filled with plain
fill cells only, because the PDK's decap cells can break rule M1.b of the
PDK's DRC deck, as sign-off's help on its decks notes for IHP. The chip
provides all decoupling of the supply. The final DEF of the release layout
holds the cells below
(``make integration-figures``, file ``4_fill_decap.txt``).

==============  =========
Master          Instances
==============  =========
sg13g2_fill_1   10,429
sg13g2_fill_2   9,410
sg13g2_fill_4   8,476
sg13g2_fill_8   74,113
sg13g2_decap_4  0
sg13g2_decap_8  0
==============  =========

4 Clocks, Resets and Timing
===========================

4.1 Clocks and Resets
---------------------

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

4.2 Insertion Delay and Skew
----------------------------

The clock insertion delay is the propagated arrival of the rising edge at the
register clock pins, from the block's clock port. It is measured by
``flow/clock_report.tcl`` on the final netlist with the functional constraints
and the block's SPEF view, one corner a session, and taken midway between the
early and the late arrival, which leaves out the 5% derates. The port flops
are the 212 flops that launch a timed path to an output or capture one from an
input in the func mode (stream, register port, resets and scan ports). The
figures on the release layout are below (``make integration-figures``, file
``1_clocks.txt``).

========  ======  =========  ==============  =========  ==============  =========
Clock     Corner  Flops,     Flops,          Flops,     Port flops,     Port
                  mean (ns)  range (ns)      skew (ns)  range (ns)      skew (ns)
========  ======  =========  ==============  =========  ==============  =========
core_clk  slow    1.605      1.497 to 1.709  0.211      1.551 to 1.673  0.122
core_clk  typ     1.029      0.959 to 1.107  0.148      0.988 to 1.078  0.090
core_clk  fast    0.703      0.660 to 0.770  0.110      0.672 to 0.739  0.067
reg_clk   slow    0.511      0.501 to 0.519  0.018      0.501 to 0.519  0.018
reg_clk   typ     0.325      0.320 to 0.332  0.012      0.320 to 0.332  0.012
reg_clk   fast    0.218      0.214 to 0.225  0.010      0.214 to 0.225  0.010
========  ======  =========  ==============  =========  ==============  =========

``core_clk`` reaches 4,965 flops, 133 of them port flops, and the 24 clock pins
of the macros, at 0.764, 0.500 and 0.349 ns on average at the slow, typical
and fast corner. ``reg_clk`` reaches 81 flops, 79 of them port flops.

Sign-off extracts the layout itself and scales its capacitance by the same
factors as the SPEF views. Its mean arrivals in run R14 (figures
``clock_arrival_*``, equal in the three modes) are given below.

========  ===========  ===========  ===========
Clock     Slow (ns)    Typ (ns)     Fast (ns)
========  ===========  ===========  ===========
core_clk  1.619        1.038        0.708
reg_clk   0.512        0.325        0.219
========  ===========  ===========  ===========

Sign-off's arrivals of ``core_clk`` lie 5 to 14 ps (0.7 to 0.9%) above the
flop means of the SPEF views, and those of ``reg_clk`` within 1 ps of them.
Sign-off's run R14 gives a clock skew of 0.212 ns and a port skew of
0.103 ns (figures ``clock_skew_ns`` and ``port_skew_ns``).

5 Test Access
=============

5.1 Scan
--------

Scan uses ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``
with eight chains. ``test_mode`` is 1 in shift and capture, and ``scan_en`` is
1 in shift. The chains are balanced for the test time of the block as one
module (specification, section 9.1). Chains 0 and 7 hold 630 flops and the
other six 631, 5,046 scan flops in all. Chain 0 starts with the 81 flops of
``reg_clk``, followed by a lock-up latch and core flops.

The block is tested as one module, so for p patterns its test time is
T = (sc + 1) p + sc cycles, where sc is the length of the longest chain
(E. Larsson, Design for Test of Digital Systems, TDDC33, sections "Scan Test
Application" and "Wrapper Design"). With sc = 631 from the chain list of the
placement and the shift period of 20 ns from the shift constraints
(``make integration-figures``, file ``5_scan_time.txt``):

  T = 632 p + 631 cycles = (12.64 p + 12.62) us

The capture cycle is counted at the shift period, as the formula does.

5.2 Memory BIST
---------------

Memory BIST is run through the register port (interface specification,
section 6). The host proceeds as follows:

1. Wait until the last macroblock of a picture has left the output stream and
   STATUS.IDLE is 1.
2. Write 1 to BIST bit 0 (START). The block holds ``s_axis_tready`` at 0 for
   three cycles and then tests IDLE. If the block is not idle, the start is
   refused, STATUS.BIST_REFUSED is set and nothing else changes.
3. Poll BIST until BUSY (bit 17) is 0 and DONE (bit 16) is 1. During the run
   ``s_axis_tready`` and ``m_axis_tvalid`` are 0.
4. Read FAIL (BIST bits 11 to 0), one bit per macro. FAIL is 0 when every
   macro passed.
5. Resume the decoder stream with a picture-start header, since the input
   searches for a picture start after a run.

In the testbench's BIST test of R14's sign-off run (``run.test=bist.log``)
the write of START completed at 31,972 ns, the last read with BUSY at 1 at
89,652 ns and the first with BUSY at 0 at 90,052 ns. A run therefore takes between 57.68
and 58.08 us, 7,691 to 7,744 core cycles at 7.5 ns
(``make integration-figures``, file ``6_bist.txt``). The specification
expects about 7,700 cycles (section 9.2). The gate-level simulation of the
final netlist in the same run gives the same two figures.

6 Figures and Their Targets
===========================

Every figure of these notes is written by a make target, so that it can be
measured again on a new layout. ``integration-figures`` runs ``power-views``
and ``view-check`` first and writes one file for each item.

=================================  ========================  ==================================
Figure                             Target                    File
=================================  ========================  ==================================
Insertion delay and port skew      ``integration-figures``   ``integration/1_clocks.txt``
Tap currents                       ``integration-figures``   ``integration/2_supply_taps.txt``
View check, operating conditions   ``integration-figures``   ``integration/3_views.txt``
Fill and decap cells               ``integration-figures``   ``integration/4_fill_decap.txt``
Scan test time                     ``integration-figures``   ``integration/5_scan_time.txt``
BIST run time                      ``integration-figures``   ``integration/6_bist.txt``
Drop, taps, density, drop map      ``power-views``           ``power/workload``, ``power/bist``
View logs                          ``view-check``            ``check/*.log``
=================================  ========================  ==================================

The files of a grade lie under ``$(BUILD)/views/GRADE``, and the power views
under ``$(BUILD)/views/power``. ``LAYOUT_BUILD`` names the build
folder whose layout is measured (``$(BUILD)`` by default), and
``SIGNOFF_RUNS`` the folder of the sign-off runs (``build/signoff`` by
default). With these defaults the figures of the current build are measured
by the command below.

::

  make integration-figures

The release run's ``make signoff`` runs this target among the project's own
checks at both grades, after the sign-off runs. The figures of these notes
were measured by it on the layout and the sign-off runs of R14.

7 Release 1.2
=============

7.1 Changes for the Chip
------------------------

Release 1.2 is version 2 with about a hundred clock gates added, laid out
again from synthesis in the outline of release 1.1 (specification, section
12). The function, the ports and the registers are unchanged. The changes
that the chip sees are listed below.

=========================  ===================================================
Item                       Release 1.2 against release 1.1
=========================  ===================================================
Abstract LEF               Pins and obstructions equal (abstract check against
                           the footprint of release 1.1); antenna figures of
                           the pins follow the new routing
Outline, taps, keep-out    Unchanged
Workload power             19.4 mW at the typical corner (36.3 mW), sign-off's
                           figure. With the macros at their traced port
                           states, about 8.4 mW more
Scan chains                Nineteen flops more (lane and loop enables, read
                           enables, collar clock enable): 5,066 scan flops,
                           chains of 633 and 634 flops
Test time                  T = 635 p + 634 cycles, 12.70 p + 12.68 us at 20 ns
BIST                       Unchanged in function and length; the collars are
                           clocked only from the start request to three cycles
                           after the march
Clock tree                 Built again around the gates: the insertion delay
                           of ``core_clk`` is about 0.44 ns longer at the slow
                           corner (section 7.2)
=========================  ===================================================

7.2 Timing Views
----------------

The Liberty views of release 1.2 were compared table by table with those of
release 1.1's version 2 layout by ``make view-changes`` (file
``7_view_changes.txt``, run R27). The arcs are the same. The main changes
are given below for the slow corner, with the typical and fast corners in
proportion.

=======================================  ====================  ==============
Arc                                      Release 1.1           Release 1.2
=======================================  ====================  ==============
``core_clk`` clock tree path, late       1.61 to 2.09 ns       2.05 to 2.56 ns
``core_clk`` clock tree path, early      0.64 to 1.12 ns       1.06 to 1.57 ns
``core_clk`` minimum period              6.765 ns              6.474 ns
``reg_clk`` clock tree path, late        0.41 to 0.74 ns       0.40 to 0.97 ns
Stream input hold (``s_axis_tdata[7]``)  0.09 to 1.07 ns       0.73 to 1.74 ns
Stream input setup (same)                -0.67 to 0.31 ns      -1.31 to -0.30 ns
Clock to ``scan_out[7]``                 2.59 to 4.38 ns       3.46 to 5.27 ns
``reg_req`` setup                        1.54 to 2.29 ns       2.15 to 3.16 ns
=======================================  ====================  ==============

The later clock moves every input's window later by about the same amount,
so the core clock's inputs need up to 0.64 ns more hold and less setup, and
its outputs come up to 0.89 ns later. The port budgets of the specification
(section 6.3) are met in every mode at both corners (sign-off's slack check,
run R27). A chip that balanced its clock to the views of release 1.1 must be
balanced again to these views.

8 Speed Grade of 160 MHz
========================

The block is offered in a 160 MHz grade on the same layout (specification,
section 13). For the chip, the grade changes the core period to 6.25 ns in
func and capture, the decoder stream budgets to 2.5 ns and the entropy-coder
stream budgets to 2.85 ns. The outline, pins, supply taps, keep-out and
abstract LEF are those of release 1.2, and shift stays at 50 MHz. The
constraints take the grade from ``GRADE`` (``constraints/ime_grades.tcl``).
The grade is not yet closed: on the release 1.2 layout it misses setup by
0.212 ns at 6.25 ns (run R31), so no timing views are issued for it, and the
views of section 7.2 hold for 133 MHz only. At 160 MHz the workload draws
23.2 mW by sign-off's figure, and the drop and density case is 54.4 mW or
more (run R30).

9 Status
========

The release 1.2 layout (runs R25 and R27) passes the whole sign-off run
(SIGNOFF PASS in ``make signoff``) and the project's own checks. Its workload
draws 19.4 mW, and its drop at the case power of 45.34 mW, with the macros
at their traced port states, is 0.40% of the supply. The figures of sections
2 to 6 were measured on release 1.0's layout (run R14); those of release 1.2
are written by ``make integration-figures`` into ``build/ime/views`` (run
R27), and its clock insertion delay at the slow corner is 2.002 ns on the
flops' mean (1.605 ns in release 1.0). The open items are listed in the
project README.
