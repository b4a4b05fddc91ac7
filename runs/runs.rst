=============
Table of Runs
=============

Each row is one run of the flow that decided something. Slack is at the slow
corner in the func mode unless the row says otherwise; a dash marks a figure
that the stage does not give. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R01
     - 65e3be4
     - Synthesis, LANES 2, 3, 4
     - -0.99 (LANES 2, ideal)
     - -267
     - -
     - -
     - -
     - 476,555 (LANES 2)
     - r01_lanes.rst
   * - R02
     - 658c471
     - Placement, LANES 3
     - -1.124
     - -1.124
     - -
     - -
     - -
     - about 545,000
     - r02_first_placement.rst
   * - R03
     - 65e3be4
     - Global route, LANES 3
     - -
     - -
     - -
     - about 110,000
     - -
     - -
     - r03_global_route_overflow.rst
   * - R04
     - dd53793
     - Placement, LANES 2, clean checkout
     - -1.169
     - -1.317
     - -
     - -
     - -
     - 597,056 (movable, with scan)
     - r04_placement_lanes2.rst
   * - R05
     - 6fa06cf
     - RTL mutants and coverage
     - -
     - -
     - -
     - -
     - -
     - -
     - r05_mutants.rst
   * - R06
     - 86dcb7e
     - Whole sign-off, first routed layout
     - -0.056
     - -0.056
     - +0.105
     - 0
     - 16
     - 666,881
     - r06_first_signoff.rst
   * - R07
     - 5b18d30
     - Whole sign-off, SIGNOFF PASS
     - +0.100
     - 0
     - +0.079
     - 0
     - 0
     - 636,370
     - r07_signoff_pass.rst
   * - R08
     - 04160c9
     - Flow and sign-off timing compared on the R07 database
     - +0.537 (worst flow minus sign-off)
     - -
     - -0.050 (worst flow minus sign-off)
     - -
     - -
     - -
     - r08_timing_correlation.rst
   * - R09
     - bfc394f
     - Whole sign-off, channel mouths open, no crosstalk cures
     - +0.693
     - 0
     - +0.079
     - 0
     - 0
     - 626,012
     - r09_route_without_overflow.rst
   * - R10
     - 0c9abb0
     - Drop and density views on the R07 layout
     - -
     - -
     - -
     - -
     - -
     - -
     - r10_power_views.rst
   * - R11
     - 366f294
     - Own checks on planted faults, R07 layout
     - -
     - -
     - -
     - -
     - -
     - -
     - r11_own_check_faults.rst
   * - R12
     - 5754228
     - Whole sign-off, timed and extracted as sign-off is
     - +0.501
     - 0
     - +0.078
     - 0
     - 0 (1 router fault)
     - 627,244
     - r12_signoff_extraction.rst
   * - R13
     - 80b06b0
     - Whole sign-off after the metal ECO, SIGNOFF PASS
     - +0.502
     - 0
     - +0.078
     - 0
     - 0
     - 627,244
     - r13_eco.rst
   * - R14
     - 6901b84
     - Whole sign-off, die edges beyond the grid, SIGNOFF PASS
     - +0.917
     - 0
     - +0.056
     - 0
     - 0
     - 619,993
     - r14_outline_margin.rst
   * - R15
     - 7ef0022
     - Release 1.0: clean checkout, make signoff and signoff --release, SIGNOFF PASS
     - +0.917
     - 0
     - +0.056
     - 0
     - 0
     - 619,993
     - r15_release_1_0.rst
   * - R16
     - 433f552
     - Version 2, first ECO (cut points by name), partial sign-off: equiv failed
     - +0.877 (flow)
     - 0
     - +0.056 (flow)
     - 0
     - -
     - -
     - r16_header_qp_first_eco.rst
   * - R17
     - 2da42b4
     - Version 2, cut points by signature, ECO stage only
     - +0.560 (flow)
     - 0
     - +0.056 (flow)
     - 0
     - -
     - -
     - r17_header_qp_signature_cuts.rst
   * - R18
     - 7c2c3fb
     - Version 2, nearest candidates, sign-off without bench: drc failed
     - +0.729
     - 0
     - +0.056
     - 0
     - 2
     - 620,294
     - r18_header_qp_nwell_gaps.rst
   * - R19
     - 4bf6920
     - Version 2, removed sites filled, drc, frozen, timing and routing passed
     - +0.777
     - 0
     - +0.056
     - 0
     - 0
     - 620,294
     - r19_header_qp_layout.rst
   * - R20
     - e749117
     - Release 1.1: clean checkout, make signoff (both versions) and signoff --release of version 2, SIGNOFF PASS
     - +0.777 (v2), +0.917 (v1)
     - 0
     - +0.056
     - 0
     - 0
     - 620,294 (v2)
     - r20_release_1_1.rst
   * - R21
     - e749117 (layout)
     - Power breakdown, version 2
     - -
     - -
     - -
     - -
     - -
     - -
     - r21_power_breakdown.rst
   * - R22
     - 8f04f0c
     - Mutant draws (standard, seeds 2 and 3) of both versions, new bench tests, clock-gate faults
     - -
     - -
     - -
     - -
     - -
     - -
     - r22_bench_survivors.rst
   * - R23
     - bcf415c
     - New bench: clean checkout, make signoff (both versions) and signoff --release of version 1 with 14 faults, SIGNOFF PASS
     - +0.917 (v1), +0.777 (v2)
     - 0
     - +0.056
     - 0
     - 0
     - 619,993 (v1)
     - r23_bench_release_run.rst
   * - R24
     - 2c7f484
     - Version 2 from synthesis, then the loop, BIST and data-path gates (layouts L0 to L3), power and slack
     - +0.493 (L0), +0.728 (L3)
     - 0
     - +0.069 (L0), +0.052 (L3)
     - -
     - -
     - 633,472 (L3)
     - r24_clock_gating.rst
   * - R25
     - 7870ee6
     - Clock tree around the gates, hold repair on routed wires, repair census (layout L4)
     - +1.039
     - 0
     - +0.031
     - -
     - -
     - -
     - r25_clock_tree_repair.rst
   * - R26
     - ed02ed8
     - Mutant draws (standard, seeds 2 and 3) of the gated RTL, gate checks
     - -
     - -
     - -
     - -
     - -
     - -
     - r26_mutants_gates.rst
   * - R27
     - ee716dc
     - Release 1.2: clean checkout, make signoff SIGNOFF PASS, --release SIGNOFF PASS with 44 of 44 faults
     - +1.038
     - 0
     - +0.031
     - 0
     - 0
     - 629,238
     - r27_release_1_2.rst
   * - R28
     - 67e721f
     - Bench at 7.5 and 6.25 ns: withdrawn write and race phases from the period, mutants and coverage at both
     - -
     - -
     - -
     - -
     - -
     - -
     - r28_bench_periods.rst
   * - R29
     - 4a38e81
     - RTL assertions: gate checks moved into the clock-gated units, BIST port and march checks, mutant draws
     - -
     - -
     - -
     - -
     - -
     - -
     - r29_rtl_assertions.rst
   * - R30
     - 27a9659
     - Own checks at 7.5 and 6.25 ns on the release 1.2 rebuild; drop and density at the 160 MHz case, BIST by march group
     - -
     - -
     - -
     - -
     - -
     - -
     - r30_own_checks_grades.rst
   * - R31
     - 43eb982
     - Release 1.2 layout rebuilt (ime SIGNOFF PASS) and signed off at 160 MHz; placement at 160 MHz from synthesis
     - -0.212 (6.25 ns)
     - -5.07
     - +0.031
     - 0
     - 0
     - 629,238
     - r31_layout_at_160.rst
   * - R32
     - 62845df
     - make signoff of both grades on a clean checkout: ime SIGNOFF PASS, ime_160 SIGNOFF OPEN (slack), own checks at both grades; CI 1,305 s
     - +1.038 (7.5 ns), -0.212 (6.25 ns)
     - -5.07 (6.25 ns)
     - +0.031
     - 0
     - 0
     - 629,238
     - r32_both_grades.rst
   * - R33
     - 209608f
     - Feature sums as carry-save trees: placement at 6.25 ns, proof against release 1.2, bench and mutants at both periods
     - +0.444 (u_feature, placement, 6.25 ns)
     - -
     - -
     - -
     - -
     - -
     - r33_feature_csa.rst
   * - R34
     - b67297c
     - Lane and mode cost sums as carry-save trees: placement at 6.25 ns, proof against release 1.2, bench and mutants at both periods
     - +0.640 (lane 1 cost, placement, 6.25 ns)
     - -
     - -
     - -
     - -
     - -
     - r34_cost_csa.rst
   * - R35
     - 16fe0f5
     - Register clock tree with the core tree's insertion, lock-up latch path bounded; layout at 6.25 ns, slack and electrical
     - +0.420 (6.25 ns)
     - 0
     - +0.050
     - 0
     - 0
     - -
     - r35_register_clock_tree.rst
   * - R36
     - d697c0a
     - Layouts built at 6.25 ns (collar cones, port buffers kept, R33 to R35 merged); slack and electrical at both grades
     - +0.704 (6.25 ns), +1.455 (7.5 ns)
     - 0
     - +0.036
     - 0
     - 0
     - 641,998
     - r36_layout_at_6_25.rst
   * - R37
     - ebc2bea
     - Release 1.3: figures recorded on layout C, then make signoff and make release of both grades on a clean clone
     - +0.704 (6.25 ns), +1.455 (7.5 ns)
     - 0
     - +0.036
     - 0
     - 0
     - 641,998
     - r37_release_1_3.rst
   * - R38
     - 2903208 to 8870c99
     - Spare cells and decap: layouts S1 to S11, floorplan check, sign-off slack and electrical of both grades on S11
     - +0.761 (6.25 ns), +1.471 (7.5 ns) on S11
     - 0
     - +0.058
     - 0
     - 0 (router)
     - -
     - r38_spares_decap.rst
   * - R39
     - fb1cfd6
     - Release 1.4: a first clean clone of 8870c99 failed on record and two own steps; after the fixes and the record, make signoff and make release of both grades on a clean clone of fb1cfd6
     - +0.761 (6.25 ns), +1.471 (7.5 ns)
     - 0
     - +0.058
     - 0
     - 0
     - 674,412
     - r39_release_1_4.rst
   * - R40
     - b5487d1 to 3aeb233
     - Stream release after BIST: the locked bench on the patched RTL at both periods, the assertion without the tready term, the release cycles on both RTL versions, the BIST check on release 1.4's netlist
     - -
     - -
     - -
     - -
     - -
     - -
     - r40_bist_exit_rtl.rst
   * - R41
     - 139f994 to 12f416e
     - Metal-only ECO on release 1.4's routed layout: three versions, sign-off's slack, electrical, frozen, equiv, rtl and structure of both grades, figures recorded; drop check rule by pin shape
     - +0.760 (6.25 ns), +1.471 (7.5 ns)
     - 0
     - +0.058
     - 0
     - 0 (router)
     - 674,412
     - r41_bist_exit_layout.rst
   * - R42
     - 3fded6f, a09a9ef
     - Release 1.5: make signoff of both ECO configurations on a clean clone of 3fded6f (base layout byte-equal to release 1.4), make release; one fault's clean run fixed in a09a9ef and the 133 MHz release run repeated
     - +0.760 (6.25 ns), +1.471 (7.5 ns)
     - 0
     - +0.058
     - 0
     - 0
     - 674,412
     - r42_release_1_5.rst
   * - R43
     - 95425f0 to f0baf7f
     - Register handshake window: windows measured on release 1.5's layout, bound of 1.5 ns counting the clock trees, layout stages on the constraints they were built with (layout byte-equal), make signoff and make release of both ECO configurations on a clean clone
     - +0.224 (request window, both grades); +1.471 (7.5 ns), +0.760 (6.25 ns) outside it
     - 0
     - +0.058
     - 0
     - 0
     - 674,412
     - r43_handshake_window.rst
