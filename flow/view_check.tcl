# ==============================================================================
#  view_check.tcl    Load one SDC or Liberty view on the final netlist
# ==============================================================================

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kind   $::env(VIEW_KIND)
set view   $::env(VIEW_FILE)
set corner $::env(VIEW_CORNER)

set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cells macro
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$macro.lib

# ------------------------------------------------------------------------------
#  Grade of the views
# ------------------------------------------------------------------------------

# The views of a grade are written beside a copy of the grade table that
# holds that grade alone
namespace eval record { source $::env(VIEW_GRADE_RECORD) }
if {$record::core_period != $::env(VIEW_CORE_PERIOD)} {
  puts "Error: $::env(VIEW_GRADE_RECORD) gives a core period of $record::core_period ns, the grade $::env(VIEW_CORE_PERIOD) ns"
  exit 1
}

# ------------------------------------------------------------------------------
#  Liberty view against the netlist's ports
# ------------------------------------------------------------------------------

if {$kind eq "liberty"} {
  read_liberty $view
  read_verilog $::env(VIEW_NETLIST)
  link_design ime

  set model [get_lib_cells */ime]
  if {[llength $model] != 1} {
    puts "Error: $view holds [llength $model] cells named ime"
    exit 1
  }
  # The cell lists each bus beside its bits, and only the bits are compared
  set modelled {}
  foreach pin [get_lib_pins -of_objects $model] {
    dict set modelled [get_full_name $pin] [get_property $pin direction]
  }
  foreach name [dict keys $modelled] {
    if {[llength [dict keys $modelled [string cat $name {\[*}]]] > 0} { dict unset modelled $name }
  }
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
  set differ 0
  foreach name [lsort -unique [concat [dict keys $modelled] [dict keys $ports]]] {
    set netlist [expr {[dict exists $ports $name] ? [dict get $ports $name] : "absent"}]
    set liberty [expr {[dict exists $modelled $name] ? [dict get $modelled $name] : "absent"}]
    if {$netlist ne $liberty} {
      puts "Error: port $name is $netlist in the netlist and $liberty in $view"
      incr differ
    }
  }
  puts "view $view: [dict size $modelled] pins of cell ime, [dict size $ports] ports in the netlist, $differ differ"
}

# ------------------------------------------------------------------------------
#  SDC view, timed on the extracted netlist
# ------------------------------------------------------------------------------

if {$kind eq "sdc"} {
  read_verilog $::env(VIEW_NETLIST)
  link_design ime
  read_spef $::env(VIEW_SPEF)
  read_sdc $view
  if {$::env(VIEW_CLOCK_PERIOD) ne ""} {
    set period [get_property [get_clocks core_clk] period]
    if {abs($period - $::env(VIEW_CLOCK_PERIOD)) > 1e-6} {
      puts "Error: core_clk has a period of [format %g $period] ns in $view, the grade $::env(VIEW_CLOCK_PERIOD) ns"
      exit 1
    }
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  puts "view $view: [llength [all_clocks]] clocks"
}

puts "view check done"
