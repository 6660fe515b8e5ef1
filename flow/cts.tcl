# Clock trees of sfs

source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl

open_stage_corners placed 0
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y0 [microns [$core yMin]]

# Price clock wires as M5
# The platform's estimate for clock wires is nearly three times M5's
# resistance, where the tree is routed, and would make the tree too deep.
set_wire_rc -clock -layer M5

# Allow SLVT clock buffers
# The rest of the design may take SLVT only in timing repair, but every clock
# buffer is SLVT, which keeps the insertion delay under its limit.
unset_dont_use [get_lib_cells [concat $clock_buffers $trunk_buffer $lane_leaf_buffers $spine_buffer $memory_gate_masters $pad_buffers $gate_master]]

# Record the rows and the fixed cells
set row_orientations [dict create]
foreach row [$block getRows] {
  dict set row_orientations [[$row getBBox] yMin] [$row getOrient]
}
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_below {y} {
  global core_y0 row_height
  expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}
}

proc site_is_free {x y width} {
  global fixed_boxes row_height
  set x0 [dbu $x]
  set x1 [dbu [expr {$x + $width}]]
  set y0 [dbu $y]
  set y1 [dbu [expr {$y + $row_height}]]
  foreach box $fixed_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      return 0
    }
  }
  return 1
}

# Find the nearest site column free of fixed cells in every given row
proc free_column {x rows width} {
  global site_width
  set core_x0 [microns [[[ord::get_db_block] getCoreArea] xMin]]
  set nominal [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  for {set step 0} {$step < 400} {incr step} {
    set candidate [expr {$nominal + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
    set free 1
    foreach y $rows {
      if {![site_is_free $candidate $y $width]} {
        set free 0
        break
      }
    }
    if {$free} {
      return $candidate
    }
  }
  error "cts: no free column near $x um"
}

# Fix a clock cell on its site
proc fix_cell {inst x y} {
  global row_orientations fixed_boxes
  set y_dbu [dbu $y]
  $inst setOrient [dict get $row_orientations $y_dbu]
  $inst setLocation [dbu $x] $y_dbu
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Insert a buffer before some clock pins and return it
proc buffer_pins {master pins x y name} {
  set buffer [insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_clock]
  [ord::get_db_block] findInst [get_full_name $buffer]
}

proc input_pin {inst} {
  sta::find_pin "[$inst getName]/A"
}

# Buffer every port that meets logic
# Each port that switches needs a buffer of its own at the pin, which the
# repairs must not take out again. A port whose only cell is already a buffer
# keeps it, and the clock pins get theirs from the trunks.
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getName] in {clk_core clk_reg}} {
    continue
  }
  set cells [lmap pin [$net getITerms] { [$pin getInst] getMaster }]
  set names [lmap master $cells { $master getName }]
  if {![llength $cells] || ([llength $cells] == 1 && [string match BUF* [lindex $names 0]])} {
    continue
  }
  if {[lsearch -glob $names TIE*] >= 0} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set place [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location $place \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  incr port_buffers
}
puts "cts: $port_buffers ports buffered"

# Free the memories' clock gates
# Each memory's clock passes its own gate beside the memory. The gates join
# the register tree once it is built, since a tree of their own would clock
# the memories far from their registers.
set memory_pins {}
set memory_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName] is clocked by [$gate getName], not by a clock gate"
    }
    lappend memory_pins $pin
    lappend memory_gates $gate
    [$gate findITerm CLK] disconnect
  }
}
puts "cts: [llength $memory_gates] memory clock gates freed"

# Find the centre of each clock's sinks
# Sinks behind the clock gates count, and so do the freed memories.
proc sink_centre {net_name extra_pins} {
  set xs {}
  set ys {}
  set nets [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
        continue
      }
      lassign [$pin getAvgXY] found x y
      lappend xs [microns $x]
      lappend ys [microns $y]
    }
  }
  foreach pin $extra_pins {
    lassign [$pin getAvgXY] found x y
    lappend xs [microns $x]
    lappend ys [microns $y]
  }
  list [mean $xs] [mean $ys] [llength $xs]
}

# Lay a trunk from a clock pin to a root
# The trunk runs north from the pin, then east, with a buffer at the pin and
# then every trunk_spacing microns; the last buffer is the root. Each buffer
# goes in between the one before and the loads, and the nets between them are
# returned, the root's net last.
proc lay_trunk {clock root_x root_y} {
  global trunk_buffer trunk_spacing
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [microns [$box yMax]]
  set length [expr {abs($root_y - $pin_y) + abs($root_x - $pin_x)}]
  set segments [expr {max(1, int(ceil($length / $trunk_spacing - 1e-6)))}]
  set places [list [list $pin_x [expr {$pin_y + 1.0}]]]
  for {set segment 1} {$segment <= $segments} {incr segment} {
    set along [expr {$length * $segment / $segments}]
    set north [expr {$root_y - $pin_y}]
    if {$along <= $north} {
      lappend places [list $pin_x [expr {$pin_y + $along}]]
    } else {
      lappend places [list [expr {$pin_x + $along - $north}] $root_y]
    }
  }
  set net [[$block findBTerm $clock] getNet]
  set trunk_nets {}
  set index 0
  foreach place $places {
    set name ${clock}_trunk_$index
    set buffer [insert_buffer -buffer_cell $trunk_buffer -net [get_nets [$net getName]] -location $place \
      -buffer_name $name -net_name ${name}_clock]
    set buffer [$block findInst [get_full_name $buffer]]
    if {$index > 0} {
      lappend trunk_nets [[[$buffer findITerm A] getNet] getName]
    }
    set net [[$buffer findITerm Y] getNet]
    incr index
  }
  lappend trunk_nets [$net getName]
  puts [format "cts: %s trunk of %d buffers from %.1f %.1f um to the root at %.1f %.1f um" \
    $clock [llength $places] $pin_x $pin_y $root_x $root_y]
  return $trunk_nets
}

lassign [sink_centre clk_core $memory_pins] core_x core_y core_count
lassign [sink_centre clk_reg {}] reg_x reg_y reg_count
puts [format "cts: clk_core has %d sinks around %.1f %.1f um, clk_reg %d around %.1f %.1f um" \
  $core_count $core_x $core_y $reg_count $reg_x $reg_y]
set core_trunk [lay_trunk clk_core $core_x $core_y]
set reg_trunk [lay_trunk clk_reg $reg_x $reg_y]
set core_root [lindex $core_trunk end]
set reg_root [lindex $reg_trunk end]

# Collect the lane registers by slice and leaf
set leaf_pins [dict create]
set slice_bottoms [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {g_lane\[(\d+)\]\.u_lane[./](e[2-6]|threshold)} $name -> lane stage]} {
    continue
  }
  if {![[$inst getMaster] isSequential] || ![$inst isFixed]} {
    continue
  }
  dict for {side stages} $lane_leaf_groups {
    if {$stage in $stages} {
      dict lappend leaf_pins $lane,$side [sta::find_pin "[$inst getName]/CLK"]
    }
  }
  set y [microns [[$inst getBBox] yMin]]
  if {![dict exists $slice_bottoms $lane] || $y < [dict get $slice_bottoms $lane]} {
    dict set slice_bottoms $lane $y
  }
}
set lanes [lsort -integer [dict keys $slice_bottoms]]
set slice_height [expr {$slice_rows * $row_height}]
puts "cts: [dict size $leaf_pins] lane leaves in [llength $lanes] slices"

# Place the leaves at one spot in every slice
# Each leaf sits midway across the columns it drives, in row 14 of its slice,
# on the nearest column of sites that no fixed cell takes in any slice.
set leaf_rows [lmap lane $lanes { expr {[dict get $slice_bottoms $lane] + $lane_leaf_row * $row_height} }]
set leaf_width [tcl::mathfunc::max {*}[lmap master $lane_leaf_buffers { microns [[[ord::get_db] findMaster $master] getWidth] }]]
set leaf_x [dict create]
dict for {side stages} $lane_leaf_groups {
  set xs {}
  foreach pin [dict get $leaf_pins [lindex $lanes 0],$side] {
    set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    lappend xs [microns [$box xMin]] [microns [$box xMax]]
  }
  set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - $leaf_width) / 2.0}]
  dict set leaf_x $side [free_column $centre $leaf_rows $leaf_width]
  puts [format "cts: %s lane leaves at x %.3f um" $side [dict get $leaf_x $side]]
}
set leaf_inputs [dict create]
set leaf_cells [dict create]
foreach lane $lanes {
  set y [expr {[dict get $slice_bottoms $lane] + $lane_leaf_row * $row_height}]
  dict for {side x} $leaf_x {
    set leaf [buffer_pins [lindex $lane_leaf_buffers 0] [dict get $leaf_pins $lane,$side] $x $y lane_leaf_${side}_$lane]
    fix_cell $leaf $x $y
    dict lappend leaf_cells $side $leaf
    dict lappend leaf_inputs $lane [input_pin $leaf]
  }
}

# Build the spine over the leaves
# Each spine buffer sits at the middle of the slices that it serves, in one
# column between the two leaves, and drives its children, which split those
# slices evenly, so every leaf is reached over equal wire.
set spine_width [microns [[[ord::get_db] findMaster $spine_buffer] getWidth]]
set spine_x [expr {([dict get $leaf_x west] + [dict get $leaf_x east]) / 2.0}]
set spine_rows {}
foreach lane $lanes {
  for {set row 0} {$row < $slice_rows} {incr row} {
    lappend spine_rows [expr {[dict get $slice_bottoms $lane] + $row * $row_height}]
  }
}
set spine_x [free_column $spine_x $spine_rows $spine_width]

# Open the column that placement kept for the spine
set spine_box [lane_spine_box]
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $spine_box} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
if {$opened != 1} {
  error "cts: $opened blockages found on the lane spine column"
}
set spine_count 0

proc build_spine {first count fanouts} {
  global lanes slice_bottoms slice_height spine_x spine_buffer leaf_inputs spine_count
  set centre [expr {([dict get $slice_bottoms [lindex $lanes $first]] \
    + [dict get $slice_bottoms [lindex $lanes [expr {$first + $count - 1}]]] + $slice_height) / 2.0}]
  set y [row_below $centre]
  set fanout [lindex $fanouts 0]
  set loads {}
  if {[llength $fanouts] == 1} {
    for {set lane $first} {$lane < $first + $count} {incr lane} {
      lappend loads {*}[dict get $leaf_inputs [lindex $lanes $lane]]
    }
  } else {
    set share [expr {$count / $fanout}]
    for {set child 0} {$child < $fanout} {incr child} {
      lappend loads [build_spine [expr {$first + $child * $share}] $share [lrange $fanouts 1 end]]
    }
  }
  set buffer [buffer_pins $spine_buffer $loads $spine_x $y lane_spine_[llength $fanouts]_$first]
  fix_cell $buffer $spine_x $y
  incr spine_count
  input_pin $buffer
}

set covered [tcl::mathop::* {*}$spine_fanouts]
if {$covered != [llength $lanes]} {
  error "cts: the spine fans out to $covered slices, not [llength $lanes]"
}
build_spine 0 [llength $lanes] $spine_fanouts
puts [format "cts: lane spine of %d buffers at x %.3f um" $spine_count $spine_x]

# Keep the lane registers as synthesized
# Their clocks are now wired, and repair must not size one lane's registers
# apart from the others.
set kept_registers 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_lane\[\d+\]\.u_lane[./]} $name] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr kept_registers
  }
}
puts "cts: $kept_registers lane registers kept as synthesized"

# Size the clock gates and move each to its registers
# A gate with a weak output needs a deep tree of its own and so takes the
# clock far ahead of every other sink, which costs its enable path that much
# setup. A strong SLVT gate in the middle of its registers needs the shallowest
# tree.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in $memory_gates} {
    continue
  }
  set xs {}
  set ys {}
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$pin isOutputSignal]} {
      lassign [$pin getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $gate_master]
  $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  incr gates
}
puts "cts: $gates clock gates made $gate_master and moved to their registers"

# Move each memory's gate beside the memory's clock pin
# The pin sits on the macro's edge, so the gate goes just outside the halo at
# the pin's height, where detailed placement finds it a site.
foreach gate $memory_gates pin $memory_pins {
  $gate swapMaster [[ord::get_db] findMaster $gate_master]
  lassign [$pin getAvgXY] found pin_x pin_y
  set macro_box [[$pin getInst] getBBox]
  set width [[$gate getMaster] getWidth]
  set gap [dbu $macro_halo]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gap - $width}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  $gate setLocation $x [expr {$pin_y - [dbu $row_height]}]
}
puts "cts: [llength $memory_gates] memory clock gates moved beside their memories"

# Legalize the new cells
detailed_placement
check_placement

# Build the balanced trees
# The tree builder starts at the clock pins and leaves the trunks, the lane
# spine and its leaves as they are, counting them by their delay.
set kept_nets [concat [lrange $core_trunk 0 end-1] [lrange $reg_trunk 0 end-1]]
foreach inst [$block getInsts] {
  if {[regexp {^lane_(leaf|spine)_} [$inst getName]] || [string match *_trunk_* [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {[$net getName] ni [list $core_root $reg_root]} {
      lappend kept_nets [$net getName]
    }
  }
}
set kept_nets [lsort -unique $kept_nets]
puts "cts: [llength $kept_nets] trunk and lane nets kept"
set_cts_config -skip_nets $kept_nets
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew
estimate_parasitics -placement

# Size the two leaves of every slice alike in time
# The west leaf drives more registers over a wider span than the east leaf,
# so with one size the east columns are clocked earlier, and every path from
# E3 into E4 pays for it. The pair of sizes whose two sides come nearest in
# mean arrival at the slow corner is taken for every slice.
proc side_arrival {side} {
  global lanes leaf_pins
  set pins {}
  foreach lane $lanes {
    lappend pins {*}[dict get $leaf_pins $lane,$side]
  }
  mean [dict values [clock_arrivals clk_core slow $pins]]
}

proc size_leaves {side master} {
  global leaf_cells
  foreach leaf [dict get $leaf_cells $side] {
    $leaf swapMaster [[ord::get_db] findMaster $master]
  }
}

set before [expr {[side_arrival east] - [side_arrival west]}]
set choices {}
foreach west $lane_leaf_buffers {
  foreach east $lane_leaf_buffers {
    size_leaves west $west
    size_leaves east $east
    estimate_parasitics -placement
    lappend choices [list [expr {abs([side_arrival east] - [side_arrival west])}] $west $east]
  }
}
lassign [lindex [lsort -real -index 0 $choices] 0] offset west east
size_leaves west $west
size_leaves east $east
estimate_parasitics -placement
puts [format "cts: lane leaves %s in the west and %s in the east, east less west %+.1f ps, before %+.1f ps" \
  $west $east [expr {[side_arrival east] - [side_arrival west]}] $before]

# Walk the ungated core tree
# The walk passes buffers but neither clock gates nor the lane spine, so that
# a memory is never gated and every slice keeps its own load. It returns the
# nets that drive buffers, each with the clock pin of one of its loads.
proc tree_nets {root} {
  set found {}
  set nets [list [[ord::get_db_block] findNet $root]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set sample ""
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal] || [regexp {^lane_(leaf|spine)_} [$inst getName]]} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        set sample $pin
      }
    }
    if {$sample ne ""} {
      lappend found [list $net $sample]
    }
  }
  return $found
}

# Hang the memory gates on the register tree
# A memory's clock pin loads as much as fifty registers, and its gate drives
# nothing else. Each gate hangs on the nearest net of the register tree that
# reaches it memory_lead_window ps ahead of the clock's mean arrival at the
# slow corner, about one gate delay, and takes the size that brings the
# memory nearest to the mean of those that keep the memory's clock edge within
# memory_slew_limit at the slow corner.
set core_mean [mean [dict values [clock_arrivals clk_core slow]]]
lassign $memory_lead_window lead_low lead_high
set candidates {}
foreach entry [tree_nets $core_root] {
  lassign $entry net sample
  set arrival [clock_arrival [sta::find_pin [$sample getName /]] clk_core slow]
  if {$arrival >= $core_mean - $lead_high && $arrival <= $core_mean - $lead_low} {
    set places {}
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        lappend places [lrange [$pin getAvgXY] 1 2]
      }
    }
    lappend candidates [list [$net getName] $arrival $places]
  }
}
puts [format "cts: %d tree nets %g to %g ps ahead of the core mean of %.1f ps" [llength $candidates] $lead_low $lead_high $core_mean]
foreach gate $memory_gates pin $memory_pins {
  set inst [$pin getInst]
  set gate_clock [$gate findITerm CLK]
  lassign [$gate_clock getAvgXY] found gate_x gate_y
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival places
    foreach place $places {
      set distance [expr {abs([lindex $place 0] - $gate_x) + abs([lindex $place 1] - $gate_y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $net $arrival $distance]
      }
    }
  }
  if {$best eq ""} {
    error "cts: no tree net near the mean for [$inst getName]"
  }
  lassign $best net arrival distance
  $gate_clock connect [$block findNet $net]

  # Size the gate
  set memory_pin [sta::find_pin "[$inst getName]/clk"]
  set choices {}
  foreach master $memory_gate_masters {
    $gate swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    if {[get_property $memory_pin slew_max] <= $memory_slew_limit} {
      lappend choices [list [expr {abs([clock_arrival $memory_pin clk_core slow] - $core_mean)}] $master]
    }
  }
  if {![llength $choices]} {
    error "cts: no gate clocks [$inst getName] within $memory_slew_limit ps of slew"
  }
  lassign [lindex [lsort -real -index 0 $choices] 0] offset master
  $gate swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  puts [format "cts: %s clock by a %s from %s, %.1f ps ahead of the mean, %.1f um away, %.1f ps from the mean, slew %.1f ps" \
    [$inst getName] $master $net [expr {$core_mean - $arrival}] [microns $distance] $offset [get_property $memory_pin slew_max]]
}

# Even out the tree around the memories
# The memories' buffers slow the nets that they hang on. Where the tool has a
# repair of a standing tree, it evens the tree out again; the scripted cells
# stay as they are.
set scripted [lmap gate $memory_gates { $gate getName }]
foreach inst [$block getInsts] {
  if {[regexp {^(lane_leaf_|lane_spine_|clk_core_trunk_|clk_reg_trunk_)} [$inst getName]]} {
    lappend scripted [$inst getName]
  }
}
set_dont_touch [get_cells $scripted]
run_hooks cts_even
estimate_parasitics -placement
unset_dont_touch [get_cells $scripted]

# Balance the register clock to the core clock
balance_register_clock cts {estimate_parasitics -placement}

# Bring the port registers to the mean
center_port_leaves cts {estimate_parasitics -placement}

# Space the trunks wide on the upper layers
# Twice the least width of M6 and M7 is not in their table of widths, and the
# router would lay such wires at the least width and drop the spacing too, so
# the trunks keep the least width and take twice the spacing. Every layer is
# named, so that none takes a default.
create_ndr -name clock_trunk -width {M1:Pad *1} -spacing {M1:M5 *1 M6:M7 *2 M8:Pad *1}
rule_trunks

save_stage cts_tree

# Time the trees at both corners
# The port budgets follow the tree from here on, so the constraints are read
# again once it is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clocks cts_tree
report_timing_area cts_tree

# Repair setup at the slow corner
# SLVT is allowed from here on. Every scripted clock cell, the padding
# included, stays as it is. Hold waits for the routed wires: on placement
# estimates it padded against skew that the routed tree no longer has.
foreach inst [$block getInsts] {
  if {[string match clk_reg_pad_* [$inst getName]]} {
    lappend scripted [$inst getName]
  }
}
set_dont_touch [get_cells $scripted]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $dont_use_cells]
repair_limits
repair_timing -setup -repair_tns 100

# Legalize
detailed_placement
check_placement -verbose
save_stage cts

# Report the repaired design
estimate_parasitics -placement
report_clocks cts
report_timing_area cts
