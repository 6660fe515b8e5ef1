# Scan chain stitching of sfs

source flow/settings.tcl
source flow/common.tcl

open_stage global_place

# Free the kept nets while the chains are joined
# The chains join scan inputs to nets that are kept as synthesized, and the
# database refuses a new pin on a kept net. They are kept again before saving.
set kept_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_nets $net
  }
}
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

set chain_count 16
set lockup_master DLLx1_ASAP7_75t_R
set synchronizer_pattern {u_*_reset.*}
set strip_width 10.8
set clock_ports {clk_core clk_reg}

# Find the port behind a net
# The search passes buffers, inverters and clock gates, and returns the port
# with the number of inversions on the way, or the net where it stopped.
proc port_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inversions]
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* { set pin CLK }
      BUF* { set pin A }
      INV* - CKINV* {
        set pin A
        incr inversions
      }
      default { return [list [$net getName] $inversions] }
    }
    set net [[$driver findITerm $pin] getNet]
  }
  return [list [$net getName] $inversions]
}

proc clock_source {net} {
  global clock_ports
  lassign [port_source $net] port inversions
  if {$port ni $clock_ports || $inversions % 2} {
    error "stitch: clock net [$net getName] comes from $port with $inversions inversions"
  }
  return $port
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops with their clocks and places
set scan_masters [lmap kind [dict values $scan_swap] { string cat $kind _ASAP7_75t_ }]
set flops [dict create]
set domain_counts [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set is_scan 0
  foreach prefix $scan_masters {
    if {[string match $prefix* $master_name]} {
      set is_scan 1
    }
  }
  if {!$is_scan} {
    continue
  }
  set name [$inst getName]
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "stitch: $name already has its scan input connected"
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  lassign [centre $inst] x y
  lassign [$inst getLocation] origin_x origin_y
  dict set flops $name [dict create inst $inst domain $domain x $x y $y origin_x $origin_x origin_y $origin_y]
  dict incr domain_counts $domain
}
set flop_count [dict size $flops]
dict for {domain count} $domain_counts {
  puts "stitch: $count scan flops on $domain"
}
if {$flop_count < $chain_count} {
  error "stitch: only $flop_count scan flops"
}

# Collect the lane registers
# The names are those that the slice stage placed.
set lane_registers [dict create]
dict for {name flop} $flops {
  if {![regexp {g_lane\[(\d+)\]\.u_lane[./]((e[2-6])_[A-Za-z0-9_]+|threshold[A-Za-z0-9_]*)(?:\[(\d+)\])?\$} [string map {\\ {}} $name] -> lane signal stage bit]} {
    continue
  }
  if {$stage eq ""} {
    set stage threshold
  }
  if {$bit eq ""} {
    set bit 0
  }
  if {![[dict get $flop inst] isFixed] && [[dict get $flop inst] getPlacementStatus] ne "FIRM"} {
    error "stitch: lane register $name is not on a fixed site"
  }
  dict set lane_registers $lane $signal,$bit [list $name $stage $signal]
}
set lanes [lsort -integer [dict keys $lane_registers]]
puts "stitch: [llength $lanes] lanes of [dict size [dict get $lane_registers [lindex $lanes 0]]] registers"

# Order the registers of one slice
# The chain enters a slice at the east end, runs west through the lower half of
# every stage column, turns in the E2 column and runs east through the upper
# halves, so that every hop is short and the next slice starts just above.
# Since the scan flop drives the function from its only output, a hop loads the
# register that it leaves. Every hop out of a column therefore leaves from a
# register off the multiplier path: the E2 and E3 columns are left from their
# offset registers, which ride beside the product into no multiplier or adder.
set multiplier_signals {e2_code e2_gain e3_sum e3_carry}
set first_lane [lindex $lanes 0]
set columns [dict create]
dict for {key entry} [dict get $lane_registers $first_lane] {
  lassign $entry name stage signal
  lassign [list [dict get $flops $name x] [dict get $flops $name y]] x y
  dict lappend columns $stage [list $key $signal $x $y]
}
set column_order [lsort -real -index 1 [lmap stage [dict keys $columns] {
  list $stage [tcl::mathfunc::min {*}[lmap entry [dict get $columns $stage] { lindex $entry 2 }]]
}]]
set column_order [lmap entry $column_order { lindex $entry 0 }]
set turn_column [lindex $column_order 0]

proc leaves_off_path {entry} {
  global multiplier_signals
  expr {[lindex $entry 1] ni $multiplier_signals}
}

# Put an off-path register last, taking the nearest one
proc end_off_path {segment spare_name} {
  upvar $spare_name spare
  if {[leaves_off_path [lindex $segment end]]} {
    return $segment
  }
  lassign [lrange [lindex $segment end] 2 3] last_x last_y
  set best ""
  set best_distance Inf
  foreach source {segment spare} {
    set index 0
    foreach entry [set $source] {
      if {[leaves_off_path $entry]} {
        set distance [expr {abs([lindex $entry 2] - $last_x) + abs([lindex $entry 3] - $last_y)}]
        if {$distance < $best_distance} {
          set best [list $source $index]
          set best_distance $distance
        }
      }
      incr index
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "stitch: no register off the multiplier path to leave the column of [lindex $segment end 0]"
  }
  lassign $best source index
  set chosen [lindex [set $source] $index]
  set $source [lreplace [set $source] $index $index]
  lappend segment $chosen
  return $segment
}

set westward {}
set eastward {}
foreach stage [lreverse $column_order] {
  set entries [lsort -real -index 3 [lsort -real -index 2 [dict get $columns $stage]]]
  if {$stage eq $turn_column} {
    set no_spare {}
    lappend westward {*}[end_off_path $entries no_spare]
    continue
  }
  set half [expr {([llength $entries] + 1) / 2}]
  set lower [lrange $entries 0 [expr {$half - 1}]]
  set upper [lrange $entries $half end]
  set lower [end_off_path $lower upper]
  set upper [end_off_path $upper lower]
  lappend westward {*}$lower
  set eastward [concat $upper $eastward]
}
set slice_order [lmap entry [concat $westward $eastward] { lindex $entry 0 }]
if {[llength $slice_order] != [dict size [dict get $lane_registers $first_lane]]} {
  error "stitch: the slice order holds [llength $slice_order] registers, the slice [dict size [dict get $lane_registers $first_lane]]"
}
puts "stitch: slice order through [join $column_order { }] and back, entered at [lindex $slice_order 0], left from [lindex $slice_order end]"

# Apply the order to every slice
# Each slice must hold the same registers on the same sites, shifted by whole
# slices, so that every lane sees the same hops. Sites are compared by origin,
# since synthesis may give a lane register another drive.
set slice_chains [dict create]
foreach lane $lanes {
  set registers [dict get $lane_registers $lane]
  if {[dict size $registers] != [llength $slice_order]} {
    error "stitch: lane $lane has [dict size $registers] registers, lane $first_lane [llength $slice_order]"
  }
  set names {}
  foreach key $slice_order {
    if {![dict exists $registers $key]} {
      error "stitch: lane $lane has no register $key"
    }
    lappend names [lindex [dict get $registers $key] 0]
  }
  set first_name [lindex [dict get $lane_registers $first_lane [lindex $slice_order 0]] 0]
  set dx [expr {[dict get $flops [lindex $names 0] origin_x] - [dict get $flops $first_name origin_x]}]
  set dy [expr {[dict get $flops [lindex $names 0] origin_y] - [dict get $flops $first_name origin_y]}]
  foreach key $slice_order name $names {
    set reference [lindex [dict get $lane_registers $first_lane $key] 0]
    if {[dict get $flops $name origin_x] - [dict get $flops $reference origin_x] != $dx
        || [dict get $flops $name origin_y] - [dict get $flops $reference origin_y] != $dy} {
      error "stitch: $name does not sit where its register sits in lane $first_lane"
    }
  }
  dict set slice_chains $lane $names
}
puts "stitch: the same order and sites in all [llength $lanes] slices"

# Group the slices for the chains
# Whole slices go into a chain, so that no chain starts or ends inside a slice
# and every slice is entered and left by the same registers.
set base_length [expr {$flop_count / $chain_count}]
set slice_size [llength $slice_order]
set slices_per_group [expr {$base_length / $slice_size}]
if {$slices_per_group < 1} {
  error "stitch: a slice of $slice_size registers does not fit a chain of $base_length"
}
set group_count [expr {([llength $lanes] + $slices_per_group - 1) / $slices_per_group}]
set groups {}
for {set group 0} {$group < $group_count} {incr group} {
  set first [expr {$group * [llength $lanes] / $group_count}]
  set last [expr {($group + 1) * [llength $lanes] / $group_count - 1}]
  set members {}
  foreach lane [lrange $lanes $first $last] {
    lappend members {*}[dict get $slice_chains $lane]
  }
  lappend groups $members
  puts "stitch: slices $first to $last form one run of [llength $members] registers"
}

# Find a place on the path through the core
# The path runs through vertical strips from west to east, north and south in
# turn.
proc path_key {x y} {
  global core_x0 core_y0 core_y1 strip_width
  set strip [expr {int(floor(($x - $core_x0) / $strip_width))}]
  set along [expr {$strip % 2 ? $core_y1 - $y : $y - $core_y0}]
  expr {$strip * 1000.0 + $along}
}

proc flop_key {name} {
  global flops
  path_key [dict get $flops $name x] [dict get $flops $name y]
}

# Share the flops out
# The first chains take one flop more.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$base_length + ($chain < $flop_count % $chain_count ? 1 : 0)}]
}
set lane_names [dict create]
foreach members $groups {
  foreach name $members {
    dict set lane_names $name 1
  }
}
set main_domain [lindex [lsort -integer -decreasing -stride 2 -index 1 $domain_counts] 0]
set free [dict create]
dict for {name flop} $flops {
  if {![dict exists $lane_names $name]} {
    dict set free $name [dict get $flop domain]
  }
}

# Fill each chain of slices
# A group of slices takes the flops of its own clock nearest to its entry,
# which run along the path into it.
set chains {}
set index 0
foreach members $groups {
  set entry [lindex $members 0]
  set entry_x [dict get $flops $entry x]
  set entry_y [dict get $flops $entry y]
  set nearest {}
  dict for {name domain} $free {
    if {$domain eq $main_domain} {
      lappend nearest [list [expr {abs([dict get $flops $name x] - $entry_x) + abs([dict get $flops $name y] - $entry_y)}] $name]
    }
  }
  set count [expr {[lindex $lengths $index] - [llength $members]}]
  set taken [lmap entry [lrange [lsort -real -index 0 $nearest] 0 [expr {$count - 1}]] { lindex $entry 1 }]
  if {[llength $taken] != $count} {
    error "stitch: too few flops to fill the chain of [lindex $members 0]"
  }
  foreach name $taken {
    dict unset free $name
  }
  set taken [lsort -command {apply {{a b} { expr {[flop_key $a] < [flop_key $b] ? -1 : 1} }}} $taken]
  lappend chains [concat $taken $members]
  incr index
}

# Cut the path through the other flops into chains
# Each other clock's flops form one run where the path reaches their middle, so
# that a chain changes clock at most twice.
set items {}
set runs [dict create]
dict for {name domain} $free {
  if {$domain eq $main_domain} {
    lappend items [list [flop_key $name] [list $name]]
  } else {
    dict lappend runs $domain [list [flop_key $name] $name]
  }
}
dict for {domain members} $runs {
  set members [lsort -real -index 0 $members]
  lappend items [list [lindex $members [expr {[llength $members] / 2}] 0] [lmap entry $members { lindex $entry 1 }]]
  puts "stitch: [llength $members] flops of $domain form one run"
}
set path {}
foreach item [lsort -real -index 0 $items] {
  lappend path {*}[lindex $item 1]
}
set start 0
foreach length [lrange $lengths [llength $groups] end] {
  lappend chains [lrange $path $start [expr {$start + $length - 1}]]
  incr start $length
}
if {$start != [llength $path]} {
  error "stitch: the path holds [llength $path] flops, the chains $start"
}

# Number the chains along the path
set chains [lmap entry [lsort -real -index 0 [lmap members $chains { list [flop_key [lindex $members 0]] $members }]] { lindex $entry 1 }]

# Keep synchronizer stages off the chain ends
# A reset synchronizer's flop that drove a scan output would feed more than its
# next stage, so it swaps places with the flop before it.
set index 0
foreach chain $chains {
  set last [lindex $chain end]
  if {[string match $synchronizer_pattern $last]} {
    set before [lindex $chain end-1]
    if {[dict exists $lane_names $before] || [string match $synchronizer_pattern $before]} {
      error "stitch: chain $index ends on $last and cannot swap it"
    }
    set chain [lreplace $chain end-1 end $last $before]
    lset chains $index $chain
    puts "stitch: chain $index ends on $before instead of $last"
  }
  incr index
}

# Connect a flop's output as the next scan input
proc scan_source {name} {
  global flops block
  set iterm [[dict get $flops $name inst] findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_hop_[llength [$block getNets]]"]
    $iterm connect $net
  }
  return $net
}

# Insert a lockup latch
# A transparent-low latch on the launching clock holds the bit for half a cycle,
# so the flop on the other clock takes it at the next edge whatever the skew
# between the two trees.
set lockup [$db findMaster $lockup_master]
if {$lockup eq "NULL"} {
  error "stitch: no master $lockup_master"
}
proc add_lockup {chain number from_name to_name source_net} {
  global flops block lockup
  set name "scan_lockup_${chain}_$number"
  set latch [odb::dbInst_create $block $lockup $name]
  [$latch findITerm D] connect $source_net
  [$latch findITerm CLK] connect [[[dict get $flops $from_name inst] findITerm CLK] getNet]
  set net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $net
  set x [expr {([dict get $flops $from_name x] + [dict get $flops $to_name x]) / 2}]
  set y [expr {([dict get $flops $from_name y] + [dict get $flops $to_name y]) / 2}]
  $latch setLocation [dbu $x] [dbu $y]
  $latch setPlacementStatus PLACED
  return [list $name $net]
}

# Stitch the chains
set report_lines {}
set order_lines {}
set lockup_total 0
set longest_hop 0.0
set longest_lane_hop 0.0
set chain 0
foreach members $chains {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    error "stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set net [$port_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $net
  }
  if {[llength [$net getITerms]]} {
    error "stitch: scan_in\[$chain\] already has loads"
  }
  set lockups 0
  set previous ""
  set position 0
  foreach name $members {
    if {$previous ne ""} {
      set hop [expr {abs([dict get $flops $name x] - [dict get $flops $previous x]) + abs([dict get $flops $name y] - [dict get $flops $previous y])}]
      set longest_hop [expr {max($longest_hop, $hop)}]
      if {[dict exists $lane_names $name] && [dict exists $lane_names $previous]} {
        set longest_lane_hop [expr {max($longest_lane_hop, $hop)}]
      }
      if {[dict get $flops $previous domain] ne [dict get $flops $name domain]} {
        lassign [add_lockup $chain $lockups $previous $name $net] latch net
        lappend order_lines "$chain $position lockup $latch [dict get $flops $previous domain]"
        incr lockups
      }
    }
    [[dict get $flops $name inst] findITerm SI] connect $net
    lappend order_lines "$chain $position flop [string map {\\ {}} $name] [dict get $flops $name domain]"
    set net [scan_source $name]
    set previous $name
    incr position
  }

  # Drive the scan output from the chain's end
  # Synthesis ties each scan output through a buffer, whose input now takes
  # the last flop's output.
  set driver ""
  foreach iterm [[$port_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "stitch: scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [$driver findITerm A]
  $buffer_input disconnect
  $buffer_input connect $net
  lassign [list [dict get $flops $previous x] [dict get $flops $previous y]] x y
  $driver setLocation [dbu $x] [dbu $y]

  incr lockup_total $lockups
  set line [format "chain %2d length %4d lockups %d first %s last %s" $chain [llength $members] $lockups \
    [string map {\\ {}} [lindex $members 0]] [string map {\\ {}} [lindex $members end]]]
  lappend report_lines $line
  puts "stitch: $line"
  incr chain
}

# Check the balance
set chain_lengths [lmap members $chains { llength $members }]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
if {$longest - $shortest > 1 || [tcl::mathop::+ {*}$chain_lengths] != $flop_count} {
  error "stitch: chains of $shortest to $longest flops, [tcl::mathop::+ {*}$chain_lengths] of $flop_count"
}
puts [format "stitch: %d flops in %d chains of %d to %d, %d lockup latches, longest hop %.1f um, longest hop in the lanes %.1f um" \
  $flop_count $chain_count $shortest $longest $lockup_total $longest_hop $longest_lane_hop]

# Check the hops out of the lanes
# Every hop that leaves a lane register for another column, another slice or
# the scan output must leave from a register off the multiplier path.
set lane_places [dict create]
foreach lane $lanes {
  dict for {key entry} [dict get $lane_registers $lane] {
    lassign $entry name stage signal
    dict set lane_places $name [list $lane $stage $signal]
  }
}
set column_hops 0
foreach members $chains {
  foreach from $members to [concat [lrange $members 1 end] [list ""]] {
    if {![dict exists $lane_places $from]} {
      continue
    }
    lassign [dict get $lane_places $from] lane stage signal
    if {$to ne "" && [dict exists $lane_places $to] && [lrange [dict get $lane_places $to] 0 1] eq [list $lane $stage]} {
      continue
    }
    incr column_hops
    if {$signal in $multiplier_signals} {
      error "stitch: the hop from $from to [expr {$to eq "" ? "the scan output" : $to}] leaves a multiplier register"
    }
  }
}
puts "stitch: $column_hops hops leave a stage column or a slice, none of them from a multiplier register"

# Check the scan enables
# Every scan flop and clock gate must take its scan enable from scan_en,
# through buffers and pairs of inverters alone.
set enable_pins 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match ICG* $master_name] && ![dict exists $flops [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  set source [expr {$net eq "NULL" ? {nothing 0} : [port_source $net]}]
  if {[lindex $source 0] ne "scan_en" || [lindex $source 1] % 2} {
    error "stitch: the scan enable of [$inst getName] comes from [lindex $source 0] through [lindex $source 1] inversions"
  }
  incr enable_pins
}
puts "stitch: $enable_pins scan enables of scan flops and clock gates on scan_en"

# Write the chains for the shift test
set channel [open $build_dir/scan_chains.txt w]
puts $channel "# Scan chains of sfs, written by flow/stitch.tcl"
puts $channel [join $report_lines "\n"]
close $channel
set channel [open $build_dir/scan_order.txt w]
puts $channel "# chain position kind instance clock, written by flow/stitch.tcl"
puts $channel [join $order_lines "\n"]
close $channel
puts "stitch: wrote $build_dir/scan_chains.txt and $build_dir/scan_order.txt"

foreach net $kept_nets {
  $net setDoNotTouch 1
}
save_stage stitch
