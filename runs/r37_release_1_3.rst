===========================
R37 Release 1.3 Run
===========================

1 Runs
======

Layout C of run R36 was built by the flow at 6.25 ns from commit d697c0a.
Its figures were first recorded for both configurations, since
``runs/signoff.csv`` still held the rows of the release 1.2 layout. Each
configuration ran whole with ``--record`` on that build, side by side at
``-j 7``, and the new rows went in as commit ebc2bea.

A clone of ebc2bea beside the working tree, with ``build/`` linked to an
empty folder, then ran ``make signoff``: synthesis, the whole layout and the
views, the whole sign-off run of both configurations side by side, the BIST
power case and the power breakdown of each grade, and the own checks of both
grades. ``make release`` followed in the same clone.

.. code-block:: text

   GRADE=133 signoff run signoff/ime.toml     -j 7 -D layout=build/c37 --record     (working tree)
   GRADE=160 signoff run signoff/ime_160.toml -j 7 -D layout=build/c37 --record     (working tree)
   git clone ... && ln -s EMPTY build && make signoff && make release                (ebc2bea)

The clean clone's final DEF and GDS equal layout C's byte for byte (sha256
``2430c94b...`` and ``dffb3222...``). The two builds came from two commits
with the same flow inputs, so the GDS carries no date stamp.

2 Verdicts
==========

.. code-block:: text

   --record, layout C:  SIGNOFF PASS ime: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                        SIGNOFF PASS ime_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff:        SIGNOFF PASS ime: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        SIGNOFF PASS ime_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        ime_bist_power, ime_bist_power_160: power and ir passed (11.995 mW, 14.35 mW)
                        exit 0 after 84 minutes (drc 41 and 40 minutes)
   make release:        release: the copies in build/ime/ir were made from the current build/ime/final/ime.final.def and inputs
                        SIGNOFF PASS ime: 31 passed; not applicable: frozen, rebuilt, levels
                        faults 44 of 44 items passed
                        SIGNOFF PASS ime_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
                        exit 0 after 52 minutes

The planted faults are listed in ``signoff/ime.toml`` only, so the release
run of ``signoff/ime_160.toml`` has no faults to judge (not applicable). The
44 faults of release 1.2 were all caught on the new layout, the two
drop-check faults among them, which read the 160 MHz power runs that ``make
signoff`` copied beside the layout.

The own checks of ``make signoff`` printed the lines below.

.. code-block:: text

   power-breakdown PASS  19.392 mW against sign-off's 19.392 mW (+0.000%)
   power-breakdown PASS  23.149 mW against sign-off's 23.149 mW (+0.000%)
   check-placed          PASS, utilization 53.61% of the core at the floorplan, aspect 1.404
   scan-shift PASS       8 of 8 chains (633 and 634 flops)
   four-state PASS       6 of 6 runs at 7.5 ns, and 6 of 6 at 6.25 ns
   bist-netlist PASS     2 of 2 runs at 7.5 ns, and 2 of 2 at 6.25 ns (stuck cell named as FAIL mask 0x200)
   ir-density PASS       52 items (case 54.41 mW, 160 MHz runs, BIST one march group at a time)
   check-abstract PASS   keep-out open on Metal1 to TopMetal1, 3 TopMetal2 straps kept, 201 signal pins as released
   integration-figures PASS  six items of grade 133, and six of grade 160

3 Figures
=========

The table gives the main figures of both grades against release 1.2's
(run R27 at 7.5 ns, run R32 at 6.25 ns on the release 1.2 layout, and the
BIST power case of run R32 at both grades).

======================================  =============  =============  =============  =============
Figure                                  1.2, 133 MHz   1.3, 133 MHz   1.2, 160 MHz   1.3, 160 MHz
======================================  =============  =============  =============  =============
Setup slack, slow corner (ns)           +1.038         +1.455         -0.212         +0.704
Hold slack, fast corner (ns)            +0.031         +0.036         +0.031         +0.036
Workload power, typical corner (mW)     19.42          19.39          23.18          23.15
Energy per macroblock (nJ)              51.28          51.19          51.01          50.93
Cells after synthesis                   29,225         30,106         29,225         30,106
Cell area (um2)                         629,238        641,998        629,238        641,998
Wire length (um)                        2,465,800      2,606,140      2,465,800      2,606,140
Constrained exceptions, endpoints       28, 860        32, 864        28, 860        32, 864
BIST power case (mW)                    12.18          12.00          14.57          14.35
======================================  =============  =============  =============  =============

The carry-save sums added 881 cells and 12,760 um2 of cell area (2.0%).
The four new exceptions are those of the lock-up latch path in func and
capture (specification, section 13.5). The drop and density check took the
160 MHz workload with the macros at their traced port states (33.15 mW of
peak) and the BIST case one march group at a time (30.00 to 30.09 mW), each
at the case power of 54.41 mW.

========  ===  ============  =======  ==================================
Case      Net  Drop (mV)     Drop     Highest density (share of limit)
========  ===  ============  =======  ==================================
Workload  VDD  5.281         0.440%   38.9% (Metal1 cell-pin segments)
Workload  VSS  5.680         0.473%   62.8% (Metal1 cell-pin segments)
BIST      VDD  6.906         0.576%   57.9% (Metal1, group 2)
BIST      VSS  8.035         0.670%   66.6% (Metal1, group 1)
========  ===  ============  =======  ==================================

The BIST density reaches 66.6% of the 70% limit (65.3% on the release 1.2
layout at 160 MHz, run R30). It stays under the limit, so the grid and the
cell-pin segments were left as they are. The BIST case adds the currents of
its two solves as magnitudes, so the figure reads high beside idle macros.

4 Gate Enable Duties of Release 1.3
===================================

The enable duty of each gate in the workload run, from ``gates.tsv`` of the
133 MHz power breakdown of this run, is given below (``make gate-duties``,
written by ``flow/gate_duties.py``). Gates of one generate loop or of like
macros are summed into one row, with the range of their duties. The clock
power is that of the gate, its branch and the clock pins behind it. Every
duty and flop count equals release 1.2's (run R31), since the RTL keeps
every register and cycle. The gated clock power is 3.248 mW at 133 MHz
(3.289 mW in release 1.2) and 3.889 mW at 160 MHz.

========================================================   =====   =================   =====   ========
Gate                                                       Gates   Enable duty         Flops   Clock mW
========================================================   =====   =================   =====   ========
``u_bist.u_march_gate``                                        1   0.0022                 17      0.002
``u_feature.g_block[*].u_entry_gate``                         16   0.0027                 80      0.034
``u_feature.g_row[*].u_row_gate``                              7   0.0429                133      0.055
``u_feature.u_diagonal_gate``                                  1   0.0214                 34      0.008
``u_feature.u_header_gate``                                    1   0.0027                 22      0.002
``u_feature.u_horizontal_gate``                                1   0.0214                 32      0.007
``u_feature.u_mode_gate``                                      1   0.0429                 16      0.007
``u_feature.u_settings_gate``                                  1   0.0027                126      0.004
``u_feature.u_vertical_gate``                                  1   0.0214                 35      0.008
``u_input.u_beat_gate``                                        1   0.3891                 66      0.170
``u_input.u_coefficient_ram_*.u_collar_gate``                  4   0.0022                112      0.010
``u_input.u_coefficient_ram_*.u_read_data_gate``               4   0.3483                128      0.331
``u_input.u_coefficient_write_gate``                           1   0.1768                136      0.154
``u_input.u_pixel_ram_*.u_collar_gate``                        4   0.0022                112      0.010
``u_input.u_pixel_ram_*.u_read_data_gate``                     4   0.0429                128      0.046
``u_input.u_pixel_write_gate``                                 1   0.1714                 40      0.047
``u_lane[0].u_core.g_dc.u_cost_gate``                          1   0.2143                 28      0.048
``u_lane[1].u_core.g_directional.u_column_gate``               1   0.1286                135      0.108
``u_lane[1].u_core.g_directional.u_prediction_row_gate``       1   0.0429                128      0.036
``u_lane[1].u_core.g_directional.u_row_stage_gate``            1   0.1286                176      0.138
``u_output.g_entry[*].u_gate``                                 4   0.0000 to 0.3455      128      0.081
``u_output.u_fifo_ram_*.u_collar_gate``                        2   0.0022                 56      0.005
``u_output.u_fifo_ram_*.u_read_data_gate``                     2   0.1942                 64      0.103
``u_output.u_fifo_write_gate``                                 1   0.2170                 80      0.118
``u_output.u_hold_gate``                                       1   0.0429                264      0.075
``u_output.u_tdata_gate``                                      1   0.3884                 32      0.081
``u_reconstruct.g_cost[*].u_gate``                             2   0.0429                 30      0.014
``u_reconstruct.g_edge[*].u_above_gate``                       4   0.0107                128      0.018
``u_reconstruct.g_edge[*].u_left_gate``                        4   0.0107                128      0.018
``u_reconstruct.g_line_gate[*].u_gate``                        3   0.0027                168      0.009
``u_reconstruct.u_dequantize.u_coefficient_gate``              1   0.3429                 34      0.080
``u_reconstruct.u_forward_transform.u_coefficient_gate``       1   0.3429                 30      0.063
``u_reconstruct.u_forward_transform.u_row_gate``               1   0.0429                192      0.053
``u_reconstruct.u_intake_gate``                                1   0.0027                190      0.006
``u_reconstruct.u_inverse_transform.u_store_gate``             1   0.1714                288      0.316
``u_reconstruct.u_issue_gate``                                 1   0.0429                174      0.052
``u_reconstruct.u_level_gate``                                 1   0.3429                208      0.465
``u_reconstruct.u_line_ram_*.u_collar_gate``                   2   0.0022                 56      0.005
``u_reconstruct.u_line_ram_*.u_read_data_gate``                2   0.0040 to 0.0057       64      0.006
``u_reconstruct.u_line_write_gate``                            1   0.0429                 41      0.015
``u_reconstruct.u_original_gate``                              1   0.0429                128      0.037
``u_reconstruct.u_original_transform.u_column_gate``           1   0.1714                 52      0.059
``u_reconstruct.u_original_transform.u_row_gate``              1   0.1714                176      0.186
``u_reconstruct.u_original_transform.u_sum_gate``              1   0.1714                 28      0.032
``u_reconstruct.u_quantize.u_scaled_gate``                     1   0.3429                 26      0.063
``u_reconstruct.u_rescaled_first_gate``                        1   0.1714                 34      0.042
``u_reconstruct.u_winner_gate``                                1   0.0429                  6      0.005
``u_registers.u_file.u_bias_high_gate``                        1   0.0019                 32      0.002
``u_registers.u_file.u_bias_low_gate``                         1   0.0019                 32      0.003
``u_registers.u_file.u_default_modes_gate``                    1   0.0019                 12      0.002
``u_registers.u_file.u_read_gate``                             1   0.0002                 32      0.002
``u_registers.u_file.u_settings_gate``                         1   0.0022                 27      0.002
``u_registers.u_file.u_threshold_diag_gate``                   1   0.0019                 16      0.002
``u_registers.u_file.u_threshold_flat_gate``                   1   0.0019                 16      0.002
========================================================   =====   =================   =====   ========

54 rows, 103 gates, 3.248 mW of gated clock power.

5 Not Run or Open
=================

* The lock check compared the clone with the locked files beside it, and
  passed in each run.
* The mutant counts are those of the testbench alone: sign-off simulates its
  mutants without the RTL's assertions. Both configurations' draws left the
  two carry-save survivors of runs R33 and R34 (mode-cost sum bit 13 stuck,
  odd-sum compressor carry input inverted), which only the unit benches
  catch, and the two control survivors 95 and 100 of earlier runs.
* Extraction is nominal only, scaled by 1.12 and 0.88, and crosstalk is not
  analysed.
