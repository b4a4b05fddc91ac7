=====================================
R05 Mutants and coverage on two lanes
=====================================

1 Run
=====

``signoff run signoff/ime.toml --only coverage,mutants`` on the RTL of
commit 6fa06cf with the twelve bench runs. Sign-off draws 30 mutants over all
modules and 20 more in control logic.

2 Result
========

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Survived
     - Set aside by rule
     - Bar
   * - All modules
     - 30 of 30
     - 0
     - 1 (FIFO read address bit stuck, an order of words)
     - 26 of 30
   * - Control logic
     - 18 of 20
     - 2
     - 0
     - 14 of 20

Coverage passes its three items (lines, branches and the count check).

3 Survivors
===========

Both survivors change logic that no legal sequence at the ports can reach.
No test was found that catches them, and they stay listed.

* Survivor 99 holds the collar's ``bist_command.hold`` at 0, so the
  wrapper's functional enable never falls during a BIST run. A run starts
  only on an idle block, and the stream ports are held during it, so no unit
  issues a functional access while it lasts. The gating is a second guard
  behind the idle rule.
* Survivor 109 holds the register port's capture condition at 1, so the
  holding registers follow ``reg_addr``, ``reg_write`` and ``reg_wdata`` in
  every cycle. The interface specification requires these inputs to be
  stable while ``reg_req`` is 1, and the core samples them only then, so the
  difference shows only under a protocol violation, which the bench does not
  drive.

An earlier draw on commit 658c471 had two more survivors in the above-left
selection of block 0 (``corner_from_row`` and the corner read). The RTL of
that logic has changed since, so this draw holds other mutants there; the
one it draws (``corner_from_saved`` stuck at 0) is caught by the workload
run. The sparse rows of the edges run (commit 522bf37) were added for these
paths.
