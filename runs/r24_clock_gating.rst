==================================
R24 Clock Gating of Version 2
==================================

1 Runs
======

Version 2 was first laid out from synthesis by the release flow, without new
gates, and then with each group of clock gates added in turn. Each layout
was built from an empty build folder by ``make final`` (routing on eight
threads) in a copy of the tree at the commit named, and judged by
``signoff run signoff/ime.toml --only power,slack``. Power is sign-off's
workload figure at the typical corner, slack its worst setup and hold
figures over the modes at the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 10 10 10 10 10

   * - Layout
     - Source
     - Power (mW)
     - Clock (mW)
     - Registers (mW)
     - Logic (mW)
     - Setup (ns)
     - Hold (ns)
   * - L0
     - Version 2 RTL of commit 89e9362, flow of commit 5a589b8 (released
       outline and pins), no new gates
     - 37.185
     - 9.284
     - 18.200
     - 6.733
     - +0.493
     - +0.069
   * - L1
     - a89c047: lane and loop pipeline gates
     - 30.109
     - 8.085
     - 14.405
     - 4.631
     - +0.594
     - +0.071
   * - L2
     - 3c3676a: L1 and the BIST collar, march and read-register gates
     - 24.936
     - 6.439
     - 10.998
     - 4.523
     - +0.825
     - +0.070
   * - L3
     - 2c7f484: L2 and the data-path and register-file gates
     - 20.023
     - 4.845
     - 7.646
     - 4.563
     - +0.728
     - +0.052

The macros draw 2.97 mW in every layout. A first build of L0, before the
outline and the pins were fixed to those of release 1.1, was one site wider,
had the pins where the placer put them, and drew 36.118 mW with +0.731 ns of
setup slack. Two builds of the same RTL thus differ by about 1 mW, which is
the error of each step below. L1 still had the placer's pins.

2 Savings
=========

The table below sets each group's saving against the estimate of run R21.
The groups were written side by side and measured in the order in which they
were merged.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Group
     - Estimate (R21)
     - Measured
     - Note
   * - Lane pipeline, prediction row, loop transform, quantizer and
       dequantizer pipelines (L0 to L1)
     - 2.5 to 3.4 mW
     - 7.08 mW
     - Holding ``lane_half`` stops the directional lane's logic and data
       power too (logic 6.73 to 4.63 mW), which R21 left out
   * - BIST collars and march counters, macro read registers (L1 to L2)
     - 4.8 mW
     - 5.17 mW
     - Clock 1.65 mW, register clock pins 3.41 mW
   * - Data-path banks, output buffer entries, feature energies and mode
       list, register file (L2 to L3)
     - 4.35 mW
     - 4.91 mW
     -
   * - All
     - 11.7 to 12.6 mW
     - 17.16 mW
     - 20.02 mW against the goal of 28.0 mW

At 352 cycles per macroblock, L3 draws 52.9 nJ per macroblock, against the
goal of 73.92 nJ.

3 Timing
========

The worst setup path of every layout is the scan path from the lock-up
latch into the first register of its chain, ``u_registers.u_file.read_data``
(pin ``SCD``), which sign-off times in every mode. It moves with placement,
from +0.49 to +0.82 ns, and is the one path below the goal of +0.5 ns in L0.
No enable path of a new gate limits setup. Hold stays met in every mode.

4 Not Checked Here
==================

These runs judged power and slack only. DRC, LVS, the own checks and the
planted faults were run on the release layout (runs R25 to R27).
