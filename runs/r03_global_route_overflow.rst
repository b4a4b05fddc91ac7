================================================================
R03 First global route: power via stacks block the centre region
================================================================

1 Run
=====

The placed design (three lanes, commit 65e3be4) with eight stitched scan
chains was routed globally on Metal1 to Metal5, with the layer adjustments
of the flow (0.65 on Metal2, 0.5 on Metal3, 0.15 above).

2 Finding
=========

Global routing overflowed by about 110,000 tracks, and 16% of the die was
above capacity. The worst spot (500%) was beside the line-buffer pair, where
about 2,800 nets cross the horizontal line y = 490 um over 1,184 free tracks.
A trial detailed route stalled at about 37,600 violations.

The TopMetal1 straps stood every 25 um, and the grid feeds every Metal1 rail
that a strap crosses through a via stack. Those stacks took about 15% of the
Metal2 to Metal4 tracks across the centre region.

3 Fix
=====

The TopMetal1 pitch is now 100 um (commit dd53793). Each 4 um strap then
carries about 2.5 mA each way at 1.25 times an assumed 100 mW peak, and
drops about 5 mV over its 760 um, within the 24 mV budget.

.. list-table::
   :header-rows: 1

   * - TopMetal1 pitch
     - Overflow (tracks)
     - Die above capacity
     - Wire length
     - Trial detailed route
   * - 25 um
     - about 100,000
     - 17%
     - 7.4 m
     - stalls near 37,600 violations
   * - 50 um
     - about 50,000
     -
     - 6.0 m
     - not run
   * - 100 um
     - about 28,000
     - 7%
     - 5.7 m
     - 35,600, 3,200, 1,200, 700 in the first passes

4 Open
======

The remaining overflow at 100 um is taken up in the clock-tree and routing
stages (run records that follow). The drop at the real workload power is
checked at sign-off.
