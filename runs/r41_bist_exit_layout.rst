=========================================
R41 Stream Release After BIST: ECO Layout
=========================================

1 ECO
=====

The ECO runs on release 1.4's final database (``build/ime/eco/ime.eco.odb``
and its final DEF) and leaves its own routed database, which the unchanged
final stage turns into the ECO's final DEF, GDS and netlists:

.. code-block:: text

   make eco-report               # VARIANT=bist_exit: base layout, eco, final, spef, reports
   GRADE=133 signoff run signoff/ime_bist_exit.toml -j 5 \
     --only slack,electrical,frozen,equiv,rtl,structure --out build/q15/e1_133
   GRADE=160 signoff run signoff/ime_bist_exit_160.toml -j 4 --only slack,electrical --out build/q15/e1_160

The script found the items below by query (``build/ime_bist_exit/eco/eco.log``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Found
   * - Register
     - ``u_input.s_axis_tready$_DFF_PP0_`` (sg13g2_sdfrbpq_2), data net
       ``_25706_`` from ``_50635_/Y``, one load, wired on Metal1 to Metal4
   * - Enable register
     - ``u_bist.bist_clock_enable$_DFF_PP1_`` (sg13g2_sdfrbpq_1). Set by
       reset in the RTL and mapped to a cell that resets to 0, it stores the
       complement
   * - Enable tree
     - 5 nets, 13 loads. ``_00039_`` (complement, 2 loads, Metal1 to
       Metal3, 30.3 um), ``net11168`` (complement, 5 loads), ``net2441``,
       ``net11284``, ``net2440`` (true, 2 to 4 loads). All but ``_00039_``
       are wired on Metal5
   * - Tap
     - ``_00039_``, 3 loads after the ECO
   * - Cluster
     - ``spare_c035`` (776.16, 924.21 um), the nearest of eight free
       clusters by the sum of its distances to the data net, the register
       and the tap (201.5 um), tie nets wired up to Metal3
   * - Cells
     - ``spare_c035_inv_1_1`` (A on ``_25706_``), ``spare_c035_inv_1_0``
       (A on ``_00039_``), ``spare_c035_nor2_1_1`` (B on the inverted data,
       A on the enable, Y to the register's D)

No true-polarity net of the tree lies below Metal5, so the tap takes the
complement through the cluster's second inverter, and D = NOR(NOT D_old,
NOT ``_00039_``) = D_old AND NOT ``bist_clock_enable``. The delay cell was
not needed.

The six touched nets were routed up to Metal4 in a session from the patched
DEF, with the 39,839 other nets held as 706,561 special shapes, and their
wiring was spliced into the patched DEF. The global router read no overflow
at the start and none at the end. No guide file is read in that session, so
the start figure shows the held layout's own capacity, not the 1,794 edges
that release 1.4's routed repair read from its guides. The detailed router
ended with 0 violations (one at its first pass), and the check of the
spliced layout found 0. The ECO takes 14 s, and a second run through make
gave the same final DEF and GDS byte for byte.

.. code-block:: text

   net                           old                        new
   _25706_                       Metal1,Metal2,Metal3,Metal4  Metal1,Metal2,Metal3,Metal4
   _00039_                       Metal1,Metal2,Metal3       Metal1,Metal2,Metal3,Metal4
   spare_c035_tie_hi             Metal1,Metal2,Metal3       Metal1,Metal2,Metal3,Metal4
   eco_bist_exit_data_inverted   new                        Metal1,Metal2,Metal3
   eco_bist_exit_data            new                        Metal1,Metal2,Metal3,Metal4
   eco_bist_exit_enable          new                        Metal1,Metal2,Metal3

2 Masks
=======

``eco/bist_exit/mask_changes.py`` compares the two GDS layer by layer and the
two DEFs net by net (``build/ime_bist_exit/eco/mask_changes.rpt``). Only the
NETS entries of the touched nets differ, and the components and special nets
are equal.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Mask
     - Shapes removed or added (wires and via cells)
     - Nets
   * - Metal1, Via1, Metal2, Via2, Metal3
     - 21, 18, 107, 29, 83
     - all six
   * - Via3, Metal4
     - 15, 23
     - ``_00039_``, ``_25706_``, ``eco_bist_exit_data``,
       ``spare_c035_tie_hi``
   * - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0
     - none

Sign-off's frozen check passed its 10 items (ports, base layers, pins,
outline, and Via4 to TopMetal2 with 0 changes), with 0 cells added, removed,
resized or moved and 6 nets rerouted.

3 Timing
========

The stream ready path gains an inverter, a NOR2 and the wires to
``spare_c035``. ``eco/bist_exit/slack_report.sh`` times it on the final
netlists with the flow's extraction and the functional constraints:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Path
     - 7.5 ns, 1.4
     - 7.5 ns, 1.5
     - 6.25 ns, 1.4
     - 6.25 ns, 1.5
   * - Setup, ``s_axis_tvalid`` to the ready register (slow)
     - +2.127
     - +1.738
     - +1.377
     - +0.988
   * - Setup, any path to the ready register (slow)
     - +2.127
     - +1.738
     - +1.136
     - +0.801
   * - Hold to the ready register (fast)
     - +0.264
     - +0.294
     - +0.264
     - +0.294

Sign-off's slack and electrical checks passed at both grades (57 and 28
items each). Setup reads +1.470858 ns at 7.5 ns, as in release 1.4, and
+0.760460 ns at 6.25 ns against release 1.4's +0.760514 ns. Hold reads
+0.057997 ns at both, as in release 1.4. The 0.054 ps at 6.25 ns is on the
same worst path, a reset recovery path in capture mode from ``core_rst_n``
to the collar of ``u_input.u_coefficient_ram_3``. Its net ``net10693``
(driven by ``rebuffer10858``) runs through the area of ``spare_c035``, and
its extracted capacitance rose from 33.1266 to 33.1393 fF with the ECO's new
wires beside it, while its own wiring is unchanged.

Sign-off's equiv check passed (6 items) against the patched RTL synthesized
again, its rtl check against the patched RTL (7 items, 252 of 19,166 compare
points on random runs, as in release 1.4), and structure (7 items).

4 Attempts
==========

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Version
     - Change
     - Result
   * - 1
     - ``spare_c035_inv_1_0`` and ``spare_c035_nor2_1_0``, data on NOR
       input A, tap ``_00039_`` taken as the true enable
     - 6.25 ns: +0.723 ns on the ready path, the worst of the block
   * - 2
     - The inverter and NOR2 nearest the register, data on input B (the
       faster rising arc)
     - +0.805 ns on the ready path. The BIST check on the final netlist
       failed at both periods (first beat at M + 7): ``_00039_`` is the
       complement
   * - 3
     - The enable register's stored polarity found from its RTL reset value
       and its cell, the complement tap through the cluster's second
       inverter
     - The BIST check passes at both periods, sign-off's checks above pass

5 Own Checks on the ECO Layout
==============================

On the ECO layout the floorplan check passed at placement (copies of the
base layout's DEFs) and on the final layout (10 items, the spare ties item
accepting the 7 listed pins of the 3 used cells), scan shift passed through
the 8 unchanged chains, and the abstract check found the pins and
obstructions equal to the released footprint. The spare ties item fails on
the ECO's DEF without the list (5 faults), and with the list on the DEF with
one unlisted spare taken off its tie net (planted fault
``bist_exit_other_spare_untied``). The spare view lists the 3 used cells with
their nets and leaves them out of the free counts.

6 Drop Check Rule
=================

Run R39 took a Metal1 segment that the solver puts in series with a rail at
the rail's width when it ran from a rail wire to a node with two or more
segments, both ends under the rail's span. The rule now also needs the
off-rail node to lie in a supply pin shape of a placed cell (the cell LEF's
port, placed by the instance's location and orientation) that overlaps the
rail. It was run on release 1.4's final DEF and the copies of its 160 MHz
power runs:

.. code-block:: text

   make ir-density VARIANT=base IR_DEF=build/ime/final/ime.final.def IR_WORKLOAD=build/ime/ir/workload \
     IR_BIST=build/ime/ir/bist IR_TRACED=build/ime/ir/workload/macros.tsv

The figures are given below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Before R39's rule
     - R39's rule
     - Pin-shape rule
   * - BIST, VSS, Metal1 off the grid wires
     - 87.6%, fails
     - 69.2% at (1211.95, 26.84)
     - 69.2%, same place
   * - BIST, VSS, Metal1 rails
     - -
     - 31.9% at (888.41, 351.54)
     - 31.9%, same place
   * - Workload, worst item
     - 69.9%
     - 53.4% (VDD)
     - 53.4%, same place
   * - Verdict
     - 1 of 52 items fails
     - 52 items pass
     - 52 items pass

Each solve had 196,386 VSS and 111,438 VDD segments taken at the rail's
width under both rules, and the new rule turned none down. The 69.2% item is
a segment between two nodes inside the VSS pin shapes of ``DECAP_73437``, on
no rail. The geometry of the former 87.6% point follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - Rail
     - VSS Metal1 follow-pin, 0.44 um, box (704.90, 351.32, 2075.74, 351.76)
   * - Cell
     - ``fanout9816`` (sg13g2_buf_2) at (888.96, 351.54), N, driving six
       scan flops' SCE pins, 0.2 nW of leakage in both runs
   * - VSS pin shapes, placed
     - rail strip (888.96, 351.32, 891.36, 351.76), fingers (889.425,
       351.32, 889.685, 352.505) and (890.445, 351.32, 890.705, 352.505)
   * - Solver's nodes
     - (890.455, 351.912) in the second finger, off the rail, and (890.705,
       351.540) on the rail
   * - Current, width
     - 57.78 uA (sign-off solve) and 20.97 uA (group 1 solve), 140.2 uA at
       the case; 0.16 um gave 87.6%, 0.44 um gives 31.9%

The current file does not balance at these nodes (57.78 uA in and 5.4 nA
out at the pin node), so it does not show the rail's current passing
through the pin node. The cause in the solver was not found. The planted
fault ``ir_pin_shape_missing`` drops that finger from the check's copy of
the cell LEF (``tests/faults/ir_pin_shape.py``), and the check then fails
with ``FAIL  bist VSS Metal1 off the grid wires ... 87.6% of 1 (limit 70%),
at (890.46, 351.91)``. A changed DEF cannot serve as the fault, since the
check needs its rows to match the sign-off solve's. The check's layout read
takes 14 s instead of 2 s.

7 Open
======

* The held-net route runs without timing, and the ECO's slack report times
  only the functional mode (sign-off times all three).
* Release 1.4's cells keep their names in the ECO, but the database is read
  back from DEF, so its supply pins are marked special and group members are
  listed in another order. Sign-off's frozen check finds no change.
