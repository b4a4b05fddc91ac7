# ==============================================================================
#  parasitics.tcl    Wire and via parasitics as sign-off extracts them
# ==============================================================================

# Sourced after the scenes are defined, and again whenever a mode adds
# scenes, since each scene keeps the values that it was given.

# ------------------------------------------------------------------------------
#  Extraction rules and corners
# ------------------------------------------------------------------------------

set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The rules hold one nominal model. Sign-off scales its capacitance, ground
# and coupling alike, by corner and keeps the resistance.
set corner_cap_scale {slow 1.12 typ 1.00 fast 0.88}

# Scenes are named MODE_CORNER. Placement times one scene with the slow
# libraries, so a scene without a known corner counts as slow.
proc scene_corner {scene} {
  set corner [lindex [split $scene _] end]
  if {![dict exists $::corner_cap_scale $corner]} { return slow }
  return $corner
}

# ------------------------------------------------------------------------------
#  Vias
# ------------------------------------------------------------------------------

# Resistance per cut in kilohms, as the technology LEF gives it. The
# database keeps the value set last, and extraction reads it there, so a
# database that holds the platform's tenfold smaller values is put right.
set via_resistance {
  Cont    0.0220
  Via1    0.0200
  Via2    0.0200
  Via3    0.0200
  Via4    0.0200
  TopVia1 0.0040
  TopVia2 0.0022
}
dict for {layer resistance} $via_resistance {
  set_layer_rc -via $layer -resistance $resistance
}

# ------------------------------------------------------------------------------
#  Layer values for global route estimates
# ------------------------------------------------------------------------------

# Nominal kilohms and picofarads per micron. The resistance is that of the
# rules, and the capacitance a least-squares fit of sign-off's nominal
# extraction of run R07 to each net's routed length by layer.
set layer_rc {
  Metal1 6.875e-4 1.36e-4
  Metal2 4.40e-4  1.52e-4
  Metal3 4.40e-4  1.60e-4
  Metal4 4.40e-4  1.43e-4
  Metal5 4.40e-4  1.47e-4
}

# ------------------------------------------------------------------------------
#  Wire values for placement estimates
# ------------------------------------------------------------------------------

# Placement sees no vias. About one via per 10 um of routed signal wire and
# one per 8 um of clock wire is therefore folded into the resistance, which
# makes it five to six times that of the bare metal. The values are the
# totals of sign-off's nominal extraction of run R07 over the routed length.
set signal_wire_rc {2.53e-3 1.54e-4}
set clock_wire_rc  {3.05e-3 1.17e-4}

# ------------------------------------------------------------------------------
#  Values by scene
# ------------------------------------------------------------------------------

foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set scale [dict get $corner_cap_scale [scene_corner $scene]]
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -corner $scene -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  lassign $signal_wire_rc resistance capacitance
  set_wire_rc -signal -corner $scene -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  lassign $clock_wire_rc resistance capacitance
  set_wire_rc -clock -corner $scene -resistance $resistance -capacitance [expr {$capacitance * $scale}]
}

# ------------------------------------------------------------------------------
#  Extracted parasitics by corner
# ------------------------------------------------------------------------------

# Reads a nominal SPEF into every scene at its corner's scale. Each corner
# gets a copy whose capacitance unit carries the scale, which is how
# sign-off writes its own corner files.
proc read_corner_spef {spef} {
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "$spef has no nominal capacitance unit (*C_UNIT 1 PF)"
  }

  set copies {}
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set corner [scene_corner $scene]
    set copy [file rootname $spef]_$corner.spef
    if {![dict exists $copies $corner]} {
      set scale [dict get $::corner_cap_scale $corner]
      set file [open $copy w]
      puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
      close $file
      dict set copies $corner $copy
    }
    read_spef -corner $scene $copy
  }
}

# Writes the rules with each capacitance scaled to a corner, for an
# extraction that serves the scenes of several corners at once, and returns
# the copy's path. Resistance stays nominal, as at sign-off.
proc corner_rules {corner folder} {
  set scale [dict get $::corner_cap_scale $corner]
  set file [open $::rcx_rules]
  set lines [split [read $file] \n]
  close $file

  set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
  set scaled 0
  set out {}
  foreach line $lines {
    if {[regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s*\$" $line -> distance coupling fringe resistance]} {
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
      incr scaled
    }
    lappend out $line
  }
  if {$scaled == 0} { error "$::rcx_rules holds no capacitance table rows" }

  set copy $folder/[file rootname [file tail $::rcx_rules]]_$corner.rules
  set file [open $copy w]
  puts -nonewline $file [join $out \n]
  close $file
  return $copy
}
