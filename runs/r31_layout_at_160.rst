=========================================
R31 The Release 1.2 Layout at 160 MHz
=========================================

1 Run
=====

The release 1.2 layout was rebuilt on this machine from a clone of commit
7af9325 with an empty build folder (``make signoff``). Its run of
``signoff/ime.toml`` gave SIGNOFF PASS (29 checks) with R27's figures
(setup +1.038489 ns, hold +0.031363 ns, 19.4229 mW), and every own check
passed. The final DEF has the SHA-256 digest ``37831a57...00f0e6``.

The grade's configuration was then run on that layout from the working tree
(commits 0b360ed and 67e721f: the constraints at ``GRADE=160`` and the
amended bench), once with the timing, power and drop groups, and once whole
with ``--record``. The BIST power case of the grade ran with ``--only
power,ir``.

.. code-block:: text

   signoff run signoff/ime_160.toml -j 4 -D layout=REL12/build/ime --only design,bench,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals
   signoff run signoff/ime_160.toml -j 4 --record -D layout=REL12/build/ime
   signoff run signoff/ime_bist_power_160.toml -j 4 -D layout=REL12/build/ime --only power,ir

The current RTL was also synthesized and placed at 160 MHz with ``make place
GRADE=160``, with nothing else changed. The setup endpoints of both were
sorted into path classes by ``flow/path_classes.tcl`` (func mode, slow
corner; sign-off's extracted parasitics for the layout, placement estimates
and ideal clocks for the placement) and summed by ``flow/path_classes.py``.

2 Figures
=========

The table below compares the two grades on the one layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 133 MHz
     - 160 MHz
     - 160 MHz limit
   * - Setup slack, slow corner
     - +1.038 ns
     - -0.212 ns (68 endpoints, TNS -5.07 ns)
     - 0
   * - Hold slack, fast corner
     - +0.031 ns
     - +0.031 ns
     - 0
   * - Workload power, typical corner
     - 19.42 mW
     - 23.18 mW
     - 33.6 mW
   * - Energy per macroblock
     - 51.28 nJ
     - 51.01 nJ
     - 73.92 nJ
   * - Clock network power
     - 4.23 mW
     - 5.03 mW
     - -
   * - Static drop in sign-off
     - 0.18%
     - 0.21%
     - 1.6%
   * - BIST window power
     - 12.18 mW
     - 14.57 mW
     - -
   * - Cycles per macroblock, loop
     - 352, 22
     - 352, 22
     - 356, 22

Hold is the same check at both grades. Its worst endpoint at the fast corner
is a scan input (``scan_in[4]`` into the inverse transform's row store), in
shift and func alike. Power rises by 1.19 times for 1.20 times the clock.

3 Paths by Class
================

On the layout, 68 endpoints miss at 6.25 ns. The classes are given below
with the worst path of each (func, slow corner).

.. code-block:: text

   class         unit                                  worst  misses      TNS
   registers     u_feature                            -0.211      30   -2.676
   lockup_latch  u_registers                          -0.205       1   -0.205
   registers     u_lane[0]                            -0.146       1   -0.146
   registers     u_reconstruct.g_cost[0]              -0.142       5   -0.434
   registers     u_reconstruct.g_cost[1]              -0.141       5   -0.454
   crossing      u_registers                          -0.135       1   -0.135
   registers     u_lane[1]                            -0.117       3   -0.284
   registers     u_reconstruct.g_edge[2]              -0.101       4   -0.332
   registers     u_reconstruct.u_original_transform   -0.060       3   -0.136
   registers     u_reconstruct.u_forward_transform    -0.048       4   -0.125
   registers     u_reconstruct.g_edge[0,1,3]          -0.038       7   -0.109
   registers     u_reconstruct.u_quantize             -0.026       3   -0.028
   registers     u_reconstruct.u_dequantize           -0.004       1   -0.004
   macro_read    u_input                              +0.217       0
   ports         u_output (m_axis_tready)             +0.491       0
   macro_inputs  u_reconstruct.u_line_ram_1           +0.511       0
   gate_enable   u_registers, u_output                +1.237       0

The placement at 160 MHz from synthesis (29,947 cells against 29,225 at
7.5 ns, synthesis estimating 0.02 ns to spare) has one setup miss with ideal
clocks, a BIST collar's address counter (``u_output.u_fifo_ram_1.u_collar``,
-0.347 ns). The feature unit has +0.422 ns there, lane 1 +0.385 ns, the
lock-up latch path +0.257 ns and the macro reads +0.185 ns. The flow's own
report gives -0.685 ns on another collar's address counter
(``u_reconstruct.u_line_ram_0.u_collar``), timed with ``scan_en`` and
``test_mode`` free as its repair leaves them. Timed that way, a second
collar counter misses by 0.445 ns, and the macro inputs reach -0.177 ns
(``line_step[1]`` into line RAM 1's ``B_ADDR[7]``), before the tree clocks
the macros ahead of the logic. Apart from the collar counters,
synthesis and placement meet 6.25 ns, and the layout loses it after the tree:
at the gates ahead of the leaf buffers, in hold repair, and in a placement
made for 7.5 ns.

4 Causes and Proposed Fixes
===========================

Each class is given with its cause and the fix proposed for the closure, in
the order of their misses.

**Feature arithmetic** (-0.211 ns, 30 endpoints). ``read_tag_data`` to
``odd_part`` runs through 31 cells, 5.27 ns of a 6.25 ns cycle: AND-OR
partial products of the edge-feature weights (section 4.2) and a carry chain
of a21o and xnor cells. The feature unit works on the original block and is
not in the 22-cycle loop. Fix: RTL, a carry-save tree for the weighted sum
with one carry-propagate adder, and if needed a register stage between them
in a feature step with a spare cycle. Expected +0.5 ns.

**Lock-up latch to the register file's read data** (-0.205 ns, scan path
timed in every mode). In func mode the path runs from the falling edge of
``reg_clk`` to the next ``core_clk`` edge. At 6.25 ns the two coincide every
100 ns (at 50 ns), which asks for hold delay, and 20 ns later they are only
1.25 ns apart. Three delay cells (1.99 ns at the slow corner) serve the hold,
because the register clock reaches the latch 0.49 ns after its port while the
core clock reaches ``read_data`` 1.89 ns after its own, behind the read gate.
Fix: clock tree, ``reg_clk`` built with the core tree's insertion delay, so
the coincident edge needs no delay cells and the 1.25 ns window keeps about
0.4 ns. The chain order can also end the register-clock segment beside an
ungated core flop. Expected +0.4 ns.

**Lane and mode cost sums** (lane 0 -0.146, lane 1 -0.117, ``g_cost``
-0.142 ns). The SATD sums run from the Hadamard stage through an XOR-based
absolute value and a ripple of a21o and a21oi cells into ``cost``. Fix: RTL
within the loop's 22 cycles, a carry-save tree ahead of one carry-propagate
adder, or the stage boundary moved to a loop step where the schedule of
specification section 5.2 has slack. Expected +0.3 ns.

**Register handshake crossing** (-0.135 ns against the 6.25 ns bound). The
held write flag reaches ``threshold_diag`` through six delay cells (3.7 ns).
They are shift-mode hold repair: in shift both clocks run in phase, and the
register clock's tree is 1.4 ns shorter than the core's. Fix: the same
``reg_clk`` insertion delay as above, which removes the delay cells and
leaves about 2 ns of the bound. Expected +2 ns.

**Reconstruction edges and transforms** (-0.10 to -0.004 ns, 26 endpoints).
Inverse-transform rows into the clipped edge registers, the transforms'
row results, quantizer and dequantizer. Fix: placement and repair aimed at
6.25 ns (the flow at ``GRADE=160``), which met them at placement.

**BIST collar address counters** (+0.116 ns on the layout, -0.347 ns and
-0.685 ns at placement). The eight-bit address step of each collar, with its
march direction, runs through the collar's compare logic, which lies on both
sides of its channel. Fix: placement, the collar's registers kept in its
fence beside the macro's pins, and repair aimed at 6.25 ns. Expected to
keep +0.1 ns or more.

**Classes that meet.** Macro read +0.217 ns (tree advance 0.60 ns against
the gated read register of ``u_coefficient_ram_0``), macro inputs +0.511 ns
(address from ``line_step``), ports +0.491 ns and gate enables +1.237 ns. The
closure must keep the macro clock advance.

5 Gate Enable Duties of Release 1.2
===================================

The enable duty of each gate in the workload run, from ``gates.tsv`` of the
133 MHz power breakdown of this run, is given below. Gates of one generate
loop or of like macros are summed into one row, with the range of their
duties. The clock power is that of the gate, its branch and the clock pins
behind it.

========================================================   =====   =================   =====   ========
Gate                                                       Gates   Enable duty         Flops   Clock mW
========================================================   =====   =================   =====   ========
``u_bist.u_march_gate``                                        1   0.0022                 17      0.002
``u_feature.g_block[*].u_entry_gate``                         16   0.0027                 80      0.034
``u_feature.g_row[*].u_row_gate``                              7   0.0429                133      0.054
``u_feature.u_diagonal_gate``                                  1   0.0214                 34      0.007
``u_feature.u_header_gate``                                    1   0.0027                 22      0.002
``u_feature.u_horizontal_gate``                                1   0.0214                 32      0.007
``u_feature.u_mode_gate``                                      1   0.0429                 16      0.007
``u_feature.u_settings_gate``                                  1   0.0027                126      0.004
``u_feature.u_vertical_gate``                                  1   0.0214                 35      0.008
``u_input.u_beat_gate``                                        1   0.3891                 66      0.181
``u_input.u_coefficient_ram_*.u_collar_gate``                  4   0.0022                112      0.010
``u_input.u_coefficient_ram_*.u_read_data_gate``               4   0.3483                128      0.309
``u_input.u_coefficient_write_gate``                           1   0.1768                136      0.152
``u_input.u_pixel_ram_*.u_collar_gate``                        4   0.0022                112      0.010
``u_input.u_pixel_ram_*.u_read_data_gate``                     4   0.0429                128      0.046
``u_input.u_pixel_write_gate``                                 1   0.1714                 40      0.046
``u_lane[*].u_core.g_dc.u_cost_gate``                          1   0.2143                 28      0.044
``u_lane[*].u_core.g_directional.u_column_gate``               1   0.1286                135      0.115
``u_lane[*].u_core.g_directional.u_prediction_row_gate``       1   0.0429                128      0.038
``u_lane[*].u_core.g_directional.u_row_stage_gate``            1   0.1286                176      0.147
``u_output.g_entry[*].u_gate``                                 4   0.0000 to 0.3455      128      0.084
``u_output.u_fifo_ram_*.u_collar_gate``                        2   0.0022                 56      0.005
``u_output.u_fifo_ram_*.u_read_data_gate``                     2   0.1942                 64      0.097
``u_output.u_fifo_write_gate``                                 1   0.2170                 80      0.122
``u_output.u_hold_gate``                                       1   0.0429                264      0.074
``u_output.u_tdata_gate``                                      1   0.3884                 32      0.086
``u_reconstruct.g_cost[*].u_gate``                             2   0.0429                 30      0.014
``u_reconstruct.g_edge[*].u_above_gate``                       4   0.0107                128      0.018
``u_reconstruct.g_edge[*].u_left_gate``                        4   0.0107                128      0.018
``u_reconstruct.g_line_gate[*].u_gate``                        3   0.0027                168      0.009
``u_reconstruct.u_dequantize.u_coefficient_gate``              1   0.3429                 34      0.080
``u_reconstruct.u_forward_transform.u_coefficient_gate``       1   0.3429                 30      0.064
``u_reconstruct.u_forward_transform.u_row_gate``               1   0.0429                192      0.052
``u_reconstruct.u_intake_gate``                                1   0.0027                190      0.006
``u_reconstruct.u_inverse_transform.u_store_gate``             1   0.1714                288      0.338
``u_reconstruct.u_issue_gate``                                 1   0.0429                174      0.053
``u_reconstruct.u_level_gate``                                 1   0.3429                208      0.472
``u_reconstruct.u_line_ram_*.u_collar_gate``                   2   0.0022                 56      0.005
``u_reconstruct.u_line_ram_*.u_read_data_gate``                2   0.0040 to 0.0057       64      0.006
``u_reconstruct.u_line_write_gate``                            1   0.0429                 41      0.019
``u_reconstruct.u_original_gate``                              1   0.0429                128      0.036
``u_reconstruct.u_original_transform.u_column_gate``           1   0.1714                 52      0.057
``u_reconstruct.u_original_transform.u_row_gate``              1   0.1714                176      0.188
``u_reconstruct.u_original_transform.u_sum_gate``              1   0.1714                 28      0.033
``u_reconstruct.u_quantize.u_scaled_gate``                     1   0.3429                 26      0.065
``u_reconstruct.u_rescaled_first_gate``                        1   0.1714                 34      0.044
``u_reconstruct.u_winner_gate``                                1   0.0429                  6      0.005
``u_registers.u_file.u_bias_high_gate``                        1   0.0019                 32      0.002
``u_registers.u_file.u_bias_low_gate``                         1   0.0019                 32      0.002
``u_registers.u_file.u_default_modes_gate``                    1   0.0019                 12      0.002
``u_registers.u_file.u_read_gate``                             1   0.0002                 32      0.002
``u_registers.u_file.u_settings_gate``                         1   0.0022                 27      0.002
``u_registers.u_file.u_threshold_diag_gate``                   1   0.0019                 16      0.002
``u_registers.u_file.u_threshold_flat_gate``                   1   0.0019                 16      0.002
========================================================   =====   =================   =====   ========

6 Not Run
=========

Hold was not classified, because it passes. The drop and density check of
the project at the 160 MHz case is given in run R30. The capture and shift
modes were not classified; capture misses at the same endpoints as func.
