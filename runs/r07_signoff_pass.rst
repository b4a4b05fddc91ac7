====================================
R07 Whole sign-off run: SIGNOFF PASS
====================================

1 Run
=====

``make views ROUTE_THREADS=8`` rebuilt the layout from the committed scripts
of commit 5b18d30 (RTL of b5b2552), and ``signoff run signoff/ime.toml -j 8
--record`` judged it. The BIST power case (``signoff/ime_bist_power.toml``,
power and drop only) and the project's own checks ran afterwards. Sign-off
took 26 minutes.

2 What changed since R06
========================

* The tap shapes of the grid sit on the 5 nm manufacturing grid.
* The scan chains run strip by strip instead of hopping over macros, and
  tie cells sit at the pins they tie.
* Timing is repaired in all three modes at both corners, with 0.45 ns of
  setup kept in hand after routing, and with ``scan_en`` and ``test_mode``
  free during design repair, since their constant value hid their slew.
* The lock-up latch of chain 0 is listed under ``[[allow]]``.

3 Result
========

The verdict is SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels,
faults and record had nothing to judge. The figures are the run's own, and
those of the own checks are from the runs named in the table.

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R07
   * - Setup WNS, slow corner (func, capture)
     - -0.056 ns
     - +0.100 ns
   * - Hold WNS, fast corner
     - +0.105 ns
     - +0.079 ns
   * - Electrical items
     - 19 of 28
     - 28 of 28
   * - DRC markers
     - 16
     - 0
   * - Power, workload
     - 43.2 mW
     - 38.2 mW (clock 10.4 mW, macros 3.0 mW)
   * - Static drop, workload, at peak
     - 4.29 mV
     - 3.65 mV (0.30%, limit 1.6%)
   * - Wire length
     - 5.10 m
     - 2.57 m
   * - Cell area (without macros)
     - 666,881 um2
     - 636,370 um2
   * - Utilization, final
     - 59.2%
     - 58.3%
   * - Clock skew, clock-pin slew
     - -
     - 0.26 ns, 123 ps

The own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan check
     - 46 of 46 items pass (53.03% at the floorplan, aspect 1.401)
   * - Scan shift
     - 8 of 8 chains (630, 631 x 6, 630 flops; 5,046 scan flops)
   * - Four-state reset
     - 6 of 6 runs (RTL and final netlist)
   * - Memory BIST on the final netlist
     - FAIL = 0 with the kit model; only bit 9 set with a stuck cell in
       ``u_line_ram_1``
   * - Drop at 1.25 x peak, workload
     - 4.57 mV VDD, 4.43 mV VSS (0.38%, limit 2%)
   * - Drop at 1.25 x peak, BIST window (27.7 mW)
     - 3.65 mV VDD, 3.61 mV VSS (0.30%)
   * - Current density at 1.25 x peak
     - at most 34.4% of the DC limit (Metal1 pin entries), straps and vias
       at most 18.5%

4 Not covered
=============

* The SRAM timing is the kit's Liberty, and the macros' insides are black
  boxes to DRC and LVS.
* The extraction rules have one model; sign-off derives the maximum and
  minimum RC by scaling the capacitance by 1.12 and 0.88.
* 302 of 19,106 compare points of the RTL check rest on 20,000 random
  cycles instead of a proof (the feature unit's even-part sums).
* Placement alone still misses the stage goal of 5% of the period: -0.494 ns
  on two BIST address counters in the FIFO collars, with ideal clocks. The
  clock-tree stage's repair clears them (-0.190 ns there, +0.216 ns after
  global routing).
