===============
R42 Release 1.5
===============

1 Sign-off on a Clean Clone
===========================

A clean clone of 3fded6f beside the working tree, with an empty build
folder, ran ``make signoff`` (``VARIANT=bist_exit``). It built release 1.4's
layout with ``VARIANT=base``, whose final DEF and GDS equal release 1.4's
byte for byte (d822bee6 and c20d45c7, run R39), then the ECO, whose final
DEF, GDS and netlist equal those of run R41 (889c5adb, 24080d17 and
9a8fdb21). The target exited 0 after 5,725 s.

.. code-block:: text

   git clone /work/main r42 && cd r42 && ln -s /var/cache/kerkrade-ime/r42 build
   make signoff
   SIGNOFF PASS ime_bist_exit: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ime_bist_exit_160: 31 passed; not applicable: rebuilt, levels, faults

Both configurations passed lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, frozen, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, goals and record. The main items
are given below.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - ``ime_bist_exit`` (7.5 ns)
     - ``ime_bist_exit_160`` (6.25 ns)
   * - frozen
     - 10 of 10 (ports, base layers, pins, outline, Via4 to TopMetal2 with
       0 changes)
     - 10 of 10
   * - goals
     - 13 of 13: 0 cells added, removed, resized or moved, 6 nets rerouted,
       setup +1.470858 ns, hold +0.057997 ns
     - 13 of 13: the same cells and nets, setup +0.760460 ns, hold
       +0.057997 ns
   * - equiv, rtl
     - 6 of 6 against the patched RTL synthesized again, 7 of 7 against the
       patched RTL
     - -
   * - drc, lvs
     - 3 of 3 (M1.b included), 10 of 10
     - 3 of 3, 10 of 10
   * - mutants
     - 2 of 2; survivors 4, 30 (carry-save sums), 95, 100 (BIST control)
     - 2 of 2; the same survivors
   * - power
     - 19.786 mW, 52.24 nJ a macroblock
     - 23.605 mW, 51.93 nJ a macroblock
   * - record
     - 20 of 20
     - 20 of 20

The BIST power cases gave 12.414 mW and 14.836 mW, and both power
breakdowns equal sign-off's figure (19.786 and 23.605 mW; 28.139 and
33.602 mW with the macros at their traced port states). The decoupling
budget is release 1.4's: 179.0 pC a cycle, 245.4 pF intrinsic, 1,875 pF of
decap, a first droop of 84 mV estimated against 36 mV, and 2,853 pF short.

The own checks passed on the ECO layout at both grades.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Floorplan check, placed and final
     - placed items pass on the copies of the base layout's DEFs; final 10
       items pass, spare ties accepting the 7 listed pins of the 3 used
       cells
   * - Scan shift
     - 8 of 8 chains, 5,066 scan flops, 246 spare flops apart
   * - Four-state
     - 6 of 6 runs at 7.5 ns and at 6.25 ns
   * - BIST on the final netlist
     - 2 of 2 runs at 7.5 and 6.25 ns, first beat at enable fall + 6, FAIL
       mask 0x200 with the stuck cell
   * - Drop and density
     - 52 items; workload drop 0.46%, BIST 0.62% (VSS, group 0); density
       69.2% (BIST, VSS, Metal1 pin segments), 53.4% workload
   * - Abstract
     - pins and obstructions equal to the released footprint
   * - Integration figures
     - six items at each grade; the view check loads 6 views at each grade

.. code-block:: text

   bist-netlist PASS  FAIL mask 0x200 as expected, first beat at enable fall + 6, at 6.25 ns
   PASS  bist VSS Metal1 off the grid wires (106187 segments at the minimum width) 0.692 mA/um
         at 54.41 mW, 69.2% of 1 (limit 70%), at (1211.95, 26.84), group 1 of 3
   PASS  spare ties  0 faults ; 7 listed pins of 3 used cells accepted

Against the integration notes of release 1.4 (run R39) the tap currents
moved by up to 0.003 mA and the block's intrinsic capacitance by 0.1 pF.
The clock arrivals, view slacks, drop table, density table and BIST times
are unchanged.

2 Continuous Integration
========================

``.ci/run`` on another clean clone of 3fded6f with an empty HOME passed 9 of
9 steps in 995 s while the sign-off above shared the machine: on the base
layout lint, bench with mutants and coverage (445 s), unit benches,
placement, equivalence, early checks at both grades and the floorplan
check, and on the patched RTL lint and bench at both grades (296 s).

3 Release Run
=============

``make release`` on the same clone of 3fded6f (4,318 s) gave SIGNOFF PASS
for ``ime_bist_exit_160`` (32 checks, its one planted fault caught) and
SIGNOFF FAIL for ``ime_bist_exit``, whose faults check caught 55 of its 56
planted faults:

.. code-block:: text

   ERROR faults       55 of 56 items passed, 2198 s
           error ir_pin_shape_missing: the command fails without the fault: ...
   FAIL  layout not read: [Errno 2] No such file or directory: 'build/ime_bist_exit/ir/cells.lef'

The fault's command named the cell LEF that only its build writes, so its
clean run could not read one. In a09a9ef the drop check reads a cell LEF
named ``cells.lef`` beside the copies of the power runs where one stands,
and the kit's otherwise, and prints which. The fault's build writes that
copy without the pin shape, and its command names no LEF. make signoff
leaves no such copy, so its runs read the kit's LEF as before. On copies of
the clone's drop inputs the check then passed with the kit's LEF and failed
with the faulted copy (``FAIL  bist VSS Metal1 off the grid wires``).

The clone was brought to a09a9ef, which changes the two files above, the
tools README and no layout input (``make release-inputs`` found the copies
made from the current final DEF and inputs), and the 133 MHz configuration
was run again at the release bars:

.. code-block:: text

   GRADE=133 signoff run signoff/ime_bist_exit.toml -j 12 -D layout=build/ime_bist_exit --release
   PASS  faults       56 of 56 items passed, 1684 s
   SIGNOFF PASS ime_bist_exit: 32 passed; not applicable: rebuilt, levels

The run took 3310 s, and every one of the 56 planted faults was caught, the
ECO's own four among them.

4 Open
======

* The 160 MHz configuration's release run is that of 3fded6f. Its
  configuration, the layout and the checks that it runs are the same at
  a09a9ef.
* make signoff was not repeated at a09a9ef, whose changes touch no file
  that it reads but the drop check's choice of cell LEF, which reads the
  kit's in that run.
