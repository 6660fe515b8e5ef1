# Hand-off views of sfs

source flow/settings.tcl
source flow/common.tcl

# Pick the view of this session
# Each timing model is written in a session with one corner loaded, since with
# several corners the fast model takes the slow clock-to-output delays. The
# constraints of both modes come from a session of their own.
set view slow
if {[info exists ::env(VIEW_CORNER)]} {
  set view $::env(VIEW_CORNER)
}
set view_dir $build_dir/views
file mkdir $view_dir

# Read the final layout at one corner
if {$view eq "fast"} {
  set libraries [fast_libraries $vt_layout]
} else {
  set libraries [slow_libraries $vt_layout]
}
foreach file [concat $libraries $macro_libraries] {
  read_liberty $file
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
source $::platform_dir/setRC.tcl

# Write the constraints of both modes, or the timing model and the rest
# The inputs are ideal for the timing model, because the model would count a
# driving cell into every arc; the top times its own drivers.
if {$view eq "constraints"} {
  set_mode func
  read_sdc constraints/sfs_func.sdc
  read_sdc -mode shift constraints/sfs_shift.sdc
  foreach mode {func shift} {
    set_mode $mode
    write_sdc $view_dir/sfs_$mode.sdc
    if {![file exists $view_dir/sfs_$mode.sdc]} {
      error "views: the $mode constraints were not written"
    }
    puts "views: wrote $view_dir/sfs_$mode.sdc"
  }
} else {
  set ::views_ideal_inputs 1
  read_sdc constraints/sfs_func.sdc
  read_spef $build_dir/final.spef
  set_propagated_clock [all_clocks]

  # Leave the reset release out of the plane-write arcs
  # The block times the core reset's release into the plane-write gates over
  # two cycles, and a model cannot hold that exception, so the arc from the
  # release into each gate is disabled here. The block's own sign-off times it.
  set release_register [get_cells {u_core_reset.release_stage[1]*}]
  set disabled 0
  foreach port [get_ports {m_pln_tdata[*] m_pln_tvalid m_pln_tlast m_pln_row[*] m_pln_plane[*]}] {
    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
    set inputs [get_pins -of_objects $gate -filter "direction == input"]
    while {[llength $inputs] == 1} {
      set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]]
      set inputs [get_pins -of_objects $gate -filter "direction == input"]
    }
    foreach gate_pin $inputs {
      set starts [lmap cell [get_fanin -to $gate_pin -startpoints_only -only_cells] { get_full_name $cell }]
      if {[get_full_name $release_register] in $starts} {
        set_disable_timing -from [get_property $gate_pin lib_pin_name] -to Y $gate
        incr disabled
      }
    }
  }
  puts "views: $disabled reset release arcs into the plane-write gates left out of the model"
  write_timing_model -library_name sfs_$view $view_dir/sfs_$view.lib
  puts "views: wrote $view_dir/sfs_$view.lib"
}

# Write the abstract and copy the layout's own files once
# The netlist, parasitics and GDS are the files that sign-off reads, and the
# slice floorplan is the database after the slice stage, as DEF.
if {$view eq "slow"} {
  write_abstract_lef $view_dir/sfs.lef
  puts "views: wrote $view_dir/sfs.lef"
  file copy -force $build_dir/final.v $view_dir/sfs.v
  file copy -force $build_dir/final.spef $view_dir/sfs.spef
  file copy -force $build_dir/final.gds $view_dir/sfs.gds
  file copy -force $build_dir/slices.def $view_dir/sfs_slices.def
  puts "views: copied the netlist, the parasitics, the GDS and the slice floorplan"
}
