# ============================================================================
#  synth.tcl    Synthesis of ime with gatesyn
# ============================================================================

lassign $argv lanes out_dir
set rtl_files [lrange $argv 2 end]

set_thread_count 4

# ----------------------------------------------------------------------------
#  Libraries
# ----------------------------------------------------------------------------
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# The first Liberty file sets the units, so the macro comes last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the library's wire load model is used, which
# more than doubles the area of a block this size.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Scan flops come in with the scan swap after the floorplan, and clock
# gates only where the RTL instantiates them.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold}

# The kit bars the scan clock gate, which the clock gate wrapper places by
# name, so it is allowed again. Nothing infers further gates.
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------------
read_rtl -top ime -parameter LANES=$lanes {*}$rtl_files

# Every register of the RTL keeps its name and polarity, even where it is
# constant or equal to another, so that sign-off's register-by-register
# comparison with the RTL can follow each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The layout stages name their constraints in CONSTRAINTS_DIR (Makefile,
# LAYOUT_SDC_DIR); constraints/ otherwise
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
read_sdc -read_dir /opt/signoff $constraints_dir/ime_func.sdc

# Without GRADE the constraints lose every clock and gatesyn only warns, so
# the script stops unless core_clk runs at the period of the grade.
source $constraints_dir/ime_grades.tcl
set period [get_property [get_clocks core_clk] period]
if {$period != $core_period} {
  error "core_clk has a period of $period ns, grade $::env(GRADE) asks for $core_period ns"
}
puts "grade $::env(GRADE): core_clk period $period ns"

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------
file mkdir $out_dir
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
#  Results
# ----------------------------------------------------------------------------
write_netlist $out_dir/ime.synth.v

report_results                           > $out_dir/ime.results.rpt
report_cell_usage                        > $out_dir/ime.cells.rpt
report_estimate                          > $out_dir/ime.estimate.rpt
report_checks -path_count 20             > $out_dir/ime.timing.rpt
report_checks -path_count 500 -format end > $out_dir/ime.endpoints.rpt
report_check_types -violators            > $out_dir/ime.drv.rpt
