# Boundary timing of sfs, flat or through its timing model

set start_time [clock milliseconds]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_top: FAIL $message"
}

# Stop at once with a failure
# Every early end goes through here, so that a missing file or an error in a
# command can never end the run without a FAIL line and a nonzero exit.
proc stop {message} {
  fail $message
  puts "check_top: FAILED, the timing run could not finish"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

proc need_file {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "$file is missing or empty"
  }
}

set side [setting TOP_SIDE]
set corner [setting TOP_CORNER]
set work [setting TOP_WORK build/top]
set result_file [setting TOP_RESULT $work/${side}_$corner.txt]
if {$side ni {flat top}} {
  stop "TOP_SIDE is $side, not flat or top"
}
if {$corner ni {slow fast}} {
  stop "TOP_CORNER is $corner, not slow or fast"
}
file mkdir $work
file delete -force $result_file $result_file.partial

# Name the boundary groups
# The groups follow the block's port constraints, one for each direction of
# each interface. Resets and scan ports carry no data budget in functional mode.
set port_groups {
  pixel_inputs        {s_pix_tdata[*] s_pix_tvalid s_pix_tuser s_pix_tlast}
  pixel_ready         {s_pix_tready}
  coefficient_inputs  {s_coef_tdata[*] s_coef_tvalid s_coef_tuser s_coef_tlast}
  coefficient_ready   {s_coef_tready}
  plane_outputs       {m_pln_tdata[*] m_pln_tvalid m_pln_tlast m_pln_row[*] m_pln_plane[*]}
  plane_ready         {m_pln_tready}
  register_inputs     {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}
  register_outputs    {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}
}

# Turn any error below into a failure
if {[catch {

source flow/settings.tcl
source flow/common.tcl

if {$corner eq "slow"} {
  set libraries [slow_libraries $vt_layout]
} else {
  set libraries [fast_libraries $vt_layout]
}

# Read the flat block or the top around its model
if {$side eq "flat"} {
  set database [setting TOP_FLAT_DATABASE $build_dir/final.odb]
  set parasitics [setting TOP_FLAT_PARASITICS $build_dir/final.spef]
  need_file $database
  need_file $parasitics
  foreach file [concat $libraries $macro_libraries] {
    read_liberty $file
  }
  read_db $database
  set ::clock_tree_built 1
  source $::platform_dir/setRC.tcl

  # Read the parasitics ahead of the constraints
  # The constraints pick each clock's reference register from the arrivals at
  # the time they are read, so the parasitics must be in by then, as they are
  # in sign-off.
  read_spef $parasitics
  read_sdc [setting TOP_CONSTRAINTS constraints/sfs_func.sdc]
  set_propagated_clock [all_clocks]
  puts "check_top: read $database and $parasitics at the $corner corner"
} else {
  set view_dir [setting TOP_VIEWS $build_dir/views]
  set model [setting TOP_MODEL $view_dir/sfs_$corner.lib]
  set abstract [setting TOP_ABSTRACT $view_dir/sfs.lef]
  need_file $model
  need_file $abstract
  read_lef $tech_lef
  read_lef $abstract
  foreach file $libraries {
    read_liberty $file
  }
  read_liberty $model
  read_verilog scripts/top/sfs_top.v
  link_design sfs_top
  if {[get_property [get_cells u_sfs] ref_name] ne "sfs"} {
    stop "u_sfs is not linked to the model"
  }
  puts "check_top: read the model $model and the abstract $abstract"

  # Take the block's mean clock arrival from the flat run
  # The block's port budgets count from the mean arrival at its own registers,
  # so the top's neighbours are clocked that late.
  set flat_file [setting TOP_FLAT_RESULT $work/flat_$corner.txt]
  need_file $flat_file
  set channel [open $flat_file]
  set flat_lines [split [read $channel] "\n"]
  close $channel
  foreach line $flat_lines {
    if {[lindex $line 0] eq "insertion"} {
      set insertion([lindex $line 1]) [lrange $line 3 4]
    }
  }
  foreach clock {clk_core clk_reg} {
    if {![info exists insertion($clock)] || [llength $insertion($clock)] != 2} {
      stop "$flat_file gives no early and late arrival of the reference register of $clock"
    }
  }
  lassign $insertion(clk_core) core_early core_late
  lassign $insertion(clk_reg) register_early register_late
  set plane_exception [setting TOP_PLANE_EXCEPTION 0]
  set core_period [setting TOP_PERIOD 740.7]
  read_sdc scripts/top/sfs_top.sdc
  puts [format "check_top: neighbours clocked %.1f to %.1f ps (clk_core) and %.1f to %.1f ps (clk_reg) after the top's clock edge" \
    $core_early $core_late $register_early $register_late]
}
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} {
  stop "the timer's time unit is not 1 ps"
}

# Write the results under a second name until the run ends
# A run that stops halfway then leaves no result file, which the comparison
# reports as a failed run.
set channel [open $result_file.partial w]

# Record the mean clock arrival of the block and its reference register
# The port constraints take each delay from the clock arrival at the register
# nearest the mean, early or late as the check needs. Its early and late
# arrivals spread wider than the derates alone, because the slews of the early
# and late paths differ too, so the top clocks the neighbours at these two.
if {$side eq "flat"} {
  foreach clock {clk_core clk_reg} {
    set mean [mean_clock_arrival $clock]
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      stop "the constraints find no reference register of $clock"
    }
    set reference [lindex $words [expr {$at + 1}]]
    with_output_to_variable text [list report_arrival -digits 6 $reference]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
      stop "no rising early and late arrival of $clock at [get_full_name $reference]: $text"
    }
    puts $channel [list insertion $clock [format %.2f $mean] [format %.2f $early] [format %.2f $late] [get_full_name $reference]]
    puts [format "check_top: %s mean arrival at the block's registers %.1f ps, reference register %s early %.1f ps, late %.1f ps" \
      $clock $mean [get_full_name $reference] $early $late]
  }
}

# Find the worst slack of a group and the slack of each timed port
# An unconstrained port has an infinite slack, which marks an arc that the
# model lacks when the flat block times the same port.
proc measure_group {ports check} {
  set worst ""
  set worst_port ""
  set timed {}
  foreach port $ports {
    set slack [get_property $port [expr {$check eq "setup" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    lappend timed [get_full_name $port] [format %.2f $slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_port [get_full_name $port]
    }
  }
  if {$worst eq ""} {
    set worst none
    set worst_port none
  }
  return [list $worst $worst_port $timed]
}

# Measure every group, setup and hold
proc measure_all {label} {
  global port_groups channel
  foreach {name patterns} $port_groups {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
      stop "no ports match the $name group"
    }
    foreach check {setup hold} {
      lassign [measure_group $ports $check] worst worst_port timed
      puts $channel [list slack $label $name $check $worst $worst_port [llength $ports] $timed]
      if {$worst eq "none"} {
        puts [format "check_top: %-8s %-19s %-5s untimed on all %d ports" $label $name $check [llength $ports]]
      } else {
        puts [format "check_top: %-8s %-19s %-5s worst %7.1f ps at %s, %d of %d ports timed" \
          $label $name $check $worst $worst_port [dict size $timed] [llength $ports]]
      }
    }
  }
}

measure_all $side

# Time the flat block without clock reconvergence credit
# The block's budgets count from a reference register inside the block, and
# its own timing takes credit for the clock path that the reference register
# shares with the register at the other end. A neighbour at the top shares no
# part of the block's tree, so the top cannot take that credit, however right
# the model. The model is therefore compared with the flat block timed without
# the credit, and the credit is shown beside it.
if {$side eq "flat"} {
  sta::set_crpr_enabled 0
  if {[sta::crpr_enabled]} {
    stop "clock reconvergence credit could not be turned off"
  }
  measure_all flat_no_credit
}

# Show the worst plane-write paths
report_checks -path_delay max -to [get_ports {m_pln_*}] -format full_clock_expanded -digits 1
report_checks -path_delay min -to [get_ports {m_pln_*}] -format full_clock_expanded -digits 1

# Time the flat block without the plane-write exception
# The model has no pin for the reset release register, so the flat block is
# also timed with its multicycle path reset to one cycle, which is what the
# model's plane-write arcs can represent, still without the credit.
if {$side eq "flat"} {
  set release_clock_pin [get_pins {u_core_reset.release_stage[1]*/CLK}]
  if {[llength $release_clock_pin] != 1} {
    stop "found [llength $release_clock_pin] clock pins of the core reset release, expected one"
  }
  set plane_outputs [get_ports {m_pln_tdata[*] m_pln_tvalid m_pln_tlast m_pln_row[*] m_pln_plane[*]}]
  unset_path_exceptions -from $release_clock_pin -to $plane_outputs
  measure_all flat_one
  sta::set_crpr_enabled 1
  report_checks -path_delay max -from $release_clock_pin -to $plane_outputs -format full_clock_expanded -digits 1
}

close $channel

} message]} {
  stop "error: $message"
}

puts [format "check_top: runtime %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
if {$failures} {
  puts "check_top: FAILED with $failures faults"
  exit 1
}
file rename -force $result_file.partial $result_file
puts "check_top: wrote $result_file"
