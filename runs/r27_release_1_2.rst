==========================
R27 Release 1.2 Run
==========================

1 Run
=====

A clone of the tree at commit ccfe48d, with ``build/`` linked to an empty
folder, ran ``make views``: synthesis and the whole layout. The clone was
then moved to commit ee716dc, which changes only ``runs/signoff.csv``, and
``make views`` found every stage unchanged. ``make signoff`` then ran the
whole sign-off run, the BIST power case, the power breakdown and the own
checks. Its final DEF equals, byte for byte, that of layout L4 (run R25).
``signoff run signoff/ime.toml -j 6 --release`` was started on the same
layout beside it.

2 Verdicts
==========

.. code-block:: text

   make signoff:        SIGNOFF PASS ime: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   first --release:     SIGNOFF FAIL ime: 29 passed; failed: faults
                        faults 42 of 44 items passed
                        error ir_pin_voltage_low: the command fails without the fault
                        error ir_rail_current_high: the command fails without the fault
   second --release:    SIGNOFF PASS ime: 30 passed; not applicable: lock, frozen, rebuilt, levels
                        faults 44 of 44 items passed

The two drop-check faults read the power runs that ``make signoff`` copies
beside the layout after its own sign-off run. The release run reached its
faults first, so the clean copy failed with ``build/ime/ir/workload/report.json``
missing, and the faults could not be judged. The other 42 faults, the 7 of
release 1.1 and the 35 of the new gates and the header QP leak, were caught,
the collar gate's by the BIST check on its rebuilt final netlist. The second
``--release`` run (``-j 14``) on the same layout, after ``make signoff``,
caught all 44 and gave SIGNOFF PASS. The clone lay outside the project's
folder, where sign-off finds no reference copy of the locked files, so its
lock check was not applicable; the working tree's run of the same layout
passed it.

The own checks of ``make signoff`` printed the lines below.

.. code-block:: text

   gate-checks PASS     12 of 12 runs
   check-placed         46 items, 0 failed
   scan-shift PASS      8 of 8 chains (633 and 634 flops)
   four-state PASS      6 of 6 runs
   bist-netlist PASS    2 of 2 runs (stuck cell named as FAIL mask 0x200)
   ir-density PASS      52 items (case 45.34 mW, macros at traced port states)
   check-abstract PASS  pins and obstructions equal to release 1.1's footprint
   integration-figures PASS  six items
   power-breakdown PASS 19.423 mW against sign-off's 19.423 mW

3 Figures
=========

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (this run)
     - Release 1.1, version 2 (R20, R21)
   * - Workload power, typical corner
     - 19.423 mW
     - 36.273 mW
   * - Energy per macroblock (352 cycles)
     - 51.28 nJ
     - 95.8 nJ
   * - With the macros at traced port states
     - 27.78 mW (estimate)
     - 44.6 mW (estimate)
   * - BIST window power
     - 12.18 mW
     - 26.0 mW
   * - Setup, slow corner (func, shift)
     - +1.038 ns, +6.489 ns
     - +0.777 ns, +7.176 ns
   * - Hold, fast corner
     - +0.031 ns
     - +0.056 ns
   * - Drop at the case power, workload and BIST
     - 0.40%, 0.39% (45.34 mW)
     - 0.35%, 0.28% (1.25 x sign-off)
   * - Current density at the case power
     - 50.4% (Metal1 cell-pin segments)
     - 43.4%
   * - Cells after synthesis, cell area
     - 29,225, 629,238 um2
     - 29,073 (version 2 ECO), 619,993 um2
   * - Scan chains, test time
     - 8 of 633 and 634 flops, T = 635 p + 634
     - 8 of 630 and 631, T = 632 p + 631
   * - core_clk insertion, slow corner (flop mean)
     - 2.002 ns
     - 1.605 ns (release 1.0)

4 Power Breakdown
=================

``make signoff`` ran the breakdown on this layout. Its groups are given
below against those of run R21.

==========================================  ============  ============
Group                                       R21 (mW)      R27 (mW)
==========================================  ============  ============
Clock tree of ``core_clk`` ahead of gates   8.008         2.873
Clock gates                                 0.116         0.253
Clock buffers after the gates               0.382         0.940
Clock tree of ``reg_clk``                   0.131         0.158
Register clock pins                         13.226        3.870
Registers, data and output                  4.961         3.748
Combinational logic                         6.465         4.599
Macros                                      2.975         2.972
==========================================  ============  ============

By unit, the input unit draws 5.39 mW (7.76 in R21), the feature unit 2.61
(3.51), lane 0 0.15 (0.31), lane 1 1.02 (6.30), the loop 6.27 (8.50), the
output 3.02 (4.83), the register port and file 0.49 (1.72) and BIST 0.43
(3.30). The enable duty of each of the 103 gates is in the breakdown's
``gates.tsv`` (a build output, not committed). The gates' duties were not
copied into this record.
