====================================
R21 Power Breakdown of Version 2
====================================

1 Run
=====

The version 2 layout of release 1.1 (commit e749117) draws 36.27 mW in the
workload run at the typical corner, by sign-off's power check in run R20.
This run breaks that figure down by group, unit, register bank, clock gate
and macro, to set the target of the clock-gating work that follows. It reads
the version 2 sign-off folder of the release run, kept outside the build tree,
and adds no check of its own to the layout.

.. code-block:: text

   make -o header-qp-source power-breakdown \
     POWER_SIGNOFF=/var/cache/kerkrade-ime/release11b/build/signoff/ime_header_qp

The target ran ``flow/power_breakdown.py`` on the working tree of commit
8f04f0c, with the patched source left as it was built (``-o
header-qp-source``). It writes ``build/power_breakdown/summary.txt`` and the
full tables ``banks.tsv``, ``gates.tsv``, ``macros.tsv`` and ``units.tsv``,
which are build outputs and not committed. It takes about two minutes on four
threads from an empty output folder.

The script has two parts. Its timing session runs in OpenROAD, as sign-off's
power check does, because the router's own timer refused the database that
sign-off writes, for its older schema (``tools/README.rst``).

* ``flow/power_breakdown.tcl`` reads, in OpenROAD, the same typical Liberty
  views, database, typical SPEF, port loads and activity file as the power
  check of the run, and writes the power of every leaf instance. It then sets
  the toggle rate of every pin of the flops, the lockup latch and the macros
  to zero, except their clock pins, and keeps each pin's duty, so that the
  state-dependent clock-pin tables see the recorded states. The internal
  power that is left is the clock-pin power of each register and macro.
* The bench (``ime_tb``, files of the version 2 design description) is built
  with Verilator on the version 2 RTL, the kit's cell and macro models and a
  generated observer bound into the bench, and run as the activity run was
  (``+test=workload``, seed 1, 7.5 ns). The observer counts, for each register
  bank of the netlist, the cycles in which one of its flop bits changes and
  its output toggles, the cycles in which each clock gate's enable is 1, and
  the port states of each macro. The trace is on the RTL, not the netlist.

2 Checks
========

The figures that tie this breakdown to sign-off's run are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Sign-off run
   * - Total power, workload, typical corner
     - 36.273 mW (-0.000%, the limit is 1%)
     - 36.273 mW
   * - Clock, sequential, combinational, macro group
     - 8.636, 18.191, 6.469, 2.977 mW
     - 8.636, 18.191, 6.469, 2.977 mW
   * - Clock network cells
     - 1,189 (49 gates)
     - 1,189
   * - Window
     - 67,193.2 ns, 8,959 core_clk and 3,360 reg_clk edges
     - 67,193.2 ns (``workload_ns``), whole run
   * - Output toggles of the 327 traced banks
     - 3,207,206 (RTL trace)
     - 3,207,173 (netlist run, from the activity file)

No bank's toggle count differs from the netlist run's by more than 16 or 1%.
Five banks of settings (four in the register file and the input's
``working_width``) differ by up to four toggles, from the random values of
their flops before reset. For each of the 49 gates the share of cycles with
the enable at 1 equals, to 0.01%, both the duty of its ``GATE`` pin and half
the ``GCLK`` toggles per cycle of the netlist run. The patched bench
``build/ime_header_qp/src/tb/ime_tb.sv`` differs from the one that the
sign-off run recorded, because the bench of commit 8f04f0c adds test phases.
The matching toggle counts show that its workload run is unchanged.

Each of the script's two limits was seen to fail once on a copy of the
sign-off folder, and the script exited with 1:

.. code-block:: text

   power-breakdown FAIL  total 36.273 mW is -4.76% off sign-off's 38.087 mW
   power-breakdown FAIL  the RTL trace toggles the banks 3207206 times, sign-off's netlist run 4411374 times

The first copy had ``power_mw`` raised by 5% in ``report.json``, the second
the ``Q`` rates of the lane flops doubled in the activity file.

3 Groups
========

The clock pins of the registers draw more than a third of the block's power,
and with the clock network 60%. The groups are given below. The clock network
holds the cells that carry a clock, from the clock ports to the clock pins,
and its switching power includes the wire and pin capacitance of the clock
nets. The register clock pins are the flops' internal power of the second
timing pass. Leakage is given once, for all cells.

===========================================  ===========  ============  ========  =====
Group                                        Internal mW  Switching mW  Total mW  Share
===========================================  ===========  ============  ========  =====
Clock tree of ``core_clk`` ahead of gates    3.911        4.097         8.008     22.1%
Clock gates (49 ``sg13g2_slgcp_1``)          0.111        0.005         0.116     0.3%
Clock buffers after the gates                0.070        0.312         0.382     1.1%
Clock tree of ``reg_clk``                    0.056        0.075         0.131     0.4%
Register clock pins (5,048 registers)        13.226       0             13.226    36.5%
Registers, data and output                   3.958        1.004         4.961     13.7%
Combinational logic                          2.055        4.410         6.465     17.8%
Macros (12)                                  2.940        0.034         2.975     8.2%
Leakage                                      0.010        0             0.010     0.0%
Total                                        26.327       9.936         36.273    100%
===========================================  ===========  ============  ========  =====

The 437 leaf buffers of the ``core_clk`` tree draw 4.870 mW of its 8.008 mW.

4 Units
=======

Each instance with a hierarchical name belongs to the unit of its top-level
instance, except that the BIST collars in the macro wrappers count with
``u_bist`` as BIST. The macros count with the unit that holds their wrapper.
An instance with a generic name (synthesis, repair and ECO cells) takes the
units of the loads it drives, each load pin counting equally, through further
generic cells up to the first named cell or port. A clock cell's power is
shared equally among the pins of its own net, and a clock cell among those
loads passes its part on to the pins below it, so each clock pin carries a
part of every cell above it. The table gives the result in mW.

=========================================  ==========  ==========  =========  =====  ======  =====  =====
Unit                                       Clock tree  Clock pins  Registers  Logic  Macros  Total  Share
=========================================  ==========  ==========  =========  =====  ======  =====  =====
Input (``u_input``)                        1.739       2.379       0.773      0.610  2.258   7.762  21.4%
Feature (``u_feature``)                    0.988       1.175       0.519      0.823  0       3.506  9.7%
Lane 0, DC (``u_lane[0]``)                 0.100       0.166       0.017      0.025  0       0.308  0.8%
Lane 1, directional (``u_lane[1]``)        1.064       1.916       1.333      1.982  0       6.296  17.4%
Reconstruction loop (``u_reconstruct``)    1.898       2.315       1.652      2.613  0.017   8.499  23.4%
Output (``u_output``)                      1.187       1.924       0.644      0.371  0.700   4.827  13.3%
Register port and file (``u_registers``)   0.531       1.180       0.002      0.004  0       1.716  4.7%
BIST (``u_bist`` and 12 collars)           1.087       2.153       0.023      0.032  0       3.295  9.1%
Reset synchronizers, lockup latch          0.041       0.018       0.000      0.005  0       0.064  0.2%
=========================================  ==========  ==========  =========  =====  ======  =====  =====

Leakage is included in the totals and is at most 0.004 mW per unit. The BIST
logic draws 3.3 mW in a run without BIST, almost all of it in clock pins and
tree.

5 Register Banks
================

A bank is the set of flops of one RTL register, named as in the netlist
without the bit index. A bank takes new data in a cycle when one of its flops
changes at that cycle's edge. The register port's banks count ``reg_clk``
cycles, all others ``core_clk`` cycles. The 25 banks with the highest power
are given below in mW, with the tree share of section 4 and the flops' data
and output power. The enable column tells whether synthesis found an enable
(a flop with a hold multiplexer).

====================================================  =====  =====  =====  =====  =====  ========  ======  ================
Bank                                                  Flops  Clock  Tree   Data   Total  New data  Enable  Clock
                                                             pins
====================================================  =====  =====  =====  =====  =====  ========  ======  ================
``u_lane[1].u_core.g_directional.row_stage``          176    0.762  0.406  0.768  1.936  94.3%     no      ungated
``u_lane[1].u_core.g_directional.hadamard``           104    0.450  0.263  0.461  1.175  94.3%     no      ungated
``u_output.buffer``                                   128    0.704  0.326  0.054  1.083  36.1%     yes     ungated
``u_input.coefficient_write_data``                    128    0.560  0.298  0.141  0.999  17.7%     yes     ungated
``u_lane[1].u_core.g_directional.prediction_row``     128    0.556  0.317  0.048  0.921  4.2%      no      ungated
``u_reconstruct.level_store``                         208    0.324  0.155  0.356  0.835  34.3%     no      ``u_level_gate``
``u_reconstruct.u_inverse_transform.row_store``       288    0.228  0.102  0.290  0.620  17.1%     no      ``u_store_gate``
``u_output.fifo_write_data``                          64     0.328  0.180  0.087  0.595  21.0%     yes     ungated
``u_input.beat_data``                                 64     0.281  0.148  0.128  0.557  26.0%     yes     ungated
``u_reconstruct.u_original_transform.column_result``  52     0.228  0.137  0.100  0.464  42.9%     no      ungated
``u_reconstruct.u_original_transform.row_result``     176    0.132  0.090  0.178  0.400  17.1%     no      ``u_row_gate``
``u_output.hold_levels``                              256    0.050  0.058  0.276  0.384  4.3%      no      ``u_hold_gate``
``u_input.u_coefficient_ram_1.read_data``             32     0.139  0.122  0.106  0.366  34.7%     no      ungated
``u_reconstruct.u_forward_transform.coefficient``     30     0.130  0.081  0.147  0.358  94.2%     no      ungated
``u_input.u_coefficient_ram_2.read_data``             32     0.139  0.117  0.099  0.355  34.7%     no      ungated
``u_output.u_fifo_ram_1.read_data``                   32     0.152  0.129  0.046  0.327  18.4%     no      ungated
``u_output.u_fifo_ram_0.read_data``                   32     0.153  0.124  0.047  0.323  18.5%     no      ungated
``u_input.u_coefficient_ram_3.read_data``             32     0.139  0.098  0.085  0.321  34.7%     no      ungated
``u_input.u_coefficient_ram_0.read_data``             32     0.139  0.079  0.096  0.314  34.8%     no      ungated
``u_reconstruct.u_dequantize.coefficient``            34     0.172  0.082  0.047  0.300  44.3%     no      ungated
``u_reconstruct.rescaled_first``                      34     0.171  0.079  0.044  0.294  44.3%     no      ungated
``u_output.m_axis_tdata``                             32     0.154  0.078  0.053  0.285  36.1%     yes     ungated
``u_input.u_pixel_ram_0.read_data``                   32     0.139  0.125  0.011  0.275  4.3%      no      ungated
``u_input.u_pixel_ram_1.read_data``                   32     0.139  0.114  0.012  0.265  4.3%      no      ungated
``u_registers.u_file.read_data``                      32     0.184  0.077  0.000  0.261  0.0%      yes     ungated
====================================================  =====  =====  =====  =====  =====  ========  ======  ================

The 2,577 flops of the 256 ungated banks draw 12.32 mW in their clock pins,
the 2,470 flops of the 71 gated banks 0.90 mW. Note that the lane pipeline
(``row_stage``, ``hadamard``) and the forward transform's ``coefficient``
change in 94% of the cycles, because ``lane_half`` follows bit 0 of the loop
step and the lanes keep transforming the held block while the loop runs. Only
cycles t1 to t7 of each 22-cycle block carry a result that is used. The
``u_output.buffer`` entries are written on every FIFO read arrival, though
with the stream ready the words go straight to ``m_axis_tdata`` and
``buffer_count`` stays at 0 in this run.

The ungated banks that take new data in fewer than 10% of their cycles are
204 banks of 1,222 flops, with 6.04 mW in clock pins and 3.27 mW of tree
share. They are summed below by kind. The whole list is in ``summary.txt``.

===========================================  =====  =====  ==========  ==========  ============
Kind                                         Banks  Flops  Clock pins  Tree share  New data
===========================================  =====  =====  ==========  ==========  ============
BIST collars and controller                  106    376    2.153       1.087       0%
Register file and register port              29     255    1.180       0.531       0% to 0.1%
Read registers of the pixel and line macros  6      192    0.842       0.622       0.4%, 4.3%
Lane hold registers                          3      148    0.645       0.377       4.2% to 8.5%
Feature energies, mode list and counters     16     132    0.645       0.308       0.8% to 4.5%
Loop neighbors and counters                  21     69     0.323       0.226       0.2% to 8.6%
Input, output and reset state                23     50     0.252       0.117       0% to 9.1%
===========================================  =====  =====  ==========  ==========  ============

6 Clock Gates
=============

The RTL holds 50 ``ime_clock_gate`` instances and the netlist 49
``sg13g2_slgcp_1`` cells. Synthesis removed ``u_feature.g_row[4]`` with its
bank. The enable share is the share of core cycles in which the gate's enable
was 1 at the rising edge, from the trace. Every ``SCE`` pin is driven from
``scan_en`` through buffers only and did not toggle in the run. The powers are
in uW: the gate itself, the buffers after it, and the clock pins of its flops.

==================================================  ======  ==========  ====  =====  =============  ===============================
Gates                                               Enable  Flops       Gate  Tree   Clock          Banks
                                                            each        each         pins
==================================================  ======  ==========  ====  =====  =============  ===============================
``u_feature.g_block[0..15].u_entry_gate`` (16)      0.27%   5           2.0   0.0    0.1            ``stored``
``u_feature.g_row[0..3,5..7].u_row_gate`` (7)       4.29%   19          2.6   1.9    3.5            ``stored``
``u_feature.u_header_gate``                         0.27%   22          2.0   0.2    0.3            ``header``
``u_feature.u_settings_gate``                       0.27%   126         2.0   0.8    1.5            ``settings``
``u_output.u_hold_gate``                            4.29%   264         2.6   19.8   51.7           ``hold_block``, ``hold_levels``
``u_reconstruct.g_cost[0..1].u_gate`` (2)           4.29%   15          2.5   1.2    3.5            ``mode_cost``
``u_reconstruct.g_edge[0..3].u_above_gate`` (4)     1.07%   32          2.2   1.1    1.5            ``bottom``
``u_reconstruct.g_edge[0..3].u_left_gate`` (4)      1.07%   32          2.2   1.0    1.5            ``right``
``u_reconstruct.g_line_gate[0..2].u_gate`` (3)      0.27%   64, 64, 40  2.1   0.5    0.8, 0.8, 0.5  line buffer words
``u_reconstruct.u_intake_gate``                     0.27%   190         2.0   1.1    2.7            ``macroblock``, ``candidates``
``u_reconstruct.u_issue_gate``                      4.29%   134         2.7   15.1   25.8           lane inputs
``u_reconstruct.u_original_gate``                   4.29%   128         2.6   10.9   23.8           ``lane_original``
``u_reconstruct.u_original_transform.u_row_gate``   17.14%  176         3.1   54.0   131.7          ``row_result``
``u_reconstruct.u_original_transform.u_sum_gate``   17.14%  28          3.1   7.4    21.8           ``pixel_sum``, ``satd``
``u_reconstruct.u_winner_gate``                     4.29%   6           2.4   1.2    1.3            ``winner``, ``winner_mode``
``u_reconstruct.u_forward_transform.u_row_gate``    4.29%   192         2.6   14.5   35.6           ``row_result``
``u_reconstruct.u_level_gate``                      34.29%  208         3.9   140.2  323.7          ``level_store``
``u_reconstruct.u_inverse_transform.u_store_gate``  17.14%  288         4.8   85.8   227.7          ``row_store``
``u_reconstruct.u_line_write_gate``                 4.29%   41          2.6   5.3    7.9            line buffer write
==================================================  ======  ==========  ====  =====  =============  ===============================

The 49 gates draw 0.116 mW together. Where a gate opens in 4.3% of the
cycles, its flops draw about 0.19 uW each in their clock pins, against
4.8 uW on average for a flop of an ungated bank.

7 Macros
========

Port A of every macro writes and port B reads. The share of core cycles with
``A_MEN`` and ``B_MEN`` at 1 is taken from the trace, and equals the pins'
duty in the netlist run. No cycle had ``A_WEN`` without ``A_MEN`` or
``B_REN`` without ``B_MEN``, and no BIST command was issued. The power is in
mW. The last column is explained below.

=========================================  =====  ======  ======  ==========  ======================
Macro                                      Write  Read    Power   Clock pins  Clock pins with traced
                                                                              port states
=========================================  =====  ======  ======  ==========  ======================
``u_input.u_coefficient_ram_0.u_macro``    9.1%   34.8%   0.515   0.472       1.614
``u_input.u_coefficient_ram_1.u_macro``    8.8%   34.8%   0.512   0.469       1.602
``u_input.u_coefficient_ram_2.u_macro``    8.8%   34.8%   0.512   0.469       1.602
``u_input.u_coefficient_ram_3.u_macro``    8.8%   34.8%   0.513   0.469       1.602
``u_input.u_pixel_ram_0.u_macro``          4.3%   4.3%    0.052   0.019       0.340
``u_input.u_pixel_ram_1.u_macro``          4.3%   4.3%    0.052   0.019       0.340
``u_input.u_pixel_ram_2.u_macro``          4.3%   4.3%    0.052   0.019       0.340
``u_input.u_pixel_ram_3.u_macro``          4.3%   4.3%    0.052   0.019       0.340
``u_output.u_fifo_ram_0.u_macro``          19.4%  19.4%   0.350   0.315       1.540
``u_output.u_fifo_ram_1.u_macro``          19.4%  19.4%   0.350   0.315       1.540
``u_reconstruct.u_line_ram_0.u_macro``     0.5%   0.6%    0.009   0.001       0.044
``u_reconstruct.u_line_ram_1.u_macro``     0.5%   0.4%    0.009   0.001       0.038
All                                                       2.977   2.587       10.939
=========================================  =====  ======  ======  ==========  ======================

The coefficient macros are read in 34.8% of the cycles, because the feature
unit reads each of a block's eight coefficient rows four times (two halves of
two kinds), 130 reads for 32 written words per macroblock.

The macro's clock-pin tables depend on the states of ``MEN``, ``WEN`` and
``REN``, and the timer weights each state by the product of the pins' duties,
as if the pins were independent. The script recomputes that product from the
activity file and gets 2.591 mW against the timer's 2.587 mW. In the design
``A_MEN`` and ``A_WEN`` are 1 in the same cycles, and so are ``B_MEN`` and
``B_REN``, so a write weighs 0.091 x 0.091 instead of 0.091. With the port
states of each traced cycle and the same tables (33.45 pJ a write, 26.01 pJ
a read), the macros' clock pins draw 10.939 mW, 8.35 mW more, and the block
44.6 mW. The sign-off figure, this breakdown and the drop analysis all rest
on the lower figure.

8 Energy per Macroblock
=======================

At 352 cycles of 7.5 ns per macroblock, the 36.273 mW of the sign-off figure
give 95.8 nJ per macroblock, and the 44.6 mW with the traced macro states
give 117.8 nJ. The whole run (2,437 nJ in 67.19 us for 24 macroblocks, with
the reset and the first and last macroblocks) gives 101.6 nJ each.

9 Candidate Measures
====================

The savings below are estimates from the tables of this run, and no measure
was synthesized, placed or simulated. For a bank gated at an enable share s,
the saving is taken as (clock pins + 0.6 x tree share) x (1 - s), less
2.5 uW for each new gate. The factor 0.6 is the leaf buffers' share of the
``core_clk`` tree (4.870 of 8.008 mW), which a new gate ahead of the bank's
flops takes off the ungated tree; the levels above stay. The data power of a
bank and the logic that it feeds are left out unless the row says otherwise.
The macro figures are given with the timer's model and, in parentheses, with
the traced port states.

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 46

   * - Measure
     - Saving (estimate)
     - Cells
     - Timing and risks
   * - Gate the BIST collars and controller (106 banks, 376 flops) while no
       BIST run is active
     - 2.8 mW
     - 13 gates and the enable
     - The enable must open a cycle before the first command reaches the
       collars and close after the last, or the BIST run and the
       ``bist-netlist`` check fail. No effect on the loop. Scan shift is
       unchanged, because the new gates take ``SCE`` from ``scan_en`` as the
       others do.
   * - Gate the core-side register file (18 banks, 174 flops) with its
       existing write enables
     - 1.2 mW
     - about 10 gates
     - The input unit samples the settings at each header, so a gated
       register must take a write in the same cycle as today. The
       ``register_traffic`` and ``qp_limits`` runs cover the snapshot. No
       effect on the loop.
   * - Gate the enable banks of the data path with their enables (the 14
       largest, led by ``coefficient_write_data``, ``output.buffer``,
       ``fifo_write_data``, ``beat_data`` and the feature energies)
     - 3.1 mW
     - 14 to 17 gates, or fewer multiplexers
     - ``coefficient_write_data`` holds the header whose QP version 2 reads
       in the next cycle, on the path with the least setup slack (+0.777 ns).
       A gated capture clock arrives later than the ungated launch clocks, so
       hold at the fast corner (+0.056 ns today) must be repaired.
   * - Write ``u_output.buffer`` only for pushed words, per entry
     - 0.9 mW, in place of the 0.6 mW that the row above counts for it
     - 4 gates
     - In the workload no word is pushed. The ``stalls`` run exercises the
       buffer.
   * - Gate the read registers of the 12 macro wrappers with the read enable
       of the cycle before
     - 2.0 mW
     - 12 gates
     - The wrapper keeps nothing else in the read cycle. The gate delays the
       register's clock, which adds setup margin to the macro read and takes
       hold margin from it. No effect on the loop length.
   * - Gate the lane hold registers (``prediction_row``, ``dc``) at t1
     - 0.8 mW
     - 2 gates
     - ``prediction_row`` feeds the winner's prediction up to t21, so the
       gate must load once per block only. The enable comes from the loop
       step, which is registered.
   * - Gate the lane pipeline (``row_stage``, ``hadamard``, ``first_columns``,
       costs) to t1 to t7 and hold ``lane_half`` outside them
     - 1.3 mW, 2.2 mW with the banks' data power, and up to 1.3 mW more in
       lane 1's logic
     - 2 gates
     - Inside the 26-cycle loop, the gates add no cycle but their enables
       must settle before the rising edge. The column order of the second
       half relies on the shift in every cycle, so the enable window must
       cover it. A wrong window changes costs and modes, which the bench's
       reference model catches.
   * - Gate the loop's transform and quantizer pipelines (forward
       ``coefficient``, ``scaled``, ``u_dequantize.coefficient``,
       ``rescaled_first``) to their eight cycles
     - 0.5 mW
     - 4 gates
     - Inside the loop, t9 to t20. Risks as in the row above.
   * - Hold the macros' data and address inputs while the port is idle
     - 0.2 mW
     - none beyond the gated write registers
     - Half of the coefficient macros' and three quarters of the pixel
       macros' ``A_DIN`` toggles fall in cycles without a write. The macros
       already draw no clock-pin energy in idle cycles, so gating their
       enables further saves nothing in this run.
   * - Read each coefficient row once per block and keep it for the four
       passes
     - 1.5 mW (3.6 mW)
     - 1,024 flops, about 65,000 um2
     - The rows would be loaded once per block, so their gated clock pins
       take less than 0.1 mW of the saving. The feature unit runs ahead of
       the loop, so the loop is not touched.
   * - Pass output words around the FIFO when it is empty and the stream is
       ready
     - 0.6 mW (3.1 mW)
     - multiplexer and control in ``u_output``
     - Word order under back-pressure, which the ``stalls`` and ``edges``
       runs check.

The gating rows come to about 12 mW of clock power and 0.9 mW of lane data
power. For comparison, gating every ungated bank at its new-data share gives
12.4 mW by the same rule. Every new gate adds a place
where a mutant can invert a clock or an enable, and the bench leaves such
mutants alive today (README, section 4).

10 Not Done and Approximations
==============================

* The trace runs on the RTL. Its bank toggles match the netlist run, but a
  bank's new-data share counts changed values, so a load of an equal value
  does not count. For the lanes and the loop pipelines a changed value is not
  a used one.
* The clock-pin share assumes that the timer's internal power adds over the
  pins of a cell, which holds for its model. The flops' clock tables depend
  on ``D``, ``Q`` and ``SCE``, and their states are weighted with independent
  duties, as for the macros. That effect was not quantified for the flops.
* The tree share splits each clock cell equally over the pins of its net, not
  by capacitance, though a macro clock pin is larger than a flop's.
* The activity comes from a run without cell delays, so glitch power is left
  out, as in sign-off's figure.
* The estimates of section 9 leave out the new gates' enable logic, changes
  of the clock tree and hold repair, and were not checked by any layout.
* Only the workload at the typical corner was broken down. It has no BIST run
  and few register writes. The BIST power case of run R20 (26.0 mW) was not
  broken down.
