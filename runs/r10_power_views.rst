==============================================
R10 Power Views and Integration Figures on R07
==============================================

1 Run
=====

``make integration-figures BUILD=build/handoff LAYOUT_BUILD=build/r07
SIGNOFF_RUNS=build/r07/signoff`` measured the frozen R07 layout (commit
5b18d30) with the power and figure scripts of the working tree. The target
ran ``power-views`` on the segment currents and pin voltages of R07's two
sign-off drop runs (``signoff/ime.toml`` and ``signoff/ime_bist_power.toml``),
then ``view-check``, then one timing session for each corner. It took 90
seconds on four threads and ended with these lines:

::

  power-views PASS  62 items
  view-check PASS  6 views on build/r07/final/ime.final.v
  integration-figures PASS  six items in build/handoff/views/integration

2 Power Views
=============

``power-views`` makes the same judgement as ``ir-density`` and then writes one
folder per case with a summary, three CSV tables and a drop map. Its new items
check that the DEF is the one the drop run read (by its digest in the run's
report) and that the five taps of each net carry the block's current:

::

  PASS  workload layout build/r07/final/ime.final.def is the DEF that the drop run read (build/ime/final/ime.final.def)
  PASS  workload VDD taps carry 31.822 mA at peak, 31.823 mA from 38.19 mW at 1.20 V
  PASS  bist VSS taps carry 23.085 mA at peak, 23.086 mA from 27.70 mW at 1.20 V

The drop at 1.25 times peak power agrees with the R07 record, which
``ir-density`` made on the same runs. The output of ``ir-density`` itself is
unchanged, line for line.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07 record (ir-density)
     - R10 (power-views)
   * - Drop at 1.25 x peak, workload
     - 4.57 mV VDD, 4.43 mV VSS
     - 4.569 mV VDD at (1727.96, 1258.29), 4.435 mV VSS at (1356.96, 1156.68)
   * - Drop at 1.25 x peak, BIST window
     - 3.65 mV VDD, 3.61 mV VSS
     - 3.646 mV VDD at (1730.88, 1258.74), 3.613 mV VSS at (1356.96, 1156.68)
   * - Highest tap current at 1.25 x peak
     - -
     - 9.72 mA (tap 5, VSS, workload)
   * - Current density at 1.25 x peak
     - at most 34.4% of the DC limit
     - 34.4% (Metal1 pin segments, VSS), rails, straps and vias at most 19.3%

3 Integration Figures
=====================

The six files of ``build/handoff/views/integration`` are entered in the
integration notes, sections 2 to 5. Some lines from them:

::

  typ    core_clk  flops         4965     1.208     1.244     1.377     0.169
  typ    core_clk  port flops     133     1.216     1.254     1.294     0.078
  fill 103882, decap 0, of 141842 components
  T = 632 p + 631 cycles
  run, at most                           58080      7744

``flow/clock_report.tcl`` was also run once by hand at the typical corner on
sign-off's own SPEF of R07:

::

  CLOCK_CORNER=typ CLOCK_NETLIST=build/r07/final/ime.final.v CLOCK_SDC=constraints/ime_func.sdc \
    CLOCK_SPEF=build/r07/signoff/ime/parasitics/typ_1p20V_25C.spef \
    sta -no_init -no_splash -threads 4 -exit flow/clock_report.tcl

It gave a mean ``core_clk`` arrival of 1.328 ns and a ``reg_clk`` arrival of
0.420 ns, against sign-off's 1.328 and 0.421 ns. On the
block's SPEF view the same script gives 1.244 and 0.415 ns, so the view's
extraction gives 7% less clock delay than sign-off's.

4 Checks on Bad Inputs
======================

Each new check was run once on a changed copy of its input in
``build/handoff/bad`` and failed:

* ``power-views``: a current table cut short (``4 fields``), and a DEF with
  one VDD pin moved (the DEF is not the run's, and the VDD taps carry
  19.911 mA against 23.086 mA).
* ``view-check``: an SDC view with ``m_axis_tready`` misspelled (``Warning
  366 ... port 'm_axis_ready' not found``) and a Liberty view without the
  ``scan_en`` pin (``view-check FAIL  2 of 6 views``).
* ``integration-figures``: a DEF with one ``sg13g2_decap_4`` (``fill FAIL``),
  a bench log without the BIST figures and an empty chain list.

5 Not Covered
=============

* The segment currents of the drop runs carry no sign, so a tap's current is
  the sum over the segments that leave its pin, and the sum over the taps is
  checked against the run's power.
* The drop at 1.25 times peak power is the peak drop scaled, which holds for
  the linear static analysis.
* The drop map shows the worst pin of each 10 x 10 um bin. The maps are build
  outputs and are not committed.
* The SPEF views come from the flow's extraction, which differs from
  sign-off's as given above. The clock table of the integration notes is taken
  on the SPEF views.
* The release layout has not been measured yet. ``make
  integration-figures`` on it replaces these figures.
