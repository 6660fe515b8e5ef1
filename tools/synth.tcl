# Synthesis of sfs

# Read the words from the command line
set options [dict create -lanes 24 -threads 8 -out build/flow/synth.v -report build/flow/synth -files {}]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    error "synth.tcl: unknown option $name"
  }
  dict set options $name $value
}
set lanes [dict get $options -lanes]
set netlist [dict get $options -out]
set report [dict get $options -report]
set sources [dict get $options -files]
if {![llength $sources]} {
  error "synth.tcl: no sources given"
}
puts "synthesis: sfs at LANES=$lanes from [llength $sources] files into $netlist"

source flow/settings.tcl
set_thread_count [dict get $options -threads]

# Read cells, then macros
foreach file [slow_libraries $vt_synthesis] {
  read_liberty $file
}
foreach file $macro_libraries {
  read_liberty $file
}
read_lef $tech_lef
foreach file [concat [cell_lefs $vt_synthesis] $macro_lefs] {
  read_lef $file
}
flow_source $platform_dir/setRC.tcl

# Bar cells
set_dont_use $dont_use_cells

# Keep registers as written
# The sign-off RTL check pairs registers by name, so none may be joined, dropped
# for being constant or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Build the lane once
# Every slice then holds the same cells on the same nets, so the lanes can
# agree in timing without levelling. The netlist is written flat, and the
# lane's cells keep its path in their names.
set_keep_hierarchy -ports sfs_lane

# Read the design
read_rtl -top sfs -parameter LANES=$lanes {*}$sources
set_reset_inputs {rst_core_n rst_reg_n}

# Constrain at the faster grade's functional clock
read_sdc -read_dir /opt/signoff $flow_constraints

# Keep the clock gates of the wrapper, also one that is always open
set gates [get_cells -hierarchical *u_icg]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build
synthesize

# Write netlist and reports
file mkdir [file dirname $netlist]
write_netlist -flat -paths $netlist
report_results
report_results > $report.results.rpt
report_cell_usage -flat > $report.cells.rpt
report_checks -path_count 20 > $report.paths.rpt
puts "synthesis: wrote $netlist"
