# Pin placement of sfs

source flow/settings.tcl
source flow/common.tcl

open_stage macros
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# Put each interface on its edge
# Streams enter on the west edge, pixels in the south half and coefficients in
# the north half. Plane writes leave on the east edge. The register interface
# takes the west half of the south edge and scan the east half, and the clocks
# and resets enter at the southwest corner, where the chip's clock spine ends.
foreach {patterns side from to} $pin_sides {
  set length [expr {$side in {left right} ? $die_height : $die_width}]
  set names [lmap port [get_ports $patterns] { get_full_name $port }]
  set region [format "%s:%.3f-%.3f" $side [expr {$from * $length}] [expr {$to * $length}]]
  set_io_pin_constraint -pin_names $names -region $region
  puts "pins: [llength $names] ports of $patterns on $region"
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $core_margin

save_stage pins
