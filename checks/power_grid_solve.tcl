# ============================================================================
#  power_grid_solve.tcl    Static drop of one supply net
# ============================================================================

foreach lef $::env(GRID_LEFS) { read_lef $lef }
read_def $::env(GRID_DEF)

set block [ord::get_db_block]
set net   [$block findNet $::env(GRID_NET)]
if {$net eq "NULL"} { error "no net $::env(GRID_NET) in $::env(GRID_DEF)" }

# Supplies
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(GRID_SUPPLY) }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# Instance powers, one "instance watts" line each. Every other instance
# draws nothing, because no Liberty view is read. The names are matched
# without the escapes that DEF puts before brackets.
set instances [dict create]
foreach inst [$block getInsts] { dict set instances [string map {\\ {}} [$inst getName]] $inst }
set count 0
set total 0.0
set powers [open $::env(GRID_POWERS)]
while {[gets $powers line] >= 0} {
  lassign $line name watts
  if {![dict exists $instances $name]} { error "no instance $name in $::env(GRID_DEF)" }
  set inst [dict get $instances $name]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  incr count
  set total [expr {$total + $watts}]
}
close $powers
puts [format "grid powers: %d instances, %.6f mW" $count [expr {$total * 1e3}]]

# Solution
cd $::env(GRID_OUT)
analyze_power_grid -net $::env(GRID_NET) \
  -voltage_file $::env(GRID_NET).voltage.csv \
  -enable_em -em_outfile $::env(GRID_NET).current.csv
puts "grid solve done"
