# ============================================================================
#  ime_shift.sdc    Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
#  Speed grade
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] ime_grades.tcl]

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------
# The tester shifts both domains from one 50 MHz source in phase, so paths
# between them, the lock-up latch included, are timed as within one clock.
create_clock -name core_clk -period 20.0 -waveform {0 10} [get_ports core_clk]
create_clock -name reg_clk  -period 20.0 -waveform {0 10} [get_ports reg_clk]

# ----------------------------------------------------------------------------
#  Test controls
# ----------------------------------------------------------------------------
# Shift: reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

# Shift: scan muxes select the chain, clock gates held open
set_case_analysis 1 [get_ports scan_en]

# Shift: core_rst_n stays released, or the chains would be cleared
set_case_analysis 1 [get_ports core_rst_n]

# Shift: reg_rst_n stays released, or the chains would be cleared
set_case_analysis 1 [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
#  Ports
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] ime_ports.tcl]

port_budget core_clk 0.0 [get_ports core_rst_n] {}
port_budget reg_clk  0.0 [get_ports reg_rst_n]  {}
