# ==============================================================================
#  congestion_nets.tcl    Nets across the gcell edges short of tracks
# ==============================================================================

read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Unit of a cell from its hierarchical name, two levels deep
proc unit {inst} {
  set name [$inst getName]
  if {[regexp {^(u_[^.]+(\.u_[^.]+)?)\.} $name -> unit]} { return $unit }
  return "top ([[$inst getMaster] getName])"
}

proc pin_text {iterm} {
  set inst [$iterm getInst]
  set x [expr {[lindex [$inst getLocation] 0] / $::dbu}]
  set y [expr {[lindex [$inst getLocation] 1] / $::dbu}]
  return [format "%s %s/%s at (%.0f, %.0f)" [unit $inst] [$inst getName] [[$iterm getMTerm] getName] $x $y]
}

# ------------------------------------------------------------------------------
#  Edges of the congestion report
# ------------------------------------------------------------------------------

set report [open $::env(CONGESTION_REPORT)]
set text [read $report]
close $report
set entries [regexp -all -inline {violation type: ([^\n]+)\n\s+srcs: ([^\n]*)\n\s+comment: ([^\n]+)\n\s+bbox = ([^\n]+)} $text]
if {[llength $entries] / 5 != [regexp -all {violation type:} $text]} {
  error "congestion_nets: unparsed entries in $::env(CONGESTION_REPORT)"
}

foreach {match kind sources comment box} $entries {
  puts "$kind, $comment, $box"
  foreach source $sources {
    regsub {^net:} $source {} name
    set name [string map {\\ {}} $name]
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "congestion_nets: net $name is not in the database" }
    set driver "?"
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [pin_text $iterm]
      } else {
        lappend loads [pin_text $iterm]
      }
    }
    foreach bterm [$net getBTerms] { lappend loads "port [$bterm getName]" }
    puts "  $name ([$net getSigType]): $driver"
    foreach load $loads { puts "    -> $load" }
  }
}
