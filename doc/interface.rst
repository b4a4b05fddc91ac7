===============================================================
Kerkrade-IME Intra 4x4 Mode Estimator: Interface Specification
===============================================================

This document covers versions 1 and 2 of the block. Version 2 takes the QP
of each macroblock from its header when CONTROL.HEADER_QP is 1, so that the
host's rate control can set it macroblock by macroblock. Ports, pins, clocks,
throughput and the loop are the same in both, and the text names the version
wherever the two differ.

The block is built in two speed grades, with a core clock of 133 MHz (7.5 ns)
or 160 MHz (6.25 ns) and the same 20 ns register clock. The figures of the
register port that depend on the grade are given in sections 4.5 and 5.4.

1 Ports
=======

The top module ``ime`` has the ports listed below. Port timing and pin sides
are given in the specification, sections 6.3 and 7.4.

=================  ===  =====  ============  ==================================================
Port               Dir  Width  Clock         Function
=================  ===  =====  ============  ==================================================
``core_clk``       in   1                    Core clock, 7.5 ns (133 MHz) or 6.25 ns (160 MHz)
``core_rst_n``     in   1                    Core reset, active low, asserted asynchronously
``reg_clk``        in   1                    Register clock, 20 ns
``reg_rst_n``      in   1                    Register reset, active low, asserted
                                             asynchronously
``s_axis_tdata``   in   64     ``core_clk``  Decoder stream data
``s_axis_tuser``   in   1      ``core_clk``  1 marks a header beat
``s_axis_tlast``   in   1      ``core_clk``  Last beat of a macroblock
``s_axis_tvalid``  in   1      ``core_clk``
``s_axis_tready``  out  1      ``core_clk``  Registered
``m_axis_tdata``   out  32     ``core_clk``  Entropy-coder stream data
``m_axis_tuser``   out  1      ``core_clk``  1 marks an output header word
``m_axis_tlast``   out  1      ``core_clk``  Last word of a macroblock
``m_axis_tvalid``  out  1      ``core_clk``
``m_axis_tready``  in   1      ``core_clk``
``reg_req``        in   1      ``reg_clk``   Request of the four-phase handshake
``reg_write``      in   1      ``reg_clk``   1 for a write, 0 for a read
``reg_addr``       in   8      ``reg_clk``   Register number
``reg_wdata``      in   32     ``reg_clk``   Write data
``reg_ack``        out  1      ``reg_clk``   Acknowledge, registered
``reg_rdata``      out  32     ``reg_clk``   Read data, registered, valid while ``reg_ack``
                                             is 1
``test_mode``      in   1                    1 in shift and capture
``scan_en``        in   1      ``core_clk``  1 in shift
``scan_in``        in   8      ``core_clk``  Scan chain inputs
``scan_out``       out  8      ``core_clk``  Scan chain outputs
=================  ===  =====  ============  ==================================================

Both streams use the handshake of the AXI4-Stream protocol with the signals
above and no others. In functional operation ``test_mode`` and ``scan_en`` are
0.

2 Decoder Stream
================

2.1 Macroblock Format
---------------------

A decoder macroblock is 97 beats, arranged as follows.

=========  ================  ================  ======================================
Beat       ``s_axis_tuser``  ``s_axis_tlast``  Content
=========  ================  ================  ======================================
1          1                 0                 Header
2 to 33    0 (ignored)       0                 Pixel beats p = 0 to 31
34 to 97   0 (ignored)       1 on beat 97      Coefficient beats c = 0 to 63
=========  ================  ================  ======================================

The header beat holds the fields below. Other bits are ignored.

======  =================  =====================================================
Bits    Field              Meaning
======  =================  =====================================================
0       ``picture_start``  1 for the first macroblock of a picture
1       ``coeff_valid``    1 when the coefficient beats hold usable coefficients
14:8    ``mb_x``           Macroblock column, 0 to 119 (bit 15 is ignored)
23:16   ``mb_y``           Macroblock row, 0 to 255
29:24   ``qp``             Version 2: the macroblock's QP, 0 to 63, used while
                           CONTROL.HEADER_QP is 1 (section 4.4). A value above 51
                           is taken as 51. Ignored in version 1 and while
                           HEADER_QP is 0
======  =================  =====================================================

Pixel beat p holds row r = p % 8 of 8x8 block b = p / 8, where block 0 is
top-left, 1 top-right, 2 bottom-left and 3 bottom-right. Bits [8k+7:8k] for
k = 0 to 7 hold the unsigned 8-bit pixel at x = 8 (b % 2) + k and
y = 8 (b / 2) + r of the macroblock.

Coefficient beat c holds half h = c % 2 of row u = (c % 16) / 2 of the
coefficients of 8x8 block b = c / 16. Bits [16k+15:16k] for k = 0 to 3 hold
F_b(u, 4h + k) as a 16-bit two's complement number, where u is the vertical
and 4h + k the horizontal frequency (specification, section 4.1).

2.2 Flow Control
----------------

While a macroblock is received without stalls, the header and each
coefficient beat take one cycle and each pixel beat takes two, because
``s_axis_tready`` is low in the cycle after each accepted pixel beat. A
macroblock then takes 129 cycles.

``s_axis_tready`` is also low while the core is in reset, while CONTROL.ENABLE
is 0, during a BIST run and for three cycles at each BIST start, for four
cycles after each run while the collars hand the macros back (BUSY is
already 0 in all four, section 6.3), in the first cycle in which a
CONTROL write that waited through a core reset could have raised it
(section 5.3), and while the input has no free slot for the next macroblock. The input holds up to four
macroblocks. Beats that the input discards take one cycle each, without the
pause after a pixel beat.

2.3 Framing
-----------

After a core reset and after a BIST run, the input discards beats until a beat
with ``s_axis_tuser`` 1 and ``picture_start`` 1 arrives, and takes that beat as
the header of the first macroblock. Beats discarded in this search do not set
FRAMING_ERROR. From then on the input expects a header after each macroblock.

The working width W is loaded from WIDTH when a header with ``picture_start`` 1
is accepted, and applies to that macroblock and all later ones up to the next
picture start. The position check of such a header uses the new width.

2.4 Framing Errors
------------------

Each of the cases below sets the sticky bit STATUS.FRAMING_ERROR. A dropped
macroblock produces no output and changes no state of the loop (line buffer and
left neighbors).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A beat with ``s_axis_tuser`` 0 where a header is expected
     - The beat and all beats up to and including the first beat with
       ``s_axis_tlast`` 1, this beat included, are discarded, and a header is
       expected again
   * - A header with ``mb_x`` >= W
     - The macroblock is dropped, and its beats are discarded up to and
       including the next beat with ``s_axis_tlast`` 1
   * - ``s_axis_tlast`` 1 on a beat before the 97th
     - The macroblock is dropped, and the next beat is expected to be a header
   * - ``s_axis_tlast`` 0 on the 97th beat
     - The macroblock is dropped, and beats are discarded up to and including
       the next beat with ``s_axis_tlast`` 1

2.5 Macroblock Order and Neighbor State
---------------------------------------

The block does not check the order of macroblock positions. Pictures are
normally sent in raster order, and a picture may leave out macroblocks as long
as each macroblock is framed correctly. The position is used for neighbor
availability (specification, section 4.3) and for the line-buffer address. The
left neighbors of a macroblock are the right column of the previously processed
macroblock, and its above neighbors are the line-buffer words last written at
its column.

The macro contents and the neighbor registers are not cleared by a core reset,
and a BIST run leaves the macros at the march background. A core reset ends
the link to the macroblock processed before it, so the first macroblock after
the reset takes its above and above-left pixels from the line buffer, whatever
the positions. The output of a macroblock is undefined when it uses neighbor
pixels that no macroblock has written since the last core reset or BIST run.

3 Entropy-Coder Stream
======================

3.1 Macroblock Format
---------------------

An output macroblock is 145 words. The header word comes first, with
``m_axis_tuser`` 1. For each block k = 0 to 15 in H.264 decoding order, a block
word follows, then eight level words. ``m_axis_tlast`` is 1 on the last level
word of block 15 only, and ``m_axis_tuser`` is 0 on all words but the header.

The words have the layout below. Bits not listed are 0.

==============  ========  ==========================================================
Word            Bits      Field
==============  ========  ==========================================================
Header          5:0       QP that the macroblock used (section 4.4)
\               14:8      ``mb_x``
\               23:16     ``mb_y``
\               27:24     SEQUENCE of the snapshot
\               28        ``picture_start``
\               29        ``coeff_valid``
Block           3:0       Block index k
\               7:4       Winning mode
Level n         15:0      Level Z at scan position 2n, 16-bit two's complement
(n = 0 to 7)    31:16     Level Z at scan position 2n + 1, 16-bit two's complement
==============  ========  ==========================================================

The scan is the zig-zag order of the table below, where position 4 i + j is the
level of row i and column j (specification, section 4.6).

==============  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Scan position   0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
4 i + j         0   1   4   8   5   2   3   6   9   12  13  10  7   11  14  15
==============  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

3.2 Flow Control
----------------

The output FIFO holds 512 words. When it cannot take the nine words of the next
block, the loop waits, and when the input slots are full the decoder stream is
held. Back-pressure on either stream changes no result.

While the FIFO is empty and ``m_axis_tready`` is 1, the block word of a block
leaves a fixed number of cycles after the block's levels are known. The loop
latency can therefore be measured at the port as the interval between the block
words of successive blocks.

4 Registers
===========

4.1 Handshake
-------------

Each register access is one four-phase handshake on ``reg_clk``. The host
drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` no later than the clock
edge at which ``reg_req`` is first sampled at 1, and keeps them stable while
``reg_req`` is 1. The steps of an access are given below.

====  ==========  ==========================================================================
Step  Clock       Event
====  ==========  ==========================================================================
1     reg_clk     The host raises ``reg_req``.
2     reg_clk     The block registers ``reg_req``. On its rising edge the address, write
                  flag and data are captured in holding registers, and the request level
                  to the core rises.
3     core_clk    The request level passes two synchronizer flops.
4     core_clk    On the rising edge of the synchronized request, the core performs the
                  access. A write updates the register, and a read loads the read-data
                  register. The acknowledge level rises.
5     reg_clk     The acknowledge level passes two synchronizer flops. ``reg_ack`` rises,
                  for a read ``reg_rdata`` is loaded from the read-data register, and the
                  request level to the core falls.
6     reg_clk     The host sees ``reg_ack`` at 1, takes ``reg_rdata`` for a read, and
                  lowers ``reg_req``.
7     reg_clk     The block registers ``reg_req`` at 0.
8     core_clk    The synchronized request falls, and the core lowers the acknowledge
                  level.
9     reg_clk     Once ``reg_req`` is registered at 0 and the synchronized acknowledge
                  has fallen, ``reg_ack`` falls.
10    reg_clk     The host may raise ``reg_req`` for the next access in the cycle after
                  it sees ``reg_ack`` at 0.
====  ==========  ==========================================================================

The number of cycles between the steps depends on the phase of the two clocks
and is not part of the interface. Because the request level falls at step 5,
step 8 can come before step 7. The holding registers are not reset.
``reg_rdata`` is valid only while ``reg_ack`` is 1 after a read. It keeps the
value of the last read and is 0 after a register reset.

4.2 Register Map
----------------

The registers are listed below. ``reg_addr`` is the register number.
Addresses not listed read 0, and writes to them are ignored. Bits not listed
read 0.

=====  ================  ======  ================================================  ====================
Addr   Name              Access  Bits                                              Reset
=====  ================  ======  ================================================  ====================
0x00   ID                R       [31:8] 0x494D45, [7:4] version, [3:0] LANES       0x494D4500 +
                                                                                   16 version + LANES
0x01   CONTROL           RW      [0] ENABLE, [1] HEADER_QP (version 2)             0x0
0x02   STATUS            R, W1C  [0] FRAMING_ERROR, [1] BIST_REFUSED, [2] IDLE     0x4
0x03   BIST              R, W    W: [0] START. R: [11:0] FAIL, [16] DONE,          0x0
                                 [17] BUSY
0x04   QP                RW      [5:0]                                             26
0x05   WIDTH             RW      [6:0] picture width in macroblocks                120
0x06   THRESHOLD_FLAT    RW      [15:0]                                            64
0x07   THRESHOLD_DIAG    RW      [15:0]                                            64
0x08   DEFAULT_MODES     RW      [3:0] first, [7:4] second, [11:8] third mode      0x410
0x09   BIAS_0            RW      Bias of mode 0 [7:0], 1 [15:8], 2 [23:16],        0x04000404
                                 3 [31:24]
0x0A   BIAS_1            RW      Bias of mode 4 [7:0], 5 [15:8], 6 [23:16],        0x04040404
                                 7 [31:24]
0x0B   BIAS_2            RW      Bias of mode 8 [7:0]                              0x00000004
0x0C   SEQUENCE          R       [3:0]                                             0x0
=====  ================  ======  ================================================  ====================

The fields follow these rules:

* ID reads 0x494D4512 in version 1 and 0x494D4522 in version 2 with two
  lanes, the default. In version 1 CONTROL bit 1 reads 0 and writes to it are
  ignored. Software written for version 1 must write CONTROL bit 1 as 0, so
  that it runs unchanged on version 2.
* Write data outside a register's fields is ignored. A QP field above 51 is
  stored as 51, and a WIDTH field of 0 or above 120 as 120.
* Thresholds and biases are unsigned. A DEFAULT_MODES entry of 9 to 15 is
  unused (specification, section 4.3).
* FRAMING_ERROR and BIST_REFUSED are sticky and are cleared by writing 1 to
  their bit. IDLE is read-only (section 6.1).
* A write of BIST with bit 0 at 1 starts a run (section 6). A write with bit 0
  at 0 has no effect.
* SEQUENCE increments by one, modulo 16, on each write to QP, WIDTH,
  THRESHOLD_FLAT, THRESHOLD_DIAG, DEFAULT_MODES, BIAS_0, BIAS_1 or BIAS_2,
  whatever the value written.

4.3 When Writes Take Effect
---------------------------

A written value can be read back from the next access on. Its effect on the
streams begins as given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Effect
   * - CONTROL
     - ``s_axis_tready`` follows ENABLE before ``reg_ack`` of the write rises.
       Clearing ENABLE pauses the intake at a beat boundary without changing
       the framing, and buffered macroblocks are still processed. HEADER_QP
       (version 2) is part of the snapshot, as QP is.
   * - STATUS, BIST
     - The cleared bits, and the run or refusal of a BIST start, are seen by
       any access that starts after the write has completed.
   * - QP, THRESHOLD_FLAT, THRESHOLD_DIAG, DEFAULT_MODES, BIAS_0 to BIAS_2
     - Used for each macroblock whose snapshot is taken after the write, as
       given below.
   * - WIDTH
     - Used from the next header with ``picture_start`` 1 whose position check
       is made after the write, as given below.

The settings of a macroblock are a snapshot of QP, THRESHOLD_FLAT,
THRESHOLD_DIAG, DEFAULT_MODES, BIAS_0 to BIAS_2, SEQUENCE and, in version 2,
HEADER_QP. Let cycle N be the core cycle in which the header beat is accepted
(``s_axis_tvalid`` and ``s_axis_tready`` both 1 at the rising edge that ends
it). The snapshot is taken at the end of cycle N + 2, so a write that the core
performs in cycle N + 1 or earlier is used by that macroblock, and a write
performed in cycle N + 2 or later is not. The position check of the header,
and the load of W on a picture start, are made in cycle N + 1, so a WIDTH write
performed in cycle N or earlier is used and one performed in cycle N + 1 or
later is not. SEQUENCE increments in the cycle in which the write that it
counts is performed, so a snapshot never holds a new value with an old
SEQUENCE. The settings are kept with the macroblock until its output is
complete.

The core performs an access, a write or the load of the read-data register for
a read, in the cycle that begins at the second or third rising edge of
``core_clk`` after the ``reg_clk`` edge of step 2 of the handshake (section
4.1), depending on the phase of the clocks (section 4.5). The output header
reports the QP used and the SEQUENCE of the snapshot, so the host can tell
which settings a macroblock used. A CONTROL write does not change
SEQUENCE, so the QP in the output header is the only sign of the QP source
(section 4.4).

4.4 Macroblock QP
-----------------

The QP that a macroblock uses is chosen when its snapshot is taken, as given
below. In version 1 it is always the QP register.

=========  ====================================================================
HEADER_QP  QP used by the macroblock (version 2)
=========  ====================================================================
0          The QP register, exactly as in version 1. Header bits 29:24 are
           ignored.
1          The header's ``qp`` field, with values above 51 taken as 51.
=========  ====================================================================

HEADER_QP is sampled with the rest of the snapshot, so a CONTROL write takes
effect as a QP write does. A host that changes HEADER_QP in mid-stream and must
know the first macroblock that uses the new source either keeps the header's
``qp`` and the QP register different around the write, or clears ENABLE first,
writes CONTROL and sets ENABLE again. A macroblock that is dropped for a
framing error produces no output, and its ``qp`` has no effect.

4.5 Clock Ratio
---------------

The register port links the 20 ns register clock to the core clock of the
grade. The request level is taken by the first rising edge of ``core_clk``
that comes at least the handshake window after the ``reg_clk`` edge that
changed it, and the acknowledge level by the first rising edge of
``reg_clk`` that comes at least the window after the ``core_clk`` edge that
changed it, all edges counted at the block's clock ports. The window holds
both clock trees, the clock-to-output time, the wire and the setup time of
the first synchronizer stage. The constraints of both grades bound it to
1.5 ns at every corner (specification, section 6.2). In the delivered
layout, at the slow and the fast corner, an edge that comes with or before
the edge that changed a level does not take the new value (run R43).

The figures of the handshake that follow from the ratio of the two clocks
and the window are listed below.

=======  ===========  ====================  ================  ================
Grade    Core period  Latest end of an      Phases of step 2  Phases repeat
                      access after step 2                     every
=======  ===========  ====================  ================  ================
133 MHz  7.5 ns       24.0 ns               3                 60 ns
160 MHz  6.25 ns      20.25 ns              5                 100 ns
=======  ===========  ====================  ================  ================

The first rising edge of ``core_clk`` after step 2 comes within one core
period of it. When it comes at least the window after step 2, it takes the
request, and the access is performed in the cycle that begins at the next
edge and ends at the edge after that, no later than three core periods after
step 2. When it comes within the window, it can miss the request; the next
edge then takes it, the third edge of section 4.3 begins the access, and the
access ends less than three core periods and the window, 1.5 ns, after
step 2.

At 133 MHz an access ends after the next ``reg_clk`` edge whenever the first
core edge comes more than 5 ns after step 2 or within the window of it, and
it then ends up to 4.0 ns after that edge. At 160 MHz an access ends at
least 1.25 ns before the next ``reg_clk`` edge whenever the first core edge
comes at least the window after step 2; when it comes within the window, the
access ends at the latest 0.25 ns after that edge.

The phases are the positions that a ``reg_clk`` edge takes within the core
cycle. The phase of step 2 decides whether the second or the third core edge
begins the access, so all accesses whose step 2 falls at one phase are
performed at the same edge after step 2, and writes at that phase land on the
same side of a header (section 7).

5 Resets
========

5.1 Reset Length
----------------

Each reset must stay asserted for at least 80 ns, four ``reg_clk`` cycles, and
the same holds when both are asserted together. A core reset clears the
acknowledge level of the handshake, and the register side sees the change
through two synchronizer flops within three ``reg_clk`` cycles (60 ns) of
the change reaching its first stage. A register reset withdraws the request
level, and the core sees the change and lowers its acknowledge within three
core cycles of the change reaching its first stage, which is 22.5 ns at
133 MHz and 18.75 ns at 160 MHz. Both fit in 80 ns with 20 ns or more left
for the reset to clear the level and for the level to reach that stage, so
the handshake is idle when either reset ends. Assertion needs no clock edge. After its port is released,
each domain stays in reset for two more cycles of its clock, through its reset
synchronizer.

5.2 Behaviour During Reset
--------------------------

The effect of each reset is given below. When both are asserted, both columns
apply.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Item
     - ``core_rst_n`` at 0
     - ``reg_rst_n`` at 0
   * - Cleared
     - All core-domain control state: the register map to its reset values
       (ENABLE 0, and HEADER_QP 0 in version 2), the input slots and
       framing, the feature unit, the loop, the FIFO pointers, the BIST
       sequencer and any run in progress
     - The register side of the handshake
   * - Not cleared
     - Macro contents and neighbor registers
     - The core domain and both streams
   * - ``s_axis_tready``
     - 0
     - Not affected
   * - ``m_axis_tvalid``
     - 0. The current output macroblock ends without ``m_axis_tlast``, and the
       words in the FIFO are lost
     - Not affected
   * - ``reg_ack``
     - 0, at the latest three ``reg_clk`` cycles after assertion. After an
       access that ``reg_ack`` has already acknowledged, it stays 1 until
       ``reg_req`` is registered at 0
     - 0
   * - ``reg_rdata``
     - Not affected
     - 0
   * - Register access
     - Waits, and is performed on the reset values after the reset
     - Withdrawn. Whether the core performs it depends on the time of the
       reset (section 5.4)

``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` are at a known value from
the assertion of the reset of their domain. On the output stream ``m_axis_tuser``
marks each header word, which lets the entropy coder resynchronize after a
core reset.

5.3 After Reset
---------------

A register access may start in the first ``reg_clk`` cycle after either reset
port is released. After a register reset the request is taken once the
register side leaves reset. After a core reset the access is performed once the
core leaves reset.

A core reset clears ENABLE, so ``s_axis_tready`` stays 0 until the host writes
CONTROL with ENABLE at 1. With R the first core cycle in which the synchronized
core reset is released, the BIST collar clocks run up to R + 3. A CONTROL
write that waited through the reset is performed at R + 2, and
``s_axis_tready`` rises at R + 5, one cycle later than in release 1.4 and
before ``reg_ack`` of the write rises. The host writes the settings, including WIDTH, before
ENABLE, so that the next picture uses them. In version 2 the reset also clears
HEADER_QP, so a host that uses the header's QP writes CONTROL with both bits
at 1, or macroblocks after the reset take the QP register. The input then
searches for a header with ``picture_start`` 1 (section 2.3), and accepts that
header even when it is the first beat offered after the reset.

5.4 Register Reset During an Access
-----------------------------------

A register reset clears the request level at once, but only ``core_rst_n``
resets the core's request synchronizer. A request that the synchronizer has
taken is therefore still performed, with the address, write flag and data of
the holding registers. These are not reset, and they load only at a
``reg_clk`` edge that finds ``reg_req`` at 1 and no access in progress. The
outcome of a register reset asserted between step 2 of an access and the rise
of ``reg_ack`` is given below for each grade.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Reset asserted
     - 133 MHz
     - 160 MHz
   * - Up to the second rising edge of ``core_clk`` after step 2
     - Whether the core performs the access is not defined. If it does, the
       access can end up to 4.0 ns after the next ``reg_clk`` edge
     - Whether the core performs the access is not defined. If it does, the
       access can end up to 0.25 ns after the next ``reg_clk`` edge
   * - After the second rising edge of ``core_clk`` after step 2
     - Performed once, at the latest 4.0 ns after the next ``reg_clk`` edge
     - Performed once, at the latest 0.25 ns after the next ``reg_clk`` edge

A performed access uses the address and data of the withdrawn access in every
case, whatever the host drives on ``reg_addr``, ``reg_write`` and
``reg_wdata`` while ``reg_req`` is 0. SEQUENCE, read after the reset, tells
whether a withdrawn write to a counted register was performed.

The table holds while the core is out of reset. When a core reset has made the
access wait (section 7), the core takes the request at its own clock edges
after it leaves reset, and a performed access can then end after a ``reg_clk``
edge in either grade.

6 Memory BIST
=============

6.1 Idle
--------

STATUS.IDLE is 1 when all of the following hold:

* the input holds no macroblock in its slots,
* no header has been accepted whose macroblock is not yet complete (a
  macroblock dropped for a framing error no longer counts),
* no beat with ``s_axis_tuser`` 1 was accepted in the cycle before,
* the feature unit and the loop hold no macroblock,
* the FIFO is empty, its read pipeline and the output register hold no word,
  and ``m_axis_tvalid`` is 0.

6.2 Start and Refusal
---------------------

A run is requested by writing BIST with bit 0 at 1. The block first holds
``s_axis_tready`` at 0 for three cycles, so that no beat accepted before the
write is still on its way into the input when IDLE is tested, and then tests
IDLE. If the block is idle, the run starts with DONE 0,
BUSY 1 and FAIL 0. If not, STATUS.BIST_REFUSED is set and nothing else changes.
A start while BUSY is 1 is ignored.

The host starts a run between pictures, after the last macroblock has left the
output stream. A header that the decoder offers during the run is discarded
afterwards unless it has ``picture_start`` 1 (section 2.3).

6.3 Run and Report
------------------

During the run ``s_axis_tready`` and ``m_axis_tvalid`` are 0. The macros are
marched in three groups, as given in the specification, section 9.2. At the end
BUSY falls to 0 and DONE rises to 1. With M the last march cycle, BUSY falls
and DONE rises at M + 7, and ``s_axis_tready`` stays 0 until the collars have handed every
macro back, so the first beat after a run is accepted at M + 11 at the
earliest (release 1.5; release 1.4 took it from M + 7). FAIL is cleared at the start and is final
when DONE is 1, with one bit per macro as listed below.

========  ==================================  =====
FAIL bit  Macro                               Group
========  ==================================  =====
0 to 3    ``u_input.u_pixel_ram_0..3``        1
4 to 7    ``u_input.u_coefficient_ram_0..3``  0
8, 9      ``u_reconstruct.u_line_ram_0..1``   2
10, 11    ``u_output.u_fifo_ram_0..1``        2
========  ==================================  =====

After a run the input searches for a picture start, because the line buffer
holds the march background. A core reset during a run ends it and clears the
BIST register.

7 Concurrent Requests
=====================

Where two requests can meet on one address or resource, the outcome is as
given below.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Read and write of one macro address in one cycle
     - Not issued by the design. An assertion in the wrapper checks this.
   * - A settings write and a header acceptance
     - A write that the core performs in the acceptance cycle N or in cycle
       N + 1 is used by that macroblock, and a later one is not (section 4.3).
       Seen from the host, a write in flight may land on either side of a
       header, and SEQUENCE in the output header tells which.
   * - A WIDTH write and the acceptance of a header with ``picture_start`` 1
     - A write that the core performs in the acceptance cycle N is used by that
       picture, and one in cycle N + 1 or later is not.
   * - A CONTROL write of HEADER_QP and a header acceptance (version 2)
     - As for a settings write. SEQUENCE does not change, and the QP in the
       output header tells which source the macroblock used when the header's
       ``qp`` and the QP register differ.
   * - Two register accesses
     - Cannot overlap, because a request starts only after ``reg_ack`` is seen
       at 0.
   * - A register access and a core reset
     - The access waits and is performed on the reset values after the reset.
       If ``reg_ack`` has not risen when the core leaves reset, the access is
       performed then, whether or not it was performed before the reset. An
       access that ``reg_ack`` has acknowledged is not performed again.
   * - A register access and a register reset
     - The request is withdrawn, and the core performs the access or not as
       given in section 5.4.
   * - A BIST start and traffic
     - The start is refused and the traffic continues unchanged.
   * - A BIST start during a run
     - Ignored.
   * - A sticky STATUS bit set by the block in the cycle in which a write
       clears it
     - The bit is set.
