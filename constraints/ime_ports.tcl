# ============================================================================
#  ime_ports.tcl    Margins, derates and port budgets for every mode
# ============================================================================

# ----------------------------------------------------------------------------
#  Margins and derates
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
#  Drive and load
# ----------------------------------------------------------------------------
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# ----------------------------------------------------------------------------
#  Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the registers once the tree
# exists. A port gets its interface budget or 40% of its clock's period,
# whichever is longer, so the test modes keep the tester's window.
source /opt/signoff/sdc.tcl

proc port_budget {clock budget inputs outputs} {
  set period  [get_property [get_clocks $clock] period]
  set budget  [expr {max($budget, 0.4 * $period)}]
  set outside [at_mean_arrival $clock]
  if {[llength $inputs] > 0} {
    set_input_delay  {*}$outside -max $budget $inputs
    set_input_delay  {*}$outside -min 0.0     $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0     $outputs
  }
}

# Decoder stream, west edge
port_budget core_clk [dict get $grade decoder_budget] \
  [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}] \
  [get_ports s_axis_tready]

# Entropy-coder stream, east edge
port_budget core_clk [dict get $grade coder_budget] \
  [get_ports m_axis_tready] \
  [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]

# Register port, north edge
port_budget reg_clk 10.0 \
  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}] \
  [get_ports {reg_ack reg_rdata[*]}]

# Test port, south edge. scan_in[0] enters the chain that the register-clock
# flops head, so it counts from reg_clk.
port_budget core_clk 0.0 \
  [get_ports {test_mode scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4]
              scan_in[5] scan_in[6] scan_in[7]}] \
  [get_ports {scan_out[*]}]
port_budget reg_clk 0.0 [get_ports {scan_in[0]}] {}
