# ==============================================================================
#  spares.tcl    Spare-cell clusters of ime for a later metal-only change
# ==============================================================================

# Sourced by the placement script after global placement and the scan stitch
# (specification, spare cells). The stitch takes every cell with a scan data
# pin and stops on a flop clocked from a tie cell, so the clusters come after
# it and their flops stay off the chains.
#
# The clusters stand on a regular grid in each standard-cell region: the
# centre between the banks, the east region between the FIFO and line pairs,
# the strip south of the line pair, and the six channels. A region of W x H
# um is cut into nx x ny equal tiles, the fewest whose half diagonal is at
# most spare_reach um, and a cluster stands at the centre of each tile, so
# that every site of the region lies within spare_reach of one.
#
# Each cluster is placed where its footprint finds the least cell area of the
# global placement within spare_search um of its grid point (the free sites,
# by query of the placed cells), and the legalization that follows moves it
# into its rows. The reach, the search and a few um of legalization stay
# within the 100 um of the specification. A channel's cluster joins the
# channel's group, so that the channel upkeep after each repair keeps it
# there and the fence counts it as the pair's own.
#
# Every input is tied to the cluster's own tie cells and every output is left
# unloaded, so that every output is static and no input floats. The spare
# flops have their clock and reset pins tied low: they draw no clock power,
# stay out of the clock trees, and hold Q at 0. The spare gates, the tie
# cells and their nets are kept from repair; the spare flops are not, since a
# kept flop stops the tree builder.

set spare_reach  92.0
set spare_search 5.0

# Cells of a cluster in three rows: master, count and row
set spare_mix {
  sg13g2_sdfrbp_1      1 0  sg13g2_tielo         1 0  sg13g2_tiehi         1 0
  sg13g2_sdfrbp_1      1 1  sg13g2_inv_1         2 1
  sg13g2_nand2_1       2 2  sg13g2_nor2_1        2 2  sg13g2_a21oi_1       1 2
  sg13g2_o21ai_1       1 2  sg13g2_xor2_1        1 2  sg13g2_mux2_1        1 2
  sg13g2_buf_2         1 2  sg13g2_dlygate4sd3_1 1 2  sg13g2_antennanp     1 2
}

# Inputs of the flops go to the low tie (clock, reset and data low, Q held
# at 0); those of the gates go to the high tie, which sets every gate's
# output to a known level.
set spare_low_pins {CLK RESET_B D SCD SCE}

namespace eval spares {}

proc spares::um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spares::dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The tiles of a region: the fewest nx x ny whose half diagonal is within reach
proc spares::tiles {width height reach} {
  set best {}
  for {set nx 1} {$nx <= 40} {incr nx} {
    set half_x [expr {$width / (2.0 * $nx)}]
    if {$half_x >= $reach} { continue }
    set half_y [expr {sqrt($reach * $reach - $half_x * $half_x)}]
    set ny [expr {int(ceil($height / (2.0 * $half_y)))}]
    set count [expr {$nx * $ny}]
    if {$best eq {} || $count < [lindex $best 2]} { set best [list $nx $ny $count] }
  }
  return [lrange $best 0 1]
}

# The standard-cell regions, in um: name, box and the channel region if any
proc spares::regions {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set west_x2 -1e9
  set east_x1 1e9
  set east {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[um [$box xMin]] < [um [$core xMin]] + 1.0} {
      set west_x2 [expr {max($west_x2, [um [$box xMax]])}]
    } else {
      set east_x1 [expr {min($east_x1, [um [$box xMin]])}]
      dict set east [$inst getName] [list [um [$box yMin]] [um [$box yMax]]]
    }
  }
  set fifo_1 [dict get $east u_output.u_fifo_ram_1.u_macro]
  set line_0 [dict get $east u_reconstruct.u_line_ram_0.u_macro]
  set line_1 [dict get $east u_reconstruct.u_line_ram_1.u_macro]
  # The monitor keep-out is the hard placement blockage at the south-east corner
  set keepout_x1 [um [$core xMax]]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      set keepout_x1 [expr {min($keepout_x1, [um [[$blockage getBBox] xMin]])}]
    }
  }
  set regions [list \
    [list centre     $west_x2 [um [$core yMin]] $east_x1 [um [$core yMax]] NULL] \
    [list east       $east_x1 [lindex $line_0 1] [um [$core xMax]] [lindex $fifo_1 0] NULL] \
    [list east_south $east_x1 [um [$core yMin]] $keepout_x1 [lindex $line_1 0] NULL]]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend regions [list [$region getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $region]
  }
  return $regions
}

# Cell area of the global placement in bins of bin um, by bin index
proc spares::occupancy {bin} {
  set block [ord::get_db_block]
  set area  [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set key [list [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]]
    dict incr area $key [expr {round([um [$box getDX]] * [um [$box getDY]])}]
  }
  return $area
}

proc spares::crowding {area bin x1 y1 x2 y2} {
  set sum 0
  for {set i [expr {int(floor($x1 / $bin))}]} {$i <= int(floor($x2 / $bin))} {incr i} {
    for {set j [expr {int(floor($y1 / $bin))}]} {$j <= int(floor($y2 / $bin))} {incr j} {
      if {[dict exists $area [list $i $j]]} { incr sum [dict get $area [list $i $j]] }
    }
  }
  return $sum
}

proc spares::create {} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set row    [lindex [$block getRows] 0]
  set row_h  [um [[$row getSite] getHeight]]
  set bin    5.0
  set area   [occupancy $bin]

  # Placement blockages (the monitor keep-out and the channel mouths), in um
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  # Footprint of a cluster: the widest of its rows by three rows
  set widths {0 0 0}
  foreach {master count row_index} $::spare_mix {
    set width [um [[$db findMaster $master] getWidth]]
    lset widths $row_index [expr {[lindex $widths $row_index] + $count * $width}]
  }
  set foot_w [tcl::mathfunc::max {*}$widths]
  set foot_h [expr {3 * $row_h}]

  set index 0
  set in_channels 0
  foreach region [regions] {
    lassign $region name x1 y1 x2 y2 channel
    lassign [tiles [expr {$x2 - $x1}] [expr {$y2 - $y1}] $::spare_reach] nx ny
    set tile_w [expr {($x2 - $x1) / $nx}]
    set tile_h [expr {($y2 - $y1) / $ny}]
    puts [format "spare region %-44s %8.2f %8.2f %8.2f %8.2f  %d x %d tiles of %.1f x %.1f um" \
      $name $x1 $y1 $x2 $y2 $nx $ny $tile_w $tile_h]
    for {set j 0} {$j < $ny} {incr j} {
      for {set i 0} {$i < $nx} {incr i} {
        set grid_x [expr {$x1 + ($i + 0.5) * $tile_w}]
        set grid_y [expr {$y1 + ($j + 0.5) * $tile_h}]
        # The footprint with the least placed cell area near the grid point,
        # kept inside its region
        set best {}
        for {set dx -$::spare_search} {$dx <= $::spare_search} {set dx [expr {$dx + $bin}]} {
          for {set dy -$::spare_search} {$dy <= $::spare_search} {set dy [expr {$dy + $bin}]} {
            set fx1 [expr {$grid_x + $dx - $foot_w / 2}]
            set fy1 [expr {$grid_y + $dy - $foot_h / 2}]
            set fx2 [expr {$fx1 + $foot_w}]
            set fy2 [expr {$fy1 + $foot_h}]
            if {$fx1 < $x1 + 3 || $fx2 > $x2 - 3 || $fy1 < $y1 + 3 || $fy2 > $y2 - 3} { continue }
            set free 1
            foreach box $blocked {
              lassign $box bx1 by1 bx2 by2
              if {$fx1 < $bx2 && $fx2 > $bx1 && $fy1 < $by2 && $fy2 > $by1} { set free 0 }
            }
            if {!$free} { continue }
            set cost [list [crowding $area $bin $fx1 $fy1 $fx2 $fy2] [expr {abs($dx) + abs($dy)}]]
            if {$best eq {} || [lindex $cost 0] < [lindex $best 0]
                || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
              set best [list {*}$cost $fx1 $fy1]
            }
          }
        }
        if {$best eq {}} { error "spares: no footprint fits region $name at ($grid_x, $grid_y)" }
        lassign $best crowd travel fx1 fy1
        make_cluster [format "spare_c%03d" $index] $fx1 $fy1 $row_h $channel $grid_x $grid_y
        if {$channel ne "NULL"} { incr in_channels }
        incr index
      }
    }
  }
  puts [format "spare clusters: %d, %d of them in channels" $index $in_channels]
  return $index
}

proc spares::make_cluster {name x y row_h channel grid_x grid_y} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set low   [odb::dbNet_create $block ${name}_tie_lo]
  set high  [odb::dbNet_create $block ${name}_tie_hi]
  set cursor {0 0 0}
  set count_by_master [dict create]
  set group NULL
  if {$channel ne "NULL"} { set group [lindex [$channel getGroups] 0] }
  foreach {master_name count row_index} $::spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    for {set k 0} {$k < $count} {incr k} {
      set serial [expr {[dict exists $count_by_master $master_name] ? [dict get $count_by_master $master_name] : 0}]
      dict set count_by_master $master_name [expr {$serial + 1}]
      set inst_name ${name}_[string range $master_name 7 end]_$serial
      set inst [odb::dbInst_create $block $master $inst_name]
      set cell_x [expr {$x + [lindex $cursor $row_index]}]
      lset cursor $row_index [expr {[lindex $cursor $row_index] + [um [$master getWidth]]}]
      $inst setLocation [dbu $cell_x] [dbu [expr {$y + $row_index * $row_h}]]
      $inst setPlacementStatus PLACED
      if {$group ne "NULL"} { $group addInst $inst }
      foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        switch [$mterm getIoType] {
          OUTPUT {
            if {$master_name eq "sg13g2_tielo"} { $iterm connect $low }
            if {$master_name eq "sg13g2_tiehi"} { $iterm connect $high }
          }
          INPUT - INOUT {
            if {[$master isSequential] && $pin in $::spare_low_pins} {
              $iterm connect $low
            } elseif {[$master isSequential]} {
              error "spares: pin $pin of $master_name has no tie"
            } else {
              $iterm connect $high
            }
          }
        }
      }
      if {![$master isSequential]} { $inst setDoNotTouch 1 }
    }
  }
  $low  setDoNotTouch 1
  $high setDoNotTouch 1
  puts [format "spare cluster %s at (%.2f, %.2f), grid point (%.2f, %.2f)%s" $name $x $y $grid_x $grid_y \
    [expr {$channel ne "NULL" ? ", in [$channel getName]" : ""}]]
}

spares::create
