======================================
R23 Sign-off Run of the New Bench
======================================

1 Run
=====

A fresh clone of commit bcf415c, with ``build/`` linked to an empty folder,
ran ``make -j2 signoff``: synthesis and the whole version 1 layout, the ECO
stage of version 2 on it, the views of both layouts, the whole sign-off run
and the BIST power case of each version, and the project's own checks on both
layouts, with the bench of commit 8f04f0c. ``signoff run signoff/ime.toml
--release`` then judged the version 1 layout with the release bars and
planted its fourteen faults, the seven clock-gate faults of run R22
included. The later commits up to the landing add only the power breakdown
script and its make target, records and documents, none of which is an input
of a layout or of sign-off.

``make signoff`` exited 0 after 47 minutes, and the release run after 14.
Both final DEFs equal those of release 1.1 byte for byte, so the bench
changed no layout.

.. code-block:: text

   ime.final.def (version 1)  sha256 ca950a3a0bf42fa5...
   ime.final.def (version 2)  sha256 8ad025ec35687ad7...

2 Verdicts
==========

The last lines of the three sign-off runs are given below.

.. code-block:: text

   make signoff:       SIGNOFF PASS ime: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff:       SIGNOFF PASS ime_header_qp: 31 passed; not applicable: rebuilt, levels, faults
   signoff --release:  SIGNOFF PASS ime: 31 passed; not applicable: frozen, rebuilt, levels

The own checks printed the lines below on each layout.

.. code-block:: text

   check-placed         46 items, 0 failed
   scan-shift PASS      flop count and every chain
   four-state PASS      6 of 6 runs
   bist-netlist PASS    2 of 2 runs
   ir-density PASS      52 items
   check-abstract PASS  keep-out open on Metal1 to TopMetal1, 3 TopMetal2 straps kept, ...
   power-views PASS     62 items
   view-check PASS      6 views on the final netlist
   integration-figures PASS  six items

The release run caught all fourteen planted faults. Each clock-gate fault
failed the workload run first:

.. code-block:: text

   PASS  faults       14 of 14 items passed, 119 s
   gate_feature_enable_inverted   caught by bench:run/test=workload: ... macroblock 2 (2,0) block 0 block word ...
   gate_clock_inverted            caught by bench:run/test=workload: ... macroblock 0 (0,0) block 1 level word ...
   PASS  record       19 of 19 items passed, 0 s

3 Figures
=========

The figures that the bench moves are given below. Slack, power and the other
figures of both layouts equal those of run R20, and the record check found
every main figure within its bound of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Version 1
     - Version 2
   * - Mutants caught, standard draw
     - 100% of all, 95% of control
     - 100% of all, 95% of control
   * - Line and branch coverage
     - 98.5%, 95.7%
     - 99.8%, 99.4%
   * - RTL simulation of the twelve runs
     - 2.55 s
     - 3.09 s
   * - Bench, gate-level and mutant checks
     - 265 s, 540 s, 678 s
     - 283 s, 576 s, 724 s
   * - Bench figures
     - 352 cycles per macroblock, loop 22, BIST from 31,972 to 90,052 ns
     - the same
   * - Workload power, typical corner
     - 36.23 mW
     - 36.27 mW

``make power-breakdown`` on this run's version 2 sign-off folder gave the
breakdown of run R21 again, with a total of 36.273 mW.

CI (``.ci/run`` on a clean clone of commit 839e8ce with an empty HOME) passed
its ten steps in 771 s, among them the bench, mutant and coverage checks of
both versions.
