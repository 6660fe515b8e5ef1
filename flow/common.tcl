# Stage procedures

set build_dir build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}

# Read the slow-corner libraries
proc read_libraries {} {
  global vt_layout macro_libraries
  foreach file [concat [slow_libraries $vt_layout] $macro_libraries] {
    read_liberty $file
  }
}

# Bar cells for this stage
proc bar_cells {} {
  global dont_use_cells vt_barred_until_repair
  set patterns $dont_use_cells
  foreach flavour $vt_barred_until_repair {
    lappend patterns *_ASAP7_75t_$flavour
  }
  set_dont_use [get_lib_cells $patterns]
}

# Open the previous stage's database
proc open_stage {previous} {
  global build_dir
  read_libraries
  read_db $build_dir/$previous.odb
  read_sdc $::flow_constraints
  source $::platform_dir/setRC.tcl
  bar_cells
  puts "stage: opened $build_dir/$previous.odb"
}

# Save the database and its DEF
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "stage: wrote $build_dir/$name.odb and $build_dir/$name.def"
}

# Convert between microns and database units
proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Keep the nets inside each lane
# Repair may buffer a net that enters or leaves a lane, but none inside it, so
# the lanes stay alike. A net is inside when every pin on it belongs to one
# lane's cells.
proc keep_lane_nets {stage} {
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set lanes {}
    foreach pin [$net getITerms] {
      if {![regexp {g_lane\[(\d+)\]\.u_lane[./]} [string map {\\ {}} [[$pin getInst] getName]] -> lane]} {
        set lanes {}
        break
      }
      lappend lanes $lane
    }
    if {[llength $lanes] > 1 && [llength [lsort -unique $lanes]] == 1} {
      $net setDoNotTouch 1
      incr kept
    }
  }
  puts "$stage: $kept nets inside the lanes kept as synthesized"
}
