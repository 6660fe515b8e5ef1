# Layout picture of sfs

source flow/settings.tcl
source flow/common.tcl

# Read the placed or the final layout
set stage placed
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
set image [file normalize $build_dir/images/sfs_$stage.png]
read_lef $tech_lef
foreach file [concat [cell_lefs $vt_layout] $macro_lefs] {
  read_lef $file
}
read_def $build_dir/$stage.def

# Show cells, macros, pins and blockages without the grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Save the whole die
# The offscreen viewer has no size of its own, so the area is given.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]]
save_image -area $area -width 1600 $image
puts "picture: wrote $image"
exit
