# Detailed placement of sfs

source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl

open_stage spares

# Keep the nets inside each lane
# Scan stitching has joined more pins to them since global placement.
keep_lane_nets place

# Repair slew, load and fan-out
# scan_en is held by case analysis in the functional mode, and repair would
# leave it as one net to every scan flop, so its port is buffered too.
estimate_parasitics -placement
repair_design -case_ports

# Legalize
detailed_placement
check_placement -verbose

# Speed the lanes alike
# The lanes' places are final from here on, so their flavours are chosen now
# on the placement's estimate, and the tree, hold repair and the router work
# on lanes that already meet their timing.
estimate_parasitics -placement
speed_lanes place $lane_place_aim
save_stage placed

# Write the netlist
# Taps have no function and no timing view, so the netlist leaves them out.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/placed.v
puts "stage: wrote $build_dir/placed.v without taps and fillers"

# Report timing at the slow corner
# Timing takes the derates and uncertainty of the SDC, wires estimated from the
# placement and ideal clocks.
estimate_parasitics -placement
foreach report {report_design_area {report_worst_slack -max -digits 1} {report_tns -digits 1}} {
  with_output_to_variable text $report
  puts "place: [string trim $text]"
}
report_checks -path_delay max -group_path_count 20 -format summary > $build_dir/placed_summary.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build_dir/placed_paths.rpt
