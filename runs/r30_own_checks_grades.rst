===================================
R30 Own Checks at Both Speed Grades
===================================

1 Run
=====

The mode estimator is signed off on one layout at two speed grades, 133 MHz
(core period 7.5 ns) and 160 MHz (6.25 ns). The project's own checks took the
core period from literal values of 7.5 ns until this run. They now take it
from the grade, and the drop and density check judges the 160 MHz case. The
layout is unchanged.

The checks ran on release 1.2 rebuilt from commit 7af9325, whose final DEF
has sha256 37831a57 and whose final netlist has sha256 79e5720a. The 133 MHz
sign-off of this rebuild gave SIGNOFF PASS (29 checks) with 19.423 mW and
+1.038 ns, the figures of run R27. The 160 MHz runs on the same final DEF
were a partial run of ``signoff/ime_160.toml`` and a power and drop run of
``signoff/ime_bist_power_160.toml``. The first failed on bench
(``test=reg_reset``) and slack (-0.212 ns), and its goals check ended in an
error for want of figures that a partial run does not measure. Its power and
drop checks passed, and these are what the drop check reads.

2 Changes
=========

The changes are listed below. The core period reaches every check from
``CORE_PERIOD``, which the Makefile takes from the grade table in
``constraints/ime_grades.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``checks/reset_x_tb.sv``, ``checks/bist_netlist_tb.sv``
     - The core clock runs at ``+core_period_ns``. A run without it, or with
       a value that is not a positive number, prints a FAIL line and stops
       with ``$fatal``. The PASS and FAIL lines name the period.
   * - ``tools/checks.mk``
     - ``four-state`` and ``bist-netlist`` pass ``+core_period_ns=$(CORE_PERIOD)``
       and write their logs to ``four_state_$(GRADE)`` and
       ``bist_netlist_$(GRADE)`` under ``build/checks``. ``ir-density`` reads
       the runs ``ime_160`` and ``ime_bist_power_160`` and the march groups
       ``BIST_GROUPS``. ``integration-figures`` passes the grade and its
       period, reads the bench log of the grade's own sign-off run and writes
       to ``views/integration_160`` for the 160 MHz grade.
   * - ``checks/integration_figures.py``
     - The BIST run time is counted in cycles of ``--core-period``. The bench
       log must have run at that period (``+period_ns`` in its ``.cmd`` file).
       The shift period is still read from ``constraints/ime_shift.sdc``, and
       a period there that is not a number fails.
   * - ``flow/power_breakdown.py``
     - The RTL trace runs at the sign-off run's ``period_ns``, which must equal
       the core period of the design file given with ``--design``. The energy
       per macroblock uses the same period.
   * - ``checks/power_grid_check.py``
     - Case floor 54.41 mW. BIST case solved for each march group. The
       instance table of a run must add up to the run's power.

3 Results
=========

Each changed check was run on the rebuild at both grades, as the table
shows. By default ``ir-density`` judges the 160 MHz runs at either grade. It
was also pointed at the 133 MHz runs, to try the new code on them.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - 133 MHz, 7.5 ns
     - 160 MHz, 6.25 ns
   * - ``four-state``
     - PASS, 6 of 6 runs
     - PASS, 6 of 6 runs
   * - ``bist-netlist``
     - PASS, 2 of 2 runs, DONE within 7,824 core cycles, stuck cell named as
       FAIL mask 0x200
     - PASS, 2 of 2 runs, DONE within 8,006 core cycles, FAIL mask 0x200
   * - ``integration-figures``
     - PASS, six items, BIST run 7,691 to 7,744 cycles
     - PASS, six items, BIST run 7,658 to 7,718 cycles
   * - ``power-breakdown`` (flow script)
     - PASS, 19.423 mW, 51.28 nJ per macroblock
     - PASS, 23.185 mW, 51.01 nJ per macroblock (sign-off: 51.006 nJ)
   * - ``ir-density``
     - PASS, 52 items, on the 133 MHz runs with the same floor (BIST worst
       7.24 mV and 65.1%)
     - PASS, 52 items
   * - ``power-views``
     - see 160 MHz
     - FAIL, 4 of 72 items (section 7)

The 160 MHz commands were ``make four-state bist-netlist GRADE=160
BUILD=build/ime`` and ``make integration-figures GRADE=160 BUILD=build/ime``
with ``CHECK_NETLIST``, ``LAYOUT_BUILD``, ``SIGNOFF_RUNS`` and ``BIST_LOG``
pointing at the rebuild and its runs. ``integration-figures`` ran with
``-o power-views`` because of the failure in section 7.

4 Drop and Density
==================

4.1 Case Floor
--------------

The case is the larger of 1.25 times peak power and a floor, so that the
power work does not lower the case while the grid stays. The floor was
release 1.1's workload case, 1.25 x 36.27 = 45.34 mW at 133 MHz. Scaled with
the clock to 160 MHz it is 45.34 x 7.5 / 6.25 = 54.41 mW. In this run 1.25
times the peak of every case lies below the floor, so every case is judged at
54.41 mW.

4.2 BIST Case by March Group
----------------------------

The BIST run averages the march over its window, while the march tests one
group of four macros at a time (specification, section 9.2). The check
therefore solves the BIST case three times, once for each group under test,
and judges each item at its worst group. The window of a group is the duty
of ``A_BIST_EN`` of its macros in the run's activity. Within it a macro's
enables keep the run's duty divided by the window, and the rest of its
sign-off power other than the clock pins and leakage is divided by the window
too. Outside it the enables are low. Each macro's power thus averages back to
the figure of the averaged method. The macros of the other two groups draw
their idle power, and the standard cells keep the run's averages. The
difference to the sign-off run's macro power is solved with OpenROAD and
added to the run's solution, with negative loads at the idle macros. The
three windows were 33.2% each of the run, and a macro under test drew
4.77 to 4.80 mW against 0.0002 mW idle.

The groups gave the figures below.

=====  ============================  =========  ==========  ===================
Group  Macros                        Peak (mW)  Drop (mV)   Density (% of DC)
=====  ============================  =========  ==========  ===================
0      ``u_coefficient_ram_0..3``    30.25      7.23 (VSS)  61.4
1      ``u_pixel_ram_0..3``          30.30      6.79 (VSS)  64.3
2      line and FIFO macros          30.21      6.60 (VDD)  65.3
=====  ============================  =========  ==========  ===================

Each group is judged at 54.41 mW. The worst density of every group lies on
Metal1 cell-pin segments at (1410.98, 359.10) um, below the east line macros.

4.3 Before and After
--------------------

The check of the previous commit (averaged BIST case, floor 45.34 mW) and the
changed check both ran on the same 160 MHz runs. The table gives the worst
items.

==========================  ==========================  ================================
Item                        Before                      After
==========================  ==========================  ================================
Workload case               45.34 mW                    54.41 mW
Workload drop               4.75 mV, 0.40% (VSS)        5.69 mV, 0.47% (VSS)
Workload density            48.5% (VDD Metal1 pins)     58.2% (VDD Metal1 pins)
BIST case                   45.34 mW, averaged          54.41 mW, each group
BIST drop                   4.63 mV, 0.39% (VSS)        7.23 mV, 0.60% (VSS, group 0)
BIST density                50.5% (VDD Metal1 pins)     65.3% (VSS Metal1 pins, group 2)
==========================  ==========================  ================================

At 54.41 mW the averaged BIST figures scale to 5.56 mV and 60.6%, so the
groups add 1.7 mV and 4.7 points. The limits are 2% and 70%.

``ir-density`` printed these lines for the BIST case:

.. code-block:: text

   PASS  bist VSS drop 7.23 mV at 54.41 mW (0.60% of 1.20 V, limit 2.0%), 4.02 mV at peak,
         at u_input.u_coefficient_ram_0.u_macro/VSS!, group 0 of 3
   PASS  bist VSS Metal1 off the grid wires (19436 segments at the minimum width) 0.653 mA/um
         at 54.41 mW, 65.3% of 1 (limit 70%), at (1410.98, 359.10), group 2 of 3
   ir-density PASS  52 items

5 Failure Probes
================

Each changed check was run once on a bad input. The table gives the input and
the line that the check printed.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Check
     - Bad input
     - Line printed
   * - ``four-state``
     - ``make four-state CORE_PERIOD=0``
     - ``reset-x FAIL  no core period, give +core_period_ns=NS`` (six runs),
       ``four-state FAIL  6 of 6 runs at 0 ns``
   * - ``four-state``
     - ``reset_x_tb`` without ``+core_period_ns``
     - ``reset-x FAIL  no core period, give +core_period_ns=NS``, exit 1
   * - ``bist-netlist``
     - ``make bist-netlist CORE_PERIOD=fast``
     - ``bist-netlist FAIL  no core period, give +core_period_ns=NS`` (two
       runs), ``bist-netlist FAIL  2 of 2 runs at fast ns``
   * - ``bist-netlist``
     - ``bist_netlist_tb`` without ``+core_period_ns``, and with it empty,
       ``abc``, ``-1`` or misspelled as ``+core_period``
     - ``bist-netlist FAIL  no core period, give +core_period_ns=NS``, exit 1
   * - ``integration-figures``
     - ``bist`` with ``--core-period ''``
     - ``bist FAIL  core period of grade 133 '' is not a period in ns``
   * - ``integration-figures``
     - ``GRADE=160`` with the 133 MHz bench log
     - ``bist FAIL  .../ime/bench/run.test=bist.log ran at 7.5 ns, grade 160
       has 6.25 ns``, ``integration-figures FAIL  1 items``
   * - ``integration-figures``
     - ``scan`` on a shift SDC with ``-period $shift_period``
     - ``scan FAIL  .../ime_shift_variable.sdc: core_clk period '$shift_period'
       is not a period in ns``
   * - ``power-breakdown``
     - the 133 MHz run with ``--design design_160.json``
     - ``power-breakdown FAIL  the sign-off run has a period of 7.5 ns,
       .../design_160.json 6.25 ns``
   * - ``power-breakdown``
     - a run without the figure ``period_ns``
     - ``power-breakdown FAIL  the sign-off run has no figure period_ns``
   * - ``ir-density``
     - workload ``VDD.voltage.csv`` with its first pin at 1.1845 V, a pin
       that fails only at the floor
     - ``FAIL  workload VDD drop 27.11 mV at 54.41 mW (2.26% of 1.20 V, limit
       2.0%), 16.53 mV at peak, at ANTENNA_1/VDD`` (the previous check passed
       it at 22.59 mV at 45.34 mW)
   * - ``ir-density``
     - the four group-1 macros 20 mW higher each in the BIST run's
       ``instances.tsv`` and report
     - ``FAIL  bist VSS drop 36.81 mV at 339.02 mW (3.07% of 1.20 V, limit
       2.0%), 29.45 mV at peak, at u_input.u_pixel_ram_3.u_macro/VSS!, group 1
       of 3``, and five more items of group 1
   * - ``ir-density``
     - the same raise of 3 mW in ``instances.tsv`` alone
     - ``FAIL  bist macro power not taken: .../instances.tsv: the instances add
       up to 26.566 mW, the run reports 14.566 mW``
   * - ``ir-density``
     - the 133 MHz workload run judged as a march case
     - ``FAIL  march macro power not taken: u_input.u_coefficient_ram_0.u_macro
       is never under test in the window (A_BIST_EN duty 0)``

The previous ``integration_figures.py`` failed on the present func SDC with
``bist FAIL  constraints/ime_func.sdc: no create_clock for core_clk``.

6 Planted Faults
================

The four faults of ``signoff/ime.toml`` that these checks catch were built and
run by hand, each on its own copy. The netlist faults used a copy of the final
netlist. The drop faults used a copy of the final DEF and of the two 160 MHz
runs, laid out as ``$layout/ir`` the way the Makefile lays it out, with the
160 MHz breakdown's ``macros.tsv``. The undamaged copy passed ``ir-density``
with 52 items. Each fault's expected text was found, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Fault
     - Line printed
   * - ``enable_reset_tied_off``
     - ``FAIL  both s_axis_tready unknown at 105.0 ns``, and in the other two
       orders, ``four-state FAIL  3 of 6 runs at 7.5 ns``. At 6.25 ns:
       ``FAIL  both s_axis_tready unknown at 100.0 ns``
   * - ``bist_data_bits_shorted``
     - ``FAIL  FAIL[8] u_reconstruct.u_line_ram_0 is 1, expected 0`` in both
       runs, at 7.5 ns and at 6.25 ns
   * - ``ir_pin_voltage_low``
     - ``FAIL  workload VDD drop 165.67 mV at 54.41 mW (13.81% of 1.20 V,
       limit 2.0%), 101.03 mV at peak, at ANTENNA_1/VDD``
   * - ``ir_rail_current_high``
     - ``FAIL  bist VDD Metal1 2.046 mA/um at 54.41 mW, 204.6% of 1 (limit
       70%), at (0.15, 559.44), group 2 of 3``

The drop faults ran with ``CHECK_DIR`` set to a folder of their own, so that
their solutions did not overwrite each other. No fault input was changed.

7 Open Items and Limits
=======================

* ``power-views`` fails the item that the layout is the DEF that the drop run
  read, for every case, because the 160 MHz runs were given the layout by a
  path outside the project and their reports record no DEF. Their own layout
  export names the rebuild's final DEF, and the added solutions on that DEF
  matched the runs' grids node for node.
* The sign-off target of the Makefile still copies the 133 MHz runs beside
  the layout, and ``power-breakdown`` still passes ``design.json``. The drop
  faults of a release run read ``$layout/ir``, which must then hold the
  160 MHz runs and the 160 MHz breakdown, and ``IR_TRACED`` must name that
  breakdown. The changed breakdown fails a 160 MHz run given ``design.json``.
  Neither ``make signoff`` nor a ``--release`` run was made with these checks.
* Segment currents of two solutions add as sizes. With the negative loads of
  idle macros this reads high near them, never low.
* The march groups are taken from the specification, section 3.2, and are not
  read from the netlist. The window check (equal ``A_BIST_EN`` duty within a
  group, windows adding to at most the run) cannot tell two swapped groups of
  equal length apart.
* The BIST logic of the standard cells keeps the run's average in each group,
  although the collars of the group under test toggle more in its window.
* The BIST density is 65.3% of the DC limit against 70% at 160 MHz.
* The shift period of the scan figure is still read from the literal 20 ns of
  the shift SDC, because the grade table holds no shift period.
