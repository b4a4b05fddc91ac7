===========================================
R01 First synthesis and the choice of LANES
===========================================

1 Purpose
=========

The lane count is the parameter that moves area most. The specification
sets it once, at the first synthesis of the whole RTL, to the value whose
cell count is nearest 31,000.

2 Run
=====

The RTL of commit 65e3be4 was synthesized three times with the flow's
synthesis script (slow corner, technology LEF, 7.5 ns, registers kept), once
for each lane count. The counts below are the synthesized cells, macros
included, as the synthesis report gives them.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Cell area (um2, with macros)
     - Distance from 31,000
   * - 2
     - 29,102
     - 5,046
     - 1,631,754
     - 1,898
   * - 3
     - 33,350
     - 5,666
     - 1,698,683
     - 2,350
   * - 4
     - 37,730
     - 6,286
     - 1,765,299
     - 6,730

3 Decision
==========

LANES is 2. Each added lane costs about 4,300 cells (a directional lane of
about 3,600 cells and the wider winner select and cost paths). With two
lanes every block is tried with DC and one directional mode, chosen by the
feature rule or the default list. Throughput does not change: the workload
run measured 352 cycles per macroblock and a 22-cycle loop with two lanes,
as with three.

The earlier synthesis of commit 658c471 (first RTL, before the lanes shared
their edge filters) gave 29,023, 33,558 and 38,113 cells, so the choice
does not depend on that change.

4 Not covered
=============

The counts are from synthesis alone. Scan flops, the clock trees and
timing repair add area after this point; they are reported in later runs.
