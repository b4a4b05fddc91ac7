=====================================================
R32 make signoff of Both Grades on a Clean Checkout
=====================================================

1 Run
=====

A clone of commit 62845df inside the project's parent folder, with
``build/`` linked to an empty folder, ran ``make signoff``: synthesis and the
whole layout at ``GRADE=133``, the whole runs of ``signoff/ime.toml`` and
``signoff/ime_160.toml``, the BIST power case and power breakdown of each
grade, the copies of the 160 MHz runs beside the layout, and the own checks,
with the four-state run and the BIST check on the final netlist once more at
6.25 ns. A second clone of the same tree ran ``.ci/run`` with an empty HOME at
the same time.

2 Layout
========

Synthesis and every layout stage ran at ``GRADE=133`` with the grade's
constraints. The synthesized netlist (SHA-256 ``114cf1dd...``) and the final
DEF (``37831a57...``) equal those of the release 1.2 rebuild of run R31 byte
for byte, so the layout is R27's with no change of logic.

3 Verdicts
==========

.. code-block:: text

   signoff/ime.toml:               SIGNOFF PASS ime: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff/ime_160.toml:           SIGNOFF OPEN ime_160 (not signed off): 29 passed; open: slack
     fail setup/func/slow_1p08V_125C: -0.21151 ns, 68 of 11468 endpoints miss, by 5.068 ns in all
     fail setup/capture/slow_1p08V_125C: -0.21151 ns, 68 of 11466 endpoints miss, by 5.068 ns in all
   signoff/ime_bist_power.toml:    power 12.176 mW, ir passed
   signoff/ime_bist_power_160.toml: power 14.566 mW, ir passed
   power-breakdown PASS  19.423 mW against sign-off's 19.423 mW (133 MHz)
   power-breakdown PASS  23.185 mW against sign-off's 23.185 mW (160 MHz)
   check-placed         46 items, 0 failed
   scan-shift PASS      8 of 8 chains
   four-state PASS      6 of 6 runs at 7.5 ns, 6 of 6 runs at 6.25 ns
   bist-netlist PASS    2 of 2 runs at 7.5 ns, 2 of 2 runs at 6.25 ns
   ir-density PASS      52 items (160 MHz runs, case 54.41 mW)
   check-abstract PASS  pins and obstructions equal to release 1.1's footprint
   integration-figures PASS  six items

The clone lay inside the project's parent folder, so the lock check of both
configurations compared the locked files and passed. The two setup misses of
the 160 MHz grade are the rows of ``signoff/pending`` (run R31).

4 Figures
=========

The figures of the two grades on the one layout are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 133 MHz
     - 160 MHz
     - 160 MHz limit
   * - Setup slack, slow corner, func and capture
     - +1.038 ns
     - -0.212 ns
     - 0
   * - Setup slack, shift
     - +6.489 ns
     - +6.489 ns
     - 0
   * - Hold slack, fast corner
     - +0.031 ns
     - +0.031 ns
     - 0
   * - Workload power, typical corner
     - 19.42 mW (limit 28.0)
     - 23.18 mW
     - 33.6 mW
   * - Energy per macroblock
     - 51.28 nJ
     - 51.01 nJ
     - 73.92 nJ
   * - Cycles per macroblock, loop
     - 352, 22
     - 352, 22
     - 356, 22
   * - Static drop in sign-off
     - 0.18%
     - 0.21%
     - 1.6%

The drop and density check, on the 160 MHz runs at the 54.41 mW case with
the macros at their traced port states, gave a workload drop of 0.47%
(5.69 mV, VSS) and a BIST drop of 0.60% (7.23 mV, VSS, group 0 under test),
against 2%. Current density reached 58.2% of the limit in the workload case
and 65.3% in the BIST case (Metal1 cell-pin segments, VSS), against 70%.

5 Continuous Integration
========================

``.ci/run`` passed its nine steps in 1,305 s, sharing the machine with the
run above. The bench step, with mutants and coverage at 133 MHz and bench and
coverage at 160 MHz, took 533 s of it.

.. code-block:: text

   === rtl-lint: PASS (0 s)
   === bench: PASS (533 s)
   === unit-bench: PASS (7 s)
   === place: PASS (52 s)
   === equivalence-place: PASS (49 s)
   === early: PASS (120 s)
   === check-placed: PASS (1 s)
   === eco: PASS (514 s)
   === check-abstract: PASS (28 s)
   9 passed, 0 failed

6 Not Run
=========

The release run (``make release``, planted faults) was not run on this
layout; the layout and the faults' inputs are those of release 1.2, whose
release run R27 caught all 44. The 160 MHz grade's closure is not part of
this run.
