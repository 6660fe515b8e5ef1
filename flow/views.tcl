# Hand-off views of sfs

source flow/settings.tcl
source flow/common.tcl

# Pick the corner of this session
# Each timing view is written in a session with one corner loaded, since with
# several corners the fast view takes the slow clock-to-output delays.
set corner slow
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}
set view_dir $build_dir/views
file mkdir $view_dir

# Read the final layout at that corner
if {$corner eq "slow"} {
  set libraries [slow_libraries $vt_layout]
} else {
  set libraries [fast_libraries $vt_layout]
}
foreach file [concat $libraries $macro_libraries] {
  read_liberty $file
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/sfs_func.sdc
source $::platform_dir/setRC.tcl
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name sfs_$corner $view_dir/sfs_$corner.lib
puts "views: wrote $view_dir/sfs_$corner.lib"

# Write the abstract, the netlist and the constraints once
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/sfs.lef
  puts "views: wrote $view_dir/sfs.lef"
  write_sdc $view_dir/sfs_func.sdc
  if {![file exists $view_dir/sfs_func.sdc]} {
    error "views: the constraints were not written"
  }
  puts "views: wrote $view_dir/sfs_func.sdc"
  file copy -force $build_dir/final.v $view_dir/sfs.v
  file copy -force $build_dir/final.spef $view_dir/sfs.spef
  file copy -force $build_dir/final.gds $view_dir/sfs.gds
  puts "views: copied the netlist, the parasitics and the GDS"
}
