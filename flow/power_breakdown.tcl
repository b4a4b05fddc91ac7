# ==============================================================================
#  power_breakdown.tcl    Instance power and clock-pin share of a sign-off run
# ==============================================================================

set signoff_dir $::env(POWER_SIGNOFF)
set out_dir     $::env(POWER_OUT)
file mkdir $out_dir

# ------------------------------------------------------------------------------
#  Layout, typical corner and workload activity of the sign-off run
# ------------------------------------------------------------------------------

# The macro view is the run's own, which differs from the kit's typical file
# in one timing arc.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $signoff_dir/power/macro0.lib
read_db $signoff_dir/layout/final.odb
read_spef $signoff_dir/parasitics/typ_1p20V_25C.spef

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc

# The activity file keeps its rates in an array of the sign-off namespace
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl

proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}

# ------------------------------------------------------------------------------
#  Power with the recorded activity
# ------------------------------------------------------------------------------

report_power -digits 6 > $out_dir/report_power.txt

set scene [sta::cmd_scene]
set instances [sta::network_leaf_instances]
set recorded [dict create]
foreach inst $instances {
  dict set recorded [plain_name $inst] [sta::instance_power $inst $scene]
}

# ------------------------------------------------------------------------------
#  Registers and macros with their clock pins only
# ------------------------------------------------------------------------------

# Every other pin of a flop, latch or macro keeps its duty and loses its
# toggles, so that state-dependent clock-pin tables see the recorded state
# while the data arcs go quiet. The duties are all read before the first
# change, because each change makes the next read propagate the activity anew.
set clocked {}
set quiet {}
foreach inst $instances {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} continue
  set pins [get_pins -quiet -of_objects $inst]
  set clock_pins 0
  set register 0
  foreach pin $pins {
    set port [$pin liberty_port]
    if {$port eq "NULL"} continue
    if {[get_property $port is_register_clock]} { set register 1 }
    if {[get_property $port is_clock]} { incr clock_pins }
  }
  if {!$register && !([get_property $cell is_memory] && $clock_pins > 0)} continue
  lappend clocked $inst
  foreach pin $pins {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock]} continue
    lappend quiet $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $quiet {
  sta::set_power_pin_activity $pin 0.0 $duty
}

set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_internal_w"
set clock_only [dict create]
foreach inst $clocked {
  dict set clock_only [plain_name $inst] [lindex [sta::instance_power $inst $scene] 0]
}
foreach inst $instances {
  set name [plain_name $inst]
  set clock_pin ""
  if {[dict exists $clock_only $name]} { set clock_pin [dict get $clock_only $name] }
  puts $table [join [list $name [get_property $inst ref_name] {*}[dict get $recorded $name] $clock_pin] \t]
}
close $table

# ------------------------------------------------------------------------------
#  Connectivity
# ------------------------------------------------------------------------------

# A port that the block reads drives its net, so it is listed as the driver
set nets [open $out_dir/nets.tsv w]
puts $nets "net\tpin\trole"
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [string map {\\ {}} [$net getName]]
  foreach term [$net getBTerms] {
    set role [expr {[$term getIoType] eq "INPUT" ? "driver" : "load"}]
    puts $nets "$name\t[$term getName]\t$role"
  }
  foreach term [$net getITerms] {
    set mterm [$term getMTerm]
    set role [expr {[$mterm getIoType] eq "OUTPUT" ? "driver" : "load"}]
    puts $nets "$name\t[string map {\\ {}} [[$term getInst] getName]]/[$mterm getName]\t$role"
  }
}
close $nets

puts "power-breakdown: [llength $instances] instances, [llength $clocked] with clock pins"
