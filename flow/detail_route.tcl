# Detailed route of sfs

source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl

open_stage_corners groute 1

# Report what the global routes promise
estimate_parasitics -global_routing
set scene [sta::find_scene slow]
puts [format "droute: setup WNS %.1f ps and TNS %.1f ps at SS on the global routes" \
  [ps [sta::worst_slack_scene $scene max]] [ps [sta::total_negative_slack_scene_cmd $scene max]]]

# Route on the tracks
# The router starts from the global routes kept in the database and ends
# when the rule checker finds nothing left.
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build_dir/droute_violations.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "droute: $violations violations left"
save_stage routed
if {$violations > 0} {
  error "droute: $violations violations left, see $build_dir/droute_violations.rpt"
}

# Report on the extracted wires
extract_corners routed
report_clocks routed
report_timing_area routed
