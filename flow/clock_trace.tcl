# ==============================================================================
#  clock_trace.tcl    Clock port of a register's clock pin
# ==============================================================================

# Walks from a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} { return [[lindex $ports 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return none }
    set next NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return none
}
