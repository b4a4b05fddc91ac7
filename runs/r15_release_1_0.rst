==========================
R15 Release 1.0 Run
==========================

1 Run
=====

Release 1.0 is commit 7ef0022. A fresh clone of it, with ``build/`` linked to
an empty folder, ran ``make signoff``: synthesis and the whole layout from an
empty build folder, the whole sign-off run, the BIST power case, and the own
checks. ``signoff run signoff/ime.toml --release`` then judged the same
layout with the release bars and planted the seven faults of the
configuration. The placed, routed and final DEF equal those of run R14 byte
for byte, and so do the files of ``make integration-figures``.

2 Verdicts
==========

The last lines of the two sign-off runs:

.. code-block:: text

   make signoff:       SIGNOFF PASS ime: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff --release:  SIGNOFF PASS ime: 31 passed; not applicable: frozen, rebuilt, levels

``make signoff`` exited 0. Its own checks printed the lines below.

.. code-block:: text

   check-placed         46 items, 0 failed (53.17% at the floorplan, aspect 1.404)
   scan-shift PASS      flop count and every chain (8 chains of 630 and 631 flops)
   four-state PASS      6 of 6 runs
   bist-netlist PASS    2 of 2 runs (kit model; stuck cell named as FAIL mask 0x200)
   ir-density PASS      52 items
   check-abstract PASS  keep-out open on Metal1 to TopMetal1, 3 TopMetal2 straps kept,
                        OVERLAP footprint, 10 supply ports, 201 signal pins
   power-views PASS     62 items
   view-check PASS      6 views on the final netlist
   integration-figures PASS  six items

3 Figures
=========

The main figures of the release layout are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner
     - +0.917 ns (func, capture), +7.178 ns (shift)
   * - Hold WNS, fast corner
     - +0.056 ns (every mode)
   * - Die, core
     - 2075.52 x 1483.44 um (3.079 mm2), rows 2075.52 x 1477.98 um
   * - Cells after synthesis, placed cells
     - 28,964, 36,607 (without fill)
   * - Cell area, utilization over the rows
     - 619,993 um2, 57.9%
   * - Power, workload at the typical corner
     - 36.2 mW (clock 8.6 mW, macros 3.0 mW); BIST window 26.0 mW
   * - Static drop at 1.25 x peak, workload
     - VDD 4.14 mV (0.345%), VSS 4.18 mV (0.348%)
   * - Static drop at 1.25 x peak, BIST window
     - VDD 3.25 mV (0.271%), VSS 3.32 mV (0.276%)
   * - Current density at 1.25 x peak
     - 43.4% of the DC limit (Metal1 cell-pin segments), grid wires 19.7%
   * - Wire length, vias
     - 2.42 m, 263,234
   * - Clock skew, port skew, clock-pin slew
     - 0.212 ns, 0.103 ns, 66 ps
   * - DRC, LVS, router check
     - 0 markers, clean, 0 faults
   * - Lines, branches covered; mutants caught
     - 98.3%, 95.3%; 100% of all, 90% of control

The excerpt below is the workload part of the drop view
(``build/ime/views/power/workload/summary.txt``).

.. code-block:: text

   net  drop_peak_mv  drop_1p25_mv  drop_1p25_pct  limit_pct  x_um      y_um      layer   pin
   VDD  3.310         4.137         0.345          2.0        1911.360  1285.200  Metal1  FILLER_338_3978/VDD
   VSS  3.344         4.180         0.348          2.0        903.120   185.220   Metal1  FILLER_47_1881/VSS

In the release run the faults check planted the seven faults of the
configuration in copies of the project and its build. Each undamaged copy
passed its command, and each damaged one failed it with the line named (for
example ``FAIL  keep-out cells`` for the macro moved into the keep-out, and
``u_reconstruct.u_line_ram_0 is 1, expected 0`` for two shorted BIST data
bits). The record check found the run's main figures within 2% of
``runs/signoff.csv`` (written by R14), 19 of 19.

4 Not Checked or Open
=====================

The open items of the release are those of the README, section 4.
