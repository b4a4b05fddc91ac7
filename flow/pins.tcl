# ==============================================================================
#  pins.tcl    Signal pins of ime by interface and edge
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc macro_box {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {double($value) / $::dbu}}]
    }
  }
  error "no macro matches $pattern"
}

proc bits {name high low} {
  set ports {}
  for {set bit $high} {$bit >= $low} {incr bit -1} { lappend ports [get_ports ${name}\[$bit\]] }
  return $ports
}

proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

# ------------------------------------------------------------------------------
#  Edges
# ------------------------------------------------------------------------------

# The centre region lies between the banks, and each channel's mouth between
# its pair's pin edges.
set west_x2  [lindex [macro_box {u_coefficient_ram_0}] 2]
set east_x1  [lindex [macro_box {u_fifo_ram_0}] 0]
set centre_x [expr {($west_x2 + $east_x1) / 2}]

set coefficient_mouth [list [lindex [macro_box {u_coefficient_ram_3}] 3] [lindex [macro_box {u_coefficient_ram_2}] 1]]
set pixel_mouth       [list [lindex [macro_box {u_pixel_ram_1}] 3] [lindex [macro_box {u_pixel_ram_0}] 1]]
set fifo_south_y      [lindex [macro_box {u_fifo_ram_1}] 1]

# Pins keep 10 um from the macro edges at a mouth
set margin 10.0

# ------------------------------------------------------------------------------
#  West: decoder stream
# ------------------------------------------------------------------------------

# The bus is split over the two middle mouths, the upper half beside the
# coefficient pair and the lower half beside the pixel pair.
set_io_pin_constraint -group -order \
  -pin_names [concat [bits s_axis_tdata 63 32] [get_ports {s_axis_tuser s_axis_tlast}]] \
  -region left:[span [expr {[lindex $coefficient_mouth 0] + $margin}] [expr {[lindex $coefficient_mouth 1] - $margin}]]
set_io_pin_constraint -group -order \
  -pin_names [concat [bits s_axis_tdata 31 0] [get_ports {s_axis_tvalid s_axis_tready}]] \
  -region left:[span [expr {[lindex $pixel_mouth 0] + $margin}] [expr {[lindex $pixel_mouth 1] - $margin}]]

# ------------------------------------------------------------------------------
#  East: entropy-coder stream
# ------------------------------------------------------------------------------

# The stream leaves just below the FIFO pair, beside the output unit. The
# macros close the east edge above, and the keep-out lies far below.
set_io_pin_constraint -group -order \
  -pin_names [concat [bits m_axis_tdata 31 0] [get_ports {m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready}]] \
  -region right:[span [expr {$fifo_south_y - 80.0}] [expr {$fifo_south_y - $margin}]]

# ------------------------------------------------------------------------------
#  North: clocks, resets and register port
# ------------------------------------------------------------------------------

set_io_pin_constraint -group -order \
  -pin_names [get_ports {reg_clk reg_rst_n core_rst_n core_clk}] \
  -region top:[span [expr {$centre_x - 20.0}] [expr {$centre_x + 20.0}]]
# The register bus spreads over its span, because the grid's strap columns
# cut the edge into pieces shorter than the whole group.
set_io_pin_constraint \
  -pin_names [concat [get_ports {reg_req reg_write reg_ack}] \
    [bits reg_addr 7 0] [bits reg_wdata 31 0] [bits reg_rdata 31 0]] \
  -region top:[span [expr {$west_x2 + 40.0}] [expr {$centre_x - 30.0}]]

# ------------------------------------------------------------------------------
#  South: test
# ------------------------------------------------------------------------------

set_io_pin_constraint -group -order \
  -pin_names [concat [get_ports {test_mode scan_en}] [bits scan_in 7 0] [bits scan_out 7 0]] \
  -region bottom:[span [expr {$centre_x - 40.0}] [expr {$centre_x + 40.0}]]

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------

set die   [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]

# The grid drops a via stack from every TopMetal1 strap to the top and bottom
# rows, and its Metal2 and Metal4 pads short a pin placed under the strap.
source $flow_dir/straps.tcl
set strap_excludes {}
for {set x $tm1_offset} {$x < $die_x} {set x [expr {$x + $tm1_pitch / 2}]} {
  foreach edge {top bottom} {
    lappend strap_excludes -exclude $edge:[span [expr {$x - 3.0}] [expr {$x + $tm1_width + 3.0}]]
  }
}

place_pins -hor_layers {Metal3} -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks \
  -exclude bottom:[span [expr {$die_x - $keepout - $margin}] $die_x] \
  -exclude right:[span 0 [expr {$keepout + $margin}]] \
  {*}$strap_excludes
