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

A clean clone of fb1cfd6 beside the working tree, with an empty build
folder, ran ``make signoff`` and then ``make release``.

.. code-block:: text

   git clone /work/main r39f && cd r39f && ln -s EMPTY_FOLDER build
   make signoff      # exit 0 after 111 minutes
   make release

``make signoff`` gave SIGNOFF PASS for ``ime`` and ``ime_160`` (30 checks
each, record included). Both BIST power cases passed (12.42 and 14.84 mW),
and both power breakdowns equal sign-off (19.786 and 23.604 mW). The own
checks passed at both grades: the floorplan check on the placed layout (46
and 6 items) and on the final one (10 items), scan shift through 8 of 8
chains with the 246 spare flops counted apart, the four-state and BIST
netlist runs at 7.5 and 6.25 ns, drop and density (52 items), the abstract
check against the released footprint, and the integration figures of both
grades. The decoupling budget reads 84 mV of first droop (estimate) against
36 mV, 2.85 nF short. The final DEF and GDS equal layout S11's byte for byte.

``make release`` then gave SIGNOFF PASS for ``ime`` (31 checks, all 53
planted faults caught, the nine spare and decap faults among them) and for
``ime_160`` (30 checks; its configuration lists no faults), exit 0 after
65 minutes. It first checked that the copies in ``build/ime/ir`` were made
from the current DEF and inputs.

The figures of the release layout are below.

=========================================  ============  ============
Figure                                     133 MHz       160 MHz
=========================================  ============  ============
Setup slack, every mode (ns)               +1.471        +0.761
Hold slack, every mode (ns)                +0.058        +0.058
Workload power, sign-off (mW)              19.79         23.60
Energy per macroblock (nJ)                 52.23         51.93
Cells after synthesis                      30,106        30,106
Cell area (um2)                            674,412       674,412
Wire length (um)                           2.6966e6      2.6966e6
Decap cells, estimate (nF)                 1.875         1.875
Worst static drop at the case (%)          0.62          0.62
Worst density, Metal1 pin segments (%)     69.2          69.2
=========================================  ============  ============

The static drop and density are judged once, on the 160 MHz runs, for both
grades.
