# Lane slice results on a routed database

set start_time [clock milliseconds]
set failures 0

# Count and show a fault
proc fail {message} {
  global failures
  incr failures
  puts "check_slices: FAIL $message"
}

# Stop at once with a failure
# Every early end goes through here, so that a missing file or an error in a
# command can never end the run without a FAIL line and a nonzero exit.
proc stop {message} {
  fail $message
  puts "check_slices: FAILED, the check could not finish"
  exit 1
}

# Read a file name from the environment
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

set database [setting SLICES_DATABASE]
set parasitics [setting SLICES_PARASITICS]
set constraints [setting SLICES_CONSTRAINTS]
foreach file [list $database $parasitics $constraints] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
}

# Take the specification's limit on the lane slack spread, in ps
set spread_limit 20.0

# Turn any error below into a failure
if {[catch {

source flow/settings.tcl
source flow/common.tcl

# Read the routed database at the slow corner
read_libraries
switch -- [file extension $database] {
  .odb {
    read_db $database
  }
  .def {
    read_lef $tech_lef
    foreach file [concat [cell_lefs $vt_layout] $macro_lefs] {
      read_lef $file
    }
    read_def $database
  }
  default {
    stop "$database is neither an .odb nor a .def file"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  stop "$database holds no design"
}
puts "check_slices: read $database, [llength [$block getInsts]] instances"

# Collect the lane registers
# The pattern and the bit order are those of the slice script.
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
set expected_lanes {}
for {set lane 0} {$lane < $slice_count} {incr lane} {
  lappend expected_lanes $lane
}
if {$lanes ne $expected_lanes} {
  stop "found registers of lanes {$lanes}, expected lanes 0 to [expr {$slice_count - 1}]"
}

# Order each column and hold every lane to lane 0
set stages [dict keys $slice_columns]
set column_bits [dict create]
foreach lane $lanes {
  foreach stage $stages {
    if {![dict exists $registers $lane,$stage]} {
      stop "lane $lane has no $stage registers"
    }
    set ordered [lsort -dictionary -index 0 [lsort -integer -index 1 [dict get $registers $lane,$stage]]]
    dict set registers $lane,$stage $ordered
    set signature [lmap entry $ordered { list [lindex $entry 0] [lindex $entry 1] }]
    if {$lane == 0} {
      dict set column_bits $stage $signature
    } elseif {$signature ne [dict get $column_bits $stage]} {
      stop "lane $lane has other $stage registers than lane 0"
    }
  }
}
puts "check_slices: [join [lmap stage $stages { string cat $stage " " [llength [dict get $column_bits $stage]] }] {, }] bits a lane"

# Find every other register inside the lanes
# A register of a lane that the slice pattern does not name would have no site,
# so it fails the check instead of being skipped.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_lanes\.g_lane\[\d+\]\.u_lane\.} $name] && [[$inst getMaster] isSequential]} {
    if {![regexp {g_lane\[(\d+)\]\.u_lane[./]((e[2-6])_[A-Za-z0-9_]+|(threshold)[A-Za-z0-9_]*)(?:\[(\d+)\])?\$} $name]} {
      fail "register $name inside a lane matches no slice register name"
    }
  }
}

# Find the first slice row
# These lines repeat the slice script's arithmetic on the same settings, so a
# change to the way that script assigns sites must be made here too.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set row_count [expr {round(($core_y1 - $core_y0) / $row_height)}]
set first_row [expr {(($row_count - $slice_count * $slice_rows) / 2) / 2 * 2}]
if {$first_row < 0} {
  stop "$slice_count slices of $slice_rows rows do not fit $row_count rows"
}
set slice_y0 [expr {$core_y0 + $first_row * $row_height}]
set lane_y1 [expr {$slice_y0 + $slice_count * $slice_rows * $row_height}]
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

# Record what stood in the lane zone before the slices
# When the slice script runs, the taps and the macros are the only fixed
# instances. The lane registers and the lane leaf buffers are fixed later, so
# only taps and macros count as obstacles here.
set obstacles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!([$master isBlock] || [$master getType] eq "CORE_WELLTAP") || ![$inst isFixed]} {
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

# Place the stage columns as the slice script does
set lane_x0 [expr {$core_x0 + $lane_zone_west}]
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
    stop "no free place for the $stage column near $nominal um"
  }
  dict set column_x $stage $found
  lappend obstacles [list $found $slice_y0 [expr {$found + $width}] $lane_y1]
  puts [format "check_slices: %-9s column at %.3f um" $stage $found]
}

# Compare every lane register with its site
# Only the first 20 faults are listed, since a shifted column moves hundreds.
# The slice script marks its registers FIRM, which DEF writes as FIXED.
set orientation_names {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set checked 0
set off_site 0
foreach lane $lanes {
  set slice_y [expr {$slice_y0 + $lane * $slice_rows * $row_height}]
  foreach stage $stages {
    set index 0
    foreach entry [dict get $registers $lane,$stage] {
      set inst [lindex $entry 2]
      set name [string map {\\ {}} [$inst getName]]
      set x [expr {[dict get $column_x $stage] + ($index / $slice_rows) * $slice_column_pitch}]
      set y [expr {$slice_y + ($index % $slice_rows) * $row_height}]
      set site [list [dbu $x] [dbu $y] [dict get $orientations [dbu $y]]]
      set found [list {*}[$inst getLocation] [$inst getOrient]]
      set status [$inst getPlacementStatus]
      set fault ""
      if {$found ne $site} {
        set fault [format "%s stands at %.3f %.3f um %s, its site is %.3f %.3f um %s" $name \
          [microns [lindex $found 0]] [microns [lindex $found 1]] [dict get $orientation_names [lindex $found 2]] \
          $x $y [dict get $orientation_names [lindex $site 2]]]
      } elseif {$status ni {FIXED FIRM LOCKED}} {
        set fault "$name is on its site but $status, not fixed"
      }
      if {$fault ne ""} {
        incr off_site
        if {$off_site <= 20} {
          fail $fault
        }
      }
      incr checked
      incr index
    }
  }
}
if {$off_site} {
  fail "$off_site of $checked lane registers are off their sites or not fixed"
} else {
  puts "check_slices: pass $checked lane registers checked, all fixed on their sites"
}

# Read the parasitics and the functional constraints
# The constraints propagate the clocks once the tree is built. The parasitics
# are read again after the constraints, since the port loads that the
# constraints set are timed wrongly until then.
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $constraints
read_spef $parasitics
puts "check_slices: read $parasitics and $constraints"
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} {
  stop "the timer's time unit is not 1 ps"
}

# Check that every loaded net has parasitics
# A driver without a net or without loads is left out, since nothing is timed
# through it. Unannotated and partly annotated drivers are both listed.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> open_drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_drivers]} {
  stop "the parasitic annotation report has no driver counts"
}
set missing 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $pin_name]
  }
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr missing
    if {$missing <= 5} {
      fail "$pin_name drives [get_full_name $net] without complete parasitics"
    }
  }
}
if {$missing} {
  fail "$missing loaded drivers lack parasitics ($open_drivers unannotated, $partial_drivers partly annotated), so $parasitics does not fit $database"
} else {
  puts "check_slices: pass every loaded driver has parasitics, $open_drivers unannotated drivers drive no load"
}

# Find the worst setup slack captured by each lane
set worst_slacks [dict create]
set lane_pins [dict create]
foreach lane $lanes {
  set cells [get_cells -quiet "u_lanes.g_lane\\\[$lane\\\].u_lane.*"]
  set pins [get_pins -quiet -of_objects $cells -filter "direction == input"]
  set ends [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1]
  if {![llength $cells] || ![llength $ends]} {
    fail "lane $lane has no timed endpoint"
    continue
  }
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[get_property $pin lib_pin_name] eq "D" && (![string is double -strict $slack] || abs($slack) > 1e6)} {
      fail "[get_full_name $pin] has no setup check"
    }
  }
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  dict set worst_slacks $lane [get_property $worst slack]
  dict set lane_pins $lane $pins
  puts [format "check_slices: lane %2d worst setup slack %6.1f ps at %s from %s" $lane [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
}
if {[dict size $worst_slacks] != [llength $lanes]} {
  stop "[expr {[llength $lanes] - [dict size $worst_slacks]}] lanes have no setup slack"
}

# Compare the lanes
set ranked [lsort -real -stride 2 -index 1 [dict get $worst_slacks]]
lassign [lrange $ranked 0 1] worst_lane worst_slack
lassign [lrange $ranked end-1 end] best_lane best_slack
set spread [expr {$best_slack - $worst_slack}]
set summary [format "worst lane %d at %.1f ps, best lane %d at %.1f ps, lane slack spread %.1f ps (limit %g ps)" \
  $worst_lane $worst_slack $best_lane $best_slack $spread $spread_limit]
if {$spread > $spread_limit} {
  fail $summary
} else {
  puts "check_slices: pass $summary"
}

# Report the limiting paths of the worst and best lane
foreach {label lane} [list worst $worst_lane best $best_lane] {
  puts "check_slices: limiting path of the $label lane, lane $lane"
  report_checks -path_delay max -to [dict get $lane_pins $lane] -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1
}

} message]} {
  stop "error: $message"
}

# Report the verdict
puts [format "check_slices: runtime %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
if {$failures} {
  puts "check_slices: FAILED with $failures faults"
  exit 1
}
puts "check_slices: PASS"
