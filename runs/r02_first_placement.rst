============================================================
R02 First placement: the BIST broadcast crosses a macro bank
============================================================

1 Run
=====

The first complete RTL (commit 658c471, three lanes) was synthesized and
taken through the floorplan, grid, scan swap and placement scripts. Timing
was read at the slow corner with the functional constraints (5% derates,
0.2 ns setup uncertainty) and ideal clocks, before any timing repair.

2 Finding
=========

The worst path ran from the BIST sequencer in the centre region through the
broadcast command to the compare and fail bit of a FIFO collar, across the
700 um width of a macro. A second, earlier worst path was the collar's read
data into the same compare.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Worst path
     - ``u_bist.bist_command[1]`` to ``u_output.u_fifo_ram_1.u_collar.bist_fail``
   * - WNS / TNS
     - -1.124 ns / -1.124 ns (one endpoint)
   * - Utilization at the floorplan
     - 52.94% (2119.68 x 1515.78 um)
   * - Floorplan check
     - 46 of 46 items pass

3 Fix
=====

Every collar now registers the broadcast command before using it (commit
9c60c27). All fields are delayed alike, so the march is unchanged, and the
sequencer drains one cycle longer before it sets DONE. The BIST unit test
still reports each injected bit flip in its own macro, and a run takes 7,702
cycles.
