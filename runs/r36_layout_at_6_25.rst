===================================
R36 Layouts Built at 6.25 ns
===================================

1 Runs
======

Run R31 signed off the release 1.2 layout at 160 MHz as built for 7.5 ns.
Placement, tree, hold and routed repair had all aimed at 7.5 ns, and 68
endpoints missed 6.25 ns by up to 0.212 ns. Here the flow builds the layout
at 6.25 ns, and each layout is judged by sign-off's slack and electrical
checks at both grades. Three layouts were built, each from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Layout
     - Commit
     - Content
   * - A
     - 31036a7
     - Release 1.2 RTL, flow at ``GRADE=160``, collar cones in the channel
       fences (section 2)
   * - B
     - 7cb04d5 and the port buffer change of d697c0a
     - A with the carry-save lane and cost sums of R34, ``LAYOUT_GRADE=160``,
       port buffers kept (section 3)
   * - C
     - d697c0a
     - B with the carry-save feature sums of R33 and the register clock tree
       and lock-up latch bound of R35

.. code-block:: text

   make final                                   (B; C with BUILD=build/c37)
   GRADE=160 signoff run signoff/ime_160.toml -j 4 -D layout=LAYOUT --only slack,electrical --out ...
   GRADE=133 signoff run signoff/ime.toml     -j 4 -D layout=LAYOUT --only slack,electrical --out ...
   GRADE=160 signoff run signoff/ime_160.toml -j 8 -D layout=build/ime --out build/r36/ime_160   (B, whole)

2 Collar Counters at 6.25 ns
============================

At the 160 MHz placement of R31 the address counter of FIFO RAM 1's BIST
collar missed by 0.347 ns (path estimate) and the flow's own report by
0.685 ns. The counter's flops stood in the channel fence, while its
next-state logic was placed south of the macro, about 160 um away, with two
weak cells driving 0.057 and 0.086 pF. The fence rule takes a gate's fan-in
cone into the channel only if that adds no crossing of the fence's edge.
The eight bits share their decode (direction, first and advance), so the
cone of any one bit adds a crossing for the shared gates, and none joined.

``flow/macros.tcl`` now tries the cones of one collar register bus
together. Every channel takes about 107 more cells (343 against 236), and
on the same netlist the counters keep +0.49 ns at placement at 6.25 ns. The
rule first took every wrapper bus, and was narrowed to the collar buses,
which gave the same groups.

3 Port Buffers
==============

Layout A passed slack at both grades and failed the electrical check at
both: ``s_axis_tdata`` 5, 6, 7, 19 and 23 met logic with no buffer. The
placed DEF already shows ``s_axis_tdata[19]`` wired to a gate's input,
so setup repair at placement had taken out those input buffers, which it
had not done at 7.5 ns. The 199 port buffers are now dont_touch from the
start of placement, and layout B passes the electrical check at both
grades.

4 Figures
=========

Slack is sign-off's, at the slow corner for setup and the fast corner for
hold, in func (capture gives the same figures here).

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Figure
     - R31
     - A
     - B
     - C
     - Limit
   * - Setup, 6.25 ns
     - -0.212 ns
     - +0.105 ns
     - +0.113 ns
     - +0.704 ns
     - 0
   * - Setup, 7.5 ns
     - +1.038 ns
     - +1.355 ns
     - +1.292 ns
     - +1.455 ns
     - 0
   * - Hold, fast corner, every mode
     - +0.031 ns
     - +0.060 ns
     - +0.037 ns
     - +0.036 ns
     - 0
   * - Electrical, both grades
     - pass
     - fail (5 ports)
     - pass
     - pass
     - pass
   * - Flow's routed slack, setup / hold
     - -
     - +0.084 / +0.059 ns
     - +0.089 / +0.035 ns
     - +0.710 / +0.027 ns
     - -

On layout A, ``make path-classes`` with sign-off's SPEF at 6.25 ns lists
only two setup endpoints within 0.5 ns: the lock-up latch's path into
``u_registers.u_file.read_data`` (+0.105 ns) and one register crossing
(+0.449 ns). The feature, lane, cost, edge and transform classes that
missed in R31 all keep more than 0.5 ns once placement, tree and routed
repair aim at 6.25 ns. R31's misses came from repair at 7.5 ns, not from
the logic's depth.

On layout C the worst setup path at 6.25 ns runs inside the original
block's transform (+0.704 ns), and the worst hold at the fast corner is the
acknowledge into its ``reg_clk`` synchronizer in shift (+0.036 ns), where
the register clock ends after the core clock once routed (run R35). Func and
capture keep +0.055 ns of hold.

The netlist of layout C was proved equal to the RTL of release 1.2 as
amended by R29 (commit 73567c7) with ``make equivalence-reference
EQ_REFERENCE=73567c7``: EQUIVALENT, exit 0, registers free, ``scan_en`` at 0.
The three RTL changes of R33 to R35 together keep every register and its
cycle.

The whole ``signoff/ime_160.toml`` run of layout B (without ``--record``,
with the two ``ime_160`` rows still in ``signoff/pending``) passed 28
checks, among them drc, lvs, antenna, power (23.45 mW, 51.59 nJ per
macroblock), ir, gatesim, bench, mutants, rtl and equiv. It failed slack only
on the two pending rows with nothing under them, and record, whose rows are
still those of the release 1.2 layout (setup -0.212 ns, 29,225 cells after
synthesis against 30,160 here). It took 47 minutes, 43 of them for drc.

5 Not Run
=========

* ``make signoff`` with the power, drop and density, BIST power and own
  checks on layouts A and C, and the planted faults of ``--release``.
* The signoff/pending rows of the grade fail on B and C only as rows with
  nothing under them to fail.
