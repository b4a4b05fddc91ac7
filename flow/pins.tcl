# ==============================================================================
#  pins.tcl    Signal pins of ime at their released places
# ==============================================================================

# Every signal pin stands where release 1.1 placed it, because chip
# integration has routed to those places. The footprint of that abstract
# gives each pin's layer and rectangle in database units. Supply pins come
# from the grid.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set footprint [file normalize $flow_dir/../checks/released/ime_1_1.footprint]

set placed 0
set file [open $footprint]
while {[gets $file line] >= 0} {
  if {![regexp {^pin (\S+) \S+ SIGNAL port 0 (\S+) rect \((-?\d+), (-?\d+), (-?\d+), (-?\d+)\)$} \
          $line -> name layer x1 y1 x2 y2]} { continue }
  if {[$block findBTerm $name] eq "NULL"} { error "pins: $name of the released footprint is not a port" }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
    -pin_size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
  incr placed
}
close $file

# Every signal port must have taken a released place
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  incr signals
}
if {$placed != $signals} { error "pins: $placed of $signals signal ports have a released place" }
puts "pins: $placed signal pins at their release 1.1 places"
