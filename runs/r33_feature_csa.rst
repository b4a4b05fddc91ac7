===========================================
R33 Carry-Save Sums in the Feature Unit
===========================================

1 Cause
=======

The worst path class of the release 1.2 layout at 6.25 ns is the feature
arithmetic, ``read_tag_data`` to ``odd_part`` in ``u_feature``, with 30
endpoints and -0.211 ns after routing (run R31, section 3). The path decodes
the read kind, which selects between the coefficients of a row pass and the
stored row results of a column pass for 152 input bits and picks the constant
kind of the terms, and then adds up to ten shifted terms of the odd part.
Run R31 proposed a carry-save tree for the weighted sums, ending in one
carry-propagate adder, with a register stage only if that did not suffice.

In the placement of release 1.2's RTL at 6.25 ns (run R31, rebuilt from
commit 73567c7 by the same commands with the same figures) the unit's worst
path, ``read_tag_data[8]`` to ``odd_part[25]``, arrives at 5.260 ns through
24 cells. It spends 1.88 ns on the kind decode and the buffers of its
fan-out, and 3.39 ns on the sum.

2 Change
========

The even and odd sums of ``ime_feature`` are 3:2 compressor trees over whole
26-bit words, six words in three levels and ten words in five, each ending
in one adder. A subtracted term still enters inverted, and the ones that
complete the inversions (three, or two for the odd difference kind) are set
in the free low bits of the first term, which is shifted by at least five
places, in place of the constant that the chained sum added. The input
select, the kind select, every register and its cycle are unchanged, so no
register stage was added. The change is commit 209608f.

A second form was synthesized and placed by the same commands from the
working tree, and not kept. It gave each source (coefficients and row
results) a tree of its own and selected on the carry-save words, so that the
kind decode met the tree outputs only. It took 1,038 cells more than the kept
form, and its worst feature path moved to the coefficient RAM's read register
with less slack than before (section 4).

3 Equivalence
=============

Commit 793d773 adds ``make equivalence-reference``, which proves the
synthesized netlist against the RTL of another commit. With ``make
equivalence`` on the same netlist it shows the new RTL equal to the
committed one. The runs are listed below. The log lines are kept with the
tool files.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Netlist
     - Golden
     - Result
   * - 209608f, ``GRADE=160``
     - RTL of 73567c7
     - Equivalent
   * - 209608f, ``GRADE=160``
     - RTL of 209608f
     - Equivalent
   * - 209608f, ``GRADE=133``
     - RTL of 73567c7
     - Equivalent
   * - 209608f, ``GRADE=133``
     - RTL of 209608f
     - Equivalent
   * - Odd difference constant 3 in place of 2, ``GRADE=160``
     - RTL of 73567c7
     - No answer after 10 minutes, target failed

The RTL of 73567c7 is that of release 1.2 with the assertions of run R29
(commit 4a38e81), and synthesizes to release 1.2's netlist byte for byte
(runs R29 and R32). The proof leaves registers free and holds ``scan_en``
at 0.

4 Timing and Cells
==================

Synthesis and placement ran at ``GRADE=160`` with nothing else changed, and
the setup endpoints of the placement were sorted into classes with ideal
clocks and the placement's wire estimates, as in run R31.

.. code-block:: text

   make synth GRADE=160
   make place GRADE=160
   make path-classes GRADE=160 PATHS_DEF=build/ime_160/place/ime.place.def PATHS_SPEF=

The class line of the feature unit, before and after:

.. code-block:: text

   class         unit                                     worst  misses      TNS  listed  worst path
   registers     u_feature                               +0.422       0   +0.000       8  u_feature.read_tag_data[8]$_DFF_PP0_/Q -> u_feature.odd_part[25]$_DFF_P_/D
   registers     u_feature                               +0.444       0   +0.000       1  u_feature.read_tag_data[7]$_DFF_PP0_/Q -> u_feature.odd_part[25]$_DFF_P_/D

The figures of the three forms are compared below. Synthesis slack of the
class is taken from the synthesis timing report, which times the large
fan-outs without the buffers that are left to layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at 6.25 ns
     - Release 1.2 RTL
     - Carry-save (209608f)
     - Trees per source
   * - Cells after synthesis
     - 29,947
     - 29,959
     - 30,997
   * - Margin of the synthesis estimate, whole block
     - +0.02 ns
     - +0.09 ns
     - +0.10 ns
   * - ``odd_part``, worst slack in synthesis
     - -0.782 ns
     - -0.702 ns
     - not measured
   * - ``even_part``, worst slack in synthesis
     - -0.665 ns
     - -0.451 ns
     - not measured
   * - ``u_feature``, worst slack at placement
     - +0.422 ns
     - +0.444 ns
     - +0.312 ns
   * - ``u_feature``, endpoints under 0.5 ns at placement
     - 8 (4 ``odd_part``, 4 ``even_part``)
     - 1 (``odd_part``)
     - 7
   * - Worst path at placement, cells after the start register
     - 24
     - 29
     - 24
   * - Arrival of that path
     - 5.260 ns
     - 5.240 ns
     - 5.371 ns

The ceiling of both sign-off limit files is 62,000 cells. At 7.5 ns the new
RTL synthesizes to 29,059 cells, with an estimated margin of +0.04 ns for the
whole block (release 1.2: 29,237 cells and +0.12 ns, run R29).

The carry-save form gains 0.022 ns on the worst feature path at placement,
which is within the spread that a new placement brings to other classes, and
it clears seven of the eight endpoints under 0.5 ns. The worst path now
spends 1.68 ns on the decode and its fan-out and 3.56 ns on the tree and its
adder, against 1.88 ns and 3.39 ns before. The chained sums of release 1.2
were already synthesized as a tree (24 cells on the whole path, no ripple
through ten adders), so the explicit compressors do not shorten the sum.
The kind decode and its fan-out to the select remain the long part of the
path, and a copy of the decoded kind in a register of its own would take
them off it, at the cost of a new register.

5 Bench, Mutants and Coverage
=============================

The committed RTL ran the testbench, the standard mutant draw and coverage at
both grades, one after the other:

.. code-block:: text

   make rtl-lint
   GRADE=133 signoff run signoff/ime.toml -j 4 --only design,bench,mutants,coverage --out build/m133
   GRADE=160 signoff run signoff/ime_160.toml -j 4 --only design,bench,mutants,coverage --out build/m160
   make unit-bench

Lint passed, and every item of both runs passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 133 MHz (m133)
     - 160 MHz (m160)
   * - Bench runs
     - 12 of 12
     - 12 of 12
   * - Cycles per macroblock, loop
     - 352, 22
     - 352, 22
   * - Mutants, all modules
     - 29 of 30, 1 proved equivalent
     - 29 of 30, 1 proved equivalent
   * - Mutants, control
     - 18 of 20
     - 18 of 20
   * - Survivors
     - 28, 95, 100
     - 28, 95, 100
   * - Lines
     - 99.858%, 1402 of 1404
     - 99.858%, 1402 of 1404
   * - Branches
     - 96.923%, 504 of 520
     - 96.923%, 504 of 520
   * - Wall time, whole run
     - 542 s
     - 457 s

Both grades drew the same mutants and gave each the same verdict. Survivors
95 and 100 are those of runs R26 and R28, answered there and in run R29
(each caught by an assertion when applied as an RTL patch). Survivor 28 lies
in the changed unit:

.. code-block:: text

   survivor 28 (all): rtl/ime_feature.sv:314: u_feature.odd_terms[73] inverted in 'partial & last', in the logic of u_feature.odd_level_1 (Yosys's $and, pin B, bit 21 of 25)

The mutant inverts the third word of the first odd compressor at bit 21 in
the carry only, so the carry into bit 22 is wrong when the first two words
differ at bit 21. The first two words hold F1, shifted by 6 and 4 in the
sum kind and by 5 and 1 in the difference kind. In a row pass F1 is a
16-bit coefficient, whose bits 15 and up all hold its sign, so the two bits
are equal and the mutant cannot show. In a column pass F1 is a stored row
result, and the mutant can show only when it reaches 2^15 in magnitude (sum
kind) or 2^16 (difference kind). The testbench's coefficients are the DCT of
its 8-bit pixels with at most 3 of noise, at most 2,043 in magnitude, so row
results stay under 2,043 x 276 / 64 = 8,811. Random full-scale coefficients
reach the sums only in the default_modes run, in macroblocks that carry
``coeff_valid`` at 0, whose energies the mode list ignores. No run of the
testbench can therefore show the mutant.

The mutant was written as an RTL patch that recomputes that carry bit, and
run in the feature unit's testbench, whose macroblocks include full-scale and
extreme coefficients. It failed 24 checks:

.. code-block:: text

   ERROR: tests/unit/ime_feature_tb.sv:520: candidate table mismatch at (0, 0): 05e60ad017802f305e60bcc15a000005e00ad0000001805e600001888000 against 05e60ad015a02f305e60bcc15a000005e00ad0000001805e600001888000
   TEST FAIL (24)

So the mutant is caught by the unit testbench, and it survives the system
testbench because that stimulus keeps the sums small. ``make unit-bench``
passed 6 of 6 benches on the committed RTL (``ime_feature_tb`` 202 feature
cycles).

6 Not Run
=========

* The clock tree, routing and sign-off timing at 160 MHz. The routed
  figure of the class (-0.211 ns) was not measured again, and the gain is
  known at placement only.
* Placement at 7.5 ns. The worst slack that the flow itself reports at the
  160 MHz placement (-1.176 ns, against -0.685 ns for release 1.2's RTL) was
  not classified, because reset recovery ahead of the reset tree sets it.
* The seed 2 and 3 mutant draws, gate-level simulation and the planted
  faults.
* A register stage for the kind decode, which would change the registers
  and need a proof other than the one of section 3.
