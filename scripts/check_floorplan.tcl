#!/usr/bin/env tclsh
# Floorplan and scan target check

set usage "usage: tclsh scripts/check_floorplan.tcl -def PLACED.def -settings flow/settings.tcl \[-mutate CASE\]"
set options [dict create -def "" -settings flow/settings.tcl -mutate ""]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts stderr $usage
    exit 2
  }
  dict set options $name $value
}
if {[dict get $options -def] eq ""} {
  puts stderr $usage
  exit 2
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}

proc pass {message} {
  puts "check_floorplan: pass $message"
}

source [dict get $options -settings]

# Read cell sizes from the LEFs
set sizes [dict create]
set classes [dict create]
foreach file [concat [cell_lefs $vt_layout] $macro_lefs] {
  set channel [open $file]
  set macro ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {$macro ne "" && [regexp {^\s+CLASS\s+([^;]+?)\s*;} $line -> class]} {
      dict set classes $macro $class
    }
    if {$macro ne "" && [regexp {^\s+SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      dict set sizes $macro [list $width $height]
    }
  }
  close $channel
}
puts "check_floorplan: read [dict size $sizes] cell sizes"

# Read the DEF statements that the check needs
set channel [open [dict get $options -def]]
set text [read $channel]
close $channel

proc section {text name} {
  set start [string first "\n$name " $text]
  set end [string first "\nEND $name" $text]
  if {$start < 0 || $end < 0} {
    return {}
  }
  set body [string range $text [string first "\n" $text [expr {$start + 1}]] $end]
  set statements {}
  foreach statement [split $body ";"] {
    set statement [string trim [string map {"\n" " "} $statement]]
    if {[string index $statement 0] eq "-"} {
      lappend statements $statement
    }
  }
  return $statements
}

regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1
set die_width [expr {double($die_x1 - $die_x0) / $dbu}]
set die_height [expr {double($die_y1 - $die_y0) / $dbu}]
set components [section $text COMPONENTS]
set pins [section $text PINS]
set blockages [section $text BLOCKAGES]
set rows [regexp -all -inline -line {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $text]
unset text

# Apply a test case's damage
# A case file holds lines of the form 'component NAME orient O', 'component NAME
# place X Y', 'pin NAME place X Y' and 'blockages none', with coordinates in
# database units, and describes a fault that the check must find.
if {[dict get $options -mutate] ne ""} {
  set channel [open [dict get $options -mutate]]
  set edits [split [read $channel] "\n"]
  close $channel
  foreach edit $edits {
    if {[string trim $edit] eq "" || [string index [string trim $edit] 0] eq "#"} {
      continue
    }
    set kind [lindex $edit 0]
    set name [lindex $edit 1]
    set action [lindex $edit 2]
    set changed 0
    if {$kind eq "blockages"} {
      set blockages {}
      set changed 1
    }
    set list_name [expr {$kind eq "pin" ? "pins" : "components"}]
    if {$kind in {component pin}} {
      set updated {}
      foreach statement [set $list_name] {
        if {[lindex $statement 1] eq $name} {
          if {$action eq "orient"} {
            regsub {(\(\s*-?\d+\s+-?\d+\s*\))\s+\S+\s*$} $statement "\\1 [lindex $edit 3]" statement
          } elseif {$action eq "place"} {
            regsub {(PLACED|FIXED|FIRM)\s+\(\s*-?\d+\s+-?\d+\s*\)} $statement "\\1 ( [lindex $edit 3] [lindex $edit 4] )" statement
          }
          set changed 1
        }
        lappend updated $statement
      }
      set $list_name $updated
    }
    if {!$changed} {
      puts stderr "check_floorplan: the case line '$edit' matches nothing"
      exit 2
    }
    puts "check_floorplan: case applies '$edit'"
  }
}

# Find the core from the rows
set core_x0 Inf
set core_y0 Inf
set core_x1 -Inf
set core_y1 -Inf
foreach {match x y count step} $rows {
  set core_x0 [expr {min($core_x0, $x)}]
  set core_y0 [expr {min($core_y0, $y)}]
  set core_x1 [expr {max($core_x1, $x + $count * $step)}]
  set core_y1 [expr {max($core_y1, $y + round($row_height * $dbu))}]
}
if {![llength $rows]} {
  fail "the DEF has no rows"
  exit 1
}
set core_x0 [expr {double($core_x0) / $dbu}]
set core_y0 [expr {double($core_y0) / $dbu}]
set core_x1 [expr {double($core_x1) / $dbu}]
set core_y1 [expr {double($core_y1) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "check_floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# Sort the components
set macros {}
set cell_area 0.0
set macro_area 0.0
set flops [dict create]
set unplaced 0
foreach statement $components {
  set name [lindex $statement 1]
  set master [lindex $statement 2]
  if {![regexp {\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> status x y orient]} {
    incr unplaced
    continue
  }
  if {![dict exists $sizes $master]} {
    fail "$name is a $master, which no LEF of the settings holds"
    continue
  }
  lassign [dict get $sizes $master] width height
  set class [dict get $classes $master]
  set area [expr {$width * $height}]
  if {$class eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros [list $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient $width $height]
  } elseif {$class ni {"CORE WELLTAP" "CORE SPACER"}} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^(SDFH|DFF)\w*_ASAP7_75t_} $master]} {
    dict set flops $name [list $master $status [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
if {$unplaced} {
  fail "$unplaced components are not placed"
}

# Check the outline and utilization
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $core_aspect) > 0.01 * $core_aspect} {
  fail [format "the core is %.3f times as wide as high, the target is %.1f" $aspect $core_aspect]
} else {
  pass [format "outline %.2f x %.2f um, %.3f to 1, long axis east-west" $core_width $core_height $aspect]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign $placed_utilization_window low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
} else {
  pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2) within %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $low}] [expr {100 * $high}]]
}

# Check the macros
# DEF writes R0 as N and MY as FN.
set fifo_count 0
set plane_count 0
set bad_macros 0
foreach macro $macros {
  lassign $macro name master x y orient width height
  set west [expr {$x - $core_x0}]
  set east [expr {$west + $width}]
  if {$orient ni {N FN}} {
    fail "macro $name has orientation $orient, not R0 (N) or MY (FN)"
    incr bad_macros
  }
  if {$master eq "fakeram_256x128"} {
    incr fifo_count
    set zone [list $fifo_zone_west $fifo_zone_east]
  } elseif {$master eq "fakeram7_256x256"} {
    incr plane_count
    set zone [list $plane_zone_west [expr {$core_width - $east_strip_width}]]
  } else {
    fail "macro $name is a $master, which has no zone"
    incr bad_macros
    continue
  }
  lassign $zone zone_west zone_east
  if {$west < $zone_west - 0.5 || $east > $zone_east + 0.5} {
    fail [format "macro %s spans %.2f to %.2f um, outside its zone %.2f to %.2f um" $name $west $east $zone_west $zone_east]
    incr bad_macros
  }
  if {$y < $core_y0 - 1e-6 || $y + $height > $core_y1 + 1e-6} {
    fail "macro $name leaves the core"
    incr bad_macros
  }
}
if {$fifo_count != 4 || $plane_count != 10} {
  fail "found $fifo_count coefficient banks and $plane_count plane buffers, expected 4 and 10"
} elseif {!$bad_macros} {
  pass "14 macros in R0 or MY, each inside its zone"
}

# Check the keep-outs at the channel mouths
# A channel lies between a column whose pins face east (MY) and the next column
# to the east, or the core's east edge; its mouth is where it meets the strip
# between the south and north macro rows.
set columns [dict create]
foreach macro $macros {
  lassign $macro name master x y orient width height
  dict set columns [format %.3f $x] [list $x [expr {$x + $width}] $orient $y [expr {$y + $height}]]
}
set column_keys [lsort -real [dict keys $columns]]
set mouths {}
for {set i 0} {$i < [llength $column_keys]} {incr i} {
  lassign [dict get $columns [lindex $column_keys $i]] x0 x1 orient
  if {$orient ne "FN"} {
    continue
  }
  set next [expr {$i + 1 < [llength $column_keys] ? [lindex [dict get $columns [lindex $column_keys $i+1]] 0] : $core_x1}]
  if {$next - $x1 > 1.0} {
    lappend mouths [list $x1 $next]
  }
}
set south_top -Inf
set north_bottom Inf
foreach macro $macros {
  lassign $macro name master x y orient width height
  if {$y < ($core_y0 + $core_y1) / 2} {
    set south_top [expr {max($south_top, $y + $height)}]
  } else {
    set north_bottom [expr {min($north_bottom, $y)}]
  }
}
set soft_boxes {}
foreach statement $blockages {
  if {[regexp {PLACEMENT.*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> bx0 by0 bx1 by1]} {
    lappend soft_boxes [lmap value [list $bx0 $by0 $bx1 $by1] { expr {double($value) / $dbu} }]
  }
}
set covered 0
foreach mouth $mouths {
  lassign $mouth mx0 mx1
  set found 0
  foreach box $soft_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $mx0 + 0.5 && $bx1 >= $mx1 - 0.5 && $by0 <= $south_top && $by1 >= $north_bottom} {
      set found 1
    }
  }
  if {$found} {
    incr covered
  } else {
    fail [format "no placement keep-out covers the channel mouth from %.2f to %.2f um" $mx0 $mx1]
  }
}
if {[llength $mouths] < 4} {
  fail "found [llength $mouths] channels facing macro pins, expected at least 4"
} elseif {$covered == [llength $mouths]} {
  pass "keep-outs over all [llength $mouths] channel mouths"
}

# Check the pins
set bad_pins 0
set signal_pins 0
foreach statement $pins {
  set name [lindex $statement 1]
  if {[regexp {\+ USE (POWER|GROUND)} $statement]} {
    continue
  }
  incr signal_pins
  if {![regexp {\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> layer rx0 ry0 rx1 ry1] ||
      ![regexp {\+ (?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\M} $statement -> x y]} {
    fail "pin $name has no layer, no place or a turned shape"
    incr bad_pins
    continue
  }
  if {$layer ni $pin_layers_allowed} {
    fail "pin $name is on $layer, not on one of $pin_layers_allowed"
    incr bad_pins
  }
  set side ""
  if {$x + $rx0 == $die_x0} {
    set side left
  } elseif {$x + $rx1 == $die_x1} {
    set side right
  } elseif {$y + $ry0 == $die_y0} {
    set side bottom
  } elseif {$y + $ry1 == $die_y1} {
    set side top
  }
  set wanted ""
  foreach {patterns group_side from to} $pin_sides {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted [list $group_side $from $to]
      }
    }
  }
  if {$wanted eq ""} {
    fail "pin $name belongs to no group of the settings"
    incr bad_pins
    continue
  }
  lassign $wanted group_side from to
  set along [expr {$group_side in {left right} ? double($y - $die_y0) / $dbu : double($x - $die_x0) / $dbu}]
  set length [expr {$group_side in {left right} ? $die_height : $die_width}]
  if {$side ne $group_side || $along < $from * $length - 1e-3 || $along > $to * $length + 1e-3} {
    fail [format "pin %s lies on the %s edge at %.2f um, not on the %s edge from %.2f to %.2f um" \
      $name [expr {$side eq "" ? "no" : $side}] $along $group_side [expr {$from * $length}] [expr {$to * $length}]]
    incr bad_pins
  }
}
if {!$signal_pins} {
  fail "the DEF has no signal pins"
} elseif {!$bad_pins} {
  pass "$signal_pins signal pins on their edges, on [join $pin_layers_allowed {, }]"
}

# Check the routing layers
set bad_layers 0
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] bottom top
  if {$bottom ni $routing_layers_allowed || $top ni $routing_layers_allowed} {
    fail "$kind routing $range leaves [lindex $routing_layers_allowed 0] to [lindex $routing_layers_allowed end]"
    incr bad_layers
  }
}
if {!$bad_layers} {
  pass "signal routing on $signal_layers and clock trunks on $clock_layers, within [lindex $routing_layers_allowed 0] to [lindex $routing_layers_allowed end]"
}

# Check the scan swap
set plain {}
dict for {name flop} $flops {
  lassign $flop master
  if {![string match SDFH* $master]} {
    lappend plain "$name ($master)"
  }
}
if {[llength $plain] != $scan_exempt_count || [llength [lsearch -all -inline -not -glob $plain "*($scan_exempt_master*"]]} {
  fail "[llength $plain] flops are not scan flops, expected only the $scan_exempt_count reset synchronizer flops: [lrange $plain 0 5]"
} else {
  pass "[expr {[dict size $flops] - [llength $plain]}] scan flops, $scan_exempt_count reset synchronizer flops left out"
}
puts "check_floorplan: chains not judged here: they are stitched after placement"

# Check the slice registers
set stages [dict keys $slice_columns]
set slice_height [expr {$slice_rows * $row_height}]
set lane_bits [dict create]
dict for {name flop} $flops {
  set plain_name [string map {\\ {}} $name]
  if {![regexp {g_lane\[(\d+)\]\.u_lane[./]((e[2-6])_[A-Za-z0-9_]+|(threshold)[A-Za-z0-9_]*)(?:\[(\d+)\])?\$} $plain_name -> lane signal stage threshold bit]} {
    continue
  }
  if {$stage eq ""} {
    set stage $threshold
  }
  if {$bit eq ""} {
    set bit 0
  }
  dict lappend lane_bits $lane,$stage [list $signal $bit {*}$flop]
}
set bad_slices 0
set checked 0
for {set lane 0} {$lane < $slice_count} {incr lane} {
  foreach stage $stages {
    if {![dict exists $lane_bits $lane,$stage]} {
      fail "lane $lane has no $stage registers"
      incr bad_slices
      continue
    }
    set ordered [lsort -dictionary -index 0 [lsort -integer -index 1 [dict get $lane_bits $lane,$stage]]]
    dict set lane_bits $lane,$stage $ordered
  }
}
if {!$bad_slices} {
  set lane0_bottom Inf
  foreach stage $stages {
    foreach entry [dict get $lane_bits 0,$stage] {
      set lane0_bottom [expr {min($lane0_bottom, [lindex $entry 5])}]
    }
  }
  set previous_x -Inf
  foreach stage $stages {
    set reference [dict get $lane_bits 0,$stage]
    set column_x [lindex $reference 0 4]
    if {$column_x <= $previous_x} {
      fail "the $stage column of lane 0 does not lie east of the column before it"
      incr bad_slices
    }
    set previous_x $column_x
    if {$column_x - $core_x0 < $lane_zone_west - 1e-6 || $column_x - $core_x0 > $lane_zone_east} {
      fail [format "the %s column lies at %.2f um, outside the lane zone" $stage [expr {$column_x - $core_x0}]]
      incr bad_slices
    }
    for {set lane 0} {$lane < $slice_count} {incr lane} {
      set entries [dict get $lane_bits $lane,$stage]
      if {[llength $entries] != [llength $reference]} {
        fail "lane $lane has [llength $entries] $stage bits, lane 0 has [llength $reference]"
        incr bad_slices
        continue
      }
      set index 0
      foreach entry $entries {
        lassign $entry signal bit master status x y
        set name "lane $lane $signal\[$bit\]"
        set want_x [expr {$column_x + ($index / $slice_rows) * $slice_column_pitch}]
        set want_y [expr {$lane0_bottom + $lane * $slice_height + ($index % $slice_rows) * $row_height}]
        if {$status ni {FIXED FIRM}} {
          fail "$name is $status, not FIXED"
          incr bad_slices
        } elseif {abs($x - $want_x) > 1e-3 || abs($y - $want_y) > 1e-3} {
          fail [format "%s stands at %.3f %.3f um, its site is %.3f %.3f um" $name $x $y $want_x $want_y]
          incr bad_slices
        }
        incr index
        incr checked
      }
    }
  }
}
if {!$bad_slices} {
  pass [format "%d slice registers FIXED on their sites in %d slices of %d rows from %.2f um" \
    $checked $slice_count $slice_rows $lane0_bottom]
}

# Report the verdict
if {$failures} {
  puts "check_floorplan: FAILED with $failures faults"
  exit 1
}
puts "check_floorplan: PASSED"
