# Clock and timing procedures

# Open a stage at the slow and the fast corner
# The memories have a typical view only, which serves both corners. Once the
# tree is built, SLVT is free to use.
proc open_stage_corners {previous tree_built} {
  global build_dir vt_layout macro_libraries dont_use_cells
  set_mode func
  define_corners slow fast
  foreach file [concat [slow_libraries $vt_layout] $macro_libraries] {
    read_liberty -corner slow $file
  }
  foreach file [concat [fast_libraries $vt_layout] $macro_libraries] {
    read_liberty -corner fast $file
  }
  read_db $build_dir/$previous.odb
  set ::clock_tree_built $tree_built
  source $::platform_dir/setRC.tcl
  read_constraints
  if {$tree_built} {
    set_dont_use [get_lib_cells $dont_use_cells]
  } else {
    bar_cells
  }
  puts "stage: opened $build_dir/$previous.odb at the slow and fast corners"
}

# Read the constraints of both modes
# Scan shift is timed beside the functional mode, at both corners, so that
# every hold repair also covers the scan inputs and the hops of the chains.
# Commands that name no scene stay with the functional mode.
proc read_constraints {} {
  global vt_layout macro_libraries
  set_mode func
  read_sdc $::flow_constraints
  read_sdc -mode shift constraints/sfs_shift.sdc
  if {"shift_slow" ni [lmap scene [sta::scenes] { $scene name }]} {
    define_scene shift_slow -mode shift -liberty [concat [slow_libraries $vt_layout] $macro_libraries]
    define_scene shift_fast -mode shift -liberty [concat [fast_libraries $vt_layout] $macro_libraries]
  }
  set_mode func
}

# Repair slew, load and fan-out, the scan enable included
# scan_en is constant under case analysis in both modes, so repair would leave
# its tree alone, while sign-off holds every pin of it to the slew limit. The
# case analysis is lifted for the repair, and the constraints are read again.
proc repair_limits {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  read_constraints
}

# Convert the timer's seconds to picoseconds
proc ps {seconds} {
  expr {$seconds * 1e12}
}

# Find the sinks of a clock
# Every register and memory clock pin counts; clock gates pass the clock on and
# are left out.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Read the rising arrival at a clock pin, midway between early and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "timing: no rising arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Gather arrivals of a clock's sinks at one corner
proc clock_arrivals {clock corner {pins {}}} {
  if {![llength $pins]} {
    set pins [clock_sinks $clock]
  }
  set arrivals [dict create]
  foreach pin $pins {
    dict set arrivals [get_full_name $pin] [clock_arrival $pin $clock $corner]
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Find the clock pin of a register or memory
proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      return $pin
    }
  }
  error "timing: [get_full_name $inst] has no clock pin"
}

# Find the registers on port paths
# Clock, scan and scan enable ports are left out, since their paths are
# either the clock itself, held by case analysis or false in this mode.
proc port_registers {clock} {
  set inputs [get_ports -quiet -filter "direction == input" {s_pix_* s_coef_* m_pln_* s_axil_* rst_core_n rst_reg_n}]
  set outputs [get_ports -quiet -filter "direction == output" {s_pix_* s_coef_* m_pln_* s_axil_*}]
  set clocked [dict create]
  foreach inst [all_registers -clock $clock -cells] {
    dict set clocked [get_full_name $inst] 1
  }
  set found [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    set inst [get_cells -of_objects $pin]
    if {[dict exists $clocked [get_full_name $inst]]} {
      dict set found [get_full_name $inst] $inst
    }
  }
  return [lmap inst [dict values $found] { clock_pin $inst }]
}

# Find the core registers that exchange data with the register clock
proc crossing_registers {} {
  set core [dict create]
  foreach inst [all_registers -clock clk_core -cells] {
    dict set core [get_full_name $inst] 1
  }
  set found [dict create]
  set ends [get_fanout -from [all_registers -clock clk_reg -output_pins] -endpoints_only]
  set starts [get_fanin -to [all_registers -clock clk_reg -data_pins] -startpoints_only]
  foreach pin [concat $ends $starts] {
    set inst [get_cells -of_objects $pin]
    if {[dict exists $core [get_full_name $inst]]} {
      dict set found [get_full_name $inst] $inst
    }
  }
  return [lmap inst [dict values $found] { clock_pin $inst }]
}

# Find the lane registers of one stage in every lane
proc lane_stage_pins {stage} {
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "g_lane\\\[(\\d+)\\\]\\.u_lane\[./\]${stage}_" $name -> lane] && [[$inst getMaster] isSequential]} {
      dict lappend pins $lane [clock_pin [get_cells [$inst getName]]]
    }
  }
  return $pins
}

# Report insertion and skew of one clock in one scene, and return its mean
proc report_tree {stage clock scene} {
  global insertion_limit skew_limit
  set values [dict values [clock_arrivals $clock $scene]]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set average [mean $values]
  set verdict [expr {$high <= $insertion_limit && $high - $low <= $skew_limit ? "pass" : "FAIL"}]
  puts [format "%s: %s %s %d sinks, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps (limits %g and %g): %s" \
    $stage $clock $scene [llength $values] $low $high $average [expr {$high - $low}] $insertion_limit $skew_limit $verdict]
  return $average
}

# Report the clock trees
# Insertion and skew count registers and memories, midway between early and
# late arrival, in both modes. Scan shift holds scan_en high, which opens
# every clock gate. The lane figure is the spread across lanes of the mean E3
# arrival less the mean E2 arrival of each lane.
proc report_clocks {stage} {
  global port_window lane_spread_limit balance_window
  set e2 [lane_stage_pins e2]
  set e3 [lane_stage_pins e3]
  set crossing [crossing_registers]
  set figures [dict create]
  foreach scene {shift_slow shift_fast} {
    foreach clock {clk_core clk_reg} {
      report_tree $stage $clock $scene
    }
  }
  foreach corner {slow fast} {
    foreach clock {clk_core clk_reg} {
      set average [report_tree $stage $clock $corner]
      dict set figures $clock $corner $average
      set worst 0.0
      set worst_pin ""
      set ports [port_registers $clock]
      foreach {pin time} [clock_arrivals $clock $corner $ports] {
        if {abs($time - $average) > abs($worst)} {
          set worst [expr {$time - $average}]
          set worst_pin $pin
        }
      }
      set verdict [expr {abs($worst) <= $port_window ? "pass" : "FAIL"}]
      puts [format "%s: %s %s %d port registers, farthest %+.1f ps from the mean at %s (window %g): %s" \
        $stage $clock $corner [llength $ports] $worst $worst_pin $port_window $verdict]
    }
    set reg_mean [dict get $figures clk_reg $corner]
    set core_mean [mean [dict values [clock_arrivals clk_core $corner $crossing]]]
    set offset [expr {$reg_mean - $core_mean}]

    # Judge the balance only after the ECO stage sets it
    # The ECO stage balances the register clock again on the routed wires, so
    # an earlier reading only says where it stands against the window.
    if {$stage in {cts_tree cts groute_first groute routed eco_before}} {
      set verdict "[expr {abs($offset) <= $balance_window ? "within" : "over"}] the window, rebalanced by the ECO stage"
    } else {
      set verdict [expr {abs($offset) <= $balance_window ? "pass" : "FAIL"}]
    }
    puts [format "%s: %s clk_reg mean %.1f ps against %.1f ps at %d core registers beside the register file, %+.1f ps (window %g): %s" \
      $stage $corner $reg_mean $core_mean [llength $crossing] $offset $balance_window $verdict]
    set differences {}
    dict for {lane pins} $e2 {
      set early [mean [dict values [clock_arrivals clk_core $corner $pins]]]
      set late [mean [dict values [clock_arrivals clk_core $corner [dict get $e3 $lane]]]]
      lappend differences [expr {$late - $early}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$differences] - [tcl::mathfunc::min {*}$differences]}]
    set verdict [expr {$spread <= $lane_spread_limit ? "pass" : "FAIL"}]
    puts [format "%s: %s lane E3 less E2 arrival %.1f to %.1f ps over %d lanes, spread %.2f ps (limit %g): %s" \
      $stage $corner [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
      [llength $differences] $spread $lane_spread_limit $verdict]
  }
}

# Report slack, area and threshold flavours
proc report_timing_area {stage} {
  global build_dir
  foreach corner {slow fast shift_slow shift_fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [ps [sta::worst_slack_scene $scene max]] [ps [sta::total_negative_slack_scene_cmd $scene max]] \
      [ps [sta::worst_slack_scene $scene min]]]
  }
  with_output_to_variable text report_design_area
  puts "$stage: [string trim $text]"
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {double($slvt) / $cells}]
  puts [format "%s: %d cells, %d SLVT (%.1f%%, limit %g%%): %s" $stage $cells $slvt [expr {100.0 * $share}] \
    [expr {100.0 * $::slvt_share_limit}] [expr {$share <= $::slvt_share_limit ? "pass" : "FAIL"}]]
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build_dir/${stage}_setup.rpt
  report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $build_dir/${stage}_hold.rpt
  report_checks -path_delay max -scenes slow -group_path_count 50 -format end > $build_dir/${stage}_setup_ends.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${stage}_limits.rpt
}

# Give every cut layer the kit's resistance per cut
# The technology LEF gives the cuts no resistance, so extraction would count
# every via as a short. The kit's wire settings give each cut in kilohms, and
# the database takes ohms.
proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  set channel [open $::platform_dir/setRC.tcl]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "timing: the kit's wire settings name an unknown cut layer $name"
      }
      $layer setResistance [expr {$kilohms * 1000.0}]
      incr count
    }
  }
  close $channel
  if {!$count} {
    error "timing: no cut resistance in $::platform_dir/setRC.tcl"
  }
  return $count
}

# Extract the routed wires for every corner and mode
# The kit has one set of rules; each scene reads the same SPEF, so that none
# keeps estimated wires. OpenROAD extracts the layout from its DEF in a
# session of its own, as sign-off does, because the router's own extraction
# judged the lanes' slack spread 4 ps tighter than sign-off on the same
# layout.
proc extract_corners {stage} {
  global build_dir extraction_threads
  write_def $build_dir/${stage}_extract.def
  set log $build_dir/${stage}_extract.log
  set extractor openroad
  if {[info exists ::env(OPENROAD)]} {
    set extractor $::env(OPENROAD)
  }
  if {[catch {exec env EXTRACT_DEF=$build_dir/${stage}_extract.def EXTRACT_SPEF=$build_dir/$stage.spef \
      $extractor -exit -no_splash -threads $extraction_threads flow/extract.tcl > $log 2>@1} message]} {
    error "$stage: extraction failed, see $log: $message"
  }
  if {![file exists $build_dir/$stage.spef] || [file size $build_dir/$stage.spef] == 0} {
    error "$stage: extraction wrote no parasitics, see $log"
  }
  file delete $build_dir/${stage}_extract.def
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $build_dir/$stage.spef
  }
  puts "$stage: extracted $build_dir/$stage.spef for every corner and mode"
}

# Find the one load of a net, if it has only one
proc single_load {net} {
  set loads [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} continue; $pin getInst }]
  if {[llength $loads] == 1} {
    return [lindex $loads 0]
  }
}

# Follow a clock's trunk from its pin
# Returns the nets from the buffer at the pin to the root, and the padding
# buffers on the way.
proc trunk_chain {clock} {
  set net [[[single_load [[[ord::get_db_block] findBTerm $clock] getNet]] findITerm Y] getNet]
  set nets [list $net]
  set pads {}
  while {[set load [single_load $net]] ne "" && [string match ${clock}_pad_* [$load getName]]} {
    lappend pads $load
    set net [[$load findITerm Y] getNet]
    lappend nets $net
  }
  list $nets $pads
}

# Space the trunks wide on the upper layers
# Every net from the buffer at each clock pin up to the root, through the
# padding, keeps the least width at twice the spacing; where the tool can
# hold a net to some layers, the trunk nets keep to M6 and M7.
proc rule_trunks {} {
  global trunk_layers
  set ::trunk_nets {}
  foreach clock {clk_core clk_reg} {
    set nets [lindex [trunk_chain $clock] 0]
    foreach net $nets {
      assign_ndr -ndr clock_trunk -net [$net getName]
      lappend ::trunk_nets [$net getName]
    }
    puts "clocks: $clock trunk of [llength $nets] nets at twice the spacing"
  }
  run_hooks trunk_layers
}

# Measure the register clock against the core registers that trade with it
proc clock_gap {corner crossing} {
  expr {[mean [dict values [clock_arrivals clk_reg $corner]]] - [mean [dict values [clock_arrivals clk_core $corner $crossing]]]}
}

# Take the last pad out of the register clock's trunk
proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set driver [$input getFirstOutput]
  $driver disconnect
  odb::dbInst_destroy $pad
  $driver connect $output
  odb::dbNet_destroy $input
}

# Balance the register clock to the core clock
# The register file's paths are timed against the core registers that trade
# data with it, whose tree is far deeper, so the register clock's trunk is
# padded with buffers stacked at its end, just ahead of the clk_reg root and
# its copies. Pads come out while the register clock is late at the slow
# corner and go in while it is early; the last one is then sized from
# pad_buffers, or taken out, to come nearest at both corners. The refresh
# command brings the parasitics up to date after each change.
proc balance_register_clock {stage refresh} {
  global pad_buffers
  set block [ord::get_db_block]
  set crossing [crossing_registers]
  lassign [trunk_chain clk_reg] nets pads
  set feed [lindex $nets end]
  set driver [[[lindex $nets 0] getFirstOutput] getInst]
  unset_dont_touch [get_cells [lmap inst [concat $driver $pads] { $inst getName }]]
  set start [clock_gap slow $crossing]
  while {[clock_gap slow $crossing] > 0 && [llength $pads]} {
    remove_pad [lindex $pads end]
    set pads [lrange $pads 0 end-1]
    eval $refresh
  }
  set before [list [clock_gap slow $crossing] [clock_gap fast $crossing]]
  set added 0
  set root [lindex [lmap pin [$feed getITerms] { if {[$pin isOutputSignal]} continue; $pin getInst }] 0]
  lassign [$root getLocation] x y
  while {[clock_gap slow $crossing] < 0} {
    set before [list [clock_gap slow $crossing] [clock_gap fast $crossing]]
    set name clk_reg_pad_${stage}_$added
    set pad [insert_buffer -buffer_cell [lindex $pad_buffers 0] -net [get_nets [$feed getName]] \
      -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_clock]
    lappend pads [$block findInst [get_full_name $pad]]
    incr added
    eval $refresh
  }
  if {[llength $pads]} {
    set last [lindex $pads end]
    set choices [list [list [expr {max(abs([lindex $before 0]), abs([lindex $before 1]))}] none]]
    foreach master $pad_buffers {
      $last swapMaster [[ord::get_db] findMaster $master]
      eval $refresh
      lappend choices [list [expr {max(abs([clock_gap slow $crossing]), abs([clock_gap fast $crossing]))}] $master]
    }
    set master [lindex [lsort -real -index 0 $choices] 0 1]
    if {$master eq "none"} {
      remove_pad $last
      set pads [lrange $pads 0 end-1]
    } else {
      $last swapMaster [[ord::get_db] findMaster $master]
    }
    eval $refresh
  }
  set_dont_touch [get_cells [lmap inst [concat $driver $pads] { $inst getName }]]
  puts [format "%s: clk_reg %+.1f ps from the core registers beside the register file, now %d pads and %+.1f ps at the slow and %+.1f ps at the fast corner" \
    $stage $start [llength $pads] [clock_gap slow $crossing] [clock_gap fast $crossing]]
}

# Size the clock branches of the port registers to the clock's mean arrival
# The tree builder balances a gated branch only coarsely: a leaf that spans a
# sparse stretch of the west strip came out 23 ps late on the routed wires,
# and the whole branch behind the coefficient port gate 12 to 18 ps late.
# Each leaf buffer that clocks port registers, scripted cells aside, takes the
# size from clock_buffers that brings its farthest port register nearest the
# clock's mean arrival at both corners, where that register lies over
# port_leaf_tolerance from the mean. The buffers above them follow, level by
# level up to port_branch_levels, where every load of the buffer leads to port
# registers, so that no other register moves with them. The refresh command
# brings the parasitics up to date after each change.
proc center_port_leaves {stage refresh} {
  global port_branch_levels
  set block [ord::get_db_block]
  set resized 0
  set checked 0
  foreach clock {clk_core clk_reg} {
    set nodes [dict create]
    foreach pin [port_registers $clock] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set leaf [clock_driver [$inst findITerm [get_property $pin lib_pin_name]]]
      if {$leaf ne ""} {
        dict lappend nodes [$leaf getName] $pin
      }
    }
    set means {}
    foreach corner {slow fast} {
      dict set means $corner [mean [dict values [clock_arrivals $clock $corner]]]
    }
    for {set level 0} {$level < $port_branch_levels} {incr level} {
      set parents [dict create]
      set children [dict create]
      dict for {name pins} $nodes {
        incr checked
        incr resized [size_port_buffer $stage $clock $level [$block findInst $name] $pins $means $refresh]
        set parent [clock_driver [[$block findInst $name] findITerm A]]
        if {$parent ne ""} {
          dict lappend parents [$parent getName] {*}$pins
          dict lappend children [$parent getName] $name
        }
      }
      set nodes [dict create]
      dict for {name pins} $parents {
        set loads [lmap pin [[[[$block findInst $name] findITerm Y] getNet] getITerms] { if {[$pin isOutputSignal]} continue; [$pin getInst] getName }]
        if {[llength [lsort -unique $loads]] == [llength [lsort -unique [dict get $children $name]]]} {
          dict set nodes $name $pins
        }
      }
    }
  }
  puts "$stage: $checked port register clock buffers checked, $resized resized"
}

# Find the clock buffer that drives a pin, unless it is a scripted cell
proc clock_driver {pin} {
  set net [$pin getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^(lane_leaf_|lane_spine_|memory_leaf_|clk_core_|clk_reg_)} [$inst getName]]} {
    return ""
  }
  return $inst
}

# Size one clock buffer for the port registers below it
# A leaf may also clock other registers, so no size is taken that slows the
# clock edge at any of its loads past port_leaf_slew at the slow corner, or
# past its slew as built where that is more.
proc size_port_buffer {stage clock level buffer pins means refresh} {
  global clock_buffers port_leaf_tolerance port_leaf_slew
  set before [lindex [port_leaf_offsets $clock $pins $means] 1]
  if {$before <= $port_leaf_tolerance} {
    return 0
  }
  set original [[$buffer getMaster] getName]
  set allowed [expr {max($port_leaf_slew, [load_slew $buffer])}]
  set choices {}
  foreach master $clock_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    eval $refresh
    if {$master ne $original && [load_slew $buffer] > $allowed} {
      continue
    }
    lappend choices [list [lindex [port_leaf_offsets $clock $pins $means] 1] $master]
  }
  set master [lindex [lsort -real -index 0 $choices] 0 1]
  $buffer swapMaster [[ord::get_db] findMaster $master]
  eval $refresh
  set after [lindex [port_leaf_offsets $clock $pins $means] 1]
  puts [format "%s: %s level %d buffer %s of %d port registers from %s to %s, farthest %.1f ps from the mean, now %.1f ps" \
    $stage $clock $level [$buffer getName] [llength $pins] $original $master $before $after]
  expr {$master ne $original}
}

# Find the slowest clock edge at the loads of a buffer, in ps
proc load_slew {buffer} {
  set worst 0.0
  foreach pin [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$pin isOutputSignal]} {
      set worst [expr {max($worst, [get_property [sta::find_pin [$pin getName /]] slew_max])}]
    }
  }
  return $worst
}

# Measure port registers against the clock's mean at both corners
# Returns the larger offset of their mean and the farthest register's offset.
proc port_leaf_offsets {clock pins means} {
  set centre 0.0
  set farthest 0.0
  foreach corner {slow fast} {
    set arrivals [dict values [clock_arrivals $clock $corner $pins]]
    set average [dict get $means $corner]
    set centre [expr {max($centre, abs([mean $arrivals] - $average))}]
    foreach arrival $arrivals {
      set farthest [expr {max($farthest, abs($arrival - $average))}]
    }
  }
  list $centre $farthest
}

# Count the entries of a router's report
proc report_entries {file} {
  set entries 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr entries
    }
  }
  close $channel
  return $entries
}

# Run the tool's own commands for a step, where the tool has any
# A hook runs inside this procedure and reads the flow's variables as globals.
proc run_hooks {step} {
  set hook tools/hooks/$step.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

# Speed the lanes alike
# The lanes are kept as synthesized, so timing repair leaves them alone. Where
# a lane path misses the target at the slow corner, every cell of it that
# belongs to the lane is made one flavour faster in all lanes at once, so that
# the lanes stay copies of each other. RVT cells go to LVT first, and LVT cells
# go to SLVT only where that is not enough. A flavour keeps a cell's footprint
# and pins, so placement and wires stay as they are. A swap that takes the hold
# slack at its output under the margin is undone.
proc speed_lanes {stage target} {
  set swaps 0
  set rounds 0
  foreach faster {{R L} {L SL}} {
    lassign [speed_lanes_to $target $faster] more_rounds more_swaps
    incr rounds $more_rounds
    incr swaps $more_swaps
  }
  set worst [tcl::mathfunc::min {*}[lmap pin [lane_register_ends] { get_property $pin slack_max }]]
  puts [format "%s: lanes sped alike in %d rounds, %d cells made faster, worst lane slack %.1f ps (aim %g ps)" \
    $stage $rounds $swaps $worst $target]
}

proc lane_register_ends {} {
  set ends {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {g_lane\[\d+\]\.u_lane[./]} [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
      lappend ends [sta::find_pin "[$inst getName]/D"]
    }
  }
  return $ends
}

proc speed_lanes_to {target faster} {
  global hold_margin
  set block [ord::get_db_block]
  set copies [dict create]
  set ends {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {g_lane\[\d+\]\.u_lane([./].*)$} $name -> local]} {
      dict lappend copies $local $inst
      if {[[$inst getMaster] isSequential]} {
        lappend ends [sta::find_pin "[$inst getName]/D"]
      }
    }
  }
  set scene {}
  if {"slow" in [lmap each [sta::scenes] { $each name }]} {
    set scene {-scenes slow}
  }
  set swaps 0
  set rounds 0
  set tried [dict create]
  while {$rounds < 400 && [llength $ends]} {
    set worst ""
    foreach pin $ends {
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $pin]
      }
    }
    lassign $worst slack pin
    if {$slack >= $target} {
      break
    }
    incr rounds
    with_output_to_variable text {report_checks -to $pin -path_delay max {*}$scene -digits 1}
    set changed 0
    foreach line [split $text "\n"] {
      if {![regexp {^\s+[-0-9.]+\s+[-0-9.]+ [v^] (\S+)/(\S+) \((\S+)_ASAP7_75t_(L|R|SL)\)$} $line -> name port cell flavour]} {
        continue
      }
      if {![regexp {g_lane\[\d+\]\.u_lane([./].*)$} [string map {\\ {}} $name] -> local] || [dict exists $tried $local]} {
        continue
      }
      if {![dict exists $faster $flavour]} {
        continue
      }
      set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_[dict get $faster $flavour]]
      if {$master eq "NULL"} {
        continue
      }
      set before {}
      foreach copy [dict get $copies $local] {
        lappend before [$copy getMaster]
        set kept [$copy isDoNotTouch]
        $copy setDoNotTouch 0
        $copy swapMaster $master
        $copy setDoNotTouch $kept
      }
      set output [sta::find_pin "$name/$port"]
      if {[get_property $output slack_min] < $hold_margin} {
        foreach copy [dict get $copies $local] old $before {
          set kept [$copy isDoNotTouch]
          $copy setDoNotTouch 0
          $copy swapMaster $old
          $copy setDoNotTouch $kept
        }
        dict set tried $local 1
        continue
      }
      incr changed
      incr swaps [llength [dict get $copies $local]]
    }
    if {!$changed} {
      set ends [lsearch -all -inline -not -exact $ends $pin]
    }
  }
  list $rounds $swaps
}
