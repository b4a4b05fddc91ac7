====================================
R38 Spare Cells and Decap in Layout
====================================

1 Runs
======

Release 1.4 adds spare-cell clusters after the scan stitch and decap before
detailed routing to the release 1.3 flow at 6.25 ns (specification, section
14). Ten layouts were built from synthesis, each judged by the floorplan
check (``checks/check_spares.tcl``) and, where it reached routing, by
sign-off's slack and electrical checks. Release 1.3's margins are setup
+0.704 ns at 6.25 ns, +1.455 ns at 7.5 ns and hold +0.036 ns (run R37).

.. code-block:: text

   make BUILD=build/sN final
   SPARES_STAGE=final SPARES_DEF=build/sN/final/ime.final.def GROUTE_DEF=build/sN/groute/ime.groute.def \
     laypnr -threads 2 -exit checks/check_spares.tcl
   GRADE=160 signoff run signoff/ime_160.toml -j 4 -D layout=build/sN --only slack,electrical --out build/so_sN
   GRADE=133 signoff run signoff/ime.toml     -j 4 -D layout=build/sN --only slack,electrical --out build/so_sN_133

The layouts and what each changed are given below. Slack is sign-off's,
worst of all modes, where a sign-off run was made, and the flow's routed
estimate otherwise (marked "flow").

.. list-table::
   :header-rows: 1
   :widths: 6 40 18 18 18

   * - Layout
     - Change
     - Setup 6.25 / 7.5 ns
     - Hold (ns)
     - Floorplan check
   * - S1
     - Clusters within 30 um of their grid points (reach 95 um), decap
       target given in nF where the insertion reads pF
     - Placed only
     - -
     - Grid: 180 cells over 100 um, up to 112.5 um
   * - S2
     - Clusters within 5 um (reach 92 um), 123 clusters, decap target
       5,000 pF, leaves of eight sinks
     - Global route: +0.238 (flow)
     - +0.050 (flow)
     - Placed items pass
   * - S3
     - Clusters only on tiles holding cells at global placement (111)
     - +0.604 / -
     - +0.012
     - Grid fails (a repair buffer 111 um away), reach fails
   * - S4
     - Tiles judged on a legalized copy, with 20 um round each (113
       clusters), leaves of seven sinks
     - +0.615 / -
     - +0.040
     - 10 of 10
   * - S6
     - S4 with a setup margin of 0.15 ns in the repair on global routes
     - +0.591 (flow)
     - +0.038 (flow)
     - Not run
   * - S7
     - S4 with leaves of eight sinks
     - +0.789 / +1.539
     - +0.035
     - Reach fails (a clock leaf with room 165 um away), grid fails (a
       repair buffer 153 um away)
   * - S8
     - A cluster on every tile (123), leaves of seven sinks, decap 5 um
       from macros and the keep-out, routed repair aiming at 0.75 ns
     - +0.614 (flow)
     - +0.040 (flow)
     - 10 of 10
   * - S10
     - S8 with plain fill before the repair on routed wires
     - +0.757 / +1.508
     - +0.061
     - Decap places and keep-outs fail (98 decap cells moved)
   * - S11
     - S10 with decap locked and kept from repair
     - +0.761 / +1.471
     - +0.058
     - 10 of 10

S5, a copy of S4 with the routed repair aiming at 0.80 ns, was stopped
before routing, because the hook that it would read had been changed back
while it ran. S9 repeated S8 and was stopped.

2 Spare Grid and Reach
======================

Clusters that may drift 30 um to find room (S1) left cells up to 112.5 um
from a cluster, so the drift was cut to 5 um and the tiles' half diagonal to
92 um. On tiles that the placer leaves empty, a cluster has no register,
clock leaf, scan enable or reset within reach (S3: ``spare_c079`` and
``spare_c080`` in the strip south of the line pair). Leaving those tiles
out (S3, S4, S7) failed the grid rule instead, since the repairs after
placement put buffers there (S3 ``rebuffer3781``, S7 ``load_slew21543`` at
153 um). The final rule puts a cluster on every tile, so that the grid rule
holds for any later cell, and judges the reach of the clusters with a
register of the function within 100 um. Twelve clusters have none in S11.
The clock trees' cells are left out of the grid rule, since the tree builder
places trunk buffers in empty areas (S4 ``clkbuf_3_2__f_core_clk``, 132 um).

With leaves of eight sinks the nearest ``core_clk`` leaf with room was
165 um from ``spare_c002`` (S7), which lies among full leaves at the south
edge of the centre region. The leaves are therefore built with seven sinks,
and in S11 every judged cluster has a leaf with room within 102.1 um, a
scan-enable net within 114.8 um, a core reset net within 113.3 um and a scan
link within 91.5 um. The reach distance is 150 um (specification, section
14.4).

3 Setup Margin
==============

S4 lost 0.089 ns of setup at 6.25 ns against release 1.3. By path class, the
loss lay in one class, the mode cost registers behind their clock gates:

==============================  =========  =========  =========
Class (func, slow corner)       R37        S4         S11
==============================  =========  =========  =========
``u_reconstruct.g_cost[1]``     +0.754     +0.615     +0.825
``u_reconstruct.g_cost[0]``     +0.796     +0.667     +0.819
``u_original_transform``        +0.704     +0.750     +0.800
``u_feature``                   +0.738     +0.761     +0.817
``u_lane[1]``                   +0.849     +0.791     +0.789
==============================  =========  =========  =========

On the worst path (``issue_block[1]`` to ``g_cost[1].mode_cost[13]``) the
data path was as long as in R37 (4.536 against 4.528 ns from the clock
pin's output). The clock made the difference: with leaves of seven sinks the
launch and capture branches part nearer the root, so the clock
reconvergence pessimism removed fell from 0.181 to 0.095 ns, the launch
came 0.033 ns later against the capture, and the launching flop drove three
loads (clock to Q 0.457 against 0.386 ns). S7, the same placement with
eight-sink leaves, gave +0.789 ns and showed the tree as the cause.

Raising the margins of the repairs did not act. In the repair on global
routes (S6) the repair ended at the same +0.193 ns. The repair on routed
wires never kept a round in S4, S7 or S8:

.. code-block:: text

   [ERROR DPL-0002] Could not fill gap of 6 sites (2.88x3.78 um) at (1928.64, 139.86) um between DECAP_47379 and u_reconstruct.u_line_ram_1.u_macro_20673
   [ERROR DPL-0002] Could not fill gap of 3 sites (1.44x3.78 um) at (1357.44, 79.38) um between hold20855 and DECAP_62495
   [INFO RCX-0912] Round 1 undone: DPL-0002.

The round's legalization must leave gaps that the spacer cells in the design
can close. With only decap in place (seven and four sites wide) a gap of 3,
5 or 6 sites cannot be closed, so every round was undone, release 1.3's
hold fixes at this stage included. With plain fill placed ahead of the
repair (S10) the round was kept, but it took the decap cells for fill as
well, moving 98 of them and laying new ones in channels. Locked and kept
from repair (S11), the decap stays in place, and the routed repair, aiming
at 0.75 ns, kept two rounds:

.. code-block:: text

   [INFO RCX-0911] Round 1 kept: setup slack 0.752, total 0.000, hold slack 0.047, pins at or over limits 0.
   [INFO RCX-0911] Round 2 kept: setup slack 0.763, total 0.000, hold slack 0.054, pins at or over limits 0.

4 Decap
=======

In S11 the insertion placed 88,868 cells (2.983 nF) where the drop is
highest. The cells in channels (19,715), mouths (103), the keep-out (72),
within 5 um of a macro (1,541) and round the spare clusters (2,233) were
removed, and thinning each bin to 80% of its free sites removed 9,130 more,
leaving 56,074 cells (51,069 ``sg13g2_decap_8`` and
5,005 ``sg13g2_decap_4``, about 1.875 nF). Every one of them stands at the
same place in the final DEF, and detailed routing ended with no violation.

5 Not Checked Here
==================

DRC, LVS, antennas, equivalence, power and the own checks other than the
floorplan check were left to the release run (R39). The 133 MHz grade was
judged on S7, S10 and S11 only.
