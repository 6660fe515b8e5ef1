# Global route of sfs

source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl

open_stage_corners cts 1
set_wire_rc -clock -layer M5

# Count the crowded gcell edges
# The router stops on an overflow of real tracks; what it reports is the
# edges over the capacity that the adjustments leave.
proc report_congestion {stage file} {
  puts "$stage: no overflow, [report_entries $file] gcell edges over the adjusted capacity"
}

# Reserve room for the detailed router
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route every net on the gcell grid
# An overflow stops the stage, since the detailed router could not finish.
global_route -congestion_report_file $build_dir/groute_congestion.rpt -verbose
report_congestion groute_first $build_dir/groute_congestion.rpt
estimate_parasitics -global_routing
report_clocks groute_first
report_timing_area groute_first

# Repair on the global routes
# The register clock is balanced again on the routed estimate, and then the
# data paths are repaired for setup, and the input ports for hold. Cells that move or come in are routed again at the
# end of the session.
global_route -start_incremental
balance_register_clock groute {estimate_parasitics -global_routing}
center_port_leaves groute {estimate_parasitics -global_routing}
rule_trunks
repair_limits
repair_timing -setup -repair_tns 100

# Repair hold at the input port registers
# Each needs about 30 ps of delay at FF by its budget (the least input delay is
# 0 from the clock's mean arrival), whatever the wires. These cells go in here,
# where they are placed and routed with the rest. Left to the ECO, with the
# routed cells locked, they crowded the west edge, and their detoured wires took
# the worst port path to -11 ps of setup at SS. Every other net is held while
# this repair runs, and its ends wait for the extracted wires of the ECO.
set port_ends [get_fanout -from [get_ports -filter "direction == input" {s_pix_* s_coef_* m_pln_* s_axil_*}] -endpoints_only]
set port_nets [dict create]
foreach pin $port_ends {
  dict set port_nets [get_full_name [get_nets -of_objects $pin]] 1
}
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $port_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "groute: hold repaired at [llength $port_ends] input port ends, [llength $held_nets] other nets held"
unset_dont_use [get_lib_cells $port_hold_cells]
repair_timing -hold -hold_margin $groute_hold_margin -setup_margin $eco_setup_margin
set_dont_use [get_lib_cells $port_hold_cells]
foreach net $held_nets {
  $net setDoNotTouch 0
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion.rpt
report_congestion groute $build_dir/groute_congestion.rpt
save_stage groute

# Report the routed estimate
estimate_parasitics -global_routing
report_clocks groute
report_timing_area groute
