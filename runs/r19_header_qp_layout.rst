=====================================
R19 Version 2 Layout
=====================================

1 Run
=====

The ECO stage of commit 4bf6920 fills the sites of the removed gates before
it places the new cells. Its layout was taken through the final stage and the
views, and judged by ``signoff run signoff/ime_header_qp.toml`` with the
checks that run R18 had failed or that the fill could move (drc, frozen,
equiv, slack, routing, antenna, placement, electrical and lvs), in a folder
of its own. The project's checks on the layout (floorplan, scan shift,
four-state, BIST on the netlist and the abstract) were run on it by their
make targets.

2 Result
========

Every check passed. The DRC deck found no marker, and the frozen check
accepted the 66 removed gates and the new flop under ``except``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 207 s
   PASS  routing      6 of 6 items passed, 499 s
   PASS  lvs          10 of 10 items passed, 814 s
   PASS  drc          3 of 3 items passed, 2192 s

The stage's log gives the change below.

.. code-block:: text

   eco scan: u_registers.u_file.header_qp$_DFFE_PP0P_ joins chain 0 between
             u_registers.u_file.default_modes\[6\]$_DFFE_PP0P_ and
             u_registers.u_file.default_modes\[1\]$_DFFE_PP0P_
   eco clock: u_registers.u_file.header_qp$_DFFE_PP0P_ on clknet_leaf_75_core_clk
   eco place: the sites of 66 removed gates take 112 fill cells
   eco place: 83 cells in free sites, farthest 11.9 um from its aim, 146 fill cells replaced by 133
   eco repair: round 1 adds 8 cells
   eco summary: 91 cells added, 66 removed, 155 fill cells replaced, 0 start cells moved

=================  ======  ======  ======
Figure             R18     R19     Goal
=================  ======  ======  ======
cells_added        91      91      124
cells_removed      66      66      66
cells_resized      0       0       0
cells_moved        0       0       0
nets_rerouted      444     447     614
drc_violations     2       0       0
=================  ======  ======  ======

Seven chains hold 631 flops and chain 7 holds 630. The router moved about
200 nets besides the ECO's own, about one for each net that it routed anew,
as the goal allowed, so the other nets were not held.

The slack by mode and corner from sign-off is given below in ns as setup /
hold. Shift is the same in R18 and R19.

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow
     - Typical
     - Fast
   * - func, capture
     - +0.777 / +0.203
     - +1.476 / +0.129
     - +1.753 / +0.056
   * - shift
     - +7.176 / +0.203
     - +8.185 / +0.129
     - +8.764 / +0.056

The layout passed the floorplan check (46 items), scan shift through all
eight chains, the four-state run (6 of 6), BIST on the final netlist (2 of
2) and the abstract check. The drop and density checks need the sign-off
runs with the bench and were left to the release run (R20).
