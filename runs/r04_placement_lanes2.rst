===================================================
R04 Placement with two lanes, from a clean checkout
===================================================

1 Run
=====

Commit dd53793 was cloned into an empty folder and taken through synthesis,
floorplan, grid, scan swap and placement by ``make place``, as CI runs it.
Timing is at the slow corner with the functional constraints and ideal
clocks. The placement stage ran ``repair_design`` but no timing repair.

2 Figures
=========

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cells
     - 28,976 (5,046 registers)
   * - Utilization after placement
     - 57.8% (cells and macros over the core)
   * - WNS / TNS
     - -1.169 ns / -1.317 ns
   * - Floorplan check
     - 46 of 46 items pass
   * - Equivalence of the placed netlist with the RTL
     - proved (see note)
   * - Early sign-off check (lock, sdc, constrained, exceptions)
     - pass

3 Finding
=========

Only two endpoints fail. The worst path runs from a FIFO wrapper's read
register (0.13 pF of load, 0.68 ns slew) through the collar compare, whose
NAND4 and AOI gates drive 0.09 pF with 1.2 to 1.9 ns slews, into the fail
bit. The core reset's recovery path, which was suspected first, meets with
1.66 ns to spare. The cause is the missing timing repair at placement, not
the logic depth, so repair_timing joins the placement stage.

Note: in this run the equivalence proof let the x values that the reference
finds in the RTL take any value (golden_x dont_care). The strict proof, with
each x held to one value, passed on the same placed netlist afterwards and
is the flow's setting from commit 14463ce on.
