=======================================
R13 Metal ECO on the Routed Database
=======================================

1 Run
=====

The ECO stage of commit 80b06b0 (``make eco``) read the routed database of
run R12, mirrored ``u_feature.first_tag[0]$_DFF_PP0_`` in its row, destroyed
the wires of its six nets and routed them again incrementally. The router's
check after the ECO found no violation. ``signoff run signoff/ime.toml -j 8
--record`` then judged a copy of the layout.

2 Cause and Fix
===============

Sign-off's routing check of R12 failed on one Metal1 spacing fault at a small
patch that the router adds where it reaches the Q pin of the flop at the
cell's east edge (net ``u_feature.first_tag[0]``, at 1022.68, 1150.80 um).
The router's own check and KLayout's DRC passed it. A first try routed only
that net again, and the router drew the same patch. Mirrored, the flop has
its Q pin at the west edge, and the net and the five others of the cell
routed without it.

3 Result
========

The verdict was SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels,
faults and record had nothing to judge. ``runs/signoff.csv`` was written from
this run.

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow, setup / hold (ns)
     - Typical, setup / hold (ns)
     - Fast, setup / hold (ns)
   * - func
     - +0.502 / +0.209
     - +1.225 / +0.166
     - +1.591 / +0.078
   * - capture
     - +0.502 / +0.209
     - +1.225 / +0.161
     - +1.591 / +0.078
   * - shift
     - +7.251 / +0.209
     - +8.211 / +0.166
     - +8.771 / +0.078

Router violations 0, DRC markers 0, power 36.6 mW, static drop 0.33% at
peak. The own checks passed on the layout, and the drop and density at 1.25
times peak were 0.41% at most (VSS, workload) and within the limits.

The metal of the grid still reached 0.63 um past the north and south edges
of the die, which was the core. Run R14 moves the die edges out, and its
layout no longer needs the ECO.
