=============================================
R12 Layout Timed and Extracted as Sign-off Is
=============================================

1 Run
=====

``make views`` rebuilt the layout with the scripts of commit 5754228: the
changes of run R09, and the flow's parasitics, cell libraries and margins
brought into line with sign-off (``runs/r08_timing_correlation.rst``).
``signoff run signoff/ime.toml -j 8 --record`` judged a copy of it, the BIST
power case ran with ``--only power,ir``, and ``make correlation`` compared the
flow's routed timing with sign-off's on it. The own checks ran on the copy
too. A layout rebuilt from an empty build folder in a fresh clone of the same
commit gave the same placed, routed and final DEF, byte for byte.

2 Flow and Sign-off Timing
==========================

The flow now reads the same parasitics and libraries as sign-off. On this
layout its routed timing and sign-off's differ as below (flow minus sign-off
over sign-off's 50 worst endpoints of each mode, setup at the slow corner
and hold at the fast one).

.. code-block:: text

   mode     check  corner           ends  sign-off      flow    worst     mean   spread
   func     setup  slow_1p08V_125C    50     0.501     0.482   -0.046   -0.025    0.010
   func     hold   fast_1p32V_m40C    50     0.078     0.065   -0.015   -0.001    0.004
   capture  setup  slow_1p08V_125C    50     0.501     0.482   -0.046   -0.022    0.014
   capture  hold   fast_1p32V_m40C    50     0.078     0.065   -0.015   -0.001    0.004
   shift    setup  slow_1p08V_125C    50     7.251     7.238   -0.020   -0.010    0.006
   shift    hold   fast_1p32V_m40C    50     0.078     0.065   -0.015   -0.001    0.004

No endpoint reads better in the flow than at sign-off. The routed repair
keeps 0.05 ns of setup in hand, which covers the 0.046 ns that sign-off reads
better at worst. On R07 the same comparison gave a worst difference of
+0.537 ns and a spread of 0.147 ns.

The flow's own reports along the stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - Placement (ideal clocks)
     - +0.968
     - -
   * - Clock trees
     - +0.272
     - +0.072
   * - Global route, before and after repair
     - +0.198, +0.289
     - +0.022, +0.092
   * - Routed and extracted
     - +0.482
     - +0.065

The first global route and the one after repair ended without overflow.

3 Sign-off
==========

The verdict was SIGNOFF FAIL: 28 checks passed and ``routing`` failed on one
Metal1 spacing fault of net ``u_feature.first_tag[0]`` at (1022.68,
1150.80) um. The router adds a small Metal1 patch where it reaches the Q pin
of the flop at the cell's east edge, and its own check passes that patch.
KLayout's DRC of the GDS found nothing there. Routed again alone, the net took
the same patch, so the ECO stage now mirrors that flop in its row and routes
its six nets anew (run R13).

Worst slack by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow, setup / hold (ns)
     - Typical, setup / hold (ns)
     - Fast, setup / hold (ns)
   * - func
     - +0.501 / +0.209
     - +1.224 / +0.166
     - +1.591 / +0.078
   * - capture
     - +0.501 / +0.209
     - +1.224 / +0.161
     - +1.591 / +0.078
   * - shift
     - +7.251 / +0.209
     - +8.211 / +0.166
     - +8.771 / +0.078

The workload drew 36.6 mW, the static drop at peak was 0.33% (3.92 mV), the
cell area 627,244 um2 and the wire length 2.47 m. The own checks passed on the
layout: floorplan check, scan shift (8 chains), four-state reset (6 of 6
runs), BIST on the netlist (2 of 2 runs), drop and density at 1.25 times
peak for both cases, and the abstract check.
