# ============================================================================
#  ime_func.sdc    Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
#  Speed grade
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] ime_grades.tcl]

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period 20.0         [get_ports reg_clk]

# ----------------------------------------------------------------------------
#  Test controls
# ----------------------------------------------------------------------------
# Functional operation: reset synchronizers in use, no scan
set_case_analysis 0 [get_ports test_mode]

# Functional operation: clock gates follow their own enables
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
#  Ports
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] ime_ports.tcl]

# ----------------------------------------------------------------------------
#  Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous, so their budget counts from core_clk, the
# faster clock, which leaves room for the tree inside the bound below.
port_budget core_clk 0.0 [get_ports {core_rst_n reg_rst_n}] {}

# core_rst_n is asserted at any time and, with the bypass off, reaches only the
# two flops of its reset synchronizer, which resynchronize the release.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous to core_clk, so hold does not apply
set_false_path -hold -from [get_ports core_rst_n]

# reg_rst_n is asserted at any time and, with the bypass off, reaches only the
# two flops of its reset synchronizer, which resynchronize the release.
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n is asynchronous to reg_clk, so hold does not apply
set_false_path -hold -from [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
#  Register handshake, reg_clk to core_clk
# ----------------------------------------------------------------------------
# Request level into its two-flop synchronizer. The first core_clk edge that
# comes handshake_window or more after the reg_clk edge that launched it, both
# counted at the clock ports, takes it: the bound includes both clock trees,
# clock-to-output, wire, setup and uncertainty, so it is set without
# -ignore_clock_latency. The access times of the register port rest on it
# (interface specification, sections 4.5, 5.1 and 5.4).
set_max_delay $handshake_window \
  -from [get_cells u_registers.u_port.request*] \
  -to   [get_cells u_registers.u_request_sync.first_stage*]
# Request level is asynchronous at the synchronizer, so hold does not apply
set_false_path -hold \
  -from [get_cells u_registers.u_port.request*] \
  -to   [get_cells u_registers.u_request_sync.first_stage*]

# Held address, data and direction are sampled only after the synchronized
# request rises, two core cycles or more after they settle.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_cells u_registers.u_port.held_*] -to [get_clocks core_clk]
# Held words change only while the core ignores them
set_false_path -hold \
  -from [get_cells u_registers.u_port.held_*] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
#  Register handshake, core_clk to reg_clk
# ----------------------------------------------------------------------------
# Acknowledge level into its two-flop synchronizer. The first reg_clk edge that
# comes handshake_window or more after the core_clk edge that launched it,
# both counted at the clock ports, takes it, as for the request above.
set_max_delay $handshake_window \
  -from [get_cells u_registers.u_file.acknowledge*] \
  -to   [get_cells u_registers.u_acknowledge_sync.first_stage*]
# Acknowledge level is asynchronous at the synchronizer, so hold does not apply
set_false_path -hold \
  -from [get_cells u_registers.u_file.acknowledge*] \
  -to   [get_cells u_registers.u_acknowledge_sync.first_stage*]

# Read data is held while the acknowledge is high and is captured only after
# the acknowledge has passed its synchronizer.
set_max_delay $core_period -ignore_clock_latency \
  -from [get_cells u_registers.u_file.read_data*] \
  -to   [get_cells u_registers.u_port.reg_rdata*]
# Read data changes only while the register side ignores it
set_false_path -hold \
  -from [get_cells u_registers.u_file.read_data*] \
  -to   [get_cells u_registers.u_port.reg_rdata*]

# ----------------------------------------------------------------------------
#  Scan lock-up latch, reg_clk to core_clk
# ----------------------------------------------------------------------------
# The lock-up latch drives nothing but the scan input of
# u_registers.u_file.read_data, which scan_en at 0 deselects, so no data
# crosses on it in this mode. Timed as a synchronous path, it asked for a
# window of 1.25 ns at the 6.25 ns period, and delay cells for hold where the
# edges of the two clocks meet. It is bounded like the crossings instead. The
# latch comes in with the scan chains at layout, so synthesis and the first
# placement find none.
set lockup_latch  [get_cells -quiet -filter "ref_name == sg13g2_dllrq_1" scan_lockup_latch]
set lockup_output [get_pins -quiet -of_objects $lockup_latch -filter "name == Q"]
if {[llength $lockup_output] > 0} {
  # Latch output into a deselected scan input, bounded to one core period
  set_max_delay $core_period -ignore_clock_latency -through $lockup_output
  # The scan input is deselected while scan_en is 0, so hold does not apply
  set_false_path -hold -through $lockup_output
}
