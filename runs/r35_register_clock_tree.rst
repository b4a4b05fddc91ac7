=========================================
R35 Register Clock Tree at 160 MHz
=========================================

1 Cause
=======

In shift mode both clocks come from one 50 MHz source in phase, so the
register-port words into the core (``u_registers.u_port.held_*``) are timed
there as within one clock. The tree of ``reg_clk`` (82 sinks) ended 1.2 to
1.4 ns before that of ``core_clk``, and hold repair made up the difference
with delay cells. In func mode the same paths are crossings bounded to one
core period without clock latency, and the delay cells stood inside that
bound (six cells and 3.7 ns on the held write flag into
``u_registers.u_file.threshold_diag`` in run R31, -0.135 ns at 6.25 ns).

The scan lock-up latch drives only the scan input of
``u_registers.u_file.read_data``. In func and capture, where ``scan_en`` is
0 by case analysis, the timer still checked it from the falling edge of
``reg_clk`` to ``core_clk``, as a synchronous path between asynchronous
clocks. At 6.25 ns that gave a window of 1.25 ns and a hold check where the
edges of the two clocks meet, for which repair put three delay cells on the
path (-0.205 ns in run R31).

2 Fix
=====

Commit fcece54 bounds the lock-up latch path in func and capture like the
register crossings: the latch is found by name and cell
(``scan_lockup_latch``, ``sg13g2_dllrq_1``), and paths through its Q get
``set_max_delay`` of one core period with ``-ignore_clock_latency`` and no
hold check, with the reason in the constraints. Shift still times it as
within one clock. The latch is put in with the scan chains at layout, so the
exception is set only where the latch exists. Synthesis gives the same
netlist with the new constraints.

Commit 16fe0f5 gives ``reg_clk`` the core tree's insertion delay. After the
trees are built, ``sg13g2_buf_4`` cells, a cell of the core tree, are added
one at a time at the root of ``reg_clk`` until its mean arrival at the
registers is within half a buffer of ``core_clk``'s at the slow corner. The
chain is kept from repair by ``dont_touch``. On the tree of Before (below),
a buffer added about 0.12 ns at the slow corner and 0.05 ns at the fast one,
the ratio of the core tree, so the match holds at both corners. The tree stage now logs both clocks' mean,
first and last register arrival and their spread at both corners, after the
tree and after repair, beside the macro clock advance. The advance of 0.9 ns
on the macro clock pins and the clock gates ahead of their leaf buffers are
unchanged.

3 Runs
======

Three builds at ``GRADE=160`` on this machine, each from synthesis with the
current RTL, are compared below.

============  ===================================================================
Build         Content
============  ===================================================================
Before        commit 73567c7, ``make final GRADE=160`` (the flow before R35)
After         commits fcece54 and 16fe0f5, ``make final GRADE=160``
Constraints   commit fcece54 alone, tree stage only, on the placement of After
============  ===================================================================

Before and After were judged by ``signoff run signoff/ime_160.toml -j 4
--only slack,electrical,clocks`` (After also ``sdc,constrained,exceptions``)
and by ``signoff run signoff/ime.toml -j 4 --only slack`` (After also
``clocks``) on the same final layout, each into its own folder. The path
classes come from ``make path-classes`` with ``PATHS_SLACK_MAX=25`` on the
final DEF and sign-off's slow-corner SPEF, for each mode and grade. The
delay cells on the two paths were counted on the worst path of each, timed
by the flow on the routed database with its own extraction. The constraint
comments were reworded after the After layout was built, and the tree stage
was then rebuilt from synthesis with the committed files: its database came
out byte for byte the same.

The tree stage of After logs the two trees as below.

.. code-block:: text

   reg_clk insertion: 14 sg13g2_buf_4 at the root, 0.473 to 2.140 ns against 2.122 ns (slow)
   clock arrival built slow: core_clk 2.122 ns (1.213 to 2.180, skew 0.967), reg_clk 2.140 ns (2.139 to 2.142, skew 0.003), macros 1.213 to 1.263 ns
   clock arrival built fast: core_clk 0.878 ns (0.486 to 0.931, skew 0.445), reg_clk 0.913 ns (0.911 to 0.914, skew 0.002), macros 0.486 to 0.537 ns
   clock arrival repaired slow: core_clk 2.122 ns (1.213 to 2.180, skew 0.967), reg_clk 2.182 ns (2.181 to 2.184, skew 0.003), macros 1.213 to 1.263 ns
   clock arrival repaired fast: core_clk 0.878 ns (0.486 to 0.931, skew 0.445), reg_clk 0.925 ns (0.924 to 0.927, skew 0.002), macros 0.486 to 0.537 ns

The spread of ``core_clk`` includes the collar registers on the macros'
advanced branch (1.213 ns). Sign-off's figures of the 160 MHz runs are
given below.

.. code-block:: text

   Before  figures: period_ns=6.25 setup_slack_ns=0.090493 hold_slack_ns=0.048505
   After   figures: period_ns=6.25 setup_slack_ns=0.41956 hold_slack_ns=0.050227 timed_endpoints=35949 exceptions=32 excepted_endpoints=864 max_delays_ns=6.25
   After   PASS  exceptions   3 of 3 items passed
   After   PASS  clocks       24 of 24 items passed
   After   PASS  constrained  26 of 26 items passed
   After   PASS  sdc          33 of 33 items passed

4 Figures
=========

The table compares the builds with run R31, the release 1.2 layout judged
at 6.25 ns. Insertion is sign-off's mean clock arrival at the registers.
Class slacks are the worst setup endpoint of the class at the slow corner,
in func, capture and shift.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R31
     - Before
     - After
   * - ``core_clk`` insertion, slow and fast
     - -
     - 1.680, 0.722 ns
     - 1.949, 0.832 ns
   * - ``reg_clk`` insertion, slow and fast
     - 1.4 ns shorter than ``core_clk``
     - 0.470, 0.203 ns
     - 2.150, 0.919 ns
   * - Sign-off's ``clock_skew_ns``
     - -
     - 0.251 ns
     - 0.312 ns
   * - Delay cells, ``held_write`` to ``threshold_diag``
     - 6
     - 2
     - 0
   * - Delay cells, lock-up latch to ``read_data``
     - 3
     - 3
     - 0
   * - Hold cells in the layout (repair census)
     - -
     - 162 (122 delay cells)
     - 83 (21 delay cells)
   * - Crossing class at 6.25 ns
     - -0.135 ns (func)
     - +0.808, +0.808, +15.444 ns
     - +1.503, +1.503, +14.673 ns
   * - Crossing class at 7.5 ns
     - -
     - +2.058, +2.058, +15.444 ns
     - +2.753, +2.753, +14.673 ns
   * - Lock-up class at 6.25 ns
     - -0.205 ns (func)
     - +0.090, +0.090, +8.841 ns
     - +5.488, +5.488, +8.993 ns
   * - Lock-up class at 7.5 ns
     - -
     - +1.341, +1.341, +8.841 ns
     - +6.738, +6.738, +8.993 ns
   * - Gate enable class, func, 6.25 ns
     - +1.237 ns
     - +1.384 ns
     - +1.653 ns
   * - Macro read class, func, 6.25 ns
     - +0.217 ns
     - +0.822 ns
     - +0.867 ns
   * - Setup, slow corner, 6.25 ns
     - -0.212 ns
     - +0.090 ns
     - +0.420 ns
   * - Setup, slow corner, 7.5 ns
     - +1.038 ns
     - +1.340 ns
     - +1.432 ns
   * - Hold, fast corner, func, capture, shift
     - +0.031 ns
     - +0.049, +0.049, +0.049 ns
     - +0.058, +0.058, +0.050 ns

With the constraints alone, the tree stage put 219 hold buffers in, five
delay cells on the worst held write path into ``threshold_diag`` and none on
the lock-up path. With the tree as well it put in 3, and none on either
path. The flow's own timing of the routed After layout reads +0.359 ns of
setup and +0.041 ns of hold.

The chain matches the trees as the placement estimates them. Once routed,
the core tree reads 0.17 ns shorter and the chain's delay stays, so
``reg_clk`` arrives 0.20 ns after ``core_clk`` at the slow corner and
0.09 ns after it at the fast one. In shift that adds hold margin to the
register-port words into the core and takes it from the core's words into
the register port. The flow's timing of the routed After layout gives these
at the fast corner:

=====================================================================  ===========  ==========  ===================
Path in shift                                                          Before (ns)  After (ns)  Hold cells, before
                                                                                                and after
=====================================================================  ===========  ==========  ===================
``u_registers.u_file.acknowledge`` to its synchronizer's first stage   +0.701       +0.041      0, 1
``u_registers.u_file.read_data`` to ``u_registers.u_port.reg_rdata``   +0.677       +0.103      0, 0
=====================================================================  ===========  ==========  ===================

The acknowledge path took one ``sg13g2_buf_1`` of hold repair in After.
Aiming the chain at the routed tree, about 0.15 ns lower, would leave both
directions with margin, and was not tried.

5 Not Run
=========

Sign-off ran only the checks named above, so the bench, power, drop,
routing, DRC and LVS of the After layout are unchecked. At 6.25 ns the slack
check fails on both builds only because the two ``ime_160`` setup rows of
``signoff/pending`` no longer have a miss under them. The rows were left,
since the 160 MHz grade is signed off on the layout of ``make signoff``,
which this run did not rebuild. The electrical check fails on both builds on
one port buffer: on the 160 MHz build the repairs leave
``s_axis_tdata[23]`` (and, Before, ``core_rst_n``) wired straight to logic.
This predates R35 and was not chased. The route stage was not run again
after the comment changes. The layout at the 133 MHz grade (``build/ime``)
was not rebuilt, and the constraints alone were not routed.
