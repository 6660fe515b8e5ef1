# Global placement of sfs

source flow/settings.tcl
source flow/common.tcl

open_stage slices
set block [ord::get_db_block]

# Collect each lane's cells and its slice
# Synthesis builds the lane once, so every lane holds the same cells under the
# same names. The lowest register of a lane marks the bottom of its slice.
set lane_cells [dict create]
set slice_bottoms [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {g_lane\[(\d+)\]\.u_lane[./](.*)$} $name -> lane local]} {
    continue
  }
  if {[$inst isFixed]} {
    set y [[$inst getBBox] yMin]
    if {![dict exists $slice_bottoms $lane] || $y < [dict get $slice_bottoms $lane]} {
      dict set slice_bottoms $lane $y
    }
  } else {
    dict set lane_cells $lane $local $inst
  }
}
set lanes [lsort -integer [dict keys $lane_cells]]
set reference [lindex $lanes [expr {[llength $lanes] / 2}]]
set names [lsort [dict keys [dict get $lane_cells $reference]]]
foreach lane $lanes {
  if {[lsort [dict keys [dict get $lane_cells $lane]]] ne $names} {
    error "global_place: lane $lane holds other cells than lane $reference"
  }
}
puts "global_place: [llength $names] cells in each of [llength $lanes] lanes"

# Keep the lanes as synthesized
# Timing-driven placement repairs on its own estimate and would resize, remove
# and buffer lane cells differently in every lane.
foreach lane $lanes {
  dict for {local inst} [dict get $lane_cells $lane] {
    $inst setDoNotTouch 1
  }
}
keep_lane_nets global_place

# Block the column of the lane spine
set spine_blockage [odb::dbBlockage_create $block {*}[lane_spine_box]]
set box [$spine_blockage getBBox]
puts [format "global_place: lane spine column blocked from %.3f to %.3f um" [microns [$box xMin]] [microns [$box xMax]]]

# Hold the stream port registers at their edges
# The plan puts the port registers beside their pins: the input streams' in
# the west strip ahead of the coefficient FIFO and the plane-write outputs' in
# the strip east of the last macro column. The placer pulls them towards their
# loads and sources instead, up to 200 um away, which at 1.5 GHz broke the
# coefficient inputs' budget and deepened the tree under the plane-write
# output gate, whose enable comes late from m_pln_tready. Regions hold them,
# with the outputs' port gates, until the lanes are copied.
proc hold_in_strip {name x0 x1 cells} {
  global block
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
  set group [odb::dbGroup_create $region $name]
  foreach cell [lsort -unique $cells] {
    $group addInst [$block findInst $cell]
  }
  puts [format "global_place: %d cells held in %s, %.1f to %.1f um" [llength [lsort -unique $cells]] $name [microns $x0] [microns $x1]]
  return [list $group $region]
}

set core [$block getCoreArea]
set input_cells {}
foreach port [get_ports {s_pix_tdata[*] s_pix_tuser s_pix_tlast s_coef_tdata[*] s_coef_tuser s_coef_tlast}] {
  foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
    lappend input_cells [get_full_name $cell]
  }
}
set output_cells {}
foreach port [get_ports {m_pln_tdata[*] m_pln_tvalid m_pln_tlast m_pln_row[*] m_pln_plane[*]}] {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
  lappend output_cells [get_full_name $driver]
  foreach start [get_fanin -to [get_pins -of_objects $driver -filter "direction == input"] -startpoints_only -only_cells] {
    if {![string match u_core_reset.* [get_full_name $start]]} {
      lappend output_cells [get_full_name $start]
    }
  }
}
set strips [list \
  [hold_in_strip stream_inputs [$core xMin] [expr {[$core xMin] + [dbu $fifo_zone_west]}] $input_cells] \
  [hold_in_strip plane_outputs [expr {[$core xMax] - [dbu $east_strip_width]}] [$core xMax] $output_cells]]

# Spread the cells by timing and routing demand
global_placement -timing_driven -routability_driven -density $place_density

# Copy the reference lane into every slice
# The middle lane's places, pulled into its slice and the lane zone, go to every
# lane at its own slice, which has the same rows, registers and taps. The
# lane cells are then kept in place while the other cells are legalized
# around them.
set slice_height [dbu [expr {$slice_rows * $row_height}]]
set zone_x0 ""
set zone_x1 ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[$inst isFixed] && [regexp {g_lane\[\d+\]\.u_lane[./]} $name]} {
    set box [$inst getBBox]
    if {$zone_x0 eq "" || [$box xMin] < $zone_x0} {
      set zone_x0 [$box xMin]
    }
    if {$zone_x1 eq "" || [$box xMax] > $zone_x1} {
      set zone_x1 [$box xMax]
    }
  }
}
set orientations [dict create]
foreach row [$block getRows] {
  dict set orientations [[$row getBBox] yMin] [$row getOrient]
}

proc copy_reference {clamp} {
  global lanes reference names lane_cells slice_bottoms zone_x0 zone_x1 slice_height orientations row_height
  set base [dict get $slice_bottoms $reference]
  set row [dbu $row_height]
  foreach local $names {
    set inst [dict get $lane_cells $reference $local]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set offset [expr {$y - $base}]
    if {$clamp} {
      set x [expr {min(max($x, $zone_x0), $zone_x1 - $width)}]
      set offset [expr {min(max($offset, 0), $slice_height - $row)}]
      set offset [expr {$offset / $row * $row}]
    }
    foreach lane $lanes {
      set copy [dict get $lane_cells $lane $local]
      set y_lane [expr {[dict get $slice_bottoms $lane] + $offset}]
      if {[dict exists $orientations $y_lane]} {
        $copy setOrient [dict get $orientations $y_lane]
      }
      $copy setLocation $x $y_lane
    }
  }
}

# Legalize the reference inside its slice
# A region holds the reference lane's cells inside its slice, between its
# first and last register columns, while it is legalized, so that no copy can
# reach into another slice or onto a macro. The taps of every slice, brought
# into the reference slice, stand there as blockages, since rows that meet a
# macro start their taps elsewhere. Both go again once the copies are made.
copy_reference 1
set base [dict get $slice_bottoms $reference]
set blockages {}
set seen [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $zone_x0 || [$box xMin] >= $zone_x1} {
    continue
  }
  foreach lane $lanes {
    set offset [expr {[$box yMin] - [dict get $slice_bottoms $lane]}]
    if {$offset >= 0 && $offset < $slice_height} {
      set key [list [$box xMin] $offset]
      if {![dict exists $seen $key]} {
        dict set seen $key 1
        lappend blockages [odb::dbBlockage_create $block [$box xMin] [expr {$base + $offset}] [$box xMax] [expr {$base + $offset + [$box dy]}]]
      }
    }
  }
}
puts "global_place: [llength $blockages] tap places of all slices blocked in the reference slice"
set region [odb::dbRegion_create $block lane_reference]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $zone_x0 $base $zone_x1 [expr {$base + $slice_height}]
set group [odb::dbGroup_create $region lane_reference]
dict for {local inst} [dict get $lane_cells $reference] {
  $group addInst $inst
}
detailed_placement
copy_reference 0
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
foreach strip $strips {
  lassign $strip strip_group strip_region
  odb::dbGroup_destroy $strip_group
  odb::dbRegion_destroy $strip_region
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach lane $lanes {
  dict for {local inst} [dict get $lane_cells $lane] {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
check_placement -verbose

# Count the lane cells that the legalizer still moved
set moved 0
foreach local $names {
  lassign [[dict get $lane_cells $reference $local] getLocation] x0 y0
  foreach lane $lanes {
    lassign [[dict get $lane_cells $lane $local] getLocation] x y
    if {$x != $x0 || $y - [dict get $slice_bottoms $lane] != $y0 - $base} {
      incr moved
    }
  }
}
puts "global_place: lane $reference copied into [llength $lanes] slices, $moved lane cells off the copy"
if {$moved} {
  error "global_place: $moved lane cells are not where the reference lane puts them"
}

save_stage global_place
