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
# data paths are repaired. Cells that move or come in are routed again at the
# end of the session.
global_route -start_incremental
balance_register_clock groute {estimate_parasitics -global_routing}
center_port_leaves groute {estimate_parasitics -global_routing}
rule_trunks
repair_limits
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion.rpt
report_congestion groute $build_dir/groute_congestion.rpt
save_stage groute

# Report the routed estimate
estimate_parasitics -global_routing
report_clocks groute
report_timing_area groute
