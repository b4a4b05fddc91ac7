=========================================
R29 Gate and BIST Assertions in the RTL
=========================================

1 Run
=====

The gate checks that run R26 bound into the design from the testbench side
were moved into the RTL of commit d9370ad, the RTL of release 1.2, as
concurrent assertions (``assert property``) of the units that hold the gates.
No assertion stands behind an ``ifdef`` or ``translate_off``, so the
simulator, Verilator (sign-off's bench) and synthesis read the same text.
Each load check reads the enable pin of its gate by instance name, for
example ``u_beat_gate.enable``, so that a changed expression at the pin is
seen, as the bound checks saw it. Assertions of the BIST mode and of the
properties behind four survivors of run R26 were added (sections 2 and 5).
The bound file and its make include were then removed.

Verilator refused three forms on the way, which were rewritten: consecutive
repetition (``[*3]``, "Unsupported: [*] boolean abbrev expression"),
``inside`` against typed local parameters ("RHS of ==? or !=? is fourstate
but not a constant") and ``$past`` with a clocking event. The gate clock
check is clocked on both edges (``@(edge clk)``), which all three tools
accept.

The commands below were run on the working tree, one at a time.

.. code-block:: text

   make rtl-lint
   make synth BUILD=build/base                 # RTL of commit d9370ad
   make synth
   make equivalence
   signoff run signoff/ime.toml -j 4 --only design,bench --out build/b133
   signoff run signoff/ime.toml -j 4 --only design,bench,mutants,coverage --out build/m133
   signoff run signoff/ime.toml -j 4 --only design,bench,mutants,coverage --seed 2 --out build/m133_seed2
   signoff run signoff/ime.toml -j 4 --only design,bench,mutants,coverage --seed 3 --out build/m133_seed3

Each fault and mutant patch was applied with ``git apply``, run and
reverted. Every patch was run through the twelve runs of the testbench in
the simulator, with the files of ``design.json`` and the kit's cell models.
Twenty patches were also run through sign-off's bench (``--only
design,bench``), each with its own output folder. The fault runs and the
draws read the RTL before a last edit of two comments, after which lint,
synthesis, the equivalence check and sign-off's bench were run again.

2 Assertions
============

The load checks compare a gate's enable pin with the load condition of its
bank as written before gating, sampled at the rising edge under
``disable iff (!rst_n)``. They are the 21 checks of run R26, section 4, in
the modules listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Module
     - Gates checked
     - Load, and the cycles it covers
   * - ``ime_input``
     - Beat, pixel write, coefficient write
     - The load in the same cycle
   * - ``ime_feature``
     - Horizontal, diagonal and vertical energy, mode list
     - The load in the same cycle
   * - ``ime_output``
     - Hold, FIFO write, stream data, buffer entries (loop of 4)
     - The load in the same cycle, the push for each entry
   * - ``ime_register_file``
     - Thresholds, default modes, bias words, short settings, read data
     - The write or read in the same cycle
   * - ``ime_sram_2p``
     - Read register
     - A port B read in the mode that BIST_EN selects, one cycle earlier
   * - ``ime_sram_2p``
     - Collar
     - Broadcast hold in the same cycle or one or two cycles earlier, which
       is a start request or an active run one to three cycles earlier
   * - ``ime_bist``
     - March counters
     - A start in IDLE, or any state but IDLE and OPEN

The clock check is one assertion in ``ime_clock_gate`` and so runs on every
gate. Sampled before each clock edge, the gated clock must be low in the low
phase and equal to the enables latched at the rising edge in the high phase.
It uses case equality, so the unknown enables of a four-state start pass.

Five assertions are new. Each is listed with the property of the
specification that it checks.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Module
     - Assertion
     - Property
   * - ``ime_sram_2p``
     - No functional read or write request while the collar holds the
       functional ports
     - Functional access returns at M + 9 (specification, section 12.4)
   * - ``ime_sram_2p``
     - BIST_EN only with the functional ports held
     - The same
   * - ``ime_sram_2p``
     - BIST_EN equals the broadcast's enable for the macro's group, two
       cycles earlier
     - Collar select: each macro is marched with its group (specification,
       sections 3.1 and 9.2)
   * - ``ime_bist_collar``
     - Each address step moves one word in the broadcast direction
     - March order (specification, section 9.2)
   * - ``ime_bist``
     - In reset the broadcast command is 0 at every edge, or unknown
     - A core reset clears the BIST sequencer without a clock edge
       (interface specification, sections 5.1 and 5.2)

3 Netlist
=========

Synthesis at GRADE 133 of the RTL of commit d9370ad and of the RTL with the
assertions gave the same netlist, byte for byte.

.. code-block:: text

   114cf1ddd9fc4003efbb5f1c36af477a5105ffb284035be84842290d60133268  build/base/synth/ime.synth.v
   114cf1ddd9fc4003efbb5f1c36af477a5105ffb284035be84842290d60133268  build/ime/synth/ime.synth.v
   Note: [FLOW-040] 29237 cells, 5066 of them registers, area 1635344.1; the clock of 7.50 ns is met with 0.12 ns to spare

The cell report is equal too. The results report differs only in its CPU
time and peak memory lines, and the synthesis logs only in the paths of
their reports. ``make equivalence`` proved the netlist equal to the RTL
with the assertions (``Verdict: EQUIVALENT (exit 0)``), and ``make
rtl-lint`` passed.

4 Bench and Faults
==================

Sign-off's design and bench items passed on the working tree.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 168 s

The twelve runs took 9.3 s together and the longest 2.2 s, against 7.9 s and
2.2 s for the RTL without the assertions, with other jobs on the machine.

The planted faults of the gates give the results below in the simulator. A
run counts for the assertion column when an assertion failed in it, and for
the bench column when the testbench reported an error of its own.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Planted fault
     - Runs failed
     - By an assertion
     - By the bench
   * - Input beat, pixel write, coefficient write (3)
     - 12 each
     - 12 each
     - 12 each
   * - Feature energies (3) and mode list
     - 12 each
     - 12 each
     - 12 each
   * - Output hold, FIFO write, stream data (3)
     - 12 each
     - 12 each
     - 12 each
   * - Output buffer entries
     - 1 (stalls)
     - 1
     - 1
   * - Register file, THRESHOLD_FLAT
     - 4
     - 4
     - 3
   * - Register file, THRESHOLD_DIAG
     - 3
     - 3
     - 2
   * - Register file, DEFAULT_MODES, BIAS_0, BIAS_1 (3)
     - 3 each
     - 3 each
     - 3 each
   * - Register file, short settings and read data (2)
     - 12 each
     - 12 each
     - 12 each
   * - Macro read registers
     - 12
     - 12
     - 12
   * - BIST march counters
     - 1 (bist)
     - 1
     - 1
   * - BIST collars
     - 1 (bist)
     - 1
     - 0
   * - Gate clock inverted in every gate
     - 12
     - 12
     - 12
   * - Gates without a load check (14)
     - 12 each
     - 0
     - 12 each

For every enable inversion with a load check, the first assertion to fail
was that check, in every instance of the gate, and the clock check fired on
none of the 35 enable inversions. The gates without a load check are those
of run R26, section 4, whose enables are decoded from the loop steps that
use their banks. With the collar's enable inverted, the collar check and the
collar select check fail the bist run, and the testbench reports no error of
its own. The counts equal those of the bound checks in run R26.

Run R26's gate cell mutants were written as patches as there: a parameter of
the gate wrapper, set only at the mutated instance, inverts the cell's
``CLK`` pin, ties its ``SCE`` pin to 1 or its ``GATE`` pin to 0. The
testbench reports no error of its own with any of them, and the clock check
fails all twelve runs in both simulators. Sign-off's bench printed these
first lines.

.. code-block:: text

   gate_clock_inverted  [8000] %Error: ime_clock_gate.sv:29: Assertion failed in ime_tb.dut.u_registers.u_file.u_threshold_flat_gate
   2: 12                [3364000] %Error: ime_clock_gate.sv:31: Assertion failed in ime_tb.dut.u_reconstruct.g_cost[0].u_gate
   3: 5                 [8000] %Error: ime_clock_gate.sv:31: Assertion failed in ime_tb.dut.u_reconstruct.u_winner_gate
   3: 27                [8000] %Error: ime_clock_gate.sv:31: Assertion failed in ime_tb.dut.u_output.u_fifo_ram_0.u_collar_gate
   GATE tied to 0       [15000] %Error: ime_clock_gate.sv:31: Assertion failed in ime_tb.dut.u_output.u_fifo_ram_0.u_collar_gate

Sign-off's bench was also run with the planted faults of the input beat,
the feature mode list, the output buffer, THRESHOLD_FLAT, the read
registers, the collars and the march counters, and each failed the runs
that the table gives, except THRESHOLD_FLAT. It failed six runs, three by
the assertion (default_modes, reg_reset and register_traffic) and three by
the testbench before any write to the register (framing, power_up and
qp_limits).

Two patches let functional access through during a BIST run. One removes
``bist_active`` from the input's ``s_axis_tready``. The other lowers
``bist_active`` three cycles early, in the last drain cycles of group 2,
which leaves the stream input running while the collars still hold the
functional ports. The request check fails the bist run with both, at the
first access, to coefficient RAM 0:

.. code-block:: text

   ready not held     [32059000] %Error: ime_sram_2p.sv:157: Assertion failed in ime_tb.dut.u_input.u_coefficient_ram_0
   active early       [89704000] %Error: ime_sram_2p.sv:157: Assertion failed in ime_tb.dut.u_input.u_coefficient_ram_0

The testbench fails both as well, later in the same run, with "a stream
moved during the BIST run" and "s_axis_tready is 1 in the cycle after an
accepted pixel beat".

5 Survivors of Run R26
======================

Each survivor of run R26 was written as an RTL patch, by a parameter of the
collar, wrapper or gate where the mutant lies in one instance. The verdicts
are listed below. The first failing line is sign-off's bench, in the bist
run unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 36 24 30

   * - Draw
     - Mutant
     - Verdict
     - First failing line
   * - std 95
     - ``bist_start`` inverted in the march gate's enable
     - Caught by the march load check
     - 31.939 us, ``u_bist``
   * - std 100
     - Line RAM 1 collar, ``bist_command.hold`` stuck at 0 in its
       functional enable
     - Caught by the BIST mode check
     - 70.474 us, ``u_reconstruct.u_line_ram_1``, at the march of group 2
   * - 2: 12, 3: 5, 3: 27
     - Gate cell ``CLK`` inverted, ``SCE`` stuck at 1 (section 4)
     - Caught by the clock check
     - All twelve runs
   * - 3: 8
     - Coefficient RAM 3 collar, ``selected`` stuck at 0
     - Caught by the collar select check
     - 31.969 us, ``u_input.u_coefficient_ram_3``
   * - 3: 97
     - Output unit, ``fifo_count != 0`` term of ``busy`` stuck at 0
     - Argued, as in run R26
     - None, 16 of 16 items pass
   * - 3: 100
     - BIST broadcast command register without its reset
     - Caught by the reset check
     - 151.324 us, ``u_bist``, at the core reset during a run
   * - 3: 101
     - Coefficient RAM 2 collar, address step against the march direction
     - Caught by the step check
     - 31.991 us, ``u_input.u_coefficient_ram_2.u_collar``

No property of the specification catches mutant 3: 97. IDLE and BUSY are
specified through ``busy``, and the term is redundant in every reachable
cycle (run R26, section 3.3), so ``busy`` and every output keep their
values, and any assertion over them holds with the mutant. An observer
assertion that requires another term of ``busy`` whenever the FIFO holds
words held in all twelve runs. It was run from a scratch patch and not
kept.

6 Draws
=======

The caught counts of the three draws are given below with those of run R26.
The RTL was the same as in run R26 but for the assertions.

.. list-table::
   :header-rows: 1

   * - Draw
     - R26, all / control
     - R29, all / control
     - Survivors
     - Time (mutants)
   * - Standard
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 95, 100
     - 553 s
   * - Seed 2
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 12
     - 498 s
   * - Seed 3
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 5, 8, 27, 97, 100, 101
     - 574 s

Every draw passed its items, and coverage passed in all three at 99.86% of
lines and 96.94% of branches. The counts, the mutants proved equivalent or
set aside, and the survivors equal run R26's, because sign-off simulates each mutant on the netlist that Yosys writes of
the RTL, read with ``--ignore-assertions``, in place of the RTL's top. The
assertions are not in that netlist and catch none of its mutants, so the
counts stay the testbench's alone. Eight of the nine survivors of run R26
are caught by an assertion when applied as an RTL patch (section 5).

7 Limits
========

* The unit testbench of the BIST (``make unit-bench``, ime_bist_tb) failed
  with the assertions. After a run it read every macro for the background two
  cycles before the collars return the functional ports, so the request check
  failed in each of the 12 wrappers at 58,068.75 ns. The read was dropped,
  and the check of the background passed only because the read register
  still held the last word of the march. The unit testbench now waits for
  the functional ports, three cycles after ``bist_active`` falls
  (specification, section 12.4), and ``make unit-bench`` passed 6 of 6.
* Sign-off's mutant check does not run the assertions (section 6).
* Gate-level simulation, layout and the release faults were not run. The
  netlist is unchanged, and the collar's planted fault is still judged by
  the BIST check on its rebuilt netlist.
* The arguments for mutant 3: 97 rest on reading the RTL and on simulation,
  and are not proofs.
