# Timing ECO of sfs

source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl

open_stage_corners routed 1
set block [ord::get_db_block]

# Time the routed wires
extract_corners eco_before
report_clocks eco_before
report_timing_area eco_before

# Record the cells as routed
set routed_cells [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
}

# Repair on the extracted wires
# The register clock is balanced first, then slew and load, setup and hold
# are repaired. The edits form one session of the global router, which routes
# what they touch again at its end.
global_route -start_incremental
balance_register_clock eco {}
center_port_leaves eco {}
rule_trunks
repair_limits
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Place only the new, resized and moved cells
# Every other cell is locked while these are legalized, so that the routed
# wires around them stay valid.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set before {}
  if {[dict exists $routed_cells $name]} {
    set before [dict get $routed_cells $name]
  }
  if {$before eq "" || [lindex $before 0] ne [[$inst getMaster] getName] || [lindex $before 2] ne [$inst getLocation]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name entry} $routed_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex $entry 1]
  }
}
check_placement -verbose
puts "eco: [llength $changed] cells new, resized or moved"

# Take up the wires of every touched net
# A resized or moved cell's pins lie elsewhere and a new buffer splits its
# net, so the wires of these nets are routed anew.
set touched [dict create]
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: wires of [dict size $touched] nets taken up"
global_route -end_incremental

# Route the touched nets
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/eco_violations.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations violations left"
if {$violations > 0} {
  save_stage eco
  error "eco: $violations violations left, see $build_dir/eco_violations.rpt"
}
extract_corners eco

# Find the setup ends of every lane
proc lane_ends {} {
  set ends [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {g_lane\[(\d+)\]\.u_lane[./]} $name -> lane] && [[$inst getMaster] isSequential]} {
      dict lappend ends $lane [sta::find_pin "[$inst getName]/D"]
    }
  }
  return $ends
}

proc worst_end {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin]
    }
  }
  return $worst
}

# Make the cells of a worst path SLVT
# Registers keep their flavour, so that every slice keeps the same registers,
# and a cell goes back to its own flavour if the hold slack through it falls
# under the margin. Returns the count of cells made SLVT.
proc speed_path {pin} {
  global hold_margin
  with_output_to_variable text {report_checks -to $pin -path_delay max -scenes slow -digits 1}
  set swapped 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s+[-0-9.]+\s+[-0-9.]+ [v^] (\S+)/(\S+) \((\S+)_ASAP7_75t_(L|R)\)$} $line -> name port cell flavour]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    set faster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    if {$inst eq "NULL" || $faster eq "NULL" || [[$inst getMaster] isSequential]} {
      continue
    }
    set slower [$inst getMaster]
    $inst swapMaster $faster
    if {[get_property [sta::find_pin "[$inst getName]/$port"] slack_min] < $hold_margin} {
      $inst swapMaster $slower
      continue
    }
    incr swapped
  }
  return $swapped
}

# Level the lanes
# Synthesis maps each lane's arithmetic on its own and repair sizes each
# lane's cells apart, so the lanes' worst setup slacks drift apart. Every lane
# whose worst slack lies more than lane_level_window below the best lane's has
# the cells of its worst path made SLVT, path after path, until it is within
# the window or no path has a cell left to change. Lanes share some cells, so
# the best lane gains too, and the passes go on while they change anything.
# A flavour keeps a cell's footprint and pins, so the wires stay as routed.
set ends [lane_ends]
set worst [dict map {lane pins} $ends { lindex [worst_end $pins] 0 }]
set spread [expr {[tcl::mathfunc::max {*}[dict values $worst]] - [tcl::mathfunc::min {*}[dict values $worst]]}]
set total 0
for {set pass 0} {$pass < $lane_level_passes} {incr pass} {
  set target [expr {[tcl::mathfunc::max {*}[dict values $worst]] - $lane_level_window}]
  set swaps 0
  dict for {lane pins} $ends {
    for {set round 0} {$round < $lane_level_rounds} {incr round} {
      lassign [worst_end $pins] slack pin
      if {$slack >= $target} {
        break
      }
      set swapped [speed_path $pin]
      if {!$swapped} {
        break
      }
      incr swaps $swapped
    }
  }
  incr total $swaps
  set worst [dict map {lane pins} $ends { lindex [worst_end $pins] 0 }]
  if {!$swaps} {
    break
  }
}
set low [tcl::mathfunc::min {*}[dict values $worst]]
set high [tcl::mathfunc::max {*}[dict values $worst]]
puts [format "eco: lane worst setup slack %.1f to %.1f ps, spread %.1f ps (was %.1f ps) after %d cells made SLVT" \
  $low $high [expr {$high - $low}] $spread $total]
save_stage eco

# Report on the extracted wires
report_clocks eco
report_timing_area eco
