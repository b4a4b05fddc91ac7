=====================================================
Kerkrade-IME Intra 4x4 Mode Estimator: Specification
=====================================================

1 Design
========

1.1 Function
------------

The block selects the intra 4x4 prediction mode of each luma 4x4 block for the
H.264 re-encoder of a cable set-top transcoder. It receives the MPEG-2 decoder's
macroblocks, each with its decoded pixels and its dequantized 8x8 DCT
coefficients. Edge energies taken from the coefficients name a few candidate
modes for each 4x4 block, and DC is always added. Each candidate is predicted
from reconstructed neighbors and scored by its Hadamard SATD plus a mode cost.
The winner's residual is transformed, quantized, dequantized, inverse-transformed
and added back to the prediction, so that later blocks predict from the same
pixels as a decoder of the H.264 stream. The winning modes and the quantized
levels are sent to the entropy coder.

The design is one flat level with the top module ``ime``, implemented in IHP
SG13G2 with a core clock of 133.3 MHz (7.5 ns). The transcoder contains one
instance. What is seen at the ports and registers is specified in the interface
specification of this block.

1.2 Throughput
--------------

The block takes one macroblock every 480 core cycles. A 1920x1088 picture has
120 x 68 = 8,160 macroblocks, and 30 pictures per second need 244,800
macroblocks per second. At 133.3 MHz and 480 cycles per macroblock the block
processes 277,800 macroblocks per second, which leaves 13% in reserve.

1.3 Lane count and size
-----------------------

The number of candidate lanes is the parameter ``LANES`` of ``ime`` (2 to 4).
Lane 0 always evaluates DC. The lane count changes the area and the number of
modes tried per block, but not the throughput. The plan is about 31,000
standard cells, plus twelve SRAM macros. ``LANES`` is set once, at the first
synthesis, to the value whose cell count is nearest 31,000.

The first synthesis of the whole RTL (run record R01) gave the cell counts
below, macros included.

=====  ======  =========
LANES  Cells   Registers
=====  ======  =========
2      29,102  5,046
3      33,350  5,666
4      37,730  6,286
=====  ======  =========

``LANES`` is therefore 2, the default of ``ime``. Every block is tried with
DC and one directional mode.

2 Units and Data Flow
=====================

2.1 Units
---------

The units are listed below in data-flow order. The floorplan and the
constraints find them by these instance names.

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 42

   * - Unit
     - Instance
     - Module
     - Function
   * - Input unit
     - ``u_input``
     - ``ime_input``
     - Receives the decoder stream, checks its framing, buffers four
       macroblocks of pixels and coefficients with their settings, and
       returns one 4x4 block of original pixels per read
   * - Feature unit
     - ``u_feature``
     - ``ime_feature``
     - Derives the edge energies of each 4x4 block from the coefficients and
       names up to ``LANES - 1`` candidate modes besides DC
   * - Candidate lanes
     - ``u_lane[i].u_core``
     - ``ime_lane``
     - Predict one candidate each, form the residual and its Hadamard SATD,
       and add the mode cost
   * - Reconstruction loop
     - ``u_reconstruct``
     - ``ime_reconstruct``
     - Selects the winner, runs transform, quantization, dequantization,
       inverse transform and reconstruction, and keeps the neighbors and the
       line buffer
   * - Output unit
     - ``u_output``
     - ``ime_output``
     - Writes modes and levels into the output FIFO and sends them on the
       entropy-coder stream
   * - Register port
     - ``u_registers``
     - ``ime_registers``
     - Handshake port on ``reg_clk`` and the register file in the core domain
   * - Memory BIST
     - ``u_bist``
     - ``ime_bist``
     - Marches the twelve macros in three groups and collects their fail bits

The lanes are generate blocks of the top level, ``u_lane[0].u_core`` to
``u_lane[LANES-1].u_core``. ``u_reconstruct`` drives their inputs and collects
their costs. The macros sit in ``ime_sram_2p`` wrappers, the clock gates are
``ime_clock_gate`` cells around ``sg13g2_slgcp_1``, and the crossings between
the clocks use ``ime_synchronizer`` (two flops) or ``ime_reset_synchronizer`` (two
flops with a test bypass). Shared types and constant tables are in the package
``ime_pkg``.

2.2 Data Flow
-------------

The input unit writes each accepted macroblock into one of four slots of the
pixel and coefficient buffers and keeps the settings snapshot of its header
with it. The feature unit reads the coefficients of the buffered macroblocks in
stream order and hands a descriptor and a candidate table for each of them to
the loop. The feature unit and the original-pixel fetch run ahead of the loop
and are not part of its latency.

The loop processes the 16 blocks of a macroblock one after another in H.264
decoding order, because each block predicts from its predecessors. For each
block it drives the neighbors, the original pixels, the candidate modes and the
cost settings into the lanes, selects the lowest cost, and reconstructs the
winner. The block's mode and levels go to the output unit. When the pixels of a
macroblock are no longer needed, the loop releases its input slot.

2.3 Internal Interfaces
-----------------------

The units exchange the signals below. Types are defined in ``ime_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Signals
     - From, to
     - Meaning
   * - ``mb_descriptor`` (``mb_descriptor_t``), ``mb_candidates``
       (``candidate_table_t``), ``mb_valid``, ``mb_ready``
     - ``u_feature`` to ``u_reconstruct``
     - One descriptor and candidate table per macroblock, in stream order,
       with a valid and ready handshake
   * - ``pixel_read_enable``, ``pixel_read_slot[1:0]``,
       ``pixel_read_block[3:0]``
     - ``u_reconstruct`` to ``u_input``
     - Read request for one 4x4 block of original pixels
   * - ``pixel_read_data[127:0]``
     - ``u_input`` to ``u_reconstruct``
     - Valid two cycles after the request. Row r is at bits
       [32r+31:32r], and pixel x of a row at [8x+7:8x] within it
   * - ``mb_release``
     - ``u_reconstruct`` to ``u_input``
     - One-cycle pulse that frees the oldest slot
   * - ``header_valid``, ``header_ready``, ``header_word[31:0]``
     - ``u_reconstruct`` to ``u_output``
     - Output header word of a macroblock
   * - ``block_valid``, ``block_ready``, ``block_word[31:0]``,
       ``block_levels[15:0][15:0]``
     - ``u_reconstruct`` to ``u_output``
     - Block word and the 16 levels in scan order. ``block_ready`` means that
       the output unit can take all nine words of the block
   * - ``busy``
     - each unit to ``u_registers`` and ``u_bist``
     - The unit holds or processes a macroblock or an output word
   * - ``bist_active``, ``bist_done``
     - ``u_bist`` to the stream units
     - Hold the stream ports during a run, and restart the picture-start
       search after it

The descriptor holds the fields below.

==========================  =====  ==============================================
Field                       Bits   Content
==========================  =====  ==============================================
``slot``                    2      Input slot holding the pixels
``mb_x``, ``mb_y``          7, 8   Macroblock position
``picture_start``           1      From the header beat
``coeff_valid``             1      From the header beat
``left_available``          1      mb_x > 0
``top_available``           1      mb_y > 0
``above_right_available``   1      mb_y > 0 and mb_x < W - 1 (for block 5)
``qp``                      6      QP that the macroblock uses (section 11.1)
``sequence``                4      SEQUENCE of the snapshot
``bias``                    9 x 8  Bias of each mode from the snapshot
==========================  =====  ==============================================

The candidate table ``candidate_table_t`` is ``logic [15:0][2:0][4:0]``. Entry
[k][l] holds a valid bit and a 4-bit mode for lane l + 1 of block k. Entries for
lanes at or above ``LANES`` are 0.

3 Memories
==========

3.1 Macro and Wrapper
---------------------

The twelve memories are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros of
702.83 x 136.97 um, each with 256 words of 32 bits, a write port A and a read
port B. Each macro is the instance ``u_macro`` of an ``ime_sram_2p`` wrapper,
which has the ports below.

===================  ===  =====  ====================================================
Port                 Dir  Width  Function
===================  ===  =====  ====================================================
``clk``              in   1      Core clock, to both port clocks and BIST clocks
``rst_n``            in   1      Synchronized core reset
``write_enable``     in   1      Port A write
``write_address``    in   8
``write_data``       in   32
``read_enable``      in   1      Port B read
``read_address``     in   8
``read_data``        out  32     Valid in cycle n + 2 for a read in cycle n
``bist_command``     in          ``ime_pkg::bist_command_t`` from ``u_bist``
``bist_fail``        out  1      Sticky fail bit of this macro
===================  ===  =====  ====================================================

The wrapper registers the read data in the cycle after the read, at the macro
pins. It ties ``A_DLY`` and ``B_DLY`` to 1, ``A_BM`` to all ones, and ``B_DIN``,
``B_BM``, ``B_WEN``, ``A_REN`` and the BIST masks to 0, which also removes their
hold paths. The parameter ``BIST_GROUP`` (0, 1 or 2) selects the group in which
the macro is marched. A read and a write to one address in one cycle are not
issued, because the macro has no conflict handling, and an assertion in the
wrapper checks this rule.

3.2 Organization
----------------

The macros are assigned as follows. Slot s is one of the four input slots, b is
the 8x8 block (0 top-left, 1 top-right, 2 bottom-left, 3 bottom-right) and u is
the vertical frequency.

.. list-table::
   :header-rows: 1
   :widths: 30 42 14 7 7

   * - Instances
     - Content of a word
     - Address
     - FAIL bit
     - Group
   * - ``u_input.u_pixel_ram_0..3``
     - Macro r holds row r of a 4x4 block, pixel x at bits [8x+7:8x]
     - 16 s + block
     - 0 to 3
     - 1
   * - ``u_input.u_coefficient_ram_0..3``
     - Macro m holds F_b(u, 2m) at bits [15:0] and F_b(u, 2m+1) at [31:16]
     - 32 s + 8 b + u
     - 4 to 7
     - 0
   * - ``u_reconstruct.u_line_ram_0..1``
     - Four pixels of the line buffer (section 3.3)
     - w / 2
     - 8, 9
     - 2
   * - ``u_output.u_fifo_ram_0..1``
     - One output word of a FIFO of 512 words
     - FIFO pointer
     - 10, 11
     - 2

One address of the four pixel macros reads a whole 4x4 block as 128 bits, and
one address of the coefficient macros reads one row of eight coefficients. A
decoder pixel beat holds one 8-pixel row of an 8x8 block. Its two halves go to
the same pixel macro and are written in two cycles. The FIFO holds 512 words,
about three and a half output macroblocks.

3.3 Line Buffer
---------------

The line buffer holds the bottom pixel row of the macroblock row above. Word
w = 4 mb_x + bx holds the pixels at x = 16 mb_x + 4 bx to 16 mb_x + 4 bx + 3,
pixel k at bits [8k+7:8k]. Even words are in ``u_line_ram_0`` and odd words in
``u_line_ram_1``, both at address w / 2, so the above and above-right words of
a block are read in one cycle. The 480 words cover a width of 1920.

After a macroblock is reconstructed, its bottom row (blocks 10, 11, 14 and 15)
replaces words 4 mb_x to 4 mb_x + 3. The above-left pixel of block 0 is pixel 3
of word 4 mb_x - 1, which the macroblock to the left has already overwritten.
That pixel is therefore saved in a register while the left macroblock reads the
word. When the macroblock processed before is not the left neighbor in the
same row (a sparse picture, or the first macroblock after a dropped one), the
loop reads word 4 mb_x - 1 ahead of block 0 and takes pixel 3 as the line
buffer holds it at that time. No read addresses a word w >= 4 W, where W is the working width, and an
assertion in ``u_reconstruct`` checks this.

4 Algorithms
============

All arithmetic below is exact integer arithmetic. ``>>>`` is an arithmetic
shift right (floor division by a power of two).

4.1 Coefficients
----------------

F_b(u, v) is the dequantized coefficient of 8x8 block b at vertical frequency u
and horizontal frequency v, as defined by the inverse DCT of ISO/IEC 13818-2,
Annex A::

   f(x, y) = sum_u sum_v (C(u)/2) (C(v)/2) F(u, v) cos((2y+1) u pi/16) cos((2x+1) v pi/16)

   C(0) = 1/sqrt(2),  C(n) = 1 for n > 0

4.2 Edge Features
-----------------

The constants K[h][t][n] project an 8-point basis function onto one half
(h = 0 for positions 0 to 3, h = 1 for 4 to 7) of an 8x8 block, as a sum (t = 0)
or as the difference of the outer pairs (t = 1)::

   K[h][t][n] = round(64 * sum over x in half h of w_t(x) (C(n)/2) cos((2x+1) n pi/16))

   w_0 = +1, +1, +1, +1      w_1 = +1, +1, -1, -1   (over the four positions of the half)

Their values are given in the table below.

=  =  ====  ====  ====  ====  ====  ====  ====  ====
h  t  n=0   1     2     3     4     5     6     7
=  =  ====  ====  ====  ====  ====  ====  ====  ====
0  0    91    82     0   -29     0    19     0   -16
0  1     0    34    84    70     0   -46   -35    -7
1  0    91   -82     0    29     0   -19     0    16
1  1     0    34   -84    70     0   -46    35    -7
=  =  ====  ====  ====  ====  ====  ====  ====  ====

For each 8x8 block b and each of its 4x4 blocks at row half i and column half j
(H.264 block index 4 b + 2 i + j), the feature unit computes::

   P[u][j][t] = (sum over v = 0..7 of F_b(u, v) K[j][t][v]) >>> 6
   a  = (sum over u = 0..7 of P[u][j][1] K[i][0][u]) >>> 6     horizontal variation
   bv = (sum over u = 0..7 of P[u][j][0] K[i][1][u]) >>> 6     vertical variation
   c  = (sum over u = 0..7 of P[u][j][1] K[i][1][u]) >>> 6     diagonal
   Eh = min(|a|, 65535),  Ev = min(|bv|, 65535),  Ed = min(|c|, 65535)

With 16-bit coefficients P lies within +/-141,312 and needs 19 bits, and a, bv
and c lie within +/-609,408 and need 21 bits. No sum is truncated.

4.3 Candidate Modes
-------------------

Mode numbers are those of ITU-T H.264, clause 8.3.1.2 (0 vertical, 1
horizontal, 2 DC, 3 diagonal down-left, 4 diagonal down-right, 5 vertical-right,
6 horizontal-down, 7 vertical-left, 8 horizontal-up). Each block gets an ordered
list L of three directional modes by the first rule that applies:

#. If ``coeff_valid`` is 0, or Eh + Ev + Ed < THRESHOLD_FLAT, L is the default
   list of DEFAULT_MODES (first, second, third entry).
#. If Ed >= THRESHOLD_DIAG, 2 Ed >= Eh and 2 Ed >= Ev, L is (4, 5, 6) for
   c >= 0 and (3, 7, 8) for c < 0.
#. If Eh >= Ev, L is (0, 7, 5).
#. Otherwise L is (1, 8, 6).

A mode is available at the block's position as given below. A default-list
entry of 9 to 15 marks an unused entry and is never available.

=================  ==============================
Modes              Available when
=================  ==============================
2                  Always
0, 3, 7            Above is available
1, 8               Left is available
4, 5, 6            Above and left are available
=================  ==============================

Lane 0 evaluates DC. Lanes 1 to ``LANES - 1`` take, in order, the entries of L
that are available, not yet taken and not 2. When L runs out, the remaining
lanes are idle for that block, and an idle lane never wins.

For block k at position (bx, by) in 4-pixel units inside the macroblock at
(mb_x, mb_y), with working width W, the neighbors are available as follows:

* left when bx > 0 or mb_x > 0,
* above when by > 0 or mb_y > 0,
* above-left when both left and above are available,
* above-right never for blocks 3, 7, 11, 13 and 15, for blocks 0, 1 and 4 when
  mb_y > 0, for block 5 when mb_y > 0 and mb_x < W - 1, and always for the
  other blocks.

4.4 Prediction
--------------

The lanes form the intra 4x4 predictions of ITU-T H.264, clause 8.3.1.2, from
the neighbors A to D (above), E to H (above-right), I to L (left) and M
(above-left). When above is available and above-right is not, E, F, G and H
are all equal to D. DC is (A + B + C + D + I + J + K + L + 4) >> 3 with both
above and left available, (A + B + C + D + 2) >> 2 with only above,
(I + J + K + L + 2) >> 2 with only left, and 128 with neither.

Neighbors are always reconstructed pixels. Inside the macroblock they come from
the blocks already reconstructed. Across the top edge they come from the line
buffer, and across the left edge from the right column of the previously
processed macroblock.

4.5 SATD and Mode Cost
----------------------

The residual D is the original block minus the prediction (9 bits signed). Its
Hadamard transform and SATD are::

   H    = Hd D Hd,   Hd = [[1, 1, 1, 1], [1, 1, -1, -1], [1, -1, -1, 1], [1, -1, 1, -1]]
   SATD = (sum of |H|) >> 1
   cost = SATD + BIAS[mode] * lambda[QP]

The winner is the active lane with the lowest cost. A tie goes to the lowest
lane number. BIAS comes from the registers BIAS_0 to BIAS_2 of the snapshot.
A most-probable-mode cost is not used, because it would need the bottom-row
modes of the whole macroblock row above (1,920 bits at width 1920).

The lambda table against QP is given below.

=======  ==================================================
QP       lambda[QP], lambda[QP + 1], ...
=======  ==================================================
0-15     1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1
16-25    2, 2, 2, 2, 3, 3, 3, 4, 4, 4
26-35    5, 6, 6, 7, 8, 9, 10, 11, 13, 14
36-45    16, 18, 20, 23, 25, 29, 32, 36, 40, 45
46-51    51, 57, 64, 72, 81, 91
=======  ==================================================

4.6 Transform and Quantization
------------------------------

The winner's residual X (row i, column j) is transformed and quantized as
follows::

   W      = Cf X Cf^T,   Cf = [[1, 1, 1, 1], [2, 1, -1, -2], [1, -1, -1, 1], [1, -2, 2, -1]]
   qbits  = 15 + QP / 6
   f      = (1 << qbits) / 3
   Z[i][j] = sign(W[i][j]) * ((|W[i][j]| * MF + f) >> qbits)

Divisions are integer divisions. MF depends on QP % 6 and on the position class
of (i, j): class a when i and j are both even, class b when both are odd, and
class c otherwise. The values are given below.

======  =====  =====  =====
QP % 6  a      b      c
======  =====  =====  =====
0       13107  5243   8066
1       11916  4660   7490
2       10082  4194   6554
3       9362   3647   5825
4       8192   3355   5243
5       7282   2893   4559
======  =====  =====  =====

4.7 Dequantization, Inverse Transform and Reconstruction
--------------------------------------------------------

The levels are dequantized with W'[i][j] = (Z[i][j] V) << (QP / 6), with V
from the table below.

======  ==  ==  ==
QP % 6  a   b   c
======  ==  ==  ==
0       10  16  13
1       11  18  14
2       13  20  16
3       14  23  18
4       16  25  20
5       18  29  23
======  ==  ==  ==

The inverse transform follows ITU-T H.264, clause 8.5.12.2. Each row and then
each column (d0, d1, d2, d3) is transformed by::

   e0 = d0 + d2          e1 = d0 - d2
   e2 = (d1 >>> 1) - d3  e3 = d1 + (d3 >>> 1)
   f0 = e0 + e3          f1 = e1 + e2
   f2 = e1 - e2          f3 = e0 - e3

and each result x gives r = (x + 32) >>> 6. The reconstructed pixel is
clip(prediction + r, 0, 255). The right column and bottom row of the block
become neighbors of the following blocks.

5 Pipeline and Cycle Budgets
============================

5.1 Macroblock Budget
---------------------

A macroblock has 480 core cycles. The input unit receives a macroblock in 129
cycles (one header cycle, 32 pixel beats at two cycles and 64 coefficient beats at one
cycle). The loop latency from one block's valid neighbors to the next block's
reconstructed pixels is at most 26 cycles, and this also holds from block 15 to
block 0 of the next macroblock whenever the feature unit has handed that
macroblock to the loop by the end of block 15. The
boundary work (line-buffer read of the above row, above-left save, descriptor
intake and pixel prefetch) is done ahead of block 0. The 16 blocks therefore
take at most 16 x 26 = 416 cycles, and 64 cycles of the 480 are margin.

5.2 Loop Schedule
-----------------

The planned steps of the loop are listed below. Each step works on all 16
positions of the block at once.

==============================================  ======
Step                                            Cycles
==============================================  ======
Neighbor select and prediction                  2
Residual and Hadamard transform                 2
SATD sum and mode cost                          2
Winner select                                   1
Forward integer transform                       2
Quantization                                    3
Dequantization                                  2
Inverse transform                               2
Reconstruction, clip and neighbor update        2
Total                                           18
==============================================  ======

The 8 cycles up to 26 are the reserve for stages that placement shows to be
too long. All stages are inside the loop, and further pipelining would only
add latency.

The RTL spreads the 16 positions over several cycles where the area demands
it (two rows or columns a cycle in the transforms, two multipliers in the
quantizer), which the reserve allows. Its schedule is given below, in cycles
after the block issues at t0.

===========  ======================================================
Cycles       Work
===========  ======================================================
t0           neighbor select, lane inputs loaded
t1           shared edge filters, lane prediction
t2 to t3     residual and row Hadamard, two rows a cycle
t4 to t5     column Hadamard, two columns a cycle
t5 to t6     magnitude sums and cost
t6           next block's original pixels requested
t7           winner select
t8           winner's residual and transform rows
t9 to t16    transform columns, two coefficients a cycle
t10 to t17   quantizer multiply and rounding, two multipliers
t11 to t18   quantizer shift and sign
t12 to t19   rescale
t14 to t20   inverse transform rows
t19          block word and levels offered to the output unit
t21          inverse columns, reconstruction and clip
t22          line-buffer write, next block issues
===========  ======================================================

The loop therefore takes 22 cycles, and the next macroblock's descriptor,
line-buffer reads, first pixel fetch and mode costs are done while block 15
is in the loop. The DC lane corrects the original block's Hadamard SATD,
which is computed while the block is fetched, instead of transforming its own
residual. The measured loop and macroblock figures are given in the project
README.

5.3 Stage Timing
----------------

At the slow corner (1.08 V, 125 C) a 7.5 ns cycle loses 0.2 ns to setup
uncertainty, about 0.35 ns to the 5% derating and about 0.65 ns to
clock-to-output, setup and the scan multiplexer. About 6.3 ns remain for logic.

The macro read access is about 5.3 ns at the slow corner (5.57 ns with
derating). The read register is therefore placed at the macro pins and nothing
else is in that cycle. Macro address and control inputs need about 0.85 ns of
hold at the slow corner and 0.34 ns at the fast corner, and data and mask
inputs about 1.1 ns and 0.40 ns. Clocking the macros about 0.9 ns ahead of the
logic at the slow corner helps both the read path and the input hold, and is
the first remedy to try. The write paths keep about 4.9 ns for logic and wire
after that advance.

6 Clocks, Resets and Modes
==========================

6.1 Clocks and Modes
--------------------

The block has two clocks, ``core_clk`` and ``reg_clk``, and three timing modes
with one constraint file each. They are given in the table below.

=========  ============  ===========  ===========  =========  ================================
Mode       ``core_clk``  ``reg_clk``  test_mode    scan_en    Relation of the clocks
=========  ============  ===========  ===========  =========  ================================
func       7.5 ns        20 ns        0            0          Asynchronous
capture    7.5 ns        20 ns        1            0          As in func
shift      20 ns         20 ns        1            1          In phase, timed as one clock
=========  ============  ===========  ===========  =========  ================================

Setup uncertainty is 0.2 ns and hold uncertainty 0.05 ns in all modes, with
5% derating on cells and nets. The period must be met at the slow corner, and
hold at both the slow and the fast corner (1.32 V, cells at -40 C and macros
at -55 C).

6.2 Clock-Domain Crossings
--------------------------

In func the only paths between the clocks belong to the register handshake.
The request and acknowledge levels pass two-flop synchronizers. Each level
into the first stage of its synchronizer is bounded by ``set_max_delay`` of
1.5 ns at both grades, with hold cut and without ``-ignore_clock_latency``,
so that the bound holds both clock trees from the clock ports, the
clock-to-output time, the wire, the setup time and the uncertainty. This is
the handshake window on which the access times of the interface
specification, sections 4.5 and 5.4, rest. The held address, write flag,
write data and read data are stable while the level that qualifies them is
sampled. These paths are bounded by ``set_max_delay -ignore_clock_latency``
of one core period (at most 7.5 ns) with hold cut, and the reset ports are
bounded in the same way. Capture mode has the same bounds. No clock groups or
other false paths are used.

6.3 Port Timing
---------------

The port budgets are given below. They are counted from the mean clock arrival
at the port registers, with an ``sg13g2_buf_2`` driver and a 20 fF load on
each port. All inputs are registered in the first stage of logic, and all
outputs come from a flop through at most one buffer.

====================================  =====  ============  =============  =============
Interface                             Edge   Clock         Input delay    Output delay
====================================  =====  ============  =============  =============
Decoder stream (``s_axis_*``)         West   ``core_clk``  3.0 ns         3.0 ns
Entropy-coder stream (``m_axis_*``)   East   ``core_clk``  3.4 ns         3.4 ns
Register port (``reg_*``)             North  ``reg_clk``   10 ns          10 ns
Test ports                            South  ``core_clk``  40% of period  40% of period
Clocks and resets                     North                Asynchronous
====================================  =====  ============  =============  =============

In the test modes all ports have the 40% budget.

6.4 Resets
----------

Each clock domain has a reset. ``core_rst_n`` and ``reg_rst_n`` are asserted
asynchronously and released through a two-flop ``ime_reset_synchronizer`` in
their domain. With ``test_mode`` at 1 the synchronizers are bypassed and the
reset comes from the port. The behaviour of the ports during and after each
reset and the minimum reset length are specified in the interface
specification, section 5.

6.5 Clock Gates
---------------

Register banks that load rarely may be clocked through ``ime_clock_gate``,
which wraps ``sg13g2_slgcp_1`` (pins ``CLK``, ``GATE``, ``SCE``, ``GCLK``).
``SCE`` is driven by ``scan_en``, which opens the gates during shift.

7 Floorplan
===========

7.1 Outline
-----------

The core is a rectangle 1.4 times as wide as it is high, sized for 53% starting
utilization with standard cells and macros counted over the core area. The
twelve macros cover 12 x 702.83 x 136.97 um = 1.155 mm2. For a standard-cell
area A, the core area is (A + 1.155 mm2) / 0.53 and its width is the square
root of 1.4 times that area. The table below gives the size over the expected
range of A.

==========  ==========  ================  ================  ===============
A (mm2)     Core (mm2)  Width x height    West channel      Centre region
==========  ==========  ================  ================  ===============
0.50        3.12        2,091 x 1,494 um  99.5 um           685 um
0.60        3.31        2,153 x 1,538 um  110.6 um          748 um
0.70        3.50        2,214 x 1,581 um  121.4 um          808 um
==========  ==========  ================  ================  ===============

The channel width is the core height less eight macro heights, divided by
four, and the centre region is the core width less two macro widths. The die
is as wide as the core and 1.68 um higher, and the core stands 0.84 um (two
horizontal track pitches) inside its north and south edges. The rows start on
whole row heights from the die's origin, so they run from y = 3.78 um to
1481.76 um, and the follow-pin rails of the outer rows and the TopMetal1 strap
ends at their vias lie inside the outline. With the synthesized area of
475,781 um2 the core is 2075.52 x 1481.76 um and the die 2075.52 x 1483.44 um
(3.079 mm2). The rows cover 2075.52 x 1477.98 um, which the floorplan check
and sign-off read as the core of the layout (53.17% utilization at the
floorplan, aspect 1.404). The
standard-cell area, and so the core size, is set at the first synthesis and
entered here. The rest of this section uses the smallest size, and the
floorplan scripts scale with the core.

7.2 Macro Banks
---------------

All signal pins of a macro are on one long edge. The macros are therefore
placed horizontally in facing pairs, with a logic channel between the pin edges
of each pair. The banks are arranged as shown below.

=====  =======================================================  ================
Bank   Macros from north to south (orientation)                  Channels
=====  =======================================================  ================
West   coefficient 0 (R0), 1 (MX), 2 (R0), 3 (MX),               Four, each
       pixel 0 (R0), 1 (MX), 2 (R0), 3 (MX)                      about 99 um
East   FIFO 0 (R0), FIFO 1 (MX), logic region, line 0 (R0),      Two, each
       line 1 (MX)                                               about 99 um
=====  =======================================================  ================

The west bank lies flush with the north, west and south core edges. The east
bank lies flush with the north and east edges, and the lower edge of its line
pair lies above the keep-out. Each channel holds the read registers and BIST
collars of its pair, and nothing that does not serve the pair is placed in it,
because the channels are the only routes between the macro pins and the centre.
The channel is a fence for the pair's wrapper cells and for every logic cone
that feeds only the pair, where taking the cone in lets no more nets cross the
fence's edge, such as the next-state logic of a collar's address counter.
The spare clusters of a channel (section 14.3) are members of its fence, and
no decap cell stands in a channel or a mouth area (section 14.2).

Every wire between a pair and the centre region turns round the macro corners
at the channel's mouth. The centre region therefore keeps an area 40 um deep
in front of each mouth, reaching 20 um beyond the channel on either side, free
of cells.

7.3 Centre Region
-----------------

The centre region, about 685 um wide, holds the feature unit in the north, the
lanes in the south beside the pixel channels, the reconstruction loop east of
the lanes beside the line buffer, the register port below its north pins, and
the output unit in the north-east beside the FIFO.

7.4 Pins
--------

Pins are grouped by interface and edge as given below. Signal pins use Metal2
to Metal5 as the preferred direction of the layer allows, and no pin lies on
an edge of the keep-out.

====================================  =====  ==================================================
Interface                             Edge   Position
====================================  =====  ==================================================
Decoder stream                        West   Mouths of the two middle west channels
                                             (coefficient 2 and 3, pixel 0 and 1)
Entropy-coder stream                  East   Beside the FIFO pair, clear of the keep-out
Register port, clocks and resets      North  Over the centre region
Test ports                            South  Over the centre region
Supply                                Top    Ten TopMetal2 pins (section 8.1)
====================================  =====  ==================================================

7.5 Keep-Out
------------

A 140 x 140 um box at the south-east corner of the die is kept out for the
chip's process and temperature monitor. The placement rows are cut at its
edges, so that no follow-pin rail enters it. It carries a hard placement
blockage and routing obstructions on Metal1 to TopMetal1, and only TopMetal2
crosses it.

8 Power Grid
============

8.1 Structure
-------------

Signals use Metal1 to Metal5. The grid uses the layers below.

==========  ==========  ======================================================
Layer       Direction   Use
==========  ==========  ======================================================
Metal1      Horizontal  Follow-pin rails of the rows
Metal5      Horizontal  Straps across the upright Metal4 supply pins of each
                        macro (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to
                        VSS), sparse over the logic, where Metal5 also
                        carries signals
TopMetal1   Vertical    Straps that carry the current north and south from the
                        centre line
TopMetal2   Horizontal  Straps and the ten supply pins
==========  ==========  ======================================================

Supply enters only at ten TopMetal2 pins centred on the horizontal centre line
of the block, at x = (2i + 1) W / 20 for i = 0 to 9, where W is the block
width. Pins with even i are VDD and pins with odd i are VSS. Each supply thus has
five pins at a pitch of W / 5. Metal5 and TopMetal1 stop at the keep-out. The
strap widths and pitches are derived from the current in the grid script of
the flow.

8.2 Budgets
-----------

The requirement is a static drop within 2% per rail and a current density
within 70% of the DC limit of each layer and via in the technology LEF, both at
1.25 times peak power. Drop and current density are linear in current, so the
limits at peak power are:

* static drop 2% / 1.25 = 1.6% per rail, which is 19.2 mV of the nominal
  1.20 V supply,
* current density 70% / 1.25 = 56% of the DC limit.

The sign-off limit is the drop of 1.6% at peak power, measured from the block's
supply pins.

8.3 Analysis Cases
------------------

The peak case is the testbench's sustained workload on dense, high-detail
content, which keeps all lanes, the quantizer and all twelve macros busy. Its
activity drives the power analysis. The BIST run is evaluated as a second case,
because it concentrates macro power in one group of four.

9 Test
======

9.1 Scan
--------

All flip-flops of the function are scan flops in eight chains, on
``scan_in[7:0]`` and ``scan_out[7:0]``. The spare flops of section 14.3 are on
no chain until a change links them in. The block is tested as one module, so its test time is
T = (sc + 1) p + sc cycles for p patterns, where sc is the length of the
longest chain (E. Larsson, Design for Test of Digital Systems, TDDC33, sections
"Scan Test Application" and "Wrapper Design"). The chains are balanced by flop
count to minimize sc, and their lengths differ by at most ten flops. They are
stitched in placement order after global placement.

The register-domain flops head one chain and are followed by a lock-up latch,
which holds their data for half a cycle against the skew between the two clock
trees. In shift and capture ``test_mode`` is 1, the reset synchronizers are
bypassed, and the clock gates are opened by ``scan_en``. The scan ports are
declared in the RTL with ``scan_out`` tied low and are connected when the
chains are stitched. The chain lengths are set at scan insertion and entered
here.

9.2 Memory BIST
---------------

``u_bist`` runs a March C- over the twelve macros through their BIST ports. It
broadcasts the march element, the address direction and the data background to
a collar in each wrapper. Each collar steps the address of its macro, drives the macro's
BIST pins, compares the registered read data and keeps a sticky fail bit. The
macros are marched one group at a time, in the order group 0 (the west
coefficient macros), group 1 (the west pixel macros) and group 2 (the east
FIFO and line macros), so that test power in a bank stays near that of the
workload. A run takes about 7,700 core cycles (ten operations on each of 256
words, for three groups).

Functional and BIST enables are both held low for one cycle on each side of
each change of ``A_BIST_EN`` and ``B_BIST_EN``, as the macro datasheet
requires, and an assertion in the wrapper checks this spacing. The march leaves
the macros at its data background. Start, refusal and reporting are specified
in the interface specification, section 6.

10 Verification and Sign-Off
============================

10.1 Model and Testbench
------------------------

A bit-exact reference model and a self-checking top-level testbench are
written from this specification and the interface specification, independently
of the RTL. The model computes the 145 output words of each
macroblock from the stream, the settings snapshot and a copy of the
neighbor state. The testbench compares each output word with the model, learns
``LANES`` from the ID register, and ends each run with ``BENCH PASS`` or
``BENCH FAIL``. It runs on the RTL and on the netlists, which start from random
flop states.

10.2 Runs
---------

Each run is selected by the plusarg ``test=NAME`` and is listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Stimulus and checks
   * - workload
     - Sustained dense, high-detail content with all lanes busy, QP near 26,
       the stream offered at full rate and no back-pressure. Prints
       ``FIGURE cycles_per_macroblock``, the mean interval between macroblock
       completions after the first, which must not exceed 480, and
       ``FIGURE loop_cycles``, the largest interval between the block words of
       two successive blocks, counting a macroblock boundary only where the
       last beat of the next macroblock was accepted before block 0 of the
       macroblock before it, which must not exceed 26. Its activity is the peak
       case of the power analysis.
   * - stalls
     - Random gaps in ``s_axis_tvalid`` and random ``m_axis_tready``.
   * - edges
     - Width 1920 with the picture edges, then a narrower picture after a wider
       one, with content that makes modes 3 and 7 win at the right edge.
   * - qp_limits
     - QP 0 and QP 51.
   * - default_modes
     - Macroblocks with ``coeff_valid`` 0 and flat content, a non-zero bias
       table and several DEFAULT_MODES values with unused entries.
   * - register_traffic
     - Writes of QP, thresholds, bias and default modes at random cycles during
       traffic. SEQUENCE in each output header names the snapshot, which must
       have been current at a cycle within the acceptance window of the header.
   * - core_reset
     - Core reset alone for 80 ns in mid-macroblock with the stream source and
       sink not reset, a misplaced ``s_axis_tlast`` and a missing header with
       FRAMING_ERROR read back, a register access in the first ``reg_clk``
       cycle after the reset, and a core reset before a picture start, after
       which ``s_axis_tready`` stays low until ENABLE is written.
   * - reg_reset
     - Register-domain reset alone in mid-traffic, during an access and with an
       access in the first cycle after it. The streams must not be affected.
   * - both_resets
     - Both resets together at their minimum length, at each cycle of a
       register transfer, from a random start state.
   * - bist
     - A start during traffic and a start just after a header is accepted
       (both refused with BIST_REFUSED and the traffic intact), then a start
       after the block drains (DONE with FAIL 0), then a new picture checked.
   * - power_up
     - The first macroblock after reset is a picture start offered while the
       decoder is idle at the end of reset. It must be accepted and encoded.
   * - framing
     - Each framing error of the interface specification, section 2.4, each
       followed by a good picture that is checked.

10.3 Assertions
---------------

The RTL contains three assertions that the runs exercise: no read and write to
one address in one cycle in ``ime_sram_2p``, the one-cycle enable spacing
around each BIST enable change in the wrapper, and no line-buffer read of a
word at or above 4 W in ``u_reconstruct``.

10.4 Sign-Off
-------------

Sign-off is ``signoff run signoff/ime.toml``, which includes the locked limits
of the block. It checks the testbench on the RTL and netlists, coverage and
mutants, equivalence, clock-domain crossings, timing in all modes at the slow
and fast corners with extracted parasitics, port budgets, electrical rules,
placement, routing, antennas, the power grid, static IR drop, DRC and LVS. The
project's scripts cover the rest: a scan shift simulation through each
chain, a four-state simulation in which no control output is unknown after
reset, the BIST run on the final netlist, a floorplan check of utilization,
aspect ratio, keep-out, pin sides, macro orientation, chain balance and routing
layers, and the current density and drop at 1.25 times peak power.

On each change, CI runs the lock, design and bench checks of the sign-off, the
flow through global placement, equivalence of the placed netlist with the RTL,
the early sign-off checks on the placed design, and the floorplan check. Each
target that is not yet met is listed with its figure in the pending list of
the sign-off configuration.

11 Version 2
============

11.1 Function
-------------

Version 2 takes the QP of each macroblock from bits 29:24 of its header beat
while CONTROL.HEADER_QP is 1, so that the re-encoder's rate control can set it
macroblock by macroblock. A header value above 51 is taken as 51. While
HEADER_QP is 0 the block behaves exactly as version 1, and the header bits are
ignored. HEADER_QP is part of the snapshot, so it takes effect at the same
cycle as a QP write (interface specification, sections 4.3 and 4.4). ID
reports version 2. Ports, pins, clocks, throughput and the loop are those of
version 1.

11.2 Implementation
-------------------

The change is confined to the input unit and the register file. The table
below lists it.

==================  ==========================================================
Unit                Change
==================  ==========================================================
``u_registers``     CONTROL bit 1 (HEADER_QP), reset 0 by a core reset, and
                    the version field of ID
``u_input``         The header's QP, limited to 51, in bits 25:20 of the header
                    record (formerly spare). The settings record takes it in
                    place of the QP register while HEADER_QP is 1
==================  ==========================================================

The settings record is formed in the cycle after the header record is written,
while the header record is still in the write register of coefficient macro 0.
The select therefore reads the header's QP from that register, and needs no
register of its own. A separate register would have carried the same six bits
on a path no shorter, and added six scan flops. The limit is one compare on
the beat register, and the select is one multiplexer ahead of the write
register, so neither path reaches a macro or a port. One flop is added.

11.3 Implementation History
---------------------------

Release 1.1 built version 2 as a functional ECO on the routed release 1.0
database, with the change held as a patch to a copy of the source. From
release 1.2 version 2 is the source of the RTL, the reference model and the
testbench, and the block is implemented from synthesis to GDS by the flow of
section 8. Release 1.1, with its ECO build, is rebuilt from its own commit.

11.4 Verification
-----------------

The testbench keeps the twelve runs of version 1. In every run the header
bits 29:24 hold random values while HEADER_QP is 0, and ID must read
0x494D4522. The cases that version 2 adds are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Version 2 stimulus and checks
   * - workload
     - HEADER_QP 1 with a QP from 20 to 32 taken from each header, on the
       dense content of version 1. The figures and the activity for power
       come from this run.
   * - qp_limits
     - After the cases of version 1, from a new reset: CONTROL bit 1 written
       and read back, every header QP from 0 to 63 once with the limit at
       51, fifteen changes of HEADER_QP in mid-stream (one with the intake
       paused) with the header's QP kept unlike the QP register, a sweep of
       CONTROL and QP writes from four cycles before to four after a header
       acceptance at each phase of the clocks, and HEADER_QP 0 with random
       header QPs. The first macroblock that takes a new source must be the
       one that section 4.3 of the interface specification names, and either
       outcome is accepted only inside its window.
   * - core_reset
     - A core reset in cycle N + 1 and in cycle N + 2 after a header, with
       HEADER_QP 1. CONTROL reads 0 after it, and the next picture takes the
       QP register, or its own QP once HEADER_QP is set again.
   * - framing
     - HEADER_QP 1 with headers dropped for each framing error, a header-like
       beat inside a discarded run and a header refused by the picture-start
       search. None of their QPs reach a later macroblock.

12 Power
========

12.1 Target
-----------

The workload power at the typical corner, as the sign-off power check gives
it, must be 28.0 mW or less, and the energy per macroblock (power times
cycles per macroblock times 7.5 ns) 73.92 nJ or less, so that a slower
macroblock rate cannot count as a saving. Version 2 drew 36.27 mW, 95.8 nJ
per macroblock, in release 1.1. The function, the 352 cycles per macroblock
and the 22-cycle loop stay as they are.

12.2 Gate Rules
---------------

Every gate is an ``ime_clock_gate`` with ``scan_en`` at its test-enable pin,
so shift is unchanged and every gated flop stays in its chain. A gate's
enable comes from registers through a few levels of logic, because the gate
sits ahead of its leaf buffers and its enable has less of the cycle than a
flop's data pin. No stream input drives an enable (``m_axis_tready`` arrives
3.4 ns into the cycle). Enable paths are ordinary setup and hold checks with
no exception. A gated bank keeps its load condition inside its process, so
a gate that stays open changes nothing, and keeps its reset. Outside its
enabled cycles a bank holds only values that no output or later state
reads. A gate is added only where a wrong enable changes something that a
check can see, so lane 0's DC register stays ungated.

12.3 Gates
----------

The gates added for release 1.2 are listed below, with the cycles in which
each opens. Loop steps t1 to t22 are those of section 5.2. They are 54
``ime_clock_gate`` instances, which with the 49 of version 2 make 103.

.. list-table::
   :header-rows: 1
   :widths: 34 36 14

   * - Gate
     - Enable
     - Flops
   * - ``u_lane[1]`` prediction row
     - t1, once per block
     - 128
   * - ``u_lane[1]`` row stage
     - t2 to t4, the whole shift of the row pairs
     - 176
   * - ``u_lane[1]`` columns and cost
     - t4 to t6
     - 135
   * - ``u_lane[0]`` DC magnitude and cost
     - t2 to t6
     - 28
   * - Forward transform, quantizer, dequantizer coefficients
     - t9 to t16, t10 to t17, t12 to t19
     - 30, 26, 34
   * - First rescaled pair, original transform column result
     - t13 to t19 (odd steps), its own steps 5 to 8
     - 34, 52
   * - BIST collars (12 gates)
     - collar clock enable of ``u_bist`` (section 12.4)
     - 336
   * - BIST march counters
     - start request or collar clock enable
     - 17
   * - Macro read registers (12 gates)
     - registered OR of the functional read enable and the collar's BIST read
     - 384
   * - Input beat, pixel write and coefficient write registers
     - ``s_axis_tready``, and registered supersets of the write conditions
     - 66, 40, 136
   * - Output FIFO write data, stream data, buffer entries (4 gates)
     - a header or pairs left, an arrival or a buffered word, the push to
       each entry decoded from registered state
     - 80, 32, 128
   * - Feature energies (3 gates) and mode list
     - the decoded tag of each energy, the decision
     - 101, 16
   * - Register file: settings, thresholds, default modes, bias (6 gates)
       and the read register
     - the write strobe of each bank, or core reset, and the read strobe
     - 151, 32

The lane enables are registered one cycle ahead from the loop step.
``lane_half`` is held at 1 outside t2 and t4, so the lanes' logic stops
toggling while the rest of the loop runs. The register file's gates are also
open during core reset, so each bank takes its reset value on a clock as
well as through its asynchronous reset.

12.4 BIST Collar Clock
----------------------

The collar clock enable is a register of ``u_bist``. It is set by the start
request, in the cycle in which the first command with its fail clear is
loaded, and held while the sequencer is not idle and for three cycles after,
so that the idle command has reached every collar's macro pins before it
falls. With M the last march cycle, the last compare is at M + 5 and the
last BIST enable pins of the macros fall at M + 5, ``bist_active`` falls at
M + 6, functional access returns at M + 9 and the enable falls at M + 10. It
is set after reset with the same tail. The sequencer's state and command
registers, the start decoder and the status flops stay ungated.

No functional request reaches a macro while its collar holds the ports, and
the decoder stream is not released while the collar clock enable is 1. From
release 1.5 on, ``s_axis_tready`` is registered from both ``bist_active``
and the collar clock enable, so it stays 0 in the three tail cycles after a
run and the first beat after a run is accepted at M + 11 at the earliest. Its
header is written to coefficient RAM 0 two cycles later. ``bist_active``
still releases the FIFO read at M + 6, and BUSY falls with the one-cycle done
pulse at M + 7. BUSY is status only, and the FIFO is empty at every start and
stays empty until a beat has been accepted.
In release 1.4 ``s_axis_tready`` followed ``bist_active`` alone, so a header
accepted at M + 7 was written at M + 9, the cycle in which the collar of
coefficient RAM 0 returned its ports, with no cycle of margin.

Three assertions check the rule in every simulation of the RTL: each macro
wrapper's, that no functional read or write is requested while its collar
holds the ports, one at the top level, that ``s_axis_tready`` is 0 in every
cycle in which a collar holds its ports, and one in the output unit, that the
FIFO holds no word while the collar clock enable is 1. The BIST check on the
final netlist offers a header during the run and requires that no beat be
accepted and no functional access reach a macro pin before the sixth cycle
after the last BIST enable pin falls, and that the header be accepted by the
eighth.

The change is made in metal through the spare cells of section 14.3 (one
``sg13g2_inv_1`` and one ``sg13g2_nor2_1`` give the register's data input
AND NOT the enable). The frozen RTL stays that of release 1.4, and the
release 1.5 RTL is the frozen RTL with the ECO's patch.

12.5 Verification
-----------------

The testbench and model of version 2 are unchanged. Each gate group has a
planted fault with its enable inverted that the sign-off configuration
plants at release: the testbench must fail, except for the collar gate,
whose fault rebuilds the layout and must make the BIST check on the final
netlist miss its stuck macro bit. Assertions in the RTL check, for each gate
with a load condition, that the gate's enable pin is 1 in every cycle in which
its bank loads, and in every ``ime_clock_gate`` that the gated clock is low
while the clock is low and follows the latched enables while it is high. They
run in every simulation of the RTL, the sign-off testbench included, and
synthesis drops them. Sign-off simulates its mutants on a netlist written
without them, and its mutant counts are the testbench's alone.

13 Speed Grade of 160 MHz
=========================

13.1 Grades
-----------

The block is built once and sold in two speed grades. The 133 MHz grade is
the one of sections 1 to 12. The 160 MHz grade serves a transcoder that
re-encodes 1920x1088 at 50 pictures per second, 408,000 macroblocks a
second. At 352 cycles per macroblock, 160 MHz gives 454,500 macroblocks a
second, 11% to spare, so the grade adds no cycle. The function, the ports and
registers, the cycle counts, the outline, the pins, the supply taps, the
keep-out and the macro placement are those of release 1.2.

One layout serves both grades. Its constraints take the core period, the
stream budgets and the crossing bounds from the grade, which the make
variable ``GRADE`` (133 or 160) names. Each grade has its own sign-off
configuration, design file and BIST power case. The limits of the two grades
are given below.

=============================================  ==============  ==============
Item                                           133 MHz         160 MHz
=============================================  ==============  ==============
``core_clk`` in func and capture               7.5 ns          6.25 ns
``core_clk`` in shift, ``reg_clk``             20 ns           20 ns
Uncertainty, setup and hold                    0.2, 0.05 ns    0.2, 0.05 ns
Decoder stream, input and output delay         3.0 ns          2.5 ns
Entropy-coder stream, input and output delay   3.4 ns          2.85 ns
Register port, input and output delay          10 ns           10 ns
Longest ``set_max_delay``                      7.5 ns          6.25 ns
Cycles per macroblock, at most                 480             356
Loop cycles, at most                           26              22
Workload power, typical corner                 28.0 mW         33.6 mW
Energy per macroblock                          73.92 nJ        73.92 nJ
Static drop at 1.25 times peak power           2%              2%
Current density, share of the DC limit         70%             70%
=============================================  ==============  ==============

The stream budgets keep the share of the period that the 133 MHz grade
gives them (40% and 45%). Energy per macroblock hardly depends on the clock,
so the 160 MHz power goal is the 133 MHz goal scaled by the clock, and is the
figure that the chip's supply sees at that grade.

13.2 Timing Budget at 6.25 ns
-----------------------------

At the slow corner a 6.25 ns cycle loses 0.2 ns to setup uncertainty, about
0.3 ns to the 5% derating and about 0.65 ns to clock-to-output, setup and the
scan multiplexer. About 5.1 ns remain for logic and wire, 1.25 ns less than
in section 5.3, so every register-to-register path of the 133 MHz grade with
less than 1.25 ns of slack must be shortened.

The macro read access at the slow corner is about 5.33 ns, 5.60 ns with
derating. With the read register's setup (about 0.45 ns), the uncertainty and
the wire to the read register (about 0.4 ns), the read path needs about
6.6 ns, so the read register must be clocked at least 0.4 ns after the macro.
The clock tree therefore keeps the macros' clock pins ahead of the logic by
the insertion target of section 5.3 (0.9 ns asked of the tree builder). The
advance that the tree delivers is 0.6 to 1.1 ns against the read registers,
whose clock passes their own gates. The macro inputs (address, write data,
enables and the BIST inputs) lose the advance from their window. With a
setup of up to 0.65 ns at the address pins, about 3.6 ns remain for their
logic and wire, which the address and enable paths need no more than.

Clock-gate enables lose the same 1.25 ns as any path, from a window that is
already shorter than a flop's, because the gate sits ahead of its leaf
buffers. They are a path class of their own, repaired at the gate or by
registering the enable one cycle earlier, never by an exception.

13.3 Power, Drop and Density
----------------------------

Dynamic power rises with the clock, so the 160 MHz workload is the peak of
the drop and density check of section 8.2. The macros are taken at their
traced port states, and the case is never below 54.4 mW, which is the
45.3 mW case of release 1.1 scaled to 160 MHz. The BIST case runs at 160 MHz,
with the march's macro power in the group under test, one group at a time.

13.4 Test
---------

Scan is unchanged: eight chains, shift at 50 MHz, capture at the grade's core
clock. Memory BIST runs at the core clock, so the BIST check on the final
netlist and the four-state reset run are made at both core periods.

13.5 Implementation at 6.25 ns
------------------------------

The layout is built at 6.25 ns: placement, clock trees, hold repair and the
repair on routed wires all aim at the 160 MHz grade, and the 133 MHz grade is
a check of the same database with 1.25 ns more on every register path.

The weighted sums of the edge features, the SATD sums of the lanes and the
mode cost (bias times lambda) are carry-save trees of 3:2 compressors ahead
of one carry-propagate adder. The absolute values' +1 terms and the rounding
constants take free carry positions of the tree. The mode cost selects each
lane's mode before one bias select, and forms the product in radix 4: each
pair of bias bits selects 0, 1, 2 or 3 times lambda, and the four rows pass
two carry-save levels. Every register and its cycle are unchanged, and the
new logic is proved equal to release 1.2's (runs R33, R34 and R36).

The tree of ``reg_clk`` is given the insertion delay of the ``core_clk``
tree. After both trees are built, buffers are added at the root of
``reg_clk`` until its mean arrival at the registers is within half a buffer
of ``core_clk``'s at the slow corner. In shift mode both clocks run in phase
from one source, so the register-port words into the core then need no
hold delay, and in func mode the register crossings keep their bound of one
core period for logic and wire. The scan lock-up latch drives only the scan
input of ``u_registers.u_file.read_data``, which ``scan_en`` deselects in
func and capture. There its path is bounded to one core period like the
crossings and has no hold check. Shift times it as within one clock.

The collar registers of each macro pair stand in the pair's channel with the
next-state logic of each register bus, so the BIST address counters keep
their wires inside the channel.

The release 1.3 layout gives the figures below at the slow corner (setup)
and the fast corner (hold), from sign-off's runs of both grades and the
clock report of the final netlist (run R37).

=========================================  ============  ============
Item                                       133 MHz       160 MHz
=========================================  ============  ============
Core period (ns)                           7.5           6.25
Worst setup slack, every mode (ns)         +1.455        +0.704
Worst hold slack, every mode (ns)          +0.036        +0.036
``core_clk`` insertion, flops' mean (ns)   2.242         2.242
Macro clock advance on the flops (ns)      0.90          0.90
``reg_clk`` after ``core_clk`` (ns)        0.22          0.22
=========================================  ============  ============

14 Decoupling and Spare Cells
=============================

Release 1.4 adds decoupling capacitance and spare cells to the release 1.3
design. Both must be in the base layers before the masks are made, because a
later change can then only alter metal. The function, RTL, ports, registers,
cycle counts, outline, pins, supply taps, keep-out, macro placement, power
grid and the abstract's pins and obstructions are those of release 1.3.

14.1 Decoupling Need
--------------------

The case is the 160 MHz peak at 1.25 times the workload power with the
macros at the port states traced in the workload run, 1.25 x 33.15 mW =
41.4 mW. At 1.2 V the block then switches 180 pF a cycle (P / (V^2 f)) and
draws 216 pC (P / (V f)). The clock network, the register clock pins, the
registers' outputs and the macros switch together just after the clock edge,
so their charge falls in the first part of the cycle. The combinational logic
settles over the rest of the cycle and is left out of the burst. The power
breakdown of the 160 MHz run of the release 1.4 layout gives the burst groups
83.0% of the cycle's charge, 179 pC, of which the macros draw 87 pC.

The grid and the package cannot deliver that burst in time, so the block's
own capacitance must. The slow corner's 1.08 V is 10% under nominal, and with
a supply regulated to 5% the chip has 5% for all drop, so the first droop at
this case is budgeted at 3% of VDD (36 mV) beside the static 2%. The droop is
estimated by charge sharing, Q / (C_intrinsic + C_decap), because no tool of
the flow or of sign-off solves the grid in time. It is a bound, since the
grid delivers part of the charge during the burst.

The intrinsic capacitance is taken as the extracted net capacitance of the
typical corner (coupling counted once) less the capacitance that switches in
a cycle. Pin and device capacitance, well junctions, the macros' arrays and
the grid's own metal are not in the extraction and are left out, so the
figure is a lower bound. The capacitance of a decap cell is estimated from
its transistors' gate area in the PDK's netlist: ``sg13g2_decap_8`` has
2.84 um2 of thin gate oxide, about 35 fF, and ``sg13g2_decap_4`` half of
that.

With 36 mV the burst needs about 4.97 nF in all. The free rows of release
1.3 would take about 2.7 nF if every ``sg13g2_fill_8`` and ``sg13g2_fill_4``
gap held a decap cell, before the room that is kept for repair and spares.
The budget therefore cannot close inside the outline, and the chip must place
the shortfall beside the block, mostly along the west bank and the FIFO pair,
whose macros draw most of the burst. ``make decap-budget`` derives these
figures from the breakdown, the final DEF and the typical extraction, per
unit region and for the whole block. The figures of the release layout are
given in the integration notes, section 3.4.

14.2 Decap Placement
--------------------

Decap is inserted in the global-route stage, after the last repair on global
routes and the antenna repair, and before detailed routing. Placed then, the
router sees the cells and keeps Metal1 spacing (M1.b); placed after routing,
they are squeezed against wires. The grid analysis solves VDD with the
session's cell powers, and its decap insertion fills the free sites where the
drop is highest first, up to 5 nF. The cells are then removed from

* the six macro channels and the channel mouths, where the repair on routed
  wires puts its hold buffers at the macro inputs,
* the monitor keep-out,
* each spare cluster,

each with 2 um of clearance. In every bin of 84 sites by 10 rows (40.32 x
37.8 um) decap then fills at most 80% of the sites that were free before the
insertion, so that the repair on routed wires keeps room for its buffers. A
bin over that share loses its last-inserted cells, where the drop was lowest.
The remaining cells are fixed and joined to the supplies, and plain fill
takes the sites that are left after routing. Every decap cell must stand at
the same place in the DEF before detailed routing and in the final DEF.

14.3 Spare Cells
----------------

Spare cells stand in clusters on a regular grid over the standard-cell
regions: the centre between the banks, the east region between the FIFO and
line pairs, the strip south of the line pair, and the six macro channels. A
region of W x H um is cut into nx x ny equal tiles, the fewest whose half
diagonal is at most 92 um, and a cluster stands at the centre of each tile
that holds cells of the function or has them within 20 um of its edge. The
tiles are judged on a legalized copy of the global placement, and a tile that
the placer leaves empty gets no cluster. A cluster may move up to 5 um from
its grid point to the least occupied footprint, and legalization moves its
cells a few um more, so every cell of the function lies within 100 um of a
cluster's centre. The cells of the clock trees are left out of that rule,
because the tree builder puts trunk buffers in empty areas and no metal-only
change is planned on a trunk. Each channel of 703 x 94 um is cut into five
tiles of 141 um.

Each cluster holds the cells below, chosen for a register field's decode or
reset value, a qualifier on a handshake, a polarity, a hold fix, an antenna
fix on a rerouted net and one registered bit.

======================================================  ===========
Cell                                                    Per cluster
======================================================  ===========
``sg13g2_inv_1``                                        2
``sg13g2_nand2_1``, ``sg13g2_nor2_1``                   2 each
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``                  1 each
``sg13g2_xor2_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_2``  1 each
``sg13g2_dlygate4sd3_1``, ``sg13g2_antennanp``          1 each
``sg13g2_sdfrbp_1``                                     2
``sg13g2_tielo``, ``sg13g2_tiehi``                      1 each
======================================================  ===========

A cell is named ``spare_cNNN_MASTER_K`` after its cluster, its master without
the ``sg13g2_`` prefix and its index. The clusters are created after global
placement and after the scan stitch, which takes every cell with a scan data
pin, and are legalized with the rest. A channel's clusters are members of
its placement group, so the channel upkeep after each repair keeps them there
and the fence rule of section 7.2 counts them as the pair's own. The gates'
inputs are tied to the cluster's ``sg13g2_tiehi`` and the flops' inputs,
clock and reset included, to its ``sg13g2_tielo``, so every output is static
(Q at 0) and no input floats. Outputs are left unloaded. The spare gates, the
tie cells and their nets are kept from repair. The spare flops are not,
because a kept flop stops the clock tree builder. They are clocked from a
tie, so they draw no clock power and stay out of the trees, and they are on
no scan chain. Spare cells are counted apart from the function's cells, and
the cell count after synthesis does not change.

14.4 Using a Spare Flop
-----------------------

A spare flop that is brought into use must reach a clock leaf of its domain,
the scan enable and a reset, and be linked into a scan chain, by metal alone.
Sign-off holds every net, clock nets included, to a fanout of 8, so the
clock leaves are built with at most seven sinks. The flop is then joined as
follows.

* Its clock pin goes to the nearest ``core_clk`` leaf net, which has room for
  one more sink.
* Its scan enable and reset pins go to the nearest scan-enable and core reset
  nets with fewer than eight loads.
* It is linked into a chain by cutting one link from a chain flop's Q to the
  next flop's scan data pin and passing it through the spare flop. The chain
  grows by one flop. Up to nine flops can be added to one chain before the
  lengths differ by more than the ten flops of section 9.1.

The floorplan check shows, for every cluster, a net of each of these four
kinds with a pin within 150 um of the cluster's centre. At 150 um a
Metal2 or Metal3 connection adds under 30 fF and a few ps. A change in the
``reg_clk`` domain joins a leaf of that tree in the same way, where the
register file's flops stand.

14.5 Timing and Checks
----------------------

Neither the decap nor the spares change a path of the function, but both take
sites that the repairs and the router would otherwise use, and the clock
leaves of seven sinks give a different tree. The layout is therefore judged
again at both grades in every mode at both corners (section 13.5 gives the
release 1.3 figures). The floorplan check holds the placed layout, in CI,
and the final layout, in ``make signoff``, to the grid rule, the mix, the
ties, the channel membership and the keep-outs of this section, and the
final layout to the reach of section 14.4 and the decap rules of section
14.2. Each of its items fails once on a planted fault.

The leaves of seven sinks left the worst register paths with less common
clock path, and the repair on routed wires could keep no round until plain
fill stood ahead of it and the decap was locked (run R38). It aims at
0.75 ns of setup. The release 1.4 layout gives the figures below, from
sign-off's runs of both grades (run R39).

=========================================  ============  ============
Item                                       133 MHz       160 MHz
=========================================  ============  ============
Core period (ns)                           7.5           6.25
Worst setup slack, every mode (ns)         +1.471        +0.761
Worst hold slack, every mode (ns)          +0.058        +0.058
``core_clk`` insertion, flops' mean (ns)   1.951         1.951
``reg_clk`` after ``core_clk`` (ns)        0.19          0.19
Decap cells                                56,074        56,074
Decap capacitance, estimate (nF)           1.875         1.875
Spare clusters (in channels)               123 (30)      123 (30)
=========================================  ============  ============

15 References
=============

* ITU-T H.264, Advanced video coding for generic audiovisual services, clauses
  8.3.1.2 (intra 4x4 prediction) and 8.5.12.2 (inverse transform).
* ISO/IEC 13818-2, Generic coding of moving pictures and associated audio
  information: Video, Annex A (inverse discrete cosine transform).
* ARM, AMBA 4 AXI4-Stream Protocol Specification.
* E. Larsson, Design for Test of Digital Systems (TDDC33), sections "Scan Test
  Application" and "Wrapper Design".
