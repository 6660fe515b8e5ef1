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

# Column of the lane spine
# The tree stage stands the lane spine in one column of sites that is free in
# every slice, near the middle of the west and east leaves. At 1.5 GHz the lane
# logic and the lane spares filled that stretch, so the column is blocked from
# global placement on and opened again once the spine stands in it. The column
# is the nearest one that no tap or lane register takes, both of which stand
# before global placement, so the tree stage finds the same box. The box is in
# database units.
proc lane_spine_box {} {
  global lane_leaf_groups slice_rows row_height spine_buffer lane_leaf_buffers site_width
  set spans [dict create]
  set obstacles {}
  set bottom ""
  set top ""
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {g_lane\[(\d+)\]\.u_lane[./](e[2-6]|threshold)} $name -> lane stage]} {
      continue
    }
    if {![[$inst getMaster] isSequential] || ![$inst isFixed]} {
      continue
    }
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$bottom eq "" || [$box yMin] < $bottom} {
      set bottom [$box yMin]
    }
    if {$top eq "" || [$box yMax] > $top} {
      set top [$box yMax]
    }
    dict for {side stages} $lane_leaf_groups {
      if {$stage in $stages} {
        dict lappend spans $side [$box xMin] [$box xMax]
      }
    }
  }
  if {[dict size $spans] != 2} {
    error "lane_spine_box: the lane registers of both leaves were not found"
  }
  set centres [lmap side [dict keys $spans] {
    set xs [dict get $spans $side]
    expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}
  }]
  set leaf_width [tcl::mathfunc::max {*}[lmap master $lane_leaf_buffers { [[ord::get_db] findMaster $master] getWidth }]]
  set spine_width [[[ord::get_db] findMaster $spine_buffer] getWidth]
  set site [dbu $site_width]
  set margin [expr {4 * $site}]
  set slice_height [dbu [expr {$slice_rows * $row_height}]]
  set y1 [expr {$bottom + ($top - $bottom + $slice_height - 1) / $slice_height * $slice_height}]
  set core_x0 [[[ord::get_db_block] getCoreArea] xMin]
  set nominal [expr {round(([lindex $centres 0] + [lindex $centres 1] - $leaf_width) / 2.0)}]
  set nominal [expr {$core_x0 + round(double($nominal - $core_x0) / $site) * $site}]

  # Step outwards to the nearest column clear of taps and registers
  for {set step 0} {$step < 400} {incr step} {
    set x0 [expr {$nominal + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site - $margin}]
    set x1 [expr {$x0 + $spine_width + 2 * $margin}]
    set clear 1
    foreach box $obstacles {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $bottom} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [list $x0 $bottom $x1 $y1]
    }
  }
  error "lane_spine_box: no column near [microns $nominal] um is clear of taps and lane registers"
}
