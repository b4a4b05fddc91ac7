=====================================================
Kerkrade-IME Intra 4x4 Mode Estimator: Design Review
=====================================================

1 Result
========

The plan was reviewed before any design work against the requirements alone,
by working concrete cases through it and recomputing its budgets. Findings R1
to R11 come from that review. Cases S1 to S4 come from a second reading of the
plan against the requirements. The fixes are part of the specification or the
interface specification. The findings and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Core reset in mid-macroblock misframes both streams
     - Serious
     - Headers marked by ``s_axis_tuser``, framing checks with a sticky error
       bit, ``m_axis_tuser`` on output headers
     - Runs core_reset and framing
   * - R2
     - BIST start during traffic loses and corrupts data
     - Serious
     - Start only when idle, otherwise refused. Stream ports held during the
       run, enable spacing, picture start required after it
     - Run bist, enable-spacing assertion in the SRAM wrapper
   * - R3
     - Above-right pixels at the right picture edge read an unwritten or stale
       line-buffer word
     - Serious
     - H.264 above-right availability with D copied, no read past the row
     - Run edges, line-buffer read-address assertion
   * - R4
     - Register write changes QP within a macroblock
     - Serious
     - Settings snapshot per macroblock, width taken at picture start, QP in
       the output header (refined by S2)
     - Run register_traffic
   * - R5
     - BIST on all twelve macros at once concentrates test power in one bank
     - Minor
     - March in three groups of four
     - BIST in three groups, BIST case in the power analysis
   * - R6
     - One pixel beat needs two writes into one pixel macro
     - Minor
     - Pixel beats at half rate, 129 cycles per macroblock
     - Run workload, cycles_per_macroblock within 480 with the stream offered
       at full rate
   * - R7
     - Most-probable-mode cost needs a 1,920-bit mode line
     - Minor
     - Bias per mode scaled by lambda
     - Run default_modes, bias table compared bit-exactly with the model
   * - R8
     - Macro input hold budget used the address pins' figures
     - Minor
     - Budget 1.1 ns and 0.40 ns, macro clock advance of about 0.9 ns, mask and
       unused pins tied
     - Hold at both corners in placed and sign-off timing
   * - R9
     - Centre region is 685 um wide, not 640 um
     - Minor
     - Figure corrected
     - None needed
   * - R10
     - 26-cycle loop bound neither held nor measured from block 15 to the next
       block 0
     - Serious
     - Boundary work ahead of block 0, bound across macroblocks
     - Run workload, loop_cycles over every pair of successive blocks
   * - R11
     - Metal1 follow-pin rails run through the keep-out
     - Minor
     - Rows cut at the keep-out
     - Floorplan check script
   * - S1
     - Next picture after a core reset encoded with reset width and QP
     - Serious
     - ENABLE cleared by core reset holds ``s_axis_tready`` low
     - Run core_reset
   * - S2
     - One working set copied at loop entry mixes settings within and across
       macroblocks
     - Serious
     - Snapshot at header acceptance kept with each macroblock, SEQUENCE in
       the output header
     - Run register_traffic
   * - S3
     - Resynchronization discards the first picture at power-up
     - Serious
     - Discard only until a picture-start header and accept it
     - Run power_up
   * - S4
     - BIST start loses an accepted header or a pending output word
     - Serious
     - ``s_axis_tready`` low for three cycles before the idle test, wider busy
       condition
     - Run bist (a start just after a header, and one with the tlast word
       held at the port)

2 Findings
==========

**R1.** The decoder stalls on beat 40 of a macroblock, a coefficient beat,
while ``core_rst_n`` is pulsed for 80 ns, and the decoder is not reset. The
input then takes beat 40 as a header, reads position and flags from coefficient
bits, and sees ``s_axis_tlast`` long before its 97th beat. Either all later
macroblocks are off by 40 beats or one false macroblock writes a wrong
line-buffer column. On the output side the reset cuts the macroblock in the
FIFO, and the entropy coder would join the stub to the next header. The header
is now marked by ``s_axis_tuser``, misframed macroblocks are dropped with a
sticky error bit, ``m_axis_tuser`` marks each output header, and a core reset
ends the output macroblock without ``m_axis_tlast``.

**R2.** A BIST start is written while the decoder streams. The input keeps
accepting beats that the macros ignore while their BIST enables are 1, the FIFO
read data repeats the last march read and is sent as levels, the march wipes
the line buffer, and a functional access next to a BIST enable change breaks
the macro datasheet rule. A start is now taken only while the block is idle,
the stream ports are held during the run, enables are low for one cycle around
each BIST enable change, and a picture start is required afterwards.

**R3.** At width 1920, block 5 of macroblock 119 would fetch word 480 as its
above-right, which is address 240 of line macro 0 and never written. At width
1280 the same read returns pixels of an earlier, wider picture. A winning mode
3 or 7 then differs from the decoder's reconstruction and the error drifts down
the picture. Above-right availability now follows H.264, with four copies of
the last above pixel where it is not available, and no read goes past the last
word of the row.

**R4.** QP is raised from 26 to 27 in cycle 13 of block 7. Its levels are made
with QP 26 and dequantized with QP 27, the reconstruction is 7.7% high against
the decoder's, and blocks 0 to 7 and 8 to 15 of one macroblock carry QPs that
no output field reports. Software cannot place a write, because the input runs
ahead of the loop. The settings are now taken per macroblock, the width at a
picture start, and the QP used is sent in the output header.

**R5.** March C- draws about 3.3 mW per macro at one access per cycle, so the
eight west macros together would draw about 26.7 mW against about 2.7 mW in the
workload. The macros are now marched in groups of four, and the BIST run is a
second case of the drop and current-density analysis.

**R6.** Pixels 0 to 7 of a row fall in one row of two horizontally adjacent 4x4
blocks. Both rows live in the same pixel macro, and one beat needs two writes
on one port. Pixel beats are now taken at half rate, which makes 129 cycles per
macroblock, well within 480.

**R7.** A most-probable-mode cost for blocks 0, 1, 4 and 5 needs the modes of
blocks 10, 11, 14 and 15 of the macroblock above, 1,920 bits at width 1920,
while the line macros have 1,024 spare bits. Flops would cost about 0.12 mm2.
The mode cost is now a bias per mode from a register table, scaled by lambda
against QP.

**R8.** The data and mask pins of the macro need 1.03 to 1.13 ns of hold at the
slow corner and 0.40 ns at the fast one. A clock advance sized from the address
pins' 0.85 ns leaves about 0.24 ns of slow-corner hold violation on about 1,150
data pins. The budget is now 1.1 ns and 0.40 ns, the advance about 0.9 ns at
the slow corner, and the mask and unused data pins are tied.

**R9.** The centre region is 2,091 um less two macro widths of 702.83 um,
which is 685 um. Only the figure was wrong.

**R10.** The plan allowed 16 x 26 cycles for the blocks and gave the other 64
to the macroblock boundary. Block 15 to the next block 0 could then take 90
cycles, and a loop figure taken only within a macroblock would not show it. The
boundary work is now done ahead of block 0, the 26-cycle bound holds across the
boundary whenever the feature unit has handed the next macroblock to the loop
by the end of block 15, and ``loop_cycles`` covers every pair of successive
blocks, counting a boundary where the next macroblock's last beat was accepted
before block 0 of the macroblock before it.

**R11.** Rows below y = 140 um spanned the whole core width, so about 37
Metal1 rails ran through the keep-out, which only TopMetal2 may cross. The rows
are now cut at the edges of the keep-out before the grid is built.

**S1.** The host pulses ``core_rst_n`` while the decoder keeps sending. The
registers return to QP 26 and WIDTH 120, and the next picture-start header is
accepted before the host has written its settings again. For a picture 45
macroblocks wide, block 5 of macroblock 44 then counts its above-right as
available and reads a stale line-buffer word. Core reset now clears
CONTROL.ENABLE, which holds ``s_axis_tready`` low until the host has restored
the settings and set ENABLE again.

**S2.** One working set copied when a macroblock enters the loop cannot serve
each macroblock alone. The feature unit runs ahead and chooses the candidates
of the next macroblock with the thresholds and default modes in force at that
time, which may differ from the set copied later. Block 15 of the previous
macroblock is also still in the loop when block 0 of the next one starts, and a
single copy would change under it. The snapshot is now taken when the header
beat is accepted and is kept with the buffered macroblock through the feature
unit and the loop. SEQUENCE in the output header names the snapshot.

**S3.** At power-up the decoder is idle when the resets end, and its first
beat is the header of the first picture. The planned resynchronization drops
beats up to the next ``s_axis_tlast``, the end of that first macroblock, and
then waits for the next picture start, so the whole first picture is lost.
Because ``s_axis_tuser`` marks headers, the drop up to ``s_axis_tlast`` is not
needed. The input now discards beats only until a header with picture start,
and accepts that header.

**S4.** A BIST start is performed in the same core cycle in which the input
accepts a header beat. The planned idle test sees empty slots and an empty
loop, the run starts, the accepted header is lost, and the rest of the
macroblock is discarded later. A level word in the FIFO read pipeline or in the
output register would likewise be lost while ``m_axis_tvalid`` is held low.
The block now holds ``s_axis_tready`` low for three cycles before the idle test,
and counts a partly received macroblock, an accepted header, the FIFO read
pipeline and the output register as busy.

3 Version 2
===========

Version 2 takes each macroblock's QP from its header (interface
specification, section 4.4). It is built as a functional ECO on the release
1.0 layout. Cases E1 to E6 come from the review of the plan for the change,
and E7 from its implementation. Findings F1 to F7 come from a second review
that was given only the specification, the interface specification and the
change, and worked the races, QP values above 51, framing errors, core resets,
scan, BIST and the timing of the new select through them. The cases and their
coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A CONTROL write performed by the core in the header's acceptance cycle
       or the next is used by that macroblock, while the interface stated
       otherwise, and SEQUENCE does not show the QP source
     - Serious
     - Snapshot timing corrected for both versions (interface specification,
       sections 4.3 and 7)
     - Run qp_limits, with CONTROL writes in each core cycle around a header
       acceptance and the header's QP distinct from the register
   * - E2
     - Resizing or moving a start cell, or adding a clock-tree buffer, breaks
       the frozen placement and clock tree with no exception for it
     - Serious
     - The ECO stage locks every start cell, resizes none, and hangs the new
       flop on an existing leaf. The removed cells and the flop are listed as
       exceptions
     - ECO runs R16 and R18, frozen check with cells_moved 0
   * - E3
     - The router moves neighbouring nets and trunks, and antenna repair adds
       diodes, beyond a bound drawn from the change alone
     - Serious
     - Bounds on added, removed and rerouted cells and nets derived from the
       synthesized cones before routing
     - Derivation in run R16, routed ECO runs against the goals
   * - E4
     - The ECO configuration must include its own locked limits file
     - Serious
     - The configuration includes the version 2 limits, which include those
       of version 1 unchanged
     - Lock check of the version 2 configuration in CI
   * - E5
     - The drop check of the ECO layout would read the BIST case of version 1
     - Minor
     - A BIST power case of its own for the version 2 layout
     - Drop and density check on the version 2 workload and BIST results
   * - E6
     - A new core-clock flop linked into the register-clock head of a chain
       would shift without a lock-up latch
     - Minor
     - The flop joins the shortest chain after its lock-up latch
     - Scan shift through every chain of the version 2 netlist, chain lengths
       in run R18
   * - E7
     - The settings record is formed two cycles after the header beat, when
       the beat has left the input register
     - Minor
     - The header record carries the limited QP in its spare bits and is
       still in the write register of coefficient macro 0 in that cycle, so
       the select needs no new register and adds one multiplexer between
       registers
     - Run qp_limits (every QP from 0 to 63, a new QP on every macroblock),
       setup timing of the version 2 layout
   * - F1
     - The snapshot rule contradicted the input's timing in the interface
       specification (sections 4.3 and 7) and the specification (section
       10.2)
     - Serious
     - Text corrected from the RTL, as for E1. SEQUENCE increments in the
       cycle of the write, so it still names the snapshot
     - Runs qp_limits and register_traffic
   * - F2
     - SEQUENCE cannot show whether a macroblock took the QP register or the
       header's QP
     - Minor
     - None. The output header's QP shows the source when the two values
       differ, and the output is the same when they are equal. Documented in
       section 4.4 of the interface specification
     - Run qp_limits
   * - F3
     - Statements left from version 1: the header table, the ID value,
       CONTROL, the output header's QP field and the reset procedure
     - Minor
     - Each statement now names the version that it holds for
     - None needed
   * - F4
     - The cycle in which WIDTH is sampled was not stated
     - Minor
     - Stated as cycle N + 1 (interface specification, section 4.3)
     - Run register_traffic
   * - F5
     - No run exercised version 2
     - Serious
     - Version 2 cases in runs qp_limits, core_reset, framing and workload
       (specification, section 11.4)
     - Runs qp_limits, core_reset, framing, workload
   * - F6
     - The new flop changes the scan flop count and chain lengths
     - Minor
     - One flop joins chain 0 after its lock-up latch, so every chain holds
       631 flops but chain 7, which holds 630
     - Scan shift through every chain, chain lengths in run R18
   * - F7
     - New cells placed in the SRAM fences or the channel mouths would break
       the floorplan rules
     - Minor
     - The ECO placement leaves out fence regions, channel mouths and
       blockages
     - Floorplan check of the version 2 placement

4 Findings of Version 2
=======================

**E1.** The input registers the header beat in cycle N, writes the header
record in cycle N + 1 and samples the settings record at the end of cycle
N + 2. A QP write that the core performs in cycle N + 1 was therefore used by
the macroblock, while the interface stated that the snapshot is taken in
cycle N. In version 2 a CONTROL write that sets HEADER_QP follows the same
rule and leaves SEQUENCE unchanged, so the rule must be exact for a host that
switches the source in mid-stream.

**E7.** Carrying the header's QP to the settings record in a register of its
own would have added six flops and their scan cells, on a path no shorter
than the one taken. The header record already has twelve spare bits, and it
is held for one more cycle in the write register of coefficient macro 0,
exactly when the settings record is formed.
The limit at 51 is one compare on the beat register and the select is one
multiplexer ahead of the write register, so both paths run between registers
with no macro or port on them.

**F1.** A QP write that the core performs in the cycle after a header's
acceptance was used by that header's macroblock, while the interface and the
specification said that only writes before the acceptance cycle are. A host
that aligns its writes to the rule as written could read a QP in the output
header that it did not expect. The rule now gives the sample cycle of each
setting.

**F6.** The release chains hold 630 and 631 flops. The new CONTROL.HEADER_QP
flop is linked into chain 0, one of the shorter chains, after its lock-up
latch, so the chains still differ by one flop and the longest does not grow.
The shift takes 631 cycles, as in version 1.

The suggestions of the second review were taken as follows. The procedure
that pauses ENABLE around a change of HEADER_QP is given in section 4.4 of
the interface specification. Software written for version 1 must write
CONTROL bit 1 as 0 (interface specification, section 4.2). The limit at 51
and the select are placed in the input unit, ahead of the header record
(specification, section 11).

5 Release 1.2: Power
====================

Release 1.2 lowers the workload power of version 2 by clock gating, with the
function, the outline and the abstract unchanged (specification, section
12). The plan for the change was reviewed against the requirements, the
plan, the power breakdown of release 1.1 (run R21), the released RTL and the
testbench, and fixed before work began. Findings P1 to P5 and their coverage
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - A macro read register gated by the functional read enable alone never
       loads in BIST, so every collar compares a stale word and FAIL reads
       0x0FFF
     - Serious
     - The enable is the registered OR of the functional read enable and the
       collar's BIST read
     - Run bist; BIST check on the final netlist; gate check of the read
       registers; planted fault of the read-register gates
   * - P2
     - A collar gate enabled by ``bist_active`` closes near M + 2, before the
       last compare (M + 5) and before functional access returns, so later
       macroblocks are written nowhere
     - Serious
     - A separate registered collar clock enable from the start request
       until three cycles after the sequencer is idle; ``bist_active``
       keeps its meaning and its loads
     - Run bist with traffic before and after the march; BIST check on the
       final netlist
   * - P3
     - A collar gate with its enable inverted, or a gate on lane 0's DC
       register, fails without any compared output changing
     - Serious
     - No gate on lane 0's DC register. The collar gate's planted fault
       rebuilds the layout and runs the BIST check on its final netlist with
       a stuck macro bit, which then goes unreported
     - Planted fault bist_collar_gate_inverted at release
   * - P4
     - Drop and density rerun at 1.25 times the new sign-off power (35 mW at
       the target) leave out the 8.35 mW that sign-off's weighting misses in
       the macros, so the real peak lies above the case checked
     - Serious
     - The own drop and density check takes the macros at their traced port
       states and the rest at sign-off's power, and never less than the
       45.3 mW case of release 1.1
     - Own drop and density check on the release 1.2 layout
   * - P5
     - The register file's 174 flops include ``read_data``, loaded by the
       read strobe, and flags that no write loads, and its banks carry the
       reset values that the power-up run reads
     - Minor
     - Each bank is gated by its own load strobe and keeps its reset; the
       saving is 0.95 mW, not 1.2
     - Runs power_up and register_traffic; planted faults of the register
       file gates

6 Release 1.3: Speed Grade
==========================

Release 1.3 closes the clock-gated design of release 1.2 at 160 MHz on the
same outline, pins, grid and macro placement (specification, section 13).
The plan for the grade was reviewed against the requirements, the locked
limits of both grades, the released documents, constraints, configurations
and RTL, and runs R14 to R27. The budgets were found to close by reading.
The faults lay in how the grade is verified and signed off, and the plan was
fixed before work began. Findings G1 to G6 and their coverage are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The testbench cannot pass at 6.25 ns. Its withdrawn-write case of
       ``reg_reset`` needs a core edge delay between 20 - 2T and T, which is
       empty below 6.67 ns, and its race sweep tries three register-to-core
       phases where 6.25 ns has five
     - Serious
     - The two period-dependent cases follow from the period (the outcome
       of the register port's rule at the running period, T / gcd(20 ns, T)
       race phases), with no other change, and the amended testbench is
       then locked
     - Run R28: twelve runs and the standard mutant draw at 7.5 and 6.25 ns
   * - G2
     - One design file and one mode list cannot give two configurations two
       periods: the testbench runs at the design file's first clock, and the
       power check needs the workload at the constraints' period
     - Serious
     - Each configuration has its own design file and its modes with the
       grade as a mode variable, and each grade has its own BIST power
       configuration
     - Runs R30 and R32: sign-off of both configurations on the release 1.2
       layout
   * - G3
     - The own checks are pinned to 7.5 ns: the integration figures parse a
       literal clock period, the BIST netlist and four-state benches fix it,
       and the drop check reads the 133 MHz runs
     - Serious
     - One make variable names the grade of a check and feeds the
       constraints and every own check. The BIST netlist and four-state
       checks run at both periods, and drop and density are judged on the
       160 MHz runs. The layout has its own grade variable, so a check at
       either grade never rebuilds it
     - Runs R30 and R32: make signoff with every own check at both grades.
       Run R37: the same on the release 1.3 layout
   * - G4
     - The plan set a macro clock advance of about 0.5 ns, while the clock
       tree already advances the macros by about 0.9 ns
     - Minor
     - The 0.9 ns advance is kept and derived again at 6.25 ns (read path
       about 1.25 ns, write side about 3.6 ns)
     - Runs R31 and R32: macro reads +0.217 ns and macro inputs +0.511 ns
       at 6.25 ns on the release 1.2 layout. Run R37: macros clocked 0.90 ns
       ahead of the flops' mean at the slow corner, setup +0.704 ns at
       6.25 ns
   * - G5
     - A clock gate sits ahead of its leaf buffers, so every enable loses
       the same 1.25 ns as any path, with less of the cycle to start with
     - Minor
     - The enable paths are a path class of their own, repaired at the gate
       or by an earlier registered enable
     - Run R31: enable class +1.237 ns at 6.25 ns, and the enable duty
       table of all 103 gates. Run R37: the duty table of the release 1.3
       layout
   * - G6
     - The 160 MHz power and energy goals follow from the 133 MHz goals on
       the same layout, since energy per macroblock hardly changes with the
       clock
     - Minor
     - None to the limits. The specification states them as the figures
       that the supply sees at the grade
     - Run R32: 23.18 mW against 33.6 mW and 51.01 nJ against 73.92 nJ at
       160 MHz. Run R37: 23.15 mW and 50.93 nJ on the release 1.3 layout

7 Release 1.4: Decoupling and Spare Cells
=========================================

Release 1.4 adds decoupling and spare cells to the release 1.3 design
(specification, section 14). The plan for the change was reviewed against
the requirements, the released project of release 1.3, the PDK's cell views
and sign-off's notes. The switched-charge arithmetic, the decap cells'
leakage, a clean M1.b for decap placed before detailed routing, and the
power of spares and decap against both goals were found to hold. Findings
D1 to D8 and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The decap budget cannot close at the first case: all fill_8 and
       fill_4 gaps of release 1.3 as decap give about 2.7 nF, which at 36 mV
       supplies about 97 pC, and 54.41 mW is the static-drop case, not the
       peak
     - Serious
     - The case is 1.25 x 33.15 mW = 41.4 mW (180 pF, 216 pC a cycle). The
       burst share comes from the power breakdown, and the specification
       states the intrinsic capacitance with its basis and derives what is
       needed. The budget does not close, so the shortfall and the
       capacitance that the chip must place beside the block are written
       down and the item stays open
     - Run R39: ``make decap-budget`` on the release layout, with the decap
       counted in its final DEF (integration notes, section 3.4)
   * - D2
     - Clusters created after global placement belong to no channel group,
       so the channel upkeep moves them out of the channels and the 100 um
       rule fails in all six. Kept inside without a group, they fail the
       fence item
     - Serious
     - A channel's clusters are members of its placement group, and the
       fence rule counts them as the pair's own. Five clusters a channel,
       30 in all
     - Runs R38 and R39: the floorplan check's grid, channel and fence items
       on the placed and final layouts, and their planted faults
   * - D3
     - Decap placed after the last repair on global routes still comes
       before the repair on routed wires, whose hold buffers go to the macro
       inputs in the channels and north rows, where a drop-led insertion
       fills first. The repair then finds no sites, or moves decap after
       routing
     - Serious
     - No decap in the channels or their mouths, at most 80% of any bin's
       free sites, and the decap fixed before the repair on routed wires
     - Runs R38 and R39: the decap places item (every cell at the same place
       before detailed routing and in the final DEF), hold at the fast
       corner in every mode at both grades, and DRC
   * - D4
     - Leaves are built with up to eight sinks and sign-off holds clock nets
       to a fanout of 8, so a spare flop joined to the nearest full leaf
       fails the electrical check. Scan enable and reset have the same limit
     - Serious
     - The specification states how a spare flop reaches a leaf, the scan
       enable, a reset and a chain link by metal alone, and the floorplan
       check shows it for every cluster with a register near it. With
       eight-sink leaves one cluster had no leaf with room within 150 um, so
       the leaves are built with seven sinks
     - Run R38: layout S7 (eight sinks, reach fails) against S11 (seven
       sinks, reach passes). Run R39: the reach item on the release layout
       and sign-off's electrical check
   * - D5
     - The scan stitch takes every cell with a scan data pin and stops on a
       flop clocked from a tie cell
     - Minor
     - The clusters are created after the stitch
     - Run R39: scan shift through every chain, with the spare flops counted
       apart
   * - D6
     - A spare flop kept from repair stops the clock tree builder
     - Minor
     - Only the spare gates, ties and tie nets are kept from repair
     - Runs R38 and R39: the tree stage of every release 1.4 layout
   * - D7
     - A metal-only change cannot add an antenna diode or a delay cell,
       which rerouted long nets and hold fixes need
     - Minor
     - One ``sg13g2_antennanp`` and one ``sg13g2_dlygate4sd3_1`` per cluster
     - Runs R38 and R39: the floorplan check's mix item and its planted
       fault
   * - D8
     - No release 1.3 footprint is stored, and the scan rule that every flop
       is on a chain has no place for unclocked spares
     - Minor
     - The abstract check compares with the released footprint (release
       1.1's, which 1.2 and 1.3 equal). The rule reads every flop of the
       function
     - Run R39: the abstract check and scan shift

8 Release 1.5: Stream Release After BIST
========================================

Release 1.5 makes one functional change in metal alone on the routed layout
of release 1.4, through its spare cells (specification, section 12.4). The
plan for the change was reviewed against the requirements, the released
project of release 1.4 and sign-off's notes on frozen checks and ECOs, with
the run's end worked through the RTL cycle by cycle. It was found that
release 1.4 holds ``s_axis_tready`` at 1 in M + 7 and M + 8 while the
collars hold the ports, that every functional access after a run starts from
an accepted beat, that no case of the locked testbench checks ready timing
after a reset or a run, and that every spare cluster holds the inverter and
NOR2 that the change needs. Findings B1 to B5 and their coverage are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - Gating only ``s_axis_tready`` does not meet the rule of release 1.2
       as written (every collar back to functional access before
       ``bist_active`` falls): ``bist_active`` falls at M + 6 and the
       collars' functional enables rise at M + 9, so an assertion of that
       rule fails in every run, and ``bist_active`` still releases the FIFO
       read and BUSY three cycles early
     - Serious
     - The rule is restated as what is enforced: no functional request
       while a collar holds its ports, and no stream release while the
       collar clock enable is 1. An assertion holds the FIFO count at 0
       while the enable is 1
     - Run R40: both assertions in the testbench's ``bist`` run at both
       periods, the ready assertion seen to fail on the release 1.4 RTL
   * - B2
     - The netlist check as first planned (no beat and no write before the
       BIST enables fall) passes on release 1.4 too, because the last BIST
       enable pins fall at M + 5 and the first beat is at M + 7
     - Minor
     - No beat and no functional macro access before the sixth cycle after
       the last BIST enable pin falls (M + 11)
     - Runs R40 and R41: the BIST check on release 1.4's final netlist
       (fails) and on the ECO's (passes) at both periods
   * - B3
     - After the change ``s_axis_tready`` is also low in M + 7 to M + 10
       with BUSY 0, and one cycle longer after a core reset when an ENABLE
       write waited through it, and the interface's list of low cycles had
       neither case
     - Minor
     - The interface lists both cases (sections 2.2, 5.3 and 6.3)
     - Run R40: the testbench's reset and BIST runs, unchanged, and the
       cycles measured after a run and after a core reset
   * - B4
     - The mask target covered only the enable tap, while the register's
       old data net and the cluster's tie net are rerouted too, sign-off
       compares the frozen layers shape by shape, and the flow's only ECO
       stage routes up to Metal5
     - Minor
     - The old wiring of every rerouted net is read before the cluster is
       chosen, and the changed nets are routed with Metal4 as their top
       layer while every other net is held as special wiring, in the ECO's
       own script
     - Run R41: sign-off's frozen layers items for Via4 and above, and the
       mask report
   * - B5
     - ``bist_clock_enable`` has 13 loads, so the buffer-tree net nearest
       the register may already carry eight, and one more input breaks
       sign-off's fanout limit of 8
     - Minor
     - The tap has at most seven loads
     - Run R41: sign-off's electrical check at both grades

9 Register Handshake Window
===========================

The access times of the register port (interface specification, sections
4.5, 5.1 and 5.4) were worked through against the constraints of the
handshake's crossings and the delivered layout's clock trees. Findings H1
and H2 and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 33 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - The request and acknowledge levels into their first synchronizer
       stage were bounded to one core period with
       ``-ignore_clock_latency``, while the access times took the first
       core edge to miss the request only within the stage's setup time.
       With ``reg_clk`` later than ``core_clk`` and the flop's
       clock-to-output time, the window is already wider than the setup
       time, and at the bound it is a whole core period: an access could
       then end four core periods after step 2, 10 ns after the next
       ``reg_clk`` edge at 133 MHz, and no check would fail
     - Serious
     - Both levels are bounded to a handshake window of 1.5 ns that counts
       both clock trees from the clock ports (``set_max_delay`` without
       ``-ignore_clock_latency``, hold cut), in func and capture at both
       grades, and the access times are stated for that window. The layout
       of release 1.5 meets it as it stands
     - Run R43: sign-off's slack of both grades (request +0.224 ns, acknowledge
       +0.493 ns at the slow corner), and the early end of the window in
       the ECO's slack report
   * - H2
     - With the window bound, sign-off's worst setup figure of every mode is
       the request level's window at both grades, so the ECO's goals that
       held release 1.4's setup figures no longer see the paths timed
       against the period
     - Minor
     - The goals hold the figure that release 1.4's layout gives under the
       same constraints (+0.224074 ns), and the worst path outside the
       window is read from sign-off's setup reports of both layouts and
       printed apart in the ECO's slack report
     - Run R43: sign-off's slack on both layouts at both grades, and the
       ECO's slack report
