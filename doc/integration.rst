==========================================================
Kerkrade-IME Intra 4x4 Mode Estimator: Integration Notes
==========================================================

1 Block
=======

The mode estimator is one hard block, the flat top module ``ime`` in IHP
SG13G2, with a core clock of 133.3 MHz, a register clock of 50 MHz and twelve
two-port SRAM macros. The same layout is offered in a 160 MHz grade, with a
core clock of 6.25 ns (specification, section 13). The transcoder contains
one instance. Its function is given in the specification and its ports and
registers in the interface specification.

The figures in these notes are measured on the layout of releases 1.5 and
1.6 with the constraints of release 1.6 (run R43)
by the make targets of section 6. Sign-off's own figures are quoted from the
same run.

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
Spare cells        Every spare cell with its master, instance, place and
                   cluster, for metal-only changes (section 3.5)
=================  ============================================================  =============================

``make views`` writes the GDS, abstract LEF, netlist and SPEF of the layout
to ``build/ime/final``, the spare-cell view to ``build/ime/views/ime.spares.tsv``,
and the Liberty and SDC views of each speed grade to
``build/ime/views/133`` and ``build/ime/views/160``. The two grades share
the GDS, abstract, netlist and SPEF, and their Liberty views hold the same
arcs, since the arcs do not depend on the period. ``make power-views``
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
slacks of the SDC views at the slow corner (files ``3_views.txt`` of both
grades).

==================  ==========================================  ==========================================
View                133 MHz                                     160 MHz
==================  ==========================================  ==========================================
ime_func.sdc        Loads without a warning, setup 0.199 ns,    Loads without a warning, setup 0.199 ns,
                    hold 0.143 ns                               hold 0.143 ns
ime_capture.sdc     Loads without a warning, setup 0.199 ns,    Loads without a warning, setup 0.199 ns,
                    hold 0.143 ns                               hold 0.143 ns
ime_shift.sdc       Loads without a warning, setup 7.326 ns,    The same as at 133 MHz
                    hold 0.143 ns
ime_slow.lib        Loads without a warning, 201 pins equal     The same as at 133 MHz
                    to the 201 ports
ime_typ.lib         Loads without a warning, 201 pins equal     The same as at 133 MHz
                    to the 201 ports
ime_fast.lib        Loads without a warning, 201 pins equal     The same as at 133 MHz
                    to the 201 ports
==================  ==========================================  ==========================================

The worst setup of ``ime_func.sdc`` and ``ime_capture.sdc`` at both grades
is the request level's handshake window of 1.5 ns (section 4.1). The check
was seen to fail on an SDC view with one misspelled port and on a Liberty
view without the ``scan_en`` pin.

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
supply path to the block must therefore include the block's 1.6%. The peak
case is the sustained workload of the block's testbench at 160 MHz, with the
macros at the port states traced in that run (33.60 mW: sign-off's 23.60 mW
and 10.00 mW more in the macros). The memory BIST run at 160 MHz is a second
case, with one march group of four macros at a time under test (30.49 to
30.57 mW). Each case is solved at 54.41 mW, which is more than 1.25 times
either peak, so the 133 MHz grade is covered by the same figures.

The figures below come from ``make power-views`` on the release layout and
the segment currents of the 160 MHz drop runs of run R43
(``signoff/ime_bist_exit_160.toml`` and
``signoff/ime_bist_exit_bist_power_160.toml``). A tap's
current is the sum over the grid segments that leave its pin. The five taps
of each net together carry 45.27 to 45.29 mA in every case, 0.12 to 0.15%
less than the case's current at 1.2 V (45.34 mA).

===  ===  ======  ===========  ===========  ===========  ===========  ===========
Tap  Net  x (um)  Workload,    Workload,    BIST group   BIST group   BIST group
                  peak (mA)    case (mA)    0, case      1, case      2, case
                                            (mA)         (mA)         (mA)
===  ===  ======  ===========  ===========  ===========  ===========  ===========
0    VDD  103.8   6.280        10.169       11.794       11.903       9.183
1    VSS  311.3   5.091        8.243        10.174       10.148       7.051
2    VDD  518.9   6.491        10.510       11.966       12.095       9.621
3    VSS  726.4   4.230        6.849        7.579        7.504        6.112
4    VDD  934.0   6.746        10.924       10.251       10.122       10.772
5    VSS  1141.5  6.997        11.329       10.815       10.802       10.909
6    VDD  1349.1  4.159        6.734        5.566        5.506        7.298
7    VSS  1556.6  6.246        10.114       8.944        8.983        10.943
8    VDD  1764.2  4.291        6.948        5.703        5.656        8.407
9    VSS  1971.7  5.403        8.748        7.766        7.839        10.259
All  VDD          27.967       45.285       45.280       45.282       45.281
All  VSS          27.967       45.283       45.278       45.276       45.274
===  ===  ======  ===========  ===========  ===========  ===========  ===========

The worst drop of each rail at the case power, and the pin where it lies, is
given below. Every place is a Metal1 cell pin.

========  ===  ===========  ============  =======  ===================
Case      Net  Peak (mV)    Case (mV)     Case     Place x, y (um)
========  ===  ===========  ============  =======  ===================
Workload  VDD  3.410        5.522         0.460%   1309.438, 816.900
Workload  VSS  3.385        5.481         0.457%   555.360, 1258.740
BIST 0    VDD  3.699        6.594         0.550%   398.880, 1307.880
BIST 0    VSS  4.140        7.380         0.615%   365.760, 1273.860
BIST 1    VDD  3.591        6.391         0.533%   407.477, 226.347
BIST 1    VSS  4.081        7.263         0.605%   464.160, 215.460
BIST 2    VDD  3.670        6.550         0.546%   1693.920, 1262.520
BIST 2    VSS  3.575        6.381         0.532%   1664.160, 1266.300
========  ===  ===========  ============  =======  ===================

The worst current density at the case power, over both rails, is given below
as a share of the DC limit (DCCURRENTDENSITY AVERAGE of the PDK's technology
LEF), with the highest of the three BIST groups. The check allows 70%. Metal1
is listed twice. The rails row holds the grid's rail wires and also the
segments that the solver puts in series with a rail, from a rail wire to a pin
node that joins further segments, with both ends under the rail. The pin node
must lie in a supply pin shape of a placed cell (the port of the cell LEF,
placed by the instance's location and orientation) that overlaps the rail
wire. These segments carry the rail's current and are taken at the rail's
width, and any other segment off the grid wires is taken at the minimum width.
The pins row holds the short dead-end segments from a rail to a cell pin,
which carry only that cell's current and are taken at the minimum width. Via1
to Via4 form the stacks from the rails to Metal5 and carry the same current.
Metal2 and Metal3 carry no grid wire. The highest share is that of the Metal1
segments to the cell pins, 69.2% of the limit in BIST group 1, just under the
70% allowed, and 53.4% in the workload case. The BIST case adds the currents
of its two solves as magnitudes, so it reads high beside idle macros.

==========  ==========  ==============  ========  ==============
Layer       DC limit    Workload        BIST      Unit
==========  ==========  ==============  ========  ==============
Metal1      1           25.4%           31.9%     mA/um, rails
Metal1      1           53.4%           69.2%     mA/um, pins
Via1 to 4   0.4         2.7%            3.1%      mA/cut
Metal4      2           7.0%            10.2%     mA/um
Metal5      2           11.1%           15.6%     mA/um
TopVia1     1.4         12.4%           17.4%     mA/cut
TopMetal1   15          7.5%            11.6%     mA/um
TopVia2     10          8.2%            10.2%     mA/cut
TopMetal2   16          3.4%            3.3%      mA/um
==========  ==========  ==============  ========  ==============

Each case's folder in the power views holds ``summary.txt``, the tables
``drop.csv``, ``taps.csv`` and ``density.csv`` with the place of every worst
value, and ``drop_map.png``, a map of the drop at the case power with the
taps and macros drawn in. In the workload case the drop is lowest beside the
taps and highest in the north rows, in the channel between the two
north-west coefficient macros and at the north end of the centre channel.
The worst VDD pin of the workload case stands apart from this pattern. It
lies about 70 um north of tap 6, where the map shows about 3 mV around it.

3.4 Decoupling
--------------

The block holds 56,074 decap cells between VDD and VSS, about 1.875 nF by the
gate area of their transistors in the PDK's netlist (35 fF a
``sg13g2_decap_8``, 17.5 fF a ``sg13g2_decap_4``). They are placed before
detailed routing and are clean of rule M1.b (sign-off's DRC). No decap stands
in the macro channels, their mouths, the keep-out, within 5 um of a macro or
round a spare cluster, and plain fill takes the rest of the free sites (file
``4_fill_decap.txt``).

=================  =========
Master             Instances
=================  =========
sg13g2_decap_8     51,069
sg13g2_decap_4     5,005
sg13g2_fill_8      25,827
sg13g2_fill_4      3,337
sg13g2_fill_2      9,176
sg13g2_fill_1      10,245
=================  =========

The first droop after a clock edge is estimated at the 160 MHz peak case of
1.25 x 33.15 mW, with the macros at their traced port states, by charge
sharing, because neither the flow nor sign-off solves the grid in time. The
case is release 1.3's peak. Releases 1.4 and 1.5 draw 33.60 mW at the same
workload, so their own case would raise each burst and droop below by 1.4%. The
burst of the clock network, registers and macros draws 179 pC a cycle, 83%
of the cycle's charge (specification, section 14.1). The block's intrinsic
capacitance, the extracted net capacitance that does not switch in a cycle,
is 245 pF, a lower bound. The estimates per unit region and for the block
are given below (``make decap-budget``, run R43). A region takes the decap
cells that stand nearest to its cells.

===============  ========  ==========  ========  ============  =========  ==========
Region           Burst pC  Intrinsic   Decap pF  Droop mV      Needed pF  Short pF
                           pF                    (estimate)    (36 mV)
===============  ========  ==========  ========  ============  =========  ==========
u_input          81.4      61.6        58.8      676           2,261      2,140
u_output         38.8      23.6        263.7     135           1,078      790
u_reconstruct    32.2      91.0        994.4     30            894        0
u_feature        13.4      14.6        288.6     44            371        68
u_lane[1]        4.9       18.5        131.6     32            135        0
u_registers      3.6       11.4        61.1      50            101        28
u_bist           3.6       19.8        14.1      105           99         65
u_lane[0]        1.0       4.8         19.7      41            28         4
Top level        0.3       0.0         43.0      6             7          0
Block            179.1     245.4       1,875.0   84            4,974      2,853
===============  ========  ==========  ========  ============  =========  ==========

The budget does not close. The block's first droop is estimated at 84 mV
against the 36 mV budget, and the 36 mV needs about 2.85 nF more than the
block holds. The free sites left after routing would take only 0.96 nF more.
The chip must therefore place about 2.9 nF of decoupling beside the block,
most of it along the west bank of coefficient and pixel macros (u_input,
2.1 nF) and beside the FIFO pair (u_output, 0.8 nF), whose macros draw most
of the burst. The region figures treat each region alone and the block figure
treats the block as one node, so both are bounds, and the grid's delivery
during the burst is left out.

3.5 Spare Cells
---------------

The block holds 123 clusters of spare cells for a later metal-only change,
30 of them in the six macro channels (specification, section 14.3). They
stand on a regular grid of tiles over the centre region, the east region,
the strip south of the line pair and the channels, and every cell of the
function, the clock trees aside, lies within 100 um of a cluster's centre.
Each cluster holds the 17 cells below.

====================================  ===========
Cell                                  Per cluster
====================================  ===========
``sg13g2_inv_1``                      2
``sg13g2_nand2_1``                    2
``sg13g2_nor2_1``                     2
``sg13g2_a21oi_1``                    1
``sg13g2_o21ai_1``                    1
``sg13g2_xor2_1``                     1
``sg13g2_mux2_1``                     1
``sg13g2_buf_2``                      1
``sg13g2_dlygate4sd3_1``              1
``sg13g2_antennanp``                  1
``sg13g2_sdfrbp_1``                   2
``sg13g2_tielo``, ``sg13g2_tiehi``    1 each
====================================  ===========

The cells are named ``spare_cNNN_MASTER_K``, and the spare-cell view lists
each with its master, place, orientation and region. The gates' inputs are
tied to the cluster's ``sg13g2_tiehi`` and the flops' inputs, clock and
reset included, to its ``sg13g2_tielo`` (nets ``spare_cNNN_tie_hi`` and
``spare_cNNN_tie_lo``). Every output is unloaded. The spare flops hold Q at 0
and are on no scan chain, and they draw no clock power.

A metal-only change uses a cluster within 100 um of the logic that it
alters. It cuts a spare input off its tie net, joins it to the signal, and
joins the spare's output to the load. A spare flop joins the nearest
``core_clk`` leaf net, whose buffer drives at most seven sinks, the nearest
scan-enable and core reset nets with fewer than eight loads, and one link of
a scan chain (specification, section 14.4). For each cluster that has a
register of the function within 100 um, such nets lie within 150 um of its
centre (``make check-final``). A chain that takes a spare flop grows by one
flop, and the test time by one cycle a pattern. No decap cell stands within
2 um of a cluster.

Release 1.5 uses ``spare_c035_inv_1_0``, ``spare_c035_inv_1_1`` and
``spare_c035_nor2_1_1`` (section 8). The spare-cell view marks them as used,
with the nets of their pins, and leaves them out of the free counts, and the
floorplan check accepts exactly these pins off their tie net.

4 Clocks, Resets and Timing
===========================

4.1 Clocks and Resets
---------------------

``core_clk`` (7.5 ns, or 6.25 ns in the 160 MHz grade) and ``reg_clk``
(20 ns) are asynchronous in functional operation. In shift both clocks run at 20 ns, in phase, from the tester, and
in capture at their functional periods. No clock is divided or generated
inside the block apart from gated clocks. The constraints of each mode, the
port budgets at the block pins and the single crossing between the clocks are
given in the specification, section 6. The register handshake's request and
acknowledge levels are bounded to a window of 1.5 ns counted from the clock
ports, clock trees included, and the register port's access times rest on
it (interface specification, section 4.5). A chip that checks the block's
crossings in flat timing keeps that bound with the block's SDC.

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
``1_clocks.txt``). They are the same at both grades.

========  ======  =========  ==============  =========  ==============  =========
Clock     Corner  Flops,     Flops,          Flops,     Port flops,     Port
                  mean (ns)  range (ns)      skew (ns)  range (ns)      skew (ns)
========  ======  =========  ==============  =========  ==============  =========
core_clk  slow    1.951      1.861 to 2.015  0.153      1.870 to 2.004  0.134
core_clk  typ     1.263      1.192 to 1.324  0.132      1.212 to 1.308  0.097
core_clk  fast    0.870      0.811 to 0.934  0.123      0.825 to 0.910  0.085
reg_clk   slow    2.138      2.130 to 2.144  0.014      2.130 to 2.144  0.014
reg_clk   typ     1.332      1.326 to 1.337  0.011      1.326 to 1.337  0.011
reg_clk   fast    0.900      0.894 to 0.904  0.010      0.894 to 0.904  0.010
========  ======  =========  ==============  =========  ==============  =========

``core_clk`` reaches 4,985 flops, 133 of them port flops, and the 24 clock pins
of the macros, at 1.082, 0.713 and 0.501 ns on average at the slow, typical
and fast corner. The macros are clocked about 0.9 ns ahead of the flops at
the slow corner, which gives their read paths the time that they need at
6.25 ns (specification, section 13). ``reg_clk`` reaches 81 flops, 79 of them
port flops. Its tree starts with a buffer chain that gives it the insertion
delay of the core tree, so that shift, where both clocks come in phase from
the tester, needs no hold delay cells between them. After routing it ends
0.19 ns (slow) and 0.03 ns (fast) after the mean of ``core_clk``.

Sign-off extracts the layout itself and scales its capacitance by the same
factors as the SPEF views. Its mean arrivals in run R43 (func mode, equal at
both grades) are given below.

========  ===========  ===========  ===========
Clock     Slow (ns)    Typ (ns)     Fast (ns)
========  ===========  ===========  ===========
core_clk  1.969        1.274        0.877
reg_clk   2.132        1.329        0.898
========  ===========  ===========  ===========

Sign-off's arrivals of ``core_clk`` lie 7 to 18 ps (0.8 to 0.9%) above the
flop means of the SPEF views, and those of ``reg_clk`` 2 to 6 ps below them.
Sign-off's run R43 gives a clock skew of 0.302 ns, which includes the macros'
advance, and a port skew of 0.085 ns (figures ``clock_skew_ns`` and
``port_skew_ns``).

5 Test Access
=============

5.1 Scan
--------

Scan uses ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``
with eight chains. ``test_mode`` is 1 in shift and capture, and ``scan_en`` is
1 in shift. The chains are balanced for the test time of the block as one
module (specification, section 9.1). Chains 1 and 2 hold 634 flops and the
other six 633, 5,066 scan flops in all. Chain 0 starts with the 81 flops of
``reg_clk``, followed by a lock-up latch and core flops.

The block is tested as one module, so for p patterns its test time is
T = (sc + 1) p + sc cycles, where sc is the length of the longest chain
(E. Larsson, Design for Test of Digital Systems, TDDC33, sections "Scan Test
Application" and "Wrapper Design"). With sc = 634 from the chain list of the
placement and the shift period of 20 ns from the shift constraints
(``make integration-figures``, file ``5_scan_time.txt``):

  T = 635 p + 634 cycles = (12.70 p + 12.68) us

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
   searches for a picture start after a run. From release 1.5 on,
   ``s_axis_tready`` stays 0 until every collar has handed its macro back,
   so the first beat is accepted four cycles after BUSY falls at the
   earliest (M + 11, with M the last march cycle).

In the testbench's BIST test of each grade's sign-off run in R43
(``run.test=bist.log``), the run takes the times below from the write of
START to the first read with BUSY at 0, and at least the time to the last
read with BUSY at 1 (``make integration-figures``, file ``6_bist.txt``). The
specification expects about 7,700 cycles (section 9.2). The gate-level
simulation of the final netlist in the same runs gives the same figures.

=======  ============  ===========  ==================  ================
Grade    START (ns)    BUSY 0 (ns)  Run (us)            Core cycles
=======  ============  ===========  ==================  ================
133 MHz  31,972        90,052       57.68 to 58.08      7,691 to 7,744
160 MHz  27,072        75,312       47.86 to 48.24      7,658 to 7,718
=======  ============  ===========  ==================  ================

6 Figures and Their Targets
===========================

Every figure of these notes is written by a make target, so that it can be
measured again on a new layout. ``integration-figures`` runs ``power-views``
and ``view-check`` first and writes one file for each item.

=================================  ========================  ====================================
Figure                             Target                    File
=================================  ========================  ====================================
Insertion delay and port skew      ``integration-figures``   ``integration/1_clocks.txt``
Tap currents                       ``integration-figures``   ``integration/2_supply_taps.txt``
View check, operating conditions   ``integration-figures``   ``integration/3_views.txt``
Fill and decap cells               ``integration-figures``   ``integration/4_fill_decap.txt``
Scan test time                     ``integration-figures``   ``integration/5_scan_time.txt``
BIST run time                      ``integration-figures``   ``integration/6_bist.txt``
Changes against released views     ``view-changes``          ``integration/7_view_changes.txt``
Drop, taps, density, drop map      ``power-views``           ``power/workload``,
                                                             ``power/bist_group_*``
View logs                          ``view-check``            ``check/*.log``
=================================  ========================  ====================================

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
were measured by it on the layout and the sign-off runs of R43.
``view-changes`` compares the grade's Liberty views with those of an earlier
release in the folder ``RELEASED_VIEWS``, and is run by hand.

7 Release 1.4
=============

7.1 Changes for the Chip
------------------------

Release 1.4 is release 1.3's design with decap cells and spare cells in its
base layers, laid out again from synthesis at 6.25 ns in the outline of
release 1.3 (specification, section 14). The function, the ports, the
registers and the cycle counts are unchanged. The changes that the chip sees
are listed below.

=========================  ===================================================
Item                       Release 1.4 against release 1.3
=========================  ===================================================
Abstract LEF               Pins and obstructions equal (abstract check against
                           the released footprint); antenna figures of the
                           pins follow the new routing
Outline, taps, keep-out    Unchanged
Decoupling                 1.875 nF of decap cells in the block (none before);
                           the chip must place about 2.9 nF beside it
                           (section 3.4)
Spare cells                123 clusters of 17 cells, listed in the spare-cell
                           view for metal-only changes (section 3.5)
Workload power             19.79 mW at 133 MHz and 23.60 mW at 160 MHz,
                           sign-off's figures at the typical corner (19.39 and
                           23.15 mW before)
Scan chains                Unchanged in length: 5,066 scan flops of the
                           function, chains of 633 and 634 flops; the 246
                           spare flops are on no chain
Clock trees                Leaves of seven sinks; ``core_clk`` about 0.29 ns
                           earlier at the slow corner (1.951 ns on the flops'
                           mean), ``reg_clk`` 0.19 ns after ``core_clk``
=========================  ===================================================

7.2 Timing Views
----------------

The Liberty views of release 1.4 were compared table by table with those of
release 1.3 by ``make view-changes`` (file ``7_view_changes.txt``). The arcs
are the same. The largest changes of each kind are given below for the slow
corner at 133 MHz, with the typical and fast corners in proportion.

=====================================  ===============  ===============
Arc type                               Largest change   At pin
=====================================  ===============  ===============
Input setup                            0.643 ns         ``scan_in[2]``
Input hold                             0.641 ns         ``scan_in[2]``
Clock to output                        0.660 ns         ``scan_out[3]``
Clock tree path, late and early        0.326 ns         ``reg_clk``
Minimum pulse width                    0.106 ns         ``core_clk``
Minimum period                         0.053 ns         ``core_clk``
=====================================  ===============  ===============

The scan ports move most, since their chain ends were placed again. The
register clock's tree path changes by about 0.3 ns, so a chip that balanced
its clocks to the views of release 1.3 must balance them again to these
views. The port budgets of the specification (sections 6.3 and 13) are met
in every mode at both grades (sign-off's slack check).

8 Release 1.5
=============

8.1 Changes for the Chip
------------------------

Release 1.5 is release 1.4's layout with one functional change made in metal
alone through the spare cells (specification, section 12.4). The decoder
stream is not released while the BIST collar clocks run, so that no beat
reaches a macro before its collar has handed the ports back. Every cell
keeps its master and place, and the pins, outline, supply taps, grid, decap
and abstract are release 1.4's. The changes that the chip sees are listed
below.

=========================  ===================================================
Item                       Release 1.5 against release 1.4
=========================  ===================================================
First beat after a BIST    Accepted at M + 11 at the earliest, with M the
run                        last march cycle (M + 7 before). BUSY falls at
                           M + 7, so ``s_axis_tready`` is 0 for four cycles
                           with BUSY 0
After a core reset         A CONTROL write that waited through the reset
                           gives ``s_axis_tready`` at R + 5, with R the first
                           cycle out of the synchronized reset (R + 4
                           before), still before ``reg_ack`` rises
Masks                      Metal1 to Metal4 and Via1 to Via3 change on six
                           nets; Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
                           TopMetal2 are unchanged
Spare cells                ``spare_c035_inv_1_0``, ``spare_c035_inv_1_1`` and
                           ``spare_c035_nor2_1_1`` are used and marked so in
                           the spare-cell view; the other 122 clusters keep
                           their whole mix
Timing                     The ready register's input path gains two gates;
                           the block's margins are release 1.4's (run R41)
=========================  ===================================================

A host that starts the decoder stream at once after DONE needs no change,
since the stream's own handshake holds the first beat until
``s_axis_tready`` rises.

9 Release 1.6
=============

9.1 Changes for the Chip
------------------------

Release 1.6 is release 1.5's layout, byte for byte, with new constraints on
the two crossings of the register handshake. GDS, abstract, netlists, SPEF
and Liberty views are release 1.5's. The changes that the chip sees are
listed below.

=========================  ===================================================
Item                       Release 1.6 against release 1.5
=========================  ===================================================
SDC views of func and      The request level into the core's first
capture                    synchronizer stage and the acknowledge level into
                           the register side's have ``set_max_delay 1.5``
                           without ``-ignore_clock_latency`` (one core period
                           with it before), hold cut as before
Register access times      An access ends at the latest 24.0 ns after step 2
                           at 133 MHz (22.5 ns before) and 20.25 ns at
                           160 MHz (18.75 ns before); at 160 MHz it can end
                           up to 0.25 ns after the next ``reg_clk`` edge
                           (interface specification, sections 4.5 and 5.4)
Worst setup slack of the   The request level's window at both grades, where
SDC views                  the paths timed against the period gave it before:
                           0.199 ns at the slow corner with the slow SPEF
                           view (view check, section 2.3), +0.224 ns at the
                           slow corner with sign-off's own extraction (both
                           run R43)
=========================  ===================================================

A host driver written from release 1.5's access times needs no change where
it waits for ``reg_ack``, since the handshake holds every access until then.

10 Status
=========

The layout of releases 1.5 and 1.6 was built on a clean clone of release
1.6, from release 1.4's layout rebuilt byte for byte, equal to release
1.5's, and run through the whole sign-off of both grades with release 1.6's
constraints (``signoff/ime_bist_exit.toml`` and
``signoff/ime_bist_exit_160.toml`` in ``make signoff``, run R43). Every
figure of sections 2 to 6 was measured on that layout by ``make
integration-figures`` and ``make decap-budget``, and sign-off's own figures
come from the same runs. Sections 7 and 8 give the changes of releases 1.4
and 1.5. The sign-off verdict of the release and
the open items are given in the project README.
