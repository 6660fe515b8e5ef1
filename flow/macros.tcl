# Macro placement of sfs

source flow/settings.tcl
source flow/common.tcl

open_stage floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Find the memories by their masters
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}
set fifo_macros [macros_of fakeram_256x128]
set plane_macros [macros_of fakeram7_256x256]
puts "macros: [llength $fifo_macros] coefficient banks, [llength $plane_macros] plane buffers"
if {[llength $fifo_macros] != 4 || [llength $plane_macros] != 10} {
  error "macros: expected 4 coefficient banks and 10 plane buffers"
}

# Snap a row of macros to the core edge
# A macro's M4 pins sit on track when its origin is a multiple of 48 nm, so the
# south row rounds up and the north row rounds down to that grid.
proc south_y {} {
  global core_y0 macro_grid_y
  expr {ceil($core_y0 / $macro_grid_y - 1e-6) * $macro_grid_y}
}

proc north_y {height} {
  global core_y1 macro_grid_y
  expr {floor(($core_y1 - $height) / $macro_grid_y + 1e-6) * $macro_grid_y}
}

proc snap_x {x} {
  global site_width
  expr {round($x / $site_width) * $site_width}
}

# Place one macro and fix it
proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts [format "macros: %-48s %8.3f %8.3f %s" $name $x $y $orientation]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Place the coefficient banks
# Two columns of two, the west column mirrored, so that all pins face the
# staging channel between the columns.
lassign [macro_size [lindex $fifo_macros 0]] fifo_width fifo_height
set fifo_west_x [snap_x [expr {$core_x0 + $fifo_zone_west}]]
set fifo_east_x [snap_x [expr {$fifo_west_x + $fifo_width + $fifo_channel_width}]]
set fifo_places [list \
  [list $fifo_west_x [south_y] MY] \
  [list $fifo_west_x [north_y $fifo_height] MY] \
  [list $fifo_east_x [south_y] R0] \
  [list $fifo_east_x [north_y $fifo_height] R0]]
foreach name $fifo_macros place $fifo_places {
  put_macro $name {*}$place
}

# Place the plane buffers
# Five columns of two between the lane array and the east strip, with the
# width that is left split between the two channels. Columns 1 and 2 face
# channel A, columns 3 and 4 face channel B and column 5 faces the east strip;
# columns 2 and 3, and 4 and 5, stand back to back with macro_pair_gap between
# them. Plane p goes to column p div 2, the even plane in the south.
lassign [macro_size [lindex $plane_macros 0]] plane_width plane_height
set plane_west [expr {$core_x0 + $plane_zone_west}]
set plane_east [expr {$core_x1 - $east_strip_width}]
set channel_width [expr {($plane_east - $plane_west - 5 * $plane_width - 2 * $macro_pair_gap) / 2.0}]
set channel_width [expr {floor($channel_width / $site_width) * $site_width}]
set column_x [list [snap_x $plane_west]]
lappend column_x [snap_x [expr {[lindex $column_x 0] + $plane_width + $channel_width}]]
lappend column_x [expr {[lindex $column_x 1] + $plane_width + $macro_pair_gap}]
lappend column_x [snap_x [expr {[lindex $column_x 2] + $plane_width + $channel_width}]]
lappend column_x [expr {[lindex $column_x 3] + $plane_width + $macro_pair_gap}]
set column_orientation {MY R0 MY R0 MY}
puts [format "macros: plane zone %.2f to %.2f um, channels %.2f um wide" $plane_west $plane_east $channel_width]
set plane 0
foreach name $plane_macros {
  set column [expr {$plane / 2}]
  set x [lindex $column_x $column]
  set y [expr {$plane % 2 ? [north_y $plane_height] : [south_y]}]
  put_macro $name $x $y [lindex $column_orientation $column]
  incr plane
}

# Keep cells out of the channel mouths
# Each channel between facing macro columns opens into the strip between the
# south and north rows; the placer would fill that crossing and the routes
# through it would overflow, so a soft blockage keeps it for buffers only.
set south_top [expr {[south_y] + $plane_height}]
set north_bottom [north_y $plane_height]
set mouths [list \
  [list [expr {$fifo_west_x + $fifo_width}] $fifo_east_x] \
  [list [expr {[lindex $column_x 0] + $plane_width}] [lindex $column_x 1]] \
  [list [expr {[lindex $column_x 2] + $plane_width}] [lindex $column_x 3]] \
  [list [expr {[lindex $column_x 4] + $plane_width}] $core_x1]]
foreach mouth $mouths {
  lassign $mouth x0 x1
  create_blockage -soft -region [list $x0 [expr {$south_top - $mouth_depth}] $x1 [expr {$north_bottom + $mouth_depth}]]
  puts [format "macros: soft blockage over the mouth %.2f to %.2f um" $x0 $x1]
}

save_stage macros
