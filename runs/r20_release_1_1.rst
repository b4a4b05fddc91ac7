==========================
R20 Release 1.1 Run
==========================

1 Run
=====

Release 1.1 is commit e749117. A fresh clone of it, with ``build/``
linked to an empty folder, ran ``make -j2 signoff``: synthesis and the whole
release 1.0 layout, the ECO stage of version 2 on it, the views of both
layouts, the whole sign-off run and the BIST power case of each version, and
the project's own checks on both layouts. ``signoff run
signoff/ime_header_qp.toml --release`` then judged the version 2 layout with
the release bars and planted its seven faults. The final DEF of each layout
equals, byte for byte, that of the build on which runs R19 and the first
attempt below were made.

2 First Attempt
===============

The same run on commit 04cfc0d failed in two places, while the layouts and
every other check passed.

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ime_header_qp (not signed off): 30 passed; failed: record; ...
   FAIL  workload views not written: build/ime_header_qp/ir/workload/../report.json: no power figure ...
   power-views FAIL  2 of 54 items failed

``runs/signoff.csv`` held no figures of version 2, so the record check had
nothing to compare. A recorded run of the checks that give the main figures
(bench, size, placement, routing, slack, exceptions, constrained and power)
on that layout wrote them. The power views of version 2 read the copies of
the ir folders, which lack the report of the sign-off run beside them. They
now read the sign-off folders, as those of version 1 do.

3 Verdicts
==========

The last lines of the sign-off runs are given below.

.. code-block:: text

   make signoff, version 1:  SIGNOFF PASS ime: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff, version 2:  SIGNOFF PASS ime_header_qp: 31 passed; not applicable: rebuilt, levels, faults
   signoff --release:        SIGNOFF PASS ime_header_qp: 32 passed; not applicable: rebuilt, levels
                             PASS  faults       7 of 7 items passed, 42 s

``make signoff`` printed no error. Its own checks printed the lines below for
each of the two layouts, with the same results on both.

.. code-block:: text

   check-placed         46 items, 0 failed
   scan-shift PASS      flop count and every chain (8 of 8 chains)
   four-state PASS      6 of 6 runs
   bist-netlist PASS    2 of 2 runs (FAIL mask 0x200 as expected for the stuck cell)
   ir-density PASS      52 items
   check-abstract PASS  keep-out open on Metal1 to TopMetal1, 3 TopMetal2 straps kept,
                        OVERLAP footprint, 10 supply ports, 201 signal pins
   power-views PASS     62 items
   view-check PASS      6 views on the final netlist
   integration-figures PASS  six items

For version 2, ``make header-qp-view-changes`` also wrote the comparison of
its Liberty views with those of version 1 (integration notes, section 7.3).
The release run judged the same layout as ``make signoff`` and planted the
seven faults of the version 2 configuration, and each was caught by the own
check that it targets.

4 Figures
=========

The slack of both layouts from this run, by mode and corner, is given below
in ns as setup / hold.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Version 1
     - Version 2
   * - func and capture, slow
     - +0.917 / +0.203
     - +0.777 / +0.203
   * - func and capture, typical
     - +1.471 / +0.129
     - +1.476 / +0.129
   * - func and capture, fast
     - +1.750 / +0.056
     - +1.753 / +0.056
   * - shift, slow
     - +7.178 / +0.203
     - +7.176 / +0.203
   * - shift, typical
     - +8.186 / +0.129
     - +8.185 / +0.129
   * - shift, fast
     - +8.765 / +0.056
     - +8.764 / +0.056

The other figures of version 2 are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Change
     - 91 cells added, 66 removed, 0 resized, 0 moved, 447 nets rerouted
   * - Cells after synthesis, cell area
     - 29,073, 620,294 um2
   * - Power, workload at the typical corner
     - 36.3 mW (clock 8.6 mW, macros 3.0 mW); BIST window 26.0 mW
   * - Static drop at 1.25 x peak, workload
     - VDD 4.14 mV (0.34%), VSS 4.18 mV (0.35%)
   * - Static drop at 1.25 x peak, BIST window
     - VDD 3.25 mV (0.27%), VSS 3.31 mV (0.28%)
   * - Current density at 1.25 x peak
     - 43.4% of the DC limit (Metal1 cell-pin segments), grid wires 19.7%
   * - Scan
     - 5,047 flops, seven chains of 631 and one of 630, T = 632 p + 631 cycles
   * - Bench
     - 352 cycles per macroblock, loop 22 cycles, BIST run 7,691 to 7,744 cycles
   * - Wire length
     - 2.43 m
