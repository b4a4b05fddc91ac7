==========================================
R26 Mutant Draws and Gate Checks, RTL 1.2
==========================================

1 Run
=====

The RTL was at commit ed02ed8, which holds the clock gates of release 1.2
(commits a89c047, 3c3676a and 2c7f484). Sign-off's mutant check was run in
three draws, one after another, with four cores each:

.. code-block:: text

   signoff run signoff/ime.toml -j 4 --only mutants --out build/mutants_std
   signoff run signoff/ime.toml -j 4 --only mutants --seed 2 --out build/mutants_2
   signoff run signoff/ime.toml -j 4 --only mutants --seed 3 --out build/mutants_3

The gate checks of ``tb/ime_gate_checks.sv`` were extended on the same RTL
(section 4). They are not an input of sign-off's mutant check, so the counts
of section 2 are the bench's alone. A survivor counts as caught by a gate
check when ``make gate-checks`` failed on a copy of the tree with the mutant
applied by hand as an RTL patch, each copy with its own build folder.

2 Draws
=======

The caught counts of each draw are given below, with those of version 2 in
run R22 (release 1.1's RTL with the header QP, bench of commit 8f04f0c) for
comparison. The two runs' draws hold different mutants, since a draw follows
the netlist. The bars are 85% and 70%.

.. list-table::
   :header-rows: 1

   * - Draw
     - R22, version 2
     - R26, all modules
     - R26, control
     - Proved equivalent
     - Set aside by rule
     - Time
   * - Standard
     - 30 of 30, 19 of 20
     - 30 of 30
     - 18 of 20
     - 1 (all)
     - 1 (all)
     - 229 s
   * - Seed 2
     - 29 of 30, 19 of 20
     - 29 of 30
     - 20 of 20
     - 2 (control)
     - 3 (all)
     - 209 s
   * - Seed 3
     - 29 of 30, 16 of 20
     - 27 of 30
     - 17 of 20
     - 2 (all), 1 (control)
     - 1 (control)
     - 266 s

Each draw passed its two items. Four survivors have no counterpart in run
R22: three lie in gates added by release 1.2 (std 95, 3: 5 and 3: 27), and
one in the BIST broadcast register (3: 100).

3 Survivors
===========

The nine survivors are listed below with their verdicts and their
counterparts among the survivors of run R22 (version 1 numbers there).

.. list-table::
   :header-rows: 1
   :widths: 8 40 30 22

   * - Draw
     - Mutant
     - Verdict
     - Run R22
   * - std 95
     - ``bist_start`` inverted in the march gate's enable
       ``bist_start || bist_clock_enable``
     - Caught by ``u_march_gate_check``
     - New
   * - std 100
     - Line RAM 1 collar, ``!bist_command.hold`` stuck at 0
     - Argued (3.1)
     - std 99, argued
   * - 2: 12
     - Clock pin of ``u_reconstruct.g_cost[0].u_gate.u_cell`` inverted
     - Caught by the gate clock check
     - 2: 10, argued
   * - 3: 5
     - Test enable stuck at 1 at the cell of ``u_reconstruct.u_winner_gate``
     - Caught by the gate clock check
     - New
   * - 3: 8
     - Coefficient RAM 3 collar, ``selected`` stuck at 0
     - Argued (3.2)
     - 3: 9, argued
   * - 3: 27
     - Test enable stuck at 1 at the cell of FIFO RAM 0's collar gate
     - Caught by the gate clock check
     - New
   * - 3: 97
     - Output unit, ``fifo_count != 0`` term of ``busy`` stuck at 0
     - Argued (3.3)
     - 3: 96, argued
   * - 3: 100
     - BIST broadcast command register without its reset
     - Argued (3.4)
     - New
   * - 3: 101
     - Coefficient RAM 2 collar, address step against the march direction
     - Argued (3.2)
     - 3: 99, argued

R22's other survivors (the line gate 2 enable, the fall of ``reg_ack`` and
the input's accept branch) were not drawn on this RTL, and their arguments
were not re-examined.

Each caught mutant was written as a patch of the RTL. Mutant std 95 replaces
the enable by ``!bist_start || bist_clock_enable``. Mutant 2: 12 inverts the
cell's ``CLK`` pin and mutants 3: 5 and 3: 27 tie its ``SCE`` pin to 1, each
through a parameter of the gate wrapper that only the mutated instance sets,
so that the wrapper's ports keep their values as in the mutated netlist. The
bench passed all twelve runs with each patch. Mutant std 95 failed the bist
run at 31.94 us, the first march, and the other three failed all twelve
runs. The first gate check line of each bist run is given below.

.. code-block:: text

   std 95  gate check ime_tb.dut.u_bist.u_march_gate_check.g_gate[0]: enable 0 in a cycle in which the bank loads
   2: 12   gate check ime_tb.dut.u_reconstruct.g_cost[0].u_gate.u_clock_check: gated clock rose with the clock at 0
   3: 5    gate check ime_tb.dut.u_reconstruct.u_winner_gate.u_clock_check: gated clock rose with the enable and test enable at 0
   3: 27   gate check ime_tb.dut.u_output.u_fifo_ram_0.u_collar_gate.u_clock_check: gated clock rose with the enable and test enable at 0

Mutant std 95 keeps the march counters' clock off at the edge of the start
request, so ``group`` is not cleared there. After reset it is 0 already, and
the bench runs one march. Read from the RTL, a second march without a core
reset in between would begin in group 2 and test only the FIFO and line
RAMs. The winner gate and FIFO RAM 0's collar gate with their test enable
stuck at 1 clock their banks every cycle. The winner's inputs hold from step
7 until after the next issue, and the collar was clocked every cycle before
gating, so the banks' values do not change.

3.1 BIST Hold of Line RAM 1
---------------------------

The mutant holds the collar's functional enable at 1, and that enable is only
ANDed with the macro's functional port enables. The design holds it at 0 from
the third edge after a start request to the third edge after the return to
IDLE, and the collar clock runs in all of these cycles. A start is accepted
only with IDLE at 1 and the stream input held, so the loop holds no
macroblock, and line RAM 1 is read only in line steps 1 to 3 after an intake
and written only after step 21 of a bottom-row block. The pins of the macro
are therefore the same in every reachable cycle. To see the mutant would need
a functional access to line RAM 1 during a march, which the start condition
excludes. The gate enables are unchanged, so no gate check can see it.

3.2 BIST Collars of Coefficient RAMs 2 and 3
--------------------------------------------

With ``selected`` stuck at 0 the collar of coefficient RAM 3 never tests its
macro, and with the step direction inverted the collar of coefficient RAM 2
visits every word once per element in the opposite order. With fault-free
macro models both marches read the expected backgrounds, so FAIL and DONE are
unchanged, and every coefficient word that the feature unit reads is
written for its macroblock first, so the contents that a march leaves are
never seen. To see them would need a defective macro: a stuck bit in
coefficient RAM 3, or a coupling fault in coefficient RAM 2 from a higher
word to a lower one. Run R22 showed both on release 1.1 in a bench of its
own with the fault in the macro's model, and that bench was not run here.
Neither mutant changes a gate enable or a gated clock.

3.3 FIFO Count in the Output Busy Flag
--------------------------------------

Release 1.2 changed only the gates of the output unit, not its busy flag or
its read credit, so run R22's argument (section 3.5) holds. The term is
redundant in every reachable cycle: words in the FIFO with no write pending,
no read in flight, an empty stream buffer and ``m_axis_tvalid`` at 0 would
need a read credit refused in the cycle before, which needs at least three
buffered words then and two now. To see it would need a FIFO state that the
credit logic never leaves.

3.4 Reset of the BIST Broadcast
-------------------------------

The mutant removes the asynchronous reset of ``u_bist.bist_command``, the
broadcast register that only the collars' command registers read. In reset
the sequencer is in IDLE with its counters, delays and ``bist_start`` at 0,
so the register's next value is 0 at every edge. The core reset synchronizer
releases its reset only at the second edge after the port's reset rises, so
the broadcast is 0 again when the core leaves reset. Before the first edge in
reset the broadcast can keep the command of an interrupted march, but every
collar is then held in its own reset. To see the mutant would need
``test_mode`` at 1, which passes the port's reset around the synchronizer,
and a core reset during a march released before the next core clock edge.
The collars would then take the stale command for one cycle. The bench keeps
``test_mode`` at 0.

4 Gate Checks
=============

Each check below compares a gate's enable pin at the rising edge with its
bank's load condition, written from the RTL of commit a62ec28, before the
gates. Twenty checks are new, and the output's hold gate check was already
there. The fault that showed each one failing is the planted fault of
``tests/faults`` that inverts that gate's enable, applied to a copy of the
tree.

.. list-table::
   :header-rows: 1
   :widths: 24 36 20 20

   * - Gate
     - Load before gating
     - Runs failed by the check
     - Bench with the fault
   * - Input beat
     - ``accept``
     - 12
     - fails 12
   * - Input pixel write
     - ``pixel_beat || pixel_right_pending``
     - 12
     - fails 12
   * - Input coefficient write
     - header taken and good, ``settings_pending``, ``coefficient_beat``
     - 12
     - fails 12
   * - Feature energies (3)
     - first tag of a column X pass (sum, difference) or a column Y pass
     - 12 each
     - fails 12
   * - Feature mode list
     - ``decide_first || decide_second``
     - 12
     - fails 12
   * - Output FIFO write
     - ``header_taken || pairs_left != 0``
     - 12
     - fails 12
   * - Output buffer entries (loop of 4)
     - ``buffer_push`` at the entry's tail
     - 1 (stalls)
     - fails 1
   * - Output stream data
     - ``stream_load``
     - 12
     - fails 12
   * - Register file, THRESHOLD_FLAT
     - write to the address
     - 4
     - fails 3
   * - Register file, THRESHOLD_DIAG
     - write to the address
     - 3
     - fails 2
   * - Register file, DEFAULT_MODES, BIAS_0, BIAS_1 (3)
     - write to the address
     - 3 each
     - fails 3
   * - Register file, short settings
     - write to CONTROL, QP, WIDTH or BIAS_2, or a settings write
     - 12
     - fails 12
   * - Register file, read data
     - ``access && !held_write``
     - 12
     - fails 12
   * - Macro read registers (12)
     - port B read of the macro one cycle earlier
     - 12
     - fails 12
   * - BIST march counters
     - start in IDLE, or any state but IDLE and OPEN
     - 1 (bist)
     - fails 1
   * - BIST collars (12, one check)
     - start request or BIST active, one to three cycles earlier
     - 1 (bist)
     - passes 12

Before gating, every arriving word of the output was written at the buffer's
tail. A word that goes straight to the stream register is not pushed, and its
entry is written again before it is read, so the check takes the push. The
read registers and the collars were clocked every cycle before gating. The
macro model changes its port B output only at an edge with a port B read, in
the mode that BIST_EN selects. The sequencer's next broadcast command is
constant outside a march, and it reaches a collar's pin registers through the
broadcast, collar command and pin registers, so a collar register can change
only one to three cycles after a march cycle.

These two windows were measured on the ungated RTL of commit a62ec28 with a
monitor bound for the purpose and not kept. Over the twelve runs, the 12
collars' registers changed 82,072 times, none outside the window and 12 times
in its third cycle only, and the 12 read registers changed 357,182 times,
none but at the edge after a port B read.

With the collar gate's enable inverted, the bench passes all twelve runs and
the collar check fails the bist run, at the first march:

.. code-block:: text

   FAIL  test=bist  3 s  exit 1, see build/gate_checks/test=bist.log
         ERROR: tb/ime_gate_checks.sv:49: gate check ime_tb.dut.u_collar_gate_check.g_gate[0]: enable 0 in a cycle in which the bank loads
   gate-checks FAIL  1 of 12 runs

A second check is bound into every instance of the gate wrapper. The gated
clock must rise only while the clock is high and the enable or test enable is
1, and it must rise at every edge at which either was 1. Besides mutants
2: 12, 3: 5 and 3: 27, it failed the planted ``gate_clock_inverted`` (12
runs, the bench failing too) and a copy with the ``GATE`` pin of FIFO RAM
0's collar gate cell tied to 0, in all 12 runs with the bench passing:

.. code-block:: text

   gate check ime_tb.dut.u_output.u_fifo_ram_0.u_collar_gate.u_clock_check: gated clock stayed low with the enable at 1

It fired on none of the 35 planted enable inversions, which move the enable
pin itself.

The lanes' prediction, row, column and cost gates, and the gates of the
forward transform's coefficients, the quantizer, the dequantizer, the first
rescaled pair and the original transform's column result have no load check.
Their banks loaded every cycle before gating, and the cycles whose value is
used are the loop steps from which the enables are decoded, so a check would
restate each enable. Their planted faults fail the bench in all twelve runs.

``make gate-checks`` passes on commit ed02ed8 with the extended checks:

.. code-block:: text

   gate-checks PASS  12 of 12 runs

5 Limits
========

* Sign-off's mutant check does not run the gate checks, so the counts of
  section 2 stay the bench's, and mutants std 95, 2: 12, 3: 5 and 3: 27
  remain survivors of their draws.
* Outside reset, the load conditions of the feature energies, the mode list
  and every register file bank equal their enables, so those checks guard
  only against a later change of an enable.
* The gate clock check sees the wrapper's ports, and a clock or enable fault
  outside the wrapper's cell is seen only through the load checks or the
  bench.
* The arguments of section 3 rest on reading the RTL and are not proofs. The
  defective-macro benches of run R22 were not run on this RTL.
