===========================================
R28 Bench at the 133 MHz and 160 MHz Grades
===========================================

1 Run
=====

The RTL was at commit d9370ad, which adds the 160 MHz grade and the design
file that runs the bench at 6.25 ns. The bench (``tb/ime_tb.sv``) and the
interface specification were changed in the working tree on that commit, and
the changes were not yet committed when the runs below were made. The RTL was
not changed.

On the unchanged bench, the reg_reset and qp_limits runs were run in the
simulator with the kit's cell models and seed 1, at 7.5 ns and at 6.25 ns, and
sign-off's bench item was run for both grades (``--only design,bench``, out
folders ``build/b133_before`` and ``build/b160_before``). After the change
these ran, one at a time:

.. code-block:: text

   signoff run signoff/ime.toml -j 4 --only design,bench --out build/b133
   signoff run signoff/ime_160.toml -j 4 --only design,bench --out build/b160
   signoff run signoff/ime.toml -j 4 --only design,bench,mutants,coverage --out build/m133
   signoff run signoff/ime_160.toml -j 4 --only design,bench,mutants,coverage --out build/m160
   make gate-checks GATE_OUT=build/r28/gate_checks_133
   make gate-checks GATE_DESIGN=design_160.json GATE_OUT=build/r28/gate_checks_160

The two changed runs were also run in the simulator with bench seeds 2 to 11
at both periods, which moves the register clock's offset.

2 Cause
=======

Two cases of the bench were written for a 7.5 ns core clock. The withdrawn
write of the reg_reset run looks for a register edge whose first core edge
comes d after it, with 20 - 2T + 0.01 < d < T - 0.01 (ns, T the core period),
so that the access falls after the next register edge. The range is empty for
T up to 6.67 ns, and at 6.25 ns the run failed:

.. code-block:: text

   [25292000] %Error: ime_tb.sv:221: Assertion failed in ime_tb.report_error: reg_reset seed 1:
       testbench: no register edge with the core phase that the withdrawn write needs

The race sweep of the qp_limits run records the phase of three register edges
against the core clock and gives each phase its offset-0 trials. Three is
right at 7.5 ns, where the phases repeat every 60 ns. At 6.25 ns they repeat
every 100 ns and there are five, so the run passed with two phases untried.

3 Register Port Rule
====================

The rule was read from the register port, the register file and the
synchronizers. The request level rises at the register edge of step 2. It
passes two flops on the core clock, which only the core reset clears, and the
core performs the access in the cycle after the synchronized request rises,
taking address, write flag and data from the holding registers. A register
reset clears the request level, the port's state and ``reg_ack`` at once, but
reaches neither the core's synchronizer nor the holding registers, which load
only at a register edge with ``reg_req`` at 1, the port idle and the
synchronized acknowledge at 0.

The first core edge after step 2 comes within T, and the access ends two core
edges later, so within 3T. The outcome of a register reset during an access
therefore depends on the grade as below, and the interface specification
gives it in sections 4.5 and 5.4.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 133 MHz (7.5 ns)
     - 160 MHz (6.25 ns)
   * - Latest end of an access after step 2
     - 22.5 ns, after the next register edge when the first core edge comes
       more than 5 ns after step 2
     - 18.75 ns, always before the next register edge
   * - Reset up to the second core edge after step 2
     - Performed or not, possibly after the next register edge
     - Performed or not, before the next register edge
   * - Reset after the second core edge after step 2
     - Performed once, up to 2.5 ns after the next register edge
     - Performed once, before the next register edge
   * - Phases of step 2, repeating every
     - 3, 60 ns
     - 5, 100 ns

At 133 MHz the bench keeps its case: the register reset falls 1 ns after the
first core edge, the access falls after the next register edge, the bus has
moved to a THRESHOLD_DIAG write by then, and either outcome is accepted while
every known register must read back. At 160 MHz that case cannot arise. The
reset falls 1 ns after the second core edge, and the write must be performed.
The bench takes the 133 MHz branch when 3T exceeds 20 ns by more than the
search's two margins of 0.01 ns.

4 Changes
=========

The hunks of the change to ``tb/ime_tb.sv`` are given below, each with its
reason.

.. code-block:: diff

   @@ -20,2 +20,3 @@ module ime_tb;
      localparam int      MAX_REPORTS  = 12;
   +  localparam int      MAX_PHASES   = 16;

A bound for the phase count, so that an odd period cannot make the sweep run
for hours.

.. code-block:: diff

   @@ -279,2 +280,16 @@ module ime_tb;
   +  // Phases of the register edge against the core clock, T / gcd(20 ns, T).
   +  // The ratio is tested within 0.001 cycles, because the period comes in as a real.
   +  function int register_phases();
   +    real cycles;
   +    for (int count = 1; count <= MAX_PHASES; count++) begin
   +      cycles = count * REG_PERIOD / core_period;
   +      if (cycles > $floor(cycles + 0.5) - 0.001 && cycles < $floor(cycles + 0.5) + 0.001)
   +        return count;
   +    end
   +    report_error($sformatf("testbench: more than %0d register phases at a %0.3f ns core period", MAX_PHASES,
   +                           core_period));
   +    return MAX_PHASES;
   +  endfunction

The number of phases is the least number of register periods that is a whole
number of core periods, which is T / gcd(20 ns, T): 3 at 7.5 ns and 5 at
6.25 ns. Both cases use it.

.. code-block:: diff

   @@ -1547,8 +1562,15 @@ module ime_tb;
   -  // samples the request. When that edge is late in the core cycle, the access
   -  // falls after the next register edge, and by then a register reset has
   -  // withdrawn the write and the host has moved the bus to another write. The
   -  // holding registers must keep the first one.
   +  // samples the request, at most three core periods after the capture edge.
   +  // Where that exceeds a register period, a late core edge puts the access
   +  // after the next register edge, and by then a register reset has withdrawn
   +  // the write and the host has moved the bus to another write. The holding
   +  // registers must keep the first one. Where it does not, every access falls
   +  // before the next register edge, and a reset after the second core edge
   +  // must leave the write performed.
      task automatic withdraw_write_with_new_bus();
        realtime   delay;
   +    realtime   earliest;
   +    realtime   captured;
   +    realtime   withdrawn;
   +    bit        late_access;

The comment states both branches of the rule, and the variables hold the
branch and the times that the run prints.

.. code-block:: diff

   @@ -1556,9 +1578,13 @@ module ime_tb;
   -    // a capture edge late in the core cycle
   -    found = 0;
   -    repeat (3) begin
   +    bit [3:0]  sequence_before;
   +    string     outcome;
   +
   +    // a capture edge with the core phase that the case needs
   +    late_access = 3.0 * core_period > REG_PERIOD + 0.02;
   +    earliest    = late_access ? REG_PERIOD - 2.0 * core_period : 0.0;
   +    found       = 0;
   +    repeat (register_phases()) begin
   -      if (delay > REG_PERIOD - 2.0 * core_period + 0.01 && delay < core_period - 0.01) begin
   +      if (delay > earliest + 0.01 && delay < core_period - 0.01) begin

The branch follows from the period. The 133 MHz branch searches the same
range as before, and the 160 MHz branch takes any edge clear of a core edge.
The search covers every phase instead of three edges. At 7.5 ns it makes the
same choice as before.

.. code-block:: diff

   @@ -1580,7 +1606,12 @@ module ime_tb;
   -    // capture edge, then the core edge that samples the request
   +    // capture edge, then the core edge that samples the request, or the one after
        @(posedge reg_clk);
   +    captured = $realtime;
        @(posedge core_clk);
   +    if (!late_access)
   +      @(posedge core_clk);
        #(DRIVE_DELAY);
   -    threshold = {16'd0, registers.settings.threshold_diag ^ 16'hA5A5};
   +    withdrawn       = $realtime - captured;
   +    threshold       = {16'd0, registers.settings.threshold_diag ^ 16'hA5A5};
   +    sequence_before = registers.settings.sequence_number;

At 160 MHz the reset comes after the second core edge, where the rule makes
the write performed whichever core edge took the request. The time of the
reset and the SEQUENCE before it are kept for the check and the printed line.

.. code-block:: diff

   @@ -1595,2 +1626,9 @@ module ime_tb;
        resolve_uncertain_write(1);
   +    outcome = "performed";
   +    if (registers.settings.sequence_number == sequence_before)
   +      outcome = "not performed";
   +    $display("reg_reset: QP write, register reset %0.2f ns and access %0.2f ns after the capture edge, %s",
   +             withdrawn, delay + 2.0 * core_period, outcome);
   +    if (!late_access && registers.settings.sequence_number == sequence_before)
   +      report_error("QP write not performed, with the register reset after the second core edge");

The case now prints its timing and outcome, and at 160 MHz it fails when
SEQUENCE has not advanced. The outcome is a string variable because Verilator
pads a conditional of two string literals to the longer one.

.. code-block:: diff

   @@ -2132,3 +2170,3 @@ module ime_tb;
   -  realtime        race_phases [3];
   +  realtime        race_phases [];
   @@ -2221,5 +2259,6 @@ module ime_tb;
   -  // three phases, repeating every 60 ns
   +  // one phase per register edge until they repeat, every lcm(20 ns, T)
      task automatic find_race_phases();
   -    for (int n = 0; n < 3; n++) begin
   +    race_phases = new [register_phases()];
   +    foreach (race_phases[n]) begin

The sweep records one phase per register edge for as many edges as there are
phases. The loop of ``test_header_qp`` already runs its three trials for each
entry.

.. code-block:: diff

   @@ -2282,3 +2321,3 @@ module ime_tb;
   -    int     phase_outcome [3];
   +    int     phase_outcome [];
   @@ -2292,2 +2331,3 @@ module ime_tb;
   +    phase_outcome = new [race_phases.size()];

The per-phase outcomes of ``check_race_trials`` take the same size, so every
phase must have its trials and must land alike.

5 Outcomes
==========

The lines below are from sign-off's bench logs, seed 1. Before the change the
reg_reset run printed no line of its own for the case.

.. code-block:: text

   7.5 ns, before
     reg_reset seed 1: 10 macroblocks checked, 0 cut by reset, 0 settings races, 0 errors
     header_qp: step 2 at 0.95 ns after a core edge, writes at offset 0 used
     header_qp: step 2 at 5.95 ns after a core edge, writes at offset 0 used
     header_qp: step 2 at 3.45 ns after a core edge, writes at offset 0 used
     header_qp: 17 switches in mid-stream, 27 race trials, 11 headers accepted within the window of a write

   7.5 ns, after
     reg_reset: QP write, register reset 7.55 ns and access 21.55 ns after the capture edge, performed
     header_qp: step 2 at 0.95 ns after a core edge, writes at offset 0 used
     header_qp: step 2 at 5.95 ns after a core edge, writes at offset 0 used
     header_qp: step 2 at 3.45 ns after a core edge, writes at offset 0 used
     header_qp: 17 switches in mid-stream, 27 race trials, 11 headers accepted within the window of a write

   6.25 ns, after
     reg_reset: QP write, register reset 13.17 ns and access 18.42 ns after the capture edge, performed
     header_qp: step 2 at 1.58 ns after a core edge, writes at offset 0 used
     header_qp: step 2 at 2.83 ns after a core edge, writes at offset 0 used
     header_qp: step 2 at 4.08 ns after a core edge, writes at offset 0 used
     header_qp: step 2 at 5.33 ns after a core edge, writes at offset 0 used
     header_qp: step 2 at 0.33 ns after a core edge, writes at offset 0 used
     header_qp: 17 switches in mid-stream, 33 race trials, 17 headers accepted within the window of a write

The outcomes are compared below.

.. list-table::
   :header-rows: 1

   * - Case
     - 7.5 ns, before
     - 7.5 ns, after
     - 6.25 ns, before
     - 6.25 ns, after
   * - reg_reset
     - BENCH PASS
     - BENCH PASS, write after the next register edge, performed
     - BENCH FAIL, no capture edge found
     - BENCH PASS, write before the next register edge, performed
   * - qp_limits race sweep
     - 3 phases, 27 trials
     - 3 phases, 27 trials
     - 3 of 5 phases, 27 trials
     - 5 phases, 33 trials

At 7.5 ns every run printed the same lines as before, but for the new
reg_reset line. With seeds 2 to 11 both runs passed at both periods. The
133 MHz reset fell 6.25 to 8.45 ns after the capture edge with the access at
20.25 to 22.45 ns, and the 160 MHz reset 7.58 to 13.17 ns with the access at
12.83 to 18.42 ns. All twenty writes were performed.

A copy of the RTL in which the register reset also clears the core's request
synchronizer passed the 7.5 ns reg_reset run ("not performed", which the rule
allows there) and failed at 6.25 ns:

.. code-block:: text

   reg_reset: QP write, register reset 13.17 ns and access 18.42 ns after the capture edge, not performed
   ERROR: tb/ime_tb.sv:222: reg_reset seed 1: QP write not performed, with the register reset after the second core edge

6 Bench Times
=============

The times below are sign-off's sum of the twelve runs' simulation (the
design file allows 40 s) and the wall time of the bench item with its build.
The sum varies by about 2 s with the load of the machine.

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Runs passed
     - Simulation, all runs
     - reg_reset
     - qp_limits
     - Bench item
   * - b133_before
     - 12 of 12
     - 7.79 s
     - 0.16 s, 33 us simulated
     - 2.11 s, 456 us simulated
     - 176 s
   * - b133
     - 12 of 12
     - 5.72 s
     - 0.11 s, 33 us simulated
     - 1.71 s, 456 us simulated
     - 139 s
   * - b160_before
     - 11 of 12
     - 6.74 s
     - failed
     - 1.71 s, 381 us simulated
     - 192 s
   * - b160
     - 12 of 12
     - 7.04 s
     - 0.23 s, 28 us simulated
     - 1.91 s, 407 us simulated
     - 141 s

``make gate-checks`` passed 12 of 12 runs with each design file.

7 Mutants and Coverage
======================

Both grades drew the same mutants, gave every mutant the same verdict and
caught each in the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 133 MHz (m133)
     - 160 MHz (m160)
   * - All modules
     - 30 of 30, 1 proved equivalent, 1 set aside
     - 30 of 30, 1 proved equivalent, 1 set aside
   * - Control
     - 18 of 20
     - 18 of 20
   * - Survivors
     - 95, 100
     - 95, 100
   * - Lines
     - 99.856%, 1384 of 1386
     - 99.856%, 1384 of 1386
   * - Branches
     - 96.935%, 506 of 522
     - 96.935%, 506 of 522
   * - Mutant check time
     - 575 s
     - 522 s

The bars are 85% and 70% for mutants and 90% for lines and branches. The
uncovered lists are the same at both grades. The two survivors are run R26's
std 95 and std 100 at both grades:

.. code-block:: text

   survivor 95 (control): rtl/ime_bist.sv:123: u_registers.u_file.bist_start inverted in 'bist_start || bist_clock_enable'
   survivor 100 (control): rtl/ime_bist_collar.sv:56: u_reconstruct.u_line_ram_1.u_collar.bist_command[12] stuck at 0 in '!bist_command.hold'

No survivor appears at one grade only. The draw does not hold the mutant that
the 133 MHz case was written for, run R22's std 109, in which ``capture`` is
stuck at 1 as the condition of ``if (capture)`` in
``rtl/ime_register_port.sv``, line 40, so that the holding registers load at
every register edge. That mutant was applied by hand. At
7.5 ns the reg_reset run failed on it:

.. code-block:: text

   ERROR: tb/ime_tb.sv:222: reg_reset seed 1: register 0x04 reads 0x0000001f, expected 0x00000021
   ERROR: tb/ime_tb.sv:222: reg_reset seed 1: register 0x07 reads 0x0000a5e5, expected 0x00000040

At 6.25 ns all twelve runs passed on it, because every access ends before the
register edge at which the holding registers could take the moved bus. A
test that catches it at 160 MHz is possible. After a core reset the core
takes a waiting request at its own edges. A register reset 1 ns after the
core edge that takes the request, the third after the core reset's release,
with the bus moved and a register edge before the access, puts the access
after that edge in either grade (interface specification, section 5.4). A trial test of this kind in a scratch copy of
the bench, not kept, failed the mutant at 7.5 ns and at 6.25 ns with the same
two registers wrong, and passed on the design. It was not added, because it
is a case of its own and not one of the two period-dependent ones.

8 Limits
========

* At 133 MHz the case accepts both outcomes, as the interface specification
  does, so a design that drops the write there still passes (section 5).
* At 160 MHz no run checks that the holding registers ignore the bus while
  ``reg_req`` is 0 (section 7).
* That the 160 MHz access ends before the next register edge is derived from
  the RTL. The ports do not show it during the reset, and the bench does not
  check it.
* The third-edge case of the synchronizer cannot occur in RTL simulation and
  is unchecked at both grades.
* The holding registers' load does not depend on the register reset, so a
  request raised during a register reset is taken at a register edge within
  the reset. The interface specification, section 5.3, lets an access start
  only after the release, so this is no fault, but at 133 MHz a host that
  broke that rule could have a withdrawn access performed with the new
  request's address and data.
* Not run: the seed 2 and 3 mutant draws, gate-level simulation, the planted
  faults and the release bars of either grade, and the 160 MHz grade's goals.
