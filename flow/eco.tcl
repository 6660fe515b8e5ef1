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

# Report the lane agreement
# Every lane holds the same cells on the same sites, so the lanes' worst
# setup slacks agree without levelling. The spread is reported before and
# after the repair.
proc lane_spread {} {
  set worst [dict map {lane pins} [lane_ends] { lindex [worst_end $pins] 0 }]
  set low [tcl::mathfunc::min {*}[dict values $worst]]
  set high [tcl::mathfunc::max {*}[dict values $worst]]
  list $low $high [expr {$high - $low}]
}

set before_spread [lane_spread]
puts [format "eco_before: lane worst setup slack %.1f to %.1f ps, spread %.1f ps" {*}$before_spread]

# Speed the lanes on the extracted wires
# The swaps keep every footprint and wire, so they come before the cells are
# recorded as routed, and the repairs below see the lanes' final slack.
speed_lanes eco $lane_setup_aim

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
unset_dont_use [get_lib_cells $eco_hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_hold_setup_floor
set_dont_use [get_lib_cells $eco_hold_cells]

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

lassign [lane_spread] low high spread
puts [format "eco: lane worst setup slack %.1f to %.1f ps, spread %.1f ps (%.1f ps before the repair)" \
  $low $high $spread [lindex $before_spread 2]]
save_stage eco

# Report on the extracted wires
report_clocks eco
report_timing_area eco
