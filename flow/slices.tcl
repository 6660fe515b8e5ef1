# Lane slices of sfs

source flow/settings.tcl
source flow/common.tcl

open_stage scan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

# Collect the lane registers
# Every register of a lane whose name starts with e2_ to e6_, and its threshold
# register, goes into the stage column of that name; bits keep the order of
# their signal names and indexes.
set registers [dict create]
set lane_numbers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {g_lane\[(\d+)\]\.u_lane[./]((e[2-6])_[A-Za-z0-9_]+|(threshold)[A-Za-z0-9_]*)(?:\[(\d+)\])?\$} $name -> lane signal stage threshold bit]} {
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  if {$stage eq ""} {
    set stage $threshold
  }
  if {$bit eq ""} {
    set bit 0
  }
  dict lappend registers $lane,$stage [list $signal $bit $inst]
  dict set lane_numbers $lane 1
}
set lanes [lsort -integer [dict keys $lane_numbers]]
if {[llength $lanes] != $slice_count} {
  error "slices: found registers of [llength $lanes] lanes, expected $slice_count"
}

# Order each column and check that every lane matches lane 0
set stages [dict keys $slice_columns]
set column_bits [dict create]
foreach lane $lanes {
  foreach stage $stages {
    if {![dict exists $registers $lane,$stage]} {
      error "slices: lane $lane has no $stage registers"
    }
    set ordered [lsort -dictionary -index 0 [lsort -integer -index 1 [dict get $registers $lane,$stage]]]
    dict set registers $lane,$stage $ordered
    set signature [lmap entry $ordered { list [lindex $entry 0] [lindex $entry 1] }]
    if {$lane == [lindex $lanes 0]} {
      dict set column_bits $stage $signature
    } elseif {$signature ne [dict get $column_bits $stage]} {
      error "slices: lane $lane has other $stage registers than lane [lindex $lanes 0]"
    }
  }
}
foreach stage $stages {
  puts "slices: $stage holds [llength [dict get $column_bits $stage]] bits a lane"
}

# Find the first slice row
# The slices are centred in the core's height and start on an even row, so
# every slice has the same row orientations.
set row_count [expr {round(($core_y1 - $core_y0) / $row_height)}]
set first_row [expr {(($row_count - $slice_count * $slice_rows) / 2) / 2 * 2}]
if {$first_row < 0} {
  error "slices: $slice_count slices of $slice_rows rows do not fit $row_count rows"
}
set slice_y0 [expr {$core_y0 + $first_row * $row_height}]
set orientations [dict create]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set orientations [$box yMin] [$row getOrient]
  dict lappend row_spans [$box yMin] [list [microns [$box xMin]] [microns [$box xMax]]]
}

proc column_has_rows {x0 x1} {
  global row_spans slice_y0 slice_count slice_rows row_height
  for {set row 0} {$row < $slice_count * $slice_rows} {incr row} {
    set y [dbu [expr {$slice_y0 + $row * $row_height}]]
    set inside 0
    if {[dict exists $row_spans $y]} {
      foreach span [dict get $row_spans $y] {
        lassign $span sx0 sx1
        if {$sx0 <= $x0 + 1e-6 && $sx1 >= $x1 - 1e-6} {
          set inside 1
          break
        }
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

# Record what already stands in the lane zone
set lane_x0 [expr {$core_x0 + $lane_zone_west}]
set lane_y1 [expr {$slice_y0 + $slice_count * $slice_rows * $row_height}]
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[microns [$box yMax]] > $slice_y0 && [microns [$box yMin]] < $lane_y1} {
    lappend obstacles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

proc column_is_free {x0 x1} {
  global obstacles slice_y0 lane_y1
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 - 1e-6 && $bx1 > $x0 + 1e-6 && $by0 < $lane_y1 && $by1 > $slice_y0} {
      return 0
    }
  }
  return 1
}

# Place the stage columns
# A column whose nominal place meets a tap or another column, or leaves the
# rows, moves by whole sites, the same in every slice, to the nearest free place.
set column_x [dict create]
foreach stage $stages {
  set width [expr {ceil([llength [dict get $column_bits $stage]] / double($slice_rows)) * $slice_column_pitch}]
  set nominal [expr {round(($lane_x0 + [dict get $slice_columns $stage]) / $site_width) * $site_width}]
  set found ""
  for {set step 0} {$step < 400} {incr step} {
    set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
    set x [expr {$nominal + $shift}]
    if {[column_is_free $x [expr {$x + $width}]] && [column_has_rows $x [expr {$x + $width}]]} {
      set found $x
      break
    }
  }
  if {$found eq ""} {
    error "slices: no free place for the $stage column near $nominal um"
  }
  dict set column_x $stage $found
  lappend obstacles [list $found $slice_y0 [expr {$found + $width}] $lane_y1]
  puts [format "slices: %-9s column at %.3f um, %.3f um wide" $stage $found $width]
}

# Place every lane register on its site and fix it
# Lane l takes slice l, counted from the south. Bit i of a stage goes to
# sub-column i div 28 and row i mod 28 of its slice.
set placed 0
foreach lane $lanes {
  set slice_y [expr {$slice_y0 + $lane * $slice_rows * $row_height}]
  foreach stage $stages {
    set index 0
    foreach entry [dict get $registers $lane,$stage] {
      set inst [lindex $entry 2]
      set x [expr {[dict get $column_x $stage] + ($index / $slice_rows) * $slice_column_pitch}]
      set y [expr {$slice_y + ($index % $slice_rows) * $row_height}]
      set y_dbu [dbu $y]
      if {![dict exists $orientations $y_dbu]} {
        error "slices: no row at $y um"
      }
      $inst setOrient [dict get $orientations $y_dbu]
      $inst setLocation [dbu $x] $y_dbu
      $inst setPlacementStatus FIRM
      incr index
      incr placed
    }
  }
}
puts [format "slices: %d registers fixed in %d slices from %.3f to %.3f um" $placed [llength $lanes] $slice_y0 $lane_y1]

save_stage slices
