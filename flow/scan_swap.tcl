# ==============================================================================
#  scan_swap.tcl    Scan flip-flops in place of plain ones
# ==============================================================================

set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

source [file join [file dirname [info script]] clock_trace.tcl]

# ------------------------------------------------------------------------------
#  Swap
# ------------------------------------------------------------------------------

# The scan twin has the same pins plus SCD and SCE, so each flop is rebuilt
# under its own name with its nets and channel group carried over. SCD loops
# back to the flop's own Q until the chains are stitched after placement,
# which keeps a common tie net of several thousand loads out of placement.
set domains {}
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^sg13g2_(s?)(df[a-z]*)_([0-9]+)$} $master_name -> scan kind drive]} { continue }
  if {$scan eq "s"} { continue }
  set scan_master [[ord::get_db] findMaster sg13g2_s${kind}_$drive]
  if {$scan_master eq "NULL"} {
    error "$master_name of [$inst getName] has no scan twin"
  }

  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set domain [clock_port [$inst findITerm CLK]]
  dict incr domains $domain

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} { $group addInst $flop }
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }

  if {![dict exists $nets Q]} {
    set q_net [odb::dbNet_create $block ${name}_scan_q]
    [$flop findITerm Q] connect $q_net
    dict set nets Q $q_net
  }
  [$flop findITerm SCD] connect [dict get $nets Q]
  [$flop findITerm SCE] connect $scan_en
  incr swapped
}

# ------------------------------------------------------------------------------
#  Chain plan
# ------------------------------------------------------------------------------

# Eight chains of equal length. The register-domain flops head one of them,
# followed by a lock-up latch, and the core-domain flops fill the rest.
puts [format "scan swap: %d flops, chains of %d" $swapped [expr {($swapped + 7) / 8}]]
dict for {domain count} $domains {
  puts [format "  %-12s %6d flops" $domain $count]
}
if {[dict exists $domains none]} {
  error "[dict get $domains none] flops have a clock that reaches no port"
}
