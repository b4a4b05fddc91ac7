==========================================
R34 Lane and Mode Cost Sums in Carry-Save
==========================================

1 Run
=====

On the release 1.2 layout at 6.25 ns, three classes of run R31 miss after
routing: the DC lane (-0.146 ns into ``g_dc.dc[7]``), the directional lane's
cost (-0.117 ns, 3 endpoints) and the mode cost registers ``g_cost[i]``
(-0.142 ns, 5 endpoints each). This run rewrites their sums in
``rtl/ime_lane.sv`` and ``rtl/ime_reconstruct.sv``. Every register keeps its
value in every cycle, so the loop keeps 22 cycles and the macroblock 352.

The commands below were run one at a time. The baseline is
commit 73567c7, whose RTL is the logic of release 1.2 with the assertions of
run R29, built in a folder of its own.

.. code-block:: text

   make synth place GRADE=160 BUILD=build/base_160
   make path-classes GRADE=160 BUILD=build/base_160 PATHS_DEF=build/base_160/place/ime.place.def PATHS_SPEF=
   make rtl-lint
   make synth GRADE=160
   make place GRADE=160
   make path-classes GRADE=160 PATHS_DEF=build/ime_160/place/ime.place.def PATHS_SPEF=
   make unit-bench
   GRADE=133 signoff run signoff/ime.toml -j 4 --only design,bench,mutants,coverage --out build/m133
   GRADE=160 signoff run signoff/ime_160.toml -j 4 --only design,bench,mutants,coverage --out build/m160

The equivalence proof ran the project's proof script on the new netlist with
the RTL of commit 73567c7 as reference (section 4). The placed figures of
section 3 come from the flow's path class script with a search down to
1.5 ns of slack and a report of the worst path into each register group.
Its per-group figures were read from scratch files, not from a make target.

2 Cause and Change
==================

Each class ran two carry-propagate adders in series. The DC lane added the
four pixels of each edge, then the two edge sums and the rounding constant,
and its cost added the corrected SATD and then the mode cost. The
directional lane summed eight absolute values into ``magnitude_sum`` and
then added it to the first columns and the mode cost. The mode cost
selected a bias for each lane by mode, then the lane's bias, and multiplied
it by lambda in an 8 x 7 array.

The sums are now written as explicit 3:2 compressor trees from one package
function (``ime_pkg::carry_save``) with one carry-propagate adder at the end.
The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Sum
     - Change
   * - DC value
     - Each edge reduces to a carry-save pair in two levels, and both edges
       to one pair in two more. The rounding constants (2 for one edge, 4
       for both) enter as ones in bit 0 of carry words and as carry-ins.
   * - DC cost
     - Corrected SATD and doubled mode cost in two compressor levels and one
       adder. The corrected SATD wraps at 16 bits before the halving, so
       its own bit 16, from a carry chain beside the adder, is taken back
       out of bit 15 of the cost.
   * - Directional magnitudes
     - Eight inverted values in a tree of four levels. The eight +1 bits of
       the absolute values fill the free bit 0 of six carry words, the third
       input of one compressor and one more carry word, so the tree has no
       extra row.
   * - Directional cost
     - The first columns, the doubled mode cost and a wrap term join the
       magnitudes at the third level, so the cost takes five compressor
       levels and one adder and no longer waits for ``magnitude_sum``. The
       second columns' 15-bit sum wraps only with all eight values at
       -4096, and the wrap term adds three times 2^15 in that case.
   * - Mode cost
     - The lane selects a mode ahead of one bias select. Bias times lambda
       is formed in radix 4: each bit pair of the bias selects 0, 1, 2 or 3
       times lambda, and four rows pass two compressor levels and one adder.

A second form of the mode cost, with the bias of every block position
decoded ahead of the block select, was placed once and dropped. It cost 391
cells more and gave +0.527 ns with 27 cells on the worst path, against
+0.565 ns and 28 cells of the form kept.

3 Placement at 6.25 ns
======================

The table below gives, for each register group, the worst setup slack at
placement (func, slow corner, estimated wires, ideal clocks), the cells on
that path, and the endpoints within 0.8 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoints
     - Before, slack and cells
     - After, slack and cells
     - Under 0.8 ns, before and after
   * - ``u_lane[0]`` ``g_dc.dc``
     - +0.592 ns, 25
     - +0.584 ns, 22
     - 2, 3
   * - ``u_lane[0]`` ``cost``
     - +0.567 ns, 26
     - +0.696 ns, 29
     - 3, 1
   * - ``u_lane[1]`` ``cost``
     - +0.385 ns, 35
     - +0.640 ns, 26
     - 7, 6
   * - ``u_lane[1]`` ``first_columns``
     - +0.968 ns, 27
     - +0.697 ns, 24
     - 0, 1
   * - ``u_reconstruct.g_cost[*]`` ``mode_cost``
     - +0.511 ns, 34
     - +0.565 ns, 28
     - 14, 14

Before the change four endpoints of ``u_lane[1]`` lay under 0.5 ns (cost
bits 14 and 13 at +0.385 and +0.396 ns, and two ``hadamard`` sign bits from
``lane_half`` at +0.475 and +0.485 ns). After it no endpoint of the lanes or
of ``g_cost`` lies under 0.5 ns, and the nearest in the lanes is
``lane_half`` into ``row_stage`` at +0.575 ns. The worst lane 0 cost path
now starts at ``pixel_sum[0]`` and ends at ``cost[15]``, behind the wrap
correction. The first columns lost slack because they now share the first
three levels with the cost, but keep more than 0.5 ns.

Placement moves these figures by more than the change on its own. The
same lane RTL placed a second time, beside the dropped mode cost form, gave
+0.532 ns for the lane 0 cost and +0.553 ns for the lane 1 cost. The cell
counts on the path are the firmer figure.

Nothing else in the two units lies within 0.1 ns of failing at placement,
before or after: the line RAM reads keep +0.188 ns and the quantizer's worst
endpoint has +0.469 ns. Synthesis at 6.25 ns gives 30,172 cells against
29,947 before (5,066 registers in both), under the ceiling of 62,000 of
both limit files. Synthesis estimated 0.10 ns to spare against 0.02 ns
before.

4 Equivalence
=============

The netlist synthesized at 6.25 ns from commit b67297c (sha256 d7347918) was
proved equal to the RTL of commit 73567c7 as the reference, with registers
free, ``scan_en`` held at 0 and the twelve macros compared at their pins.
The proof found no difference and passed (exit 0) in 2 minutes. The excerpt
of its log stands with the tool files (``tools/r34_equivalence.log``).

A netlist of the same RTL with the directional lane's wrap term tied to 0
ended without an answer, which fails, with the two top cost bits undecided.
That RTL also still held the dropped form of the mode cost.

5 Bench and Mutants
===================

``make rtl-lint`` passed, and ``make unit-bench`` passed 6 of 6 benches, the
reconstruction bench with its three lanes among them (22 loop cycles),
before and after the bench change below.

Sign-off's design, bench, coverage and mutant items passed at both periods.
The table below gives the figures of the two runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 133 MHz (m133)
     - 160 MHz (m160)
   * - Bench runs, cycles per macroblock, loop
     - 12 of 12, 352, 22
     - 12 of 12, 352, 22
   * - Simulation, all runs
     - 9.38 s
     - 8.87 s
   * - All modules
     - 29 of 30, 1 proved equivalent
     - 29 of 30, 1 proved equivalent
   * - Control
     - 18 of 20
     - 18 of 20
   * - Survivors
     - 4, 95, 100
     - 4, 95, 100
   * - Lines
     - 99.859%, 1413 of 1415
     - 99.859%, 1413 of 1415
   * - Branches
     - 96.78%, 511 of 528
     - 96.78%, 511 of 528

Both grades drew the same mutants and gave each the same verdict in the
same run. The draw follows the netlist, so it differs from run R28's. Nine
mutants fell in the two changed units and the package, and eight were
caught. Three lie in the new compressors and adders: two were caught, and
survivor 4 is the third. Survivors 95 and 100 are
run R28's, answered by the assertions of run R29. Survivor 4 is new:

.. code-block:: text

   survivor 4 (all): rtl/ime_reconstruct.sv:617: u_reconstruct.cost_rows[30] stuck at 1 in
     'cost_rows.sum + cost_rows.carry', in the logic of u_reconstruct.cost_total (Yosys's $add, pin A, bit 13 of 15)

Bit 30 of the pair is bit 13 of the sum word of the mode cost's last
compressor. Stuck at 1, it adds 8192 to every product whose sum word has
bit 13 at 0. That bit is set only by the top rows of large products, from a
bias of 64 or more with a large lambda. Read from the testbench, its
biases are 0, 255 or at most 40. Where the bit stays 0 in every lane, every
lane's mode cost grows by the same 8192, which the 16-bit costs hold without
a wrap, and no winner changes. That no run sets the bit in one lane and not
in another follows from the survival and was not traced. The mutant is not redundant: two lanes with a set and a clear bit
13 differ by 8192 in cost, and the winner moves.

The testbench is locked, so the reconstruction unit bench now draws biases
of the whole 8-bit range in every third macroblock. With the mutant
applied as an RTL patch the old unit bench passed and the new one failed
with 7 errors, the first at macroblock 14, a wide-bias macroblock:

.. code-block:: text

   ERROR block 227 (macroblock 14, block 3): word 00000043 expected 00000083
   UNIT FAIL 7 errors

6 Not Run
=========

The layout was not routed, so the routed slack of the three classes is not
known. The baseline placement read 0.50 to 0.74 ns better for them than the
routed release 1.2 layout of run R31. The directional lane's gain at placement (+0.255 ns) exceeds its routed
miss (0.117 ns). The DC value did not gain at placement, and the mode cost
gained 0.054 ns against a routed miss of 0.142 ns, so neither is expected
to close from this change alone.

The BIST collar address counter of FIFO RAM 1 (``u_output``), outside the
changed units, misses at placement by 2.273 ns (4 endpoints) against
0.347 ns before, and the flow's own worst slack with ``scan_en`` free reads
-4.836 ns against -0.685 ns. The collar's cells are spread across its
channel, so the counter follows every change of the netlist, and the
dropped form gave -0.157 ns. Run R31 assigns this class to the collar fence
of the placement.

Synthesis at 7.5 ns, the lane counts, the proof of the placed netlist, the
seed 2 and 3 mutant draws and gate-level simulation were not run. Sign-off's
mutant check does not see the unit benches, so survivor 4 stays a survivor
of its draw. The failing proof of section 4 was not repeated on the final
RTL with only the wrap term removed.
