=========================================
R09 Global Route Without Overflow
=========================================

1 Run
=====

``make views`` rebuilt the layout from the scripts of commits d2d1b9f and
bfc394f (RTL of b5b2552), and the global route of the route stage ran
without ``-allow_congestion``. For the comparison, the R07 clock-tree database
was routed globally once more with R07's settings, which gives R07's first
global route again. ``flow/congestion_map.py`` drew both from the routers'
guides, and ``flow/congestion_nets.tcl`` listed the nets of each edge that the
router's congestion report names.

2 Cause
=======

R07's first global route left two gcell edges one track short of their
adjusted capacity, and its incremental route after repair four. Earlier
layouts had 18 to 50. They lie at the corners where the channels meet the
centre region: the south-west corner of line 0 (x = 1361 to 1368 um,
y = 367 to 374 um, 19 nets on 18 tracks) and the south-east corner of
coefficient 2 (x = 698 to 706 um, y = 965 to 972 um, 9 nets on 8 tracks).

The nets on the line 0 edge belong to the reconstruction loop. Its edge
registers (``u_reconstruct.g_edge[*].bottom``) sit beside line 1 at
y = 147 um, its write-data registers in front of the mouth at y = 317 to
408 um, and the read logic that they feed at y = 480 to 530 um, so their
wires run north and south along the macro edge. The same edge carries the
read data of the line pair (``u_line_ram_0.read_data``, registers in the
channel at y = 366 um), a clock leaf of ``line_write_data`` and reset buffers
of the loop. The coefficient edge carries two clock trunks and coefficient
write data of ``u_input``.

The map below shows the demand of R07's first global route at the line pair
(left) beside that of this run (right). In R07 the cells of the loop filled
the area in front of the mouth up to the macro edge, and the band of vertical
wires along that edge used all free tracks where it passed the corner.

.. image:: images/r09_congestion_line_pair.png
   :width: 800

3 Fix
=====

* A placement blockage 40 um deep covers the area in front of each channel
  mouth and 20 um beyond the channel on either side. The wires that turn
  round the macro corners there get their tracks, and the loop's cells stand
  back from the edge.
* A collar's address counter logic now joins its channel's fence with its
  whole fan-in cone where that lets no more nets cross the fence's edge.
  Before, a gate joined only with at most one input from outside, so the
  counter's next-state logic stayed outside, was placed behind the FIFO
  macro, and its long wires crossed the east bank twice.
* laypnr's repairs no longer cure nets against switching neighbours. On the
  reset trees these cures strung up to 40 ``sg13g2_buf_16`` in a line from
  the synchronizer to the west collars, and after the clock tree recovery at
  ``u_coefficient_ram_3`` missed by 1.5 ns in a trial with the other two
  changes. No limit of the specification concerns crosstalk.

The first global route now ends without overflow, and the route stage stops
on any.

4 Result
========

The figures of the flow's own reports are compared below. Slack is the
worst of every mode at the corner named, from the flow's estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - R09
   * - Placement, setup WNS (slow, ideal clocks)
     - -0.494 ns (FIFO collar counter)
     - +0.830 ns
   * - Clock trees, setup WNS
     - -0.190 ns
     - +0.622 ns
   * - First global route, edges short of tracks
     - 2
     - 0
   * - Global route after repair, edges short of tracks
     - 4
     - 0
   * - Global route, setup WNS before and after repair
     - +0.416, +0.216 ns
     - +0.708, +0.685 ns
   * - Routed and extracted, setup and hold WNS
     - +0.462, +0.068 ns
     - +0.587, +0.074 ns
   * - Router violations after fill
     - 0
     - 0
   * - Cell area, routed
     - 636,369 um2
     - 626,011 um2

The repair on routed wires still reroutes its changed nets globally over the
routed design, and there 16 gcell edges went over their adjusted capacity
(all with free tracks). Detailed routing cleared them, and the final route has
no violation. The flow's estimates above are not sign-off's; section 5 gives
sign-off's figures on this layout.

5 Sign-off
==========

``signoff run signoff/ime.toml -j 8``, with ``-D layout=`` set to a copy of
this layout, judged it. Every check passed but ``record``, whose figures were those of
R07 (wire length 2.456 m against 2.566 m recorded, for example), so the
verdict was SIGNOFF FAIL. The run's main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - R09
   * - Setup WNS, slow corner (func, capture)
     - +0.100 ns
     - +0.693 ns
   * - Hold WNS, fast corner
     - +0.079 ns
     - +0.079 ns
   * - Power, workload
     - 38.2 mW
     - 37.1 mW
   * - Static drop at peak
     - 0.30%
     - 0.30%
   * - Wire length
     - 2.57 m
     - 2.46 m
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Sign-off read setup 0.106 ns better than the flow's routed extraction
(+0.587 ns). With the FIFO collar path gone, the worst endpoints are ordinary
logic paths, on which the kit's cell libraries of this flow time about
0.24 ns slower than the platform's copy that sign-off reads
(``runs/r08_timing_correlation.rst``).
