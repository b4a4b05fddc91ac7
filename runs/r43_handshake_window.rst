==============================
R43 Register Handshake Window
==============================

1 Question
==========

The register port's access times (interface specification, sections 4.5
and 5.4) took the first core edge after step 2 to miss the request only
within the synchronizer's setup time. The constraints bounded the request
and acknowledge levels into their first synchronizer stage to one core
period with ``-ignore_clock_latency``, so nothing compared the window in
which an edge misses a level with those figures. The run measures the window
on the release 1.5 layout, chooses a bound that counts the clock trees, and
signs off both grades with it on that layout.

2 Window on the Release 1.5 Layout
==================================

The final netlist and the flow's SPEF of release 1.5 were timed in sta with
the two bounds set to 1.0 ns without ``-ignore_clock_latency``, so that the
arrival holds the launching tree and the required time the capturing tree.
At the slow corner, with the 5% derates of the constraints (late launch,
early capture) and 0.2 ns of setup uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Launch tree (ns)
     - Capture tree (ns)
     - Clock-to-output and wire (ns)
     - Setup (ns)
   * - Request, ``reg_clk`` to ``core_clk``
     - 2.251
     - 1.836
     - 0.361
     - 0.325
   * - Acknowledge, ``core_clk`` to ``reg_clk``
     - 2.029
     - 2.033
     - 0.423
     - 0.361

The request's window is therefore 1.10 ns, 1.30 ns with the uncertainty,
and the acknowledge's 0.78 ns and 0.98 ns: a bound of 1.0 ns fails the
request by 0.301 ns. At the fast corner the windows are 0.63 and 0.53 ns with
the uncertainty. The layout thus already holds a window of more than three
times the stage's setup time at the slow corner, which section 4.5 did not
allow for.

A bound of 1.25 ns would keep every 160 MHz access before the next
``reg_clk`` edge, but the request misses it by about 0.05 ns, which would
need an ECO. A bound of 1.5 ns is met as the layout stands and gives the
access times below, so it was chosen for both levels and both grades.

=======  ===========  ==================  ==================================
Grade    Core period  Latest end after    Against the next ``reg_clk`` edge
                      step 2
=======  ===========  ==================  ==================================
133 MHz  7.5 ns       24.0 ns             up to 4.0 ns after it
160 MHz  6.25 ns      20.25 ns            at least 1.25 ns before it, or up
                                          to 0.25 ns after it when the
                                          first core edge falls within the
                                          window
=======  ===========  ==================  ==================================

3 Constraints and Layout
========================

``ime_func.sdc`` and ``ime_capture.sdc`` set ``set_max_delay
$handshake_window`` (1.5 ns in ``ime_grades.tcl`` for both grades) on the
two levels, without ``-ignore_clock_latency``; hold stays cut. Sign-off's
``--only sdc,constrained,slack`` runs of both ECO configurations passed with
them on the release 1.5 layout (33, 26 and 57 items).

A changed constraint is an input of synthesis and every layout stage, and a
bound that timing-driven placement sees could move the layout. The layout
stages therefore read the constraints of release 1.5, made in
``build/layout_constraints`` from ``constraints/`` with
``flow/layout_constraints.patch`` (``git diff a09a9ef -- constraints``)
taken back. The copies equal a09a9ef's files byte for byte. From an empty
build folder on this machine the flow then rebuilt release 1.4's layout and
release 1.5's ECO byte for byte, before and after the plumbing: final DEF
d822bee6 and 889c5adb, GDS c20d45c7 and 24080d17, ECO netlist 9a8fdb21.
The patch is applied with no fuzz: on a copy of ``constraints/`` with the
request's bound changed to 2.0 ns it failed (2 of 2 hunks), so a later
change of the constraints stops the layout stages until the patch is made
again.

With the bound, sign-off's worst setup figure of every mode is the
request's window at both grades, +0.224074 ns, on release 1.4's layout
(``signoff/ime.toml`` and ``ime_160.toml``, ``--only slack``) and on the
ECO's alike. The ECO's goals, which held release 1.4's +1.470 and +0.760 ns,
now hold that figure, and the figures of both ECO configurations were
recorded again (``--record --only slack,exceptions``: setup_slack_ns
0.224074, max_delays_ns 9 and 7.75; the other figures unchanged). The paths
timed against the period read +1.4709 ns at 7.5 ns and +0.7605 ns at
6.25 ns in sign-off's setup reports of both layouts.

The ECO's slack report (``make eco-report``) gained the window, the worst
setup outside it, and the early end of each level's window, timed with the
hold cut taken off and a zero minimum delay that counts the clock trees. Its
table had run in a subshell of the pipe to ``tee``, so a FAIL line in it did
not fail the script; that was mended, and the first version of the new rows,
which called a command that sta lacks, made the script exit 1 with 16 runs
failed.

4 Sign-off on a Clean Clone
===========================

A clean clone of f0baf7f with an empty build folder ran ``make signoff``,
which exited 0 after 3,250 s.

.. code-block:: text

   git clone /work/main r43 && cd r43 && ln -s /var/cache/kerkrade-ime/r43 build
   make signoff
   SIGNOFF PASS ime_bist_exit: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ime_bist_exit_160: 31 passed; not applicable: rebuilt, levels, faults

The layouts equal those above byte for byte. Both configurations passed
lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, frozen (10 of 10), placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, slack (57 of 57), clocks,
electrical, sdc (33 of 33), constrained (26 of 26), exceptions, goals
(13 of 13) and record (20 of 20).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``ime_bist_exit`` (7.5 ns)
     - ``ime_bist_exit_160`` (6.25 ns)
   * - setup_slack_ns (request window, slow corner)
     - +0.224074
     - +0.224074
   * - Acknowledge window, slow corner
     - +0.4931
     - +0.4931
   * - Worst setup outside the window (setup reports)
     - +1.4709 (``m_axis_tready`` to ``u_output.word_index[7]``)
     - +0.7605 (``core_rst_n`` to a collar register, capture)
   * - hold_slack_ns
     - +0.057997
     - +0.057997
   * - power_mw, energy
     - 19.786 mW, 52.236 nJ
     - 23.605 mW, 51.931 nJ
   * - BIST power case
     - 12.414 mW
     - 14.836 mW

The power breakdowns equal sign-off's figures (28.139 and 33.602 mW with
the macros at their traced port states), the decoupling budget is 2,853 pF
short as before, and the own checks passed at both grades: floorplan check
placed and final, scan shift 8 of 8 chains, four-state 6 of 6 at each
period, BIST netlist check 2 of 2 at each period (first beat at enable fall
+ 6), drop and density 52 items (BIST 0.62%, density 69.2%; workload 0.46%,
53.4%), abstract equal to the released footprint, and the integration
figures of both grades. The view check reads a worst setup of 0.199 ns for
the func and capture SDC views of both grades (1.501 and 0.763 ns before),
the request's window with the flow's SPEF; every other integration figure
equals run R42's. Sign-off's own extraction gives the same path +0.224 ns,
25 ps more; the integration notes (section 9.1) give both figures, each with
its parasitics.

The ECO's slack report with the flow's SPEF, equal on both layouts:

.. code-block:: text

   slack  eco    133  slow  setup handshake window                0.199
   slack  eco    133  slow  setup worst outside the window        1.463  from m_axis_tready
   slack  eco    160  slow  setup worst outside the window        0.763  from u_reconstruct.qp_remainder[0]$_DFF_P_/Q
   slack  eco    160  slow  early window of the request           0.504
   slack  eco    160  slow  early window of the acknowledge       0.174
   slack  eco    160  fast  early window of the request           0.159
   slack  eco    160  fast  early window of the acknowledge       0.049

5 Release Run and Continuous Integration
========================================

``make release`` on the same clone exited 0 after 1,824 s:

.. code-block:: text

   PASS  faults       56 of 56 items passed, 835 s
   SIGNOFF PASS ime_bist_exit: 32 passed; not applicable: rebuilt, levels
   PASS  faults       1 of 1 items passed, 81 s
   SIGNOFF PASS ime_bist_exit_160: 32 passed; not applicable: rebuilt, levels

``.ci/run`` on another clean clone of f0baf7f with an empty HOME passed 9 of
9 steps in 636 s while the release run shared the machine; the base
layout's placement step now reads the layout constraints.
