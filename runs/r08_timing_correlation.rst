=====================================
R08 Flow and sign-off timing compared
=====================================

1 Run
=====

The routed database of run R07 (``build/r07/route/ime.route.odb``, the
layout that passed sign-off) was extracted and timed by the layout tool as
the routing stage does it, and the endpoint slacks were joined with those of sign-off's
own R07 reports (``timing/MODE/CORNER/sta.tsv``). Sign-off was not run
again. ``flow/correlate.tcl`` times one corner in each session with all
three modes, and ``flow/correlate.py`` takes sign-off's 50 worst setup
endpoints at the slow corner and its 50 worst hold endpoints at the fast
corner in each mode. ``make correlation`` runs both. Each difference is the
flow's slack minus sign-off's, so a positive one is optimism of the flow, and
the spread is the standard deviation over the 50 endpoints.

The same database was then extracted and timed again with the new settings
of ``flow/parasitics.tcl`` and with the changes to the stage scripts and
hooks listed in section 4, which were tried on copies in ``build/corr`` and
are not yet part of the flow.

2 Before
========

The table below compares the flow as it produced R07 (platform ``setRC.tcl``
and extraction rules, the kit's cell libraries) with sign-off.

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Sign-off worst (ns)
     - Flow worst (ns)
     - Difference, worst (ns)
     - Mean (ns)
     - Spread (ns)
   * - func
     - setup, slow
     - 0.100
     - 0.462
     - +0.537
     - -0.073
     - 0.147
   * - capture
     - setup, slow
     - 0.100
     - 0.462
     - +0.537
     - -0.015
     - 0.130
   * - shift
     - setup, slow
     - 7.166
     - 7.092
     - -0.157
     - -0.076
     - 0.020
   * - all three
     - hold, fast
     - 0.079
     - 0.068
     - -0.050
     - -0.028
     - 0.014

The ten largest differences, of which six are the same three endpoints in
the func and capture modes:

.. code-block:: text

   mode     check   sign-off      flow     diff  endpoint
   func     setup      0.100     0.637   +0.537  u_output.u_fifo_ram_1.u_collar.bist_address[4]$_DFFE_PP_/D
   capture  setup      0.100     0.637   +0.537  (the same)
   func     setup      0.144     0.590   +0.446  u_output.u_fifo_ram_1.u_collar.bist_address[5]$_DFFE_PP_/D
   capture  setup      0.144     0.590   +0.446  (the same)
   func     setup      0.675     1.039   +0.364  u_output.u_fifo_ram_1.u_collar.bist_address[2]$_DFFE_PP_/D
   capture  setup      0.675     1.039   +0.364  (the same)
   func     setup      0.795     0.549   -0.246  u_feature.odd_part[25]$_DFF_P_/D
   func     setup      0.792     0.548   -0.244  u_feature.odd_part[24]$_DFF_P_/D
   func     setup      0.782     0.579   -0.204  u_reconstruct.g_cost[1].mode_cost[14]$_DFF_P_/D
   func     setup      0.814     0.611   -0.203  u_reconstruct.g_cost[0].mode_cost[14]$_DFF_P_/D

3 Cause
=======

Two errors of opposite sign met. The flow's parasitics were optimistic and
its cell libraries pessimistic, so the mean came out near sign-off's while
single paths missed by half a nanosecond either way.

* Via resistance. The platform's ``setRC.tcl`` gives every via 2 ohm
  (``set_layer_rc -via Via1 -resistance 2.0E-3``), a tenth of the technology
  LEF's 20 ohm, and without ``-corner`` this value is written into the
  database, where extraction reads it. Sign-off sets the LEF's values before
  it extracts. The resistance of all nets together was 1.68 Mohm in the
  flow's SPEF and 6.61 Mohm in sign-off's, of which the vias are about four
  fifths.
* Corner scaling. Sign-off scales the nominal extraction by its capacitance
  unit, ``*C_UNIT 1.12 PF`` at the slow corner and ``0.88 PF`` at the fast
  one, and leaves the resistance. The flow read one nominal SPEF into both
  corners.
* Cell libraries. Sign-off reads the platform's copy of the cell libraries
  (revision 0.1.3), and the flow the kit's (revision 0.1.4). Their delay
  tables differ only in ten cells and by little, but the later revision
  gives each input a range of capacitance in place of one value (the flow's
  timer reports 4.60 to 6.08 fF at ``_28260_/A`` against 5.23 to 5.45 fF with
  the platform's copy), and with it the late paths run slower. With
  sign-off's own SPEF read into the flow's timer, the kit's libraries time
  func setup 0.238 ns worse than sign-off on average (worst 0.309 ns), the
  platform's 0.002 ns (worst 0.026 ns).
* Extraction engine. The rules file is the same in both, byte for byte (the
  platform's ``rcx_patterns.rules`` is the kit's file). With them, the
  current engine of the flow's extractor reads 2.4% more capacitance per net
  than sign-off's extractor (median over 38,455 nets), and an earlier engine
  of the same tool 0.3%, with 80% of the nets within about 3%.
* Estimates. ``setRC.tcl`` gives Metal2 2.54 ohm/um where the rules have
  0.44, Metal1 no capacitance, and Metal5 0.086 fF/um where sign-off's
  extraction of this layout fits 0.147.

The timer itself, the 5% derates of the constraints and the clock
propagation agree: the flow's timer with sign-off's SPEF and libraries reads
the 50 worst setup endpoints of each mode within 0.026 ns of sign-off (func
mean -0.002 ns) and the hold endpoints within 0.017 ns.

One net of the worst path shows the wire part. ``net11432`` joins
``load_slew11968/X`` (``sg13g2_buf_1``) to ``_28260_/A`` on the way to
``bist_address[4]``; the table below gives its values in the SPEF files.

.. list-table::
   :header-rows: 1

   * - SPEF
     - Capacitance (fF)
     - Resistance (ohm)
   * - Flow, R07 (both corners)
     - 127.0
     - 301
   * - Sign-off, slow (1.12)
     - 144.8
     - 664
   * - Sign-off, fast (0.88)
     - 113.8
     - 664
   * - Flow, new settings, slow
     - 145.8
     - 662

On that path weak cells drive four long wires with slews of 0.9 to 1.7 ns,
so the 12% of capacitance costs 0.52 ns, and the path read 0.637 ns of slack
in the flow against 0.100 ns at sign-off. The clock tree shows the same
cause on a smaller scale: at the slow corner its latency to the registers
(mean of early and late arrival, 497 registers) was 128 ps shorter in the
flow than at sign-off (standard deviation 15 ps), and is 8 ps shorter with
the new settings (2 ps). The seven SRAM pins among the hold endpoints of
each mode read 0.011 ns worse than sign-off on average before, and 0.000 ns
after.

4 Change
========

``flow/parasitics.tcl`` replaces the platform's ``setRC.tcl`` in the
placement, clock-tree and routing scripts. It names sign-off's rules file,
sets the LEF's via resistances in the database and for estimates, gives each
scene its corner's capacitance scale (1.12, 1.00, 0.88), and holds layer and
wire values for the estimates that come from sign-off's nominal extraction of
R07. ``read_corner_spef`` reads an extracted SPEF into each scene with the
scale in its capacitance unit, as sign-off writes its own files, and
``corner_rules`` writes a copy of the rules scaled to one corner.

The following changes outside that file were tried on copies and are
proposed:

* The stage scripts, ``flow/views.tcl`` and ``flow/scenes.tcl`` read the
  platform's cell libraries, as sign-off does.
* The routing script reads its last extraction with ``read_corner_spef``.
* The tool hooks (see ``tools/``) select the earlier extraction engine. The
  routed-wire repair extracts once for both corners, so it takes the rules
  scaled to the slow corner.

The proposed repair hook ran once on a copy of the R07 database. Its first
extraction read setup 0.041 ns, as in section 5, and hold 0.083 ns, the fast
corner at the slow scale. It kept one round with a single pin swap, after
which setup read 0.256 ns, and the router left no violation. Sign-off did not
judge that layout.

5 After
=======

The table below compares the new settings, with the changes of section 4,
with the same sign-off reports.

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Sign-off worst (ns)
     - Flow worst (ns)
     - Difference, worst (ns)
     - Mean (ns)
     - Spread (ns)
   * - func
     - setup, slow
     - 0.100
     - 0.041
     - -0.078
     - -0.046
     - 0.021
   * - capture
     - setup, slow
     - 0.100
     - 0.041
     - -0.074
     - -0.035
     - 0.019
   * - shift
     - setup, slow
     - 7.166
     - 7.155
     - -0.041
     - -0.013
     - 0.007
   * - all three
     - hold, fast
     - 0.079
     - 0.058
     - -0.021
     - -0.001
     - 0.004

No endpoint reads setup better in the flow than at sign-off (the least
difference is -0.003 ns), and none reads hold more than 0.002 ns better. The
ten largest differences:

.. code-block:: text

   mode     check   sign-off      flow     diff  endpoint
   func     setup      0.786     0.708   -0.078  u_reconstruct.g_edge[1].bottom[20]$_DFF_P_/D
   func     setup      0.780     0.702   -0.078  u_reconstruct.g_edge[3].bottom[20]$_DFF_P_/D
   func     setup      0.791     0.713   -0.078  u_reconstruct.g_edge[0].bottom[20]$_DFF_P_/D
   func     setup      0.779     0.702   -0.077  u_reconstruct.g_edge[2].bottom[20]$_DFF_P_/D
   func     setup      0.675     0.601   -0.074  u_output.u_fifo_ram_1.u_collar.bist_address[2]$_DFFE_PP_/D
   capture  setup      0.675     0.601   -0.074  (the same)
   func     setup      0.857     0.788   -0.070  u_reconstruct.g_edge[1].bottom[22]$_DFF_P_/D
   func     setup      0.850     0.781   -0.069  u_reconstruct.g_edge[3].bottom[22]$_DFF_P_/D
   func     setup      0.144     0.076   -0.068  u_output.u_fifo_ram_1.u_collar.bist_address[5]$_DFFE_PP_/D
   capture  setup      0.144     0.076   -0.068  (the same)

The rest of the setup difference is the extraction engine: on six nets of
the worst path the flow still reads 0.7 to 4.7% more capacitance than
sign-off. A
slow-corner scale of 1.10 in place of 1.12 brought the func setup difference
to -0.009 ns on average (worst -0.032 ns), but it is fitted to this layout
and is not proposed.

The table below takes each change on its own, on func setup at the slow
corner and hold at the fast one (mean and worst difference in ns).

.. list-table::
   :header-rows: 1

   * - Settings
     - Setup mean
     - Setup worst
     - Hold mean
     - Hold worst
   * - R07 flow
     - -0.073
     - +0.537
     - -0.028
     - -0.050
   * - LEF via resistance only
     - -0.085
     - +0.467
     - -0.026
     - -0.040
   * - ``parasitics.tcl``, kit libraries
     - -0.300
     - -0.398
     - -0.030
     - -0.043
   * - ``parasitics.tcl``, platform libraries
     - -0.064
     - -0.102
     - -0.000
     - -0.019
   * - and the earlier extraction engine
     - -0.046
     - -0.078
     - -0.001
     - -0.021
   * - Sign-off's SPEF, platform libraries
     - -0.002
     - -0.026
     - -0.001
     - -0.017

6 Margins
=========

The stages' estimates were timed on the same routed database, so they see the
final netlist with routed detours that the stages themselves do not have.
The table below gives the measured agreement with the new settings (func
setup at the slow corner, hold at the fast corner, in ns) and the proposed
margins.

.. list-table::
   :header-rows: 1

   * - Stage, timing
     - Setup: median, spread, most optimistic
     - Hold: mean, spread, most optimistic
     - Setup margin
     - Hold margin
   * - Placement estimate
     - +0.055, 0.358, +1.697
     - -0.001, 0.029, +0.151
     - 0.1 (as now)
     - -
   * - Clock tree, placement estimate
     - as above
     - as above
     - 0.05 (as now)
     - 0.06 (was 0.08)
   * - Global route estimate
     - -0.230, 0.145, +0.408
     - +0.009, 0.014, +0.038
     - 0.0 (as now)
     - 0.05 (as now)
   * - Routed, one extraction at the slow scale
     - -0.048, 0.021, -0.012
     - +0.006, 0.007, +0.035
     - 0.05 (was 0.45)
     - 0.05 (as now)

* Placement, setup 0.1 ns: the estimate reads the median endpoint 0.055 ns
  better than sign-off, and its spread comes from wires that detour round the
  macros, which no placement estimate sees.
* Clock tree, setup 0.05 ns: the same estimate, whose median optimism the
  global-route estimate turns into 0.23 ns of pessimism one stage later.
* Clock tree, hold 0.06 ns: two standard deviations of the estimate cover all
  endpoints but two scan hops, which the global-route repair then reads
  within 0.04 ns.
* Global route, setup 0.0 ns: typical endpoints already read 0.14 to 0.23 ns
  worse than sign-off, and the detours around the FIFO collars that read up
  to 0.41 ns better are left to the routed repair, which sees them.
* Global route, hold 0.05 ns: the estimate is at most 0.038 ns optimistic.
* Routed, setup 0.05 ns: no endpoint reads better than sign-off, so the
  margin only covers the repair's quicker extraction of nets away from the
  worst paths and layouts other than R07.
* Routed, hold 0.05 ns: with the slow scale at the fast corner the flow reads
  hold up to 0.035 ns better than sign-off, at SRAM data pins.

7 Not checked
=============

* This run did not rebuild the flow with the new settings. Run R12 did, and
  ``make correlation`` on its layout and sign-off run gave a worst
  difference of -0.046 ns for setup and -0.015 ns for hold, with no endpoint
  optimistic (``runs/r12_signoff_extraction.rst``).
* The estimates were measured on the routed netlist, not on each stage's
  own, and the routed repair's quicker extraction was not measured (the
  comparison used the full extraction).
* The typical corner, hold at the slow corner and setup at the fast corner
  were not compared, nor were endpoints beyond sign-off's 50 worst of each
  mode and check.
* Why the global-route estimate reads setup about 0.2 ns worse than
  sign-off was not found. Its via count is 19% above the routed one, but
  lowering the estimate's via resistance to match moved the mean by only
  4 ps.
* Crosstalk is counted by neither side.
