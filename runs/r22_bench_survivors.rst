======================================
R22 Mutant Draws and Clock-Gate Faults
======================================

1 Run
=====

Sign-off's mutant check was run with the standard draw and with seeds 2 and
3 (``signoff run CONFIG --only mutants [--seed N]``), on version 1's RTL and
on version 2's patched copy, first with the bench of release 1.1 (commit
dc85197) and then with the bench of commit 8f04f0c, which adds five test
phases to existing runs. Each survivor of the first six draws was either
caught by a new test or argued from the RTL and the interface specification.
Separately, the enable of every clock gate of the gated units and the clock
input of the gate wrapper were inverted one at a time in copies of the RTL,
and the twelve bench runs were run on each copy, to choose the planted faults
of ``signoff/ime.toml``.

2 Draws
=======

The mutants caught in each draw, before and after the new tests, are given
below as all-module and control counts. The bars are 26 of 30 and 14 of 20.
Version 2's draws hold the same survivors as version 1's, some of them
numbered one higher, except that its standard draw has no register port
capture mutant.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench of dc85197
     - Bench of 8f04f0c
   * - Version 1, standard
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
   * - Version 1, seed 2
     - 28 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - Version 1, seed 3
     - 29 of 30, 14 of 20
     - 29 of 30, 16 of 20
   * - Version 2, standard
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Version 2, seed 2
     - 28 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - Version 2, seed 3
     - 29 of 30, 14 of 20
     - 29 of 30, 16 of 20

Mutants that the check's prover showed to be equivalent, or set aside by its
rules for RAM pins, are redrawn and not counted. One control mutant of the
seed-2 draws, and two all-module and two control mutants of the seed-3
draws, were proved equivalent.

3 Survivors
===========

The first six draws left the thirteen mutants below (version 1 numbers). Each
is either caught by a test of commit 8f04f0c or argued.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Draw
     - Mutant
     - Answer
   * - std 99
     - Line RAM 1 collar, ``!bist_command.hold`` stuck at 0
     - Argued (3.1)
   * - std 109
     - Register port, ``capture`` stuck at 1 for the holding registers
     - Caught by reg_reset: a write withdrawn by a register reset while the
       bus moves to a write of THRESHOLD_DIAG
   * - 2: 10
     - Clock pin of the gate of ``u_reconstruct.g_cost[0]`` inverted
     - Argued (3.2)
   * - 2: 27
     - ``u_reconstruct.context_valid`` stuck at 1
     - Caught by core_reset: a restart in the column of a macroblock cut
       before its line-buffer writes, with the macroblock below checked
   * - 2: 102
     - Register file, ``access`` stuck at 1 in the read-data load
     - Caught by power_up: a STATUS read across a header acceptance
   * - 2: 109
     - Enable of ``u_reconstruct.g_line_gate[2]`` inverted
     - Argued (3.3)
   * - 3: 9
     - Coefficient RAM 3 collar, ``selected`` stuck at 0
     - Argued (3.4)
   * - 3: 92
     - Original transform, ``step != 0`` stuck at 1
     - Caught by stalls: a full output FIFO drained at 20%
   * - 3: 96
     - Output unit, ``fifo_count != 0`` term of ``busy`` stuck at 0
     - Argued (3.5)
   * - 3: 99
     - Coefficient RAM 2 collar, address step against the march direction
     - Argued (3.4)
   * - 3: 107
     - BIST sequencer, ``second_operation`` inverted in the march state
     - Caught by bist: the run length against the 7,700 core cycles of the
       specification, section 9.2
   * - 3: 108
     - Register port, ``!acknowledge`` stuck at 1 in the fall of ``reg_ack``
     - Argued (3.6)
   * - 3: 110
     - Input unit, ``slots_full`` stuck at 0 in the accept branch of
       ``ready_next``
     - Argued (3.7)

Each new check failed on the mutant that it targets, in both
configurations, and every bench run passed with no mutant. The caught
mutants failed their runs with bench seeds 1 to 11 as well. The lines below
are the failures of the first draws' mutants on the new bench.

.. code-block:: text

   reg_reset   register 0x04 reads 0x00000025, expected 0x00000021
   stalls      macroblock 21 (4,0) block 10 block word: got 0000002a ..., expected 0000000a
   bist        the BIST run took about 4675 core cycles, expected 7,700 within 5%
   core_reset  macroblock 19 (0,3) block 0 level word 0: got 0000ffe8 ..., expected 00000000
   power_up    STATUS read across a header acceptance gave 0x00000000, expected 0x00000004

The arguments below rest on reading the RTL, on port traces of each mutant
against the design over the twelve runs with bench seeds 1 to 4 (identical
for 10, 27, 102, 109, 9 and 99 before the new tests, and for 108 apart from
the length of ``reg_ack``), and on checks bound into the RTL over the same
48 runs. None of them is a tool's proof.

3.1 BIST Hold of Line RAM 1
---------------------------

The mutant keeps the collar's functional enable at 1, and that enable is only
ANDed with the functional port enables of the macro. The design holds it at 0
from three cycles after a BIST start to three cycles after the run. A start is
accepted only with IDLE at 1 and the input stream held, so the loop holds no
macroblock, and the line RAM is read only in line steps 1 to 3 after an intake
and written only after step 21 of a bottom-row block. The functional enables
are therefore 0 whenever the mutant differs, and the macro pins are the same.
To see it would need a functional access to the line RAM during a run, which
the start condition excludes.

3.2 Inverted Clock of the Lane 0 Cost Gate
------------------------------------------

With the clock inverted, lane 0's ``mode_cost`` loads the same value half a
cycle early, since that value comes only from registers launched on the
rising edge. Its one reader, the DC lane's cost register, then differs only in
the cycle after a lane 0 cost cycle. The winner reads the costs only at step
7, and a lane 0 cost cycle falls in step 0 or in steps 9 to 21, never in
step 6. No port can see it. Static timing does: with an inverter on that
gate's clock pin in the final netlist, setup slack into ``mode_cost[14]`` at
the slow corner moved from +1.063 to -2.646 ns.

3.3 Inverted Enable of Line Gate 2
----------------------------------

With the enable inverted, ``line_above_right`` and ``corner_read`` load the
line RAMs' read data in every cycle but the one after line step 5. The kit's
model of the macro holds its read data between reads, and the line RAMs are
read only in line steps 1 to 3 after an intake, which waits for block 15 of
the current macroblock to issue. From the second cycle after line step 5 the
registers hold the design's values. Block 0 issues 12 cycles after an intake
at the earliest, because it waits for the original transform, so the first
cycle is never used. To see it would need a macro whose read port does not
hold its output.

3.4 BIST Collars of Coefficient RAMs 2 and 3
--------------------------------------------

With ``selected`` stuck at 0, the collar of coefficient RAM 3 never tests its
macro. With the step direction inverted, the collar of coefficient RAM 2
visits every word once per element in the opposite order. With fault-free
macros both runs read the expected backgrounds, so FAIL and DONE are
unchanged, and every coefficient word that the feature unit uses is written
for its macroblock before it is read, so the contents that a run leaves are
never seen. To see them would need a defective macro. A planted stuck bit in
coefficient RAM 3 gave FAIL 0x080 on the design and 0x000 on the mutant, and
a coupling fault from word 100 to word 0 of coefficient RAM 2 gave 0x040
against 0x000, both in a bench of their own with the fault in the macro's
model.

3.5 FIFO Count in the Output Busy Flag
--------------------------------------

The term is redundant in every reachable cycle. A cycle with words in the FIFO
and no header or block write, no read in flight, an empty stream buffer and
``m_axis_tvalid`` at 0 would need a read credit to have been refused in the
cycle before, which needs at least three buffered words then, and so at least
two now. During a BIST run the FIFO is empty, because a run starts only with
IDLE at 1. To see it would need a FIFO state that the read credit logic never
leaves.

3.6 Fall of reg_ack Without the Acknowledge
-------------------------------------------

The mutant lowers ``reg_ack`` as soon as ``reg_req`` is registered at 0,
without waiting for the synchronized acknowledge. A new request is still
captured only once that acknowledge is 0, so the holding registers, the
request level, the core's access and ``reg_rdata`` are unchanged. Only the
length of ``reg_ack`` moves, by one ``reg_clk`` cycle, and the interface
specification, section 4.1, makes the number of cycles between the steps no
part of the interface. To see it would need a check of that length.

3.7 Full Slots in the Input's Accept Branch
-------------------------------------------

The mutant drops the full-slots term from the accept branch of
``ready_next`` only. By induction from reset, no cycle of the design accepts a
beat with four slots committed and a header expected next: the last beat of a
macroblock that fills the fourth slot already lowers ``s_axis_tready`` through
the ``expect_last`` term, and in any other cycle with four slots committed the
design's ready was already 0. The mutated term is therefore never the deciding
one. The input's assertion against a header taken with four slots committed
covers the same case.

4 Clock-Gate Faults
===================

Every gate's enable was inverted in turn, and the generate loops' gates one
instance at a time. All were caught. The number of runs that failed and the
time of the workload run's first error are given below for the gates that
became faults, with the unit's other gates for comparison.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate chosen
     - Runs failed
     - First error, workload
     - Other gates of the unit
   * - Feature
     - ``g_block[0].u_entry_gate``
     - 11 of 12
     - 8.91 us
     - 11 or 12 runs, 3.40 to 3.80 us
   * - Forward transform
     - ``u_row_gate`` (its only gate)
     - 12
     - 3.64 us
     - none
   * - Inverse transform
     - ``u_store_gate`` (its only gate)
     - 12
     - 3.81 us
     - none
   * - Original transform
     - ``u_row_gate``
     - 12
     - 4.29 us
     - ``u_sum_gate``: 12, 4.13 us
   * - Reconstruction loop
     - ``g_line_gate[1]``
     - 11
     - 22.77 us
     - 11 or 12 runs, 3.63 to 19.48 us
   * - Output
     - ``u_hold_gate`` (its only gate)
     - 12
     - 3.64 us
     - none
   * - Gate wrapper, clock inverted
     - every gate
     - 12
     - 3.81 us
     - none

The seven faults were planted by a copy of the configuration with only these
faults and ``release`` off, run with ``--only faults``, and the bench caught
all seven (7 of 7 items, 234 s). With ``release = true`` they run in every
``--release`` run of ``signoff/ime.toml``.

5 Interface Corrections
=======================

The analysis found four places where the interface specification did not say
what the frozen RTL does, and they were corrected: the request level falls at
step 5 of the handshake, not 7; ``reg_ack`` falls once ``reg_req`` is
registered at 0 and the synchronized acknowledge has fallen; after an access
that ``reg_ack`` has acknowledged, a core reset leaves ``reg_ack`` at 1 until
``reg_req`` is registered at 0, and the access is not repeated; the access
timing of section 4.3 holds for reads as well as writes. Section 2.5 now also
states that the first macroblock after a core reset takes its above and
above-left pixels from the line buffer, which the core_reset test relies on.

6 Limits
========

* The reg_reset test relies on the design performing the withdrawn write at
  the chosen clock phase, which the interface leaves undefined. A design that
  dropped it would pass and hide the mutant. The phase exists only for core
  periods above 20/3 ns, and at a shorter period the run reports an error.
* The stalls test is statistical: with the bench's seed, 13 blocks issue on
  the exposing delays and 4 block words differ.
* The bist test checks only the run length, against a figure that the
  specification gives as approximate. Its upper limit was never seen to fail.
  A march of the right length with wrong operations, data or order is not
  seen with fault-free macros.
* The core_reset test restores the model's line words for this one sequence
  only, and relies on section 2.5 defining the output of the macroblock below
  a macroblock whose output is undefined.
* The arguments of section 3 are not proofs, and those seven mutants remain
  survivors of their draws, within the bars.
