============================
R06 First whole sign-off run
============================

1 Run
=====

``signoff run signoff/ime.toml -D layout=build/snap1 --record`` on a copy of
the first routed layout with two lanes (flow scripts as later committed in
86dcb7e, RTL of b5b2552). Every mode was timed at the slow, typical and fast
corners with extracted parasitics. The run took 21 minutes on six cores.

2 Result
========

The verdict was SIGNOFF FAIL: 25 checks passed and 4 failed. The figures
below are the run's own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner
     - -0.056 ns (one endpoint, func and capture)
   * - Hold WNS, fast corner
     - +0.105 ns
   * - Power, workload
     - 43.2 mW (clock 10.4 mW, macros 3.0 mW)
   * - Static drop
     - 4.29 mV, 0.36% of 1.2 V (limit 1.6%)
   * - Utilization, final
     - 59.2% (cells 666,881 um2, macros 1,155,200 um2)
   * - Router violations
     - 0
   * - DRC markers
     - 16
   * - Lines and branches covered
     - 98.3% and 95.3%
   * - Mutants caught
     - 100% of all, 90% of control

The four failures and their causes:

* ``structure``: the scan lock-up latch was not listed under ``[[allow]]``.
  It is now listed with its reason.
* ``drc``: 16 markers of rule 3.1 (TopMetal2 pin off the 5 nm grid) on the
  supply taps. The tap corners were computed from W / 20 and rounded to
  1 nm. ``flow/pdn.tcl`` now snaps them to the manufacturing grid.
* ``slack``: -0.056 ns from ``u_reconstruct.line_step`` to ``B_MEN`` of
  ``u_line_ram_0``. Sign-off's extraction timed this path 0.35 ns slower
  than the flow's, so the routed-wire repair now keeps 0.45 ns of setup in
  hand.
* ``electrical``: two SCD pins with 2.53 and 2.57 ns slews against 2.507 ns,
  reached by scan chains that hopped over macros (a sort-order fault in the
  stitching script), and two ``B_BIST_DIN`` pins of ``u_fifo_ram_0`` driven
  from a tie cell beyond the macro. The stitching now sorts by strip first,
  and tie cells sit at the pin they tie.
