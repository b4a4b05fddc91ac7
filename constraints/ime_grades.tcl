# ============================================================================
#  ime_grades.tcl    Core period and stream budgets of each speed grade
# ============================================================================

# Grade   core period, decoder and entropy-coder stream budgets, and the
#         window of the register handshake levels (ns)
set grades {
  133     {core_period 7.5   decoder_budget 3.0   coder_budget 3.4   handshake_window 1.5}
  160     {core_period 6.25  decoder_budget 2.5   coder_budget 2.85  handshake_window 1.5}
}

# Run as a script, it prints one value: tclsh ime_grades.tcl GRADE KEY.
# Sourced by the constraints, it selects the grade that GRADE names.
if {[info exists ::argv0] && [file tail $::argv0] eq [file tail [info script]]} {
  puts [dict get $grades [lindex $::argv 0] [lindex $::argv 1]]
} else {
  if {![info exists ::env(GRADE)] || ![dict exists $grades $::env(GRADE)]} {
    error "GRADE must name a speed grade: [dict keys $grades]"
  }
  set grade       [dict get $grades $::env(GRADE)]
  set core_period [dict get $grade core_period]
  set handshake_window [dict get $grade handshake_window]
}
