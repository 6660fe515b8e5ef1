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
  set libraries [concat [fast_libraries $vt_layout] $macro_libraries]
} else {
  set libraries [concat [slow_libraries $vt_layout] $macro_libraries]
}

# Carry the block's derates into the model's inputs
# The model writer sets the session's derates aside and writes nominal delays,
# and a setup or hold value in a model folds a data path and a clock path into
# one number, which a derate at the top cannot split again. The late copies of
# the libraries and parasitics hold the constraints' late factors and serve
# maximum timing, the early copies the early factors and minimum timing, so
# the model holds the block's derated delays.
if {$view ne "constraints"} {
  set derated_dir $build_dir/views_derated/$view
  file delete -force $derated_dir
  if {[catch {exec python3 flow/derate_views.py --sdc constraints/sfs_clocks.sdc --out $derated_dir \
        --spef $build_dir/final.spef {*}$libraries >@ stdout 2>@ stderr} message]} {
    error "views: the derated libraries and parasitics were not written: $message"
  }
  foreach file $libraries {
    set name [file tail [regsub {\.gz$} $file ""]]
    read_liberty -max $derated_dir/late/$name
  }
  foreach file $libraries {
    set name [file tail [regsub {\.gz$} $file ""]]
    read_liberty -min $derated_dir/early/$name
  }
} else {
  foreach file $libraries {
    read_liberty $file
  }
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
source $::platform_dir/setRC.tcl

# Read the parasitics ahead of the constraints
# The constraints pick each clock's reference register from the arrivals at
# the time they are read, so the parasitics must be in by then, as they are in
# sign-off, or the written constraints name another register than sign-off's.
if {$view eq "constraints"} {
  read_spef $build_dir/final.spef
} else {
  read_spef -max $derated_dir/late.spef
  read_spef -min $derated_dir/early.spef
}

# Write the constraints of both modes, or the timing model and the rest
# The inputs are ideal for the timing model, because the model would count a
# driving cell into every arc; the top times its own drivers.
if {$view eq "constraints"} {
  set_mode func
  read_sdc constraints/sfs_func.sdc
  read_sdc -mode func_1500 constraints/sfs_1500_func.sdc
  read_sdc -mode shift constraints/sfs_shift.sdc
  foreach {mode name} {func sfs_func func_1500 sfs_1500_func shift sfs_shift} {
    set_mode $mode
    write_sdc $view_dir/$name.sdc
    if {![file exists $view_dir/$name.sdc]} {
      error "views: the $mode constraints were not written"
    }
    puts "views: wrote $view_dir/$name.sdc"
  }
} else {
  set ::views_ideal_inputs 1
  read_sdc constraints/sfs_func.sdc
  unset_timing_derate
  set_propagated_clock [all_clocks]

  # Leave the reset release out of the plane-write arcs
  # The block times the core reset's release into the plane-write gates over
  # two cycles, and a model cannot hold that exception, so the arc from the
  # release into each gate is disabled here. The block's own sign-off times it.
  set release_register [get_cells {u_core_reset.release_stage[1]*}]
  set release_arcs {}
  set kept_pins {}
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
        lappend release_arcs [list [get_property $gate_pin lib_pin_name] $gate]
        set gate_output [get_pins -of_objects $gate -filter "direction == output"]
        lappend kept_pins {*}[get_pins -of_objects [get_nets -of_objects $gate_output] -filter "direction == input"]
      }
    }
  }

  # Find the outputs that also feed logic inside the block
  foreach port [all_outputs] {
    lappend kept_pins {*}[get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  }

  # Keep the block's slews behind the plane-write gates and the fed-back outputs
  # The timer gives a gate output the worst slew of all its inputs, so in the
  # block the slow release input sets the slew that the plane-write data paths
  # see, and a disabled arc takes that slew away (up to 10 ps at SS). The model
  # writer also times the inputs with every output at the last point of its
  # load axis, which slows the AXI4-Lite handshake inputs that read their own
  # ready or valid output (up to 8 ps). The slews at these pins are therefore
  # read before any arc is disabled, and set on the pins again afterwards.
  set kept_slews {}
  foreach pin [lsort -unique $kept_pins] {
    lappend kept_slews $pin [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} { get_property $pin $property }]
  }
  foreach arc $release_arcs {
    set_disable_timing -from [lindex $arc 0] -to Y [lindex $arc 1]
  }
  foreach {pin slews} $kept_slews {
    lassign $slews max_rise max_fall min_rise min_fall
    set_assigned_transition -max -rise $max_rise $pin
    set_assigned_transition -max -fall $max_fall $pin
    set_assigned_transition -min -rise $min_rise $pin
    set_assigned_transition -min -fall $min_fall $pin
  }
  puts "views: [llength $release_arcs] reset release arcs into the plane-write gates left out of the model"
  puts "views: slews kept at [expr {[llength $kept_slews] / 2}] pins behind those gates and the outputs fed back"
  write_timing_model -library_name sfs_$view $view_dir/sfs_$view.lib
  puts "views: wrote $view_dir/sfs_$view.lib"
}

# Write the abstract and copy the layout's own files once
# The netlist, parasitics and GDS are the files that sign-off reads, and the
# slice floorplan is the database after the slice stage, as DEF. The full
# final DEF and the spare plan are the start of a metal-only ECO.
if {$view eq "slow"} {
  write_abstract_lef $view_dir/sfs.lef
  puts "views: wrote $view_dir/sfs.lef"
  file copy -force $build_dir/final.v $view_dir/sfs.v
  file copy -force $build_dir/final.spef $view_dir/sfs.spef
  file copy -force $build_dir/final.gds $view_dir/sfs.gds
  file copy -force $build_dir/slices.def $view_dir/sfs_slices.def
  file copy -force $build_dir/final.def $view_dir/sfs.def
  file copy -force $build_dir/spares.txt $view_dir/sfs_spares.txt
  puts "views: copied the netlist, the parasitics, the GDS, the slice floorplan, the final DEF and the spare plan"
}
