==========================
R39 Release 1.4
==========================

1 First Pass on a Clean Clone
=============================

A clean clone of 8870c99 beside the working tree, with an empty build
folder, ran ``make signoff``. Its layout equals layout S11 of run R38 byte
for byte (final DEF and GDS). Both sign-off runs passed every check but
``record``, whose figures were still release 1.3's:

.. code-block:: text

   FAIL  record       16 of 20 items passed, 0 s
           fail cell_area_um2: 6.7441e+05, recorded as 6.42e+05 (within 1.28e+04)
           fail energy_per_macroblock_nj: 52.234, recorded as 51.195 (within 1.02)
           fail power_mw: 19.786, recorded as 19.392 (within 0.388)
           fail wire_length_um: 2.6966e+06, recorded as 2.6061e+06 (within 5.21e+04)

Sign-off's DRC (M1.b included), LVS, antenna, routing, structure, equiv and
rtl checks passed with the spare and decap cells in the layout and the
netlist, and no entry was needed for them.

Two own steps failed. The power breakdown stopped on
``spare_c000_sdfrbp_1_0``, a flop with a tie on its clock pin and no unit
name, so the decoupling budget and the drop check's macro table were
missing. The drop check's BIST case then read 87.6% of the DC limit on one
Metal1 segment off the grid wires (VSS, group 1, at 890.46, 351.91 um).
That segment runs from the rail to the node of a cell's pin that overlaps
the rail, and the next rail segment carries the same 21 uA. The solver had
put the pin node in series with the rail, so the rail's current was taken at
Metal1's minimum width. The cell itself, a scan-enable buffer, draws only
leakage in the BIST run.

.. code-block:: text

   Metal1,890.2050,351.5400,Metal1,890.4450,351.1150,1.954e-09
   Metal1,890.4450,351.1150,Metal1,890.4550,351.9120,1.954e-09
   Metal1,890.4550,351.9120,Metal1,890.7050,351.5400,2.097e-05
   Metal1,890.7050,351.5400,Metal1,892.6950,351.5400,2.097e-05

2 Fixes
=======

* 90742db: the breakdown takes the spare flops off the clock trees' sinks and
  counts spare and decap cells with the top level. It then gave 23.604 mW at
  160 MHz, equal to sign-off's.
* ff47929: the drop check takes a Metal1 segment that runs from a rail wire
  to a node with two or more segments, both ends under the rail's span, at
  the rail's width, since it carries the rail's current. Dead-end segments to
  a pin stay at the minimum width. On the same solves the worst pin segment
  read 69.2% (BIST, VSS) and 53.4% (workload), against the 70% limit. This
  branch has no planted fault of its own; the drop check's two faults still
  fail it.
* The figures of the new layout were recorded with ``signoff run --record``
  on layout S11 (``--only placement,routing,power``, then
  ``power,goals,slack``, then ``bench,placement,power,goals`` for each
  configuration) and committed as ``runs/signoff.csv``.

3 Release Run
=============

RELEASERUN
