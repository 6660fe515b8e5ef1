# Floorplan of sfs

source flow/settings.tcl
source flow/common.tcl

# Read the kit and the netlist
read_lef $tech_lef
foreach file [concat [cell_lefs $vt_layout] $macro_lefs] {
  read_lef $file
}
read_libraries
read_verilog $build_dir/synth.v
link_design sfs
read_sdc $flow_constraints
bar_cells

# Sum the cell and macro areas
# Each plain flop counts at the size of its scan twin, since the scan swap
# follows the floorplan.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF\w+?)_ASAP7_75t_(\w+)$} [$master getName] -> kind flavour] && [dict exists $scan_swap $kind]} {
    set master [$db findMaster [dict get $scan_swap $kind]_ASAP7_75t_$flavour]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core
# Height is a whole number of 2.16 um steps, so rows come in groups of eight
# and a macro set flush with the north edge keeps its M4 pins on track.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {ceil(sqrt($core_area / $core_aspect) / $height_step - 1e-6) * $height_step}]
set core_width [expr {ceil($core_height * $core_aspect / $width_step - 1e-6) * $width_step}]
puts [format "floorplan: %.0f%% of cells and macros needs %.2f x %.2f um" [expr {100 * $core_utilization}] $core_width $core_height]
if {[llength $core_size]} {
  lassign $core_size core_width core_height
  puts "floorplan: outline frozen at $core_width x $core_height um"
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells with scan %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}]]

# Make the die and the rows
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Confine routing
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage floorplan
