# ==============================================================================
#  scenes.tcl    Timing modes and corners for clock trees and repair
# ==============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram     RM_IHPSG13_2P_256x32_c2_bm_bist

# The cells' timing is the platform's copy of the kit's libraries, which
# sign-off reads. The kit's later revision gives each input a range of pin
# capacitance, and its late ends time setup about 0.25 ns slower.
set corner_libraries [dict create \
  slow [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib \
             $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]]

proc read_corners {} {
  dict for {corner libraries} $::corner_libraries {
    foreach library $libraries { read_liberty $library }
  }
}

set modes {}

# The layout stages name their constraints in CONSTRAINTS_DIR (Makefile,
# LAYOUT_SDC_DIR); other runs read constraints/.
proc constraints_dir {} {
  if {[info exists ::env(CONSTRAINTS_DIR)]} { return $::env(CONSTRAINTS_DIR) }
  return constraints
}

# Reads a mode's constraints, anew if it has them, and times the mode at
# both corners. Behind the tree its clocks are propagated.
proc add_mode {mode} {
  if {$mode ni $::modes} { lappend ::modes $mode }
  read_sdc -mode $mode [constraints_dir]/ime_$mode.sdc
  set scenes [lmap scene [sta::scenes] {$scene name}]
  dict for {corner libraries} $::corner_libraries {
    if {"${mode}_$corner" ni $scenes} {
      define_scene ${mode}_$corner -mode $mode -liberty $libraries
    }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# scan_en and test_mode are constant in every mode, so the timer gives their
# trees no slew and repair leaves them alone, while sign-off holds their pins
# to Liberty's limits (an SCE pin had 2.9 ns). Design repair therefore runs
# with them free, and the constraints are read again after it.
proc repair_design_free {args} {
  foreach mode $::modes {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  repair_design {*}$args
  foreach mode $::modes { add_mode $mode }
}
