# Finish of sfs

source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl

open_stage_corners eco 1
set block [ord::get_db_block]

# Fill every row
filler_placement $filler_cells
global_connect
check_placement -verbose

# Check the rules and the wiring
# The router's checker runs once more over the whole die, fillers included.
drt::check_drc -output_file $build_dir/final_drc.rpt
set markers [report_entries $build_dir/final_drc.rpt]
puts "finish: $markers rule violations"
run_hooks finish
if {$markers > 0} {
  error "finish: $markers rule violations, see $build_dir/final_drc.rpt"
}

# Write the database, the DEF and the netlist
# The fillers and taps carry no logic and stay out of the netlist. They have
# no timing view, so their masters are found in the database by name.
save_stage final
set skipped_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $netlist_skipped_cells {
      if {[string match $pattern [$master getName]]} {
        lappend skipped_masters [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $skipped_masters $build_dir/final.v
puts "finish: wrote $build_dir/final.v"

# Report on the extracted wires
extract_corners final
report_clocks final
report_timing_area final
