# Spare cells of sfs

source flow/settings.tcl
source flow/common.tcl

open_stage stitch
set block [ord::get_db_block]
set site [dbu $site_width]
set row [dbu $row_height]

# Map the rows
# Rows are cut around the macros, so a row's y may hold several stretches.
set row_spans [dict create]
foreach block_row [$block getRows] {
  set box [$block_row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$block_row getOrient]]
}

# Collect what the spares must not overlap
# Fixed and firm cells (taps, lane registers and lane logic) hold their sites.
# Macros with their halo and the soft blockages over the channel mouths are
# kept free as well, since they are left for buffers.
set taken [dict create]
proc take {x0 y0 x1 y1} {
  global taken row_spans
  foreach y [dict keys $row_spans] {
    if {$y < $y1 && $y + $::row > $y0} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [dbu $macro_halo]
    take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } elseif {[$inst isFixed]} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free stretches of one row at least width long, after a site of clearance
proc free_spans {y width} {
  global row_spans taken site
  set spans {}
  set blocked {}
  if {[dict exists $taken $y]} {
    set blocked [lsort -integer -index 0 [dict get $taken $y]]
  }
  foreach span [dict get $row_spans $y] {
    lassign $span start end
    set cursor $start
    foreach interval [concat $blocked [list [list $end $end]]] {
      lassign $interval x0 x1
      if {$x1 <= $cursor} {
        continue
      }
      set stop [expr {min($x0, $end)}]
      if {$stop - $cursor >= $width + 2 * $site} {
        lappend spans [list [expr {$cursor + $site}] [expr {$stop - $site}]]
      }
      set cursor [expr {max($cursor, $x1)}]
      if {$cursor >= $end} {
        break
      }
    }
  }
  return $spans
}

proc overlap {spans_a spans_b width} {
  set common {}
  foreach a $spans_a {
    foreach b $spans_b {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 - $x0 >= $width} {
        lappend common [list $x0 $x1]
      }
    }
  }
  return $common
}

# Group contents
# A whole group stands on two rows. The lane group is one row of the cells a
# lane fix is most likely to need.
set group_rows {
  {ff0 SDFHx1 nand0 NAND2x1 nor0 NOR2x1 inv0 INVx1 aoi0 AOI21x1 oai0 OAI21x1 lo TIELOx1}
  {ff1 SDFHx1 ao0 AO22x1 xor0 XOR2x1 inv1 INVx1 buf0 BUFx2 hi TIEHIx1}
}
set lane_group_rows {
  {ff0 SDFHx1 nand0 NAND2x1 nor0 NOR2x1 inv0 INVx1 aoi0 AOI21x1 xor0 XOR2x1 lo TIELOx1 hi TIEHIx1}
}

proc row_width {cells} {
  global site
  set width 0
  foreach {role cell} $cells {
    incr width [[[ord::get_db] findMaster ${cell}_ASAP7_75t_R] getWidth]
    incr width $site
  }
  expr {$width - $site}
}

proc group_width {rows} {
  tcl::mathfunc::max {*}[lmap cells $rows { row_width $cells }]
}

# Find the free place nearest to a point for a group of rows
# Each candidate row pair is cut into its common free stretches, and the
# group goes where its centre comes nearest the point.
proc nearest_place {x y rows {reach 20.0}} {
  global row_spans
  set width [group_width $rows]
  set height [expr {[llength $rows] * $::row}]
  set best ""
  foreach y0 [lsort -integer [dict keys $row_spans]] {
    if {abs($y0 + $height / 2 - $y) > [dbu $reach]} {
      continue
    }
    set spans [free_spans $y0 $width]
    for {set index 1} {$index < [llength $rows] && [llength $spans]} {incr index} {
      set next [expr {$y0 + $index * $::row}]
      if {![dict exists $row_spans $next]} {
        set spans {}
        break
      }
      set spans [overlap $spans [free_spans $next $width] $width]
    }
    foreach span $spans {
      lassign $span x0 x1
      set place [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      set place [expr {$x0 + ($place - $x0) / $::site * $::site}]
      set distance [expr {abs($place + $width / 2 - $x) + abs($y0 + $height / 2 - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $place $y0]
      }
    }
  }
  return $best
}

# Place a group's cells and tie their inputs
# Every input goes to the group's tie-low net and every output stays open.
# The flip-flops' clocks are held low, so the tree builder never sees them,
# and the scan chains were stitched before they existed.
set spare_cells {}
proc place_group {name x y rows} {
  global block spare_cells
  set zero [odb::dbNet_create $block ${name}_zero]
  set one [odb::dbNet_create $block ${name}_one]
  set row_y $y
  foreach cells $rows {
    set cursor $x
    set orient [lindex [lindex [dict get $::row_spans $row_y] 0] 2]
    foreach {role cell} $cells {
      set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
      set inst [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      foreach pin [$inst getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$role eq "lo" && [$mterm getIoType] eq "OUTPUT"} {
          $pin connect $zero
        } elseif {$role eq "hi" && [$mterm getIoType] eq "OUTPUT"} {
          $pin connect $one
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $pin connect $zero
        }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      dict lappend ::taken $row_y [list $cursor [expr {$cursor + [$master getWidth]}]]
      lappend spare_cells [list $inst $name]
      incr cursor [expr {[$master getWidth] + $::site}]
    }
    incr row_y $::row
  }
  $zero setDoNotTouch 1
  $one setDoNotTouch 1
}

# Find the lane slices
# The slices are copies of each other, so one place, free in every slice,
# serves every lane.
set slice_bottoms [dict create]
set zone_x0 ""
set zone_x1 ""
foreach inst [$block getInsts] {
  if {![$inst isFixed] || ![regexp {g_lane\[(\d+)\]\.u_lane[./]} [string map {\\ {}} [$inst getName]] -> lane]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $slice_bottoms $lane] || [$box yMin] < [dict get $slice_bottoms $lane]} {
    dict set slice_bottoms $lane [$box yMin]
  }
  if {[[$inst getMaster] isSequential]} {
    if {$zone_x0 eq "" || [$box xMin] < $zone_x0} {
      set zone_x0 [$box xMin]
    }
    if {$zone_x1 eq "" || [$box xMax] > $zone_x1} {
      set zone_x1 [$box xMax]
    }
  }
}
set lanes [lsort -integer [dict keys $slice_bottoms]]
set reference [lindex $lanes [expr {[llength $lanes] / 2}]]

# Place one lane group alike in every slice
# The rows of the reference slice are tried from its middle outwards, and a
# stretch counts only where it is free in every slice.
set width [group_width $lane_group_rows]
set lane_place ""
set middle [expr {$slice_rows / 2}]
for {set step 0} {$step < $slice_rows && $lane_place eq ""} {incr step} {
  set offset [expr {($middle + ($step % 2 ? -($step + 1) / 2 : $step / 2)) * $row}]
  if {$offset < 0 || $offset >= $slice_rows * $row} {
    continue
  }
  set spans [list [list $zone_x0 $zone_x1]]
  foreach lane $lanes {
    set y [expr {[dict get $slice_bottoms $lane] + $offset}]
    if {![dict exists $row_spans $y]} {
      set spans {}
      break
    }
    set spans [overlap $spans [free_spans $y $width] $width]
  }
  set centre [expr {($zone_x0 + $zone_x1) / 2}]
  foreach span $spans {
    lassign $span x0 x1
    set place [expr {min(max($centre - $width / 2, $x0), $x1 - $width)}]
    set place [expr {$x0 + ($place - $x0) / $site * $site}]
    if {$lane_place eq "" || abs($place - $centre) < abs([lindex $lane_place 0] - $centre)} {
      set lane_place [list $place $offset]
    }
  }
}
if {$lane_place eq ""} {
  error "spares: no place is free in every lane slice for the lane group"
}
lassign $lane_place lane_x lane_offset
foreach lane $lanes {
  place_group [format "spare_lane%02d" $lane] $lane_x [expr {[dict get $slice_bottoms $lane] + $lane_offset}] $lane_group_rows
}
puts [format "spares: lane group at %.3f um and row %d of every slice" [microns $lane_x] [expr {$lane_offset / $row}]]

# Find the control registers
# A register is control when its name, with the bit index taken off, holds at
# most spare_control_bits bits and it is outside the lanes. Wide data
# registers (pixel words, plane words, packer shifts) are left out.
set widths [dict create]
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![[$inst getMaster] isSequential] || [regexp {g_lane\[} $name] || [string match spare_* $name]} {
    continue
  }
  regsub {\[\d+\]([^\[]*)$} $name {\1} base
  dict incr widths $base
  lappend registers [list $base $inst]
}
set control {}
foreach entry $registers {
  lassign $entry base inst
  if {[dict get $widths $base] <= $spare_control_bits} {
    lappend control $inst
  }
}
puts "spares: [llength $control] control registers of [dict size $widths] register names"

# Give the control logic its groups
# The control registers are counted in square tiles, and each tile gets one
# group for every spare_control_share of them, at their centroid.
set tile [dbu $spare_tile]
set tiles [dict create]
foreach inst $control {
  lassign [$inst getLocation] x y
  dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $x $y]
}
set centres {}
set group_index 0
dict for {key points} [lsort -stride 2 -index 0 $tiles] {
  set count [expr {[llength $points] / $spare_control_share}]
  set points [lsort -integer -index 0 $points]
  for {set part 0} {$part < $count} {incr part} {
    set chunk [lrange $points [expr {$part * [llength $points] / $count}] [expr {($part + 1) * [llength $points] / $count - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $chunk { lindex $point 0 }]] / double([llength $chunk]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $chunk { lindex $point 1 }]] / double([llength $chunk]))}]
    set place [nearest_place $x $y $group_rows]
    if {$place eq ""} {
      continue
    }
    set name [format "spare_g%02d" $group_index]
    incr group_index
    place_group $name [lindex $place 1] [lindex $place 2] $group_rows
    lappend centres [list $name control [expr {[lindex $place 1] + [group_width $group_rows] / 2}] [expr {[lindex $place 2] + $row}]]
  }
}
puts "spares: [llength $centres] groups at the control logic"

# Sample the rows
# Every place a cell could stand is within reach of a whole group when every
# sample is: one every 2 um along every eighth row.
set samples {}
foreach y [lsort -integer [dict keys $row_spans]] {
  if {($y / $row) % 8} {
    continue
  }
  foreach span [dict get $row_spans $y] {
    lassign $span x0 x1
    for {set x $x0} {$x < $x1} {incr x [dbu 2.0]} {
      lappend samples [list $x [expr {$y + $row / 2}]]
    }
  }
}
proc reach {x y} {
  set nearest ""
  foreach centre $::centres {
    set distance [expr {hypot([lindex $centre 2] - $x, [lindex $centre 3] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}
set distances [lmap sample $samples { reach {*}$sample }]

# Cover the rest of the rows
# The farthest sample gets a group, until every sample lies within the planned
# reach. The group aims at the centroid of the samples left uncovered around
# that one, which covers it as well and leans into the open rows rather than
# against the core's edge.
set unreachable 0
while {1} {
  set far -1
  set far_index -1
  foreach distance $distances index [lsearch -all $distances *] {
    if {$distance > $far} {
      set far $distance
      set far_index $index
    }
  }
  if {$far <= [dbu $spare_reach_plan]} {
    break
  }
  lassign [lindex $samples $far_index] far_x far_y
  set sum_x 0
  set sum_y 0
  set count 0
  foreach distance $distances sample $samples {
    lassign $sample x y
    if {$distance > [dbu $spare_reach_plan] && hypot($x - $far_x, $y - $far_y) <= [dbu $spare_reach_plan]} {
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  set place [nearest_place [expr {$sum_x / $count}] [expr {$sum_y / $count}] $group_rows]
  if {$place ne ""} {
    set centre_x [expr {[lindex $place 1] + [group_width $group_rows] / 2}]
    set centre_y [expr {[lindex $place 2] + $row}]
    if {hypot($centre_x - $far_x, $centre_y - $far_y) > [dbu $spare_reach_plan]} {
      set place [nearest_place $far_x $far_y $group_rows]
    }
  }
  if {$place eq ""} {
    lset distances $far_index 0
    incr unreachable
    continue
  }
  set name [format "spare_g%02d" $group_index]
  incr group_index
  place_group $name [lindex $place 1] [lindex $place 2] $group_rows
  set centre [list $name cover [expr {[lindex $place 1] + [group_width $group_rows] / 2}] [expr {[lindex $place 2] + $row}]]
  lappend centres $centre
  set distances [lmap distance $distances sample $samples {
    expr {min($distance, hypot([lindex $centre 2] - [lindex $sample 0], [lindex $centre 3] - [lindex $sample 1]))}
  }]
}
if {$unreachable} {
  error "spares: $unreachable row samples have no free place for a group within reach"
}
set worst [tcl::mathfunc::max {*}$distances]
puts [format "spares: %d groups in all, every row sample within %.1f um of one (plan %.1f um)" \
  [llength $centres] [microns $worst] $spare_reach_plan]

# Connect the supplies
# The spares stand on sites that no fixed cell holds, and the next stage's
# legalizer moves the other cells off them.
global_connect

# Write the plan
set channel [open $build_dir/spares.txt w]
puts $channel "# Spare cells of sfs, written by flow/spares.tcl"
puts $channel "# group name kind centre_x centre_y (um)"
foreach centre $centres {
  lassign $centre name kind x y
  puts $channel [format "group %s %s %.3f %.3f" $name $kind [microns $x] [microns $y]]
}
foreach lane $lanes {
  set name [format "spare_lane%02d" $lane]
  puts $channel [format "group %s lane %.3f %.3f" $name [microns [expr {$lane_x + $width / 2}]] \
    [microns [expr {[dict get $slice_bottoms $lane] + $lane_offset + $row / 2}]]]
}
puts $channel "# cell name master x y orient (um)"
foreach entry $spare_cells {
  lassign $entry inst group
  lassign [$inst getLocation] x y
  puts $channel [format "cell %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]]
}
close $channel
puts "spares: [llength $spare_cells] cells written to $build_dir/spares.txt"

save_stage spares
