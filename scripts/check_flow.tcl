# Final stage report check

# Read the arguments
set log_file [lindex $argv 0]
set pending_file [lindex $argv 1]
if {$log_file eq "" || $pending_file eq ""} {
  puts "check_flow: FAIL usage: tclsh check_flow.tcl FINAL_LOG PENDING ?SETTINGS?"
  exit 1
}

# Read the open items
# A row of signoff/pending whose key starts with flow_ excuses the matching
# figure, so a known miss is printed and does not stop the flow.
set excused {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    set key [lindex [regexp -inline {^\s*(\S+)} $line] 1]
    if {[string match flow_* $key]} {
      lappend excused $key
    }
  }
  close $channel
}

# Read the clock limits from the flow's settings
set settings_file [lindex $argv 2]
if {$settings_file eq ""} {
  set settings_file flow/settings.tcl
}
if {![file exists $settings_file]} {
  puts "check_flow: FAIL $settings_file is missing"
  exit 1
}
set channel [open $settings_file]
set settings [read $channel]
close $channel
foreach name {insertion_limit skew_limit} {
  if {![regexp -line "^set $name (\[0-9.\]+)\$" $settings -> value]} {
    puts "check_flow: FAIL no $name in $settings_file"
    exit 1
  }
  set $name $value
}

if {![file exists $log_file]} {
  puts "check_flow: FAIL $log_file is missing"
  exit 1
}
set channel [open $log_file]
set lines [split [read $channel] "\n"]
close $channel

# Name each kind of finding
# A missed limit of the clock or cell report takes the key of its kind, which a
# row of signoff/pending can excuse.
proc finding_key {line} {
  foreach {pattern key} {
    {port registers}       flow_port_registers
    {insertion .* skew}    flow_clock_tree
    {core registers beside} flow_register_clock_balance
    {E3 less E2}           flow_lane_arrival
    {SLVT}                 flow_slvt_share
  } {
    if {[regexp $pattern $line]} {
      return $key
    }
  }
  return flow_unknown
}

set failures 0
set seen_scenes {}
set seen_checks 0
set seen_trees {}

# Judge each report line of the final stage
foreach line $lines {
  if {![string match "final: *" $line] && ![string match "finish: *" $line]} {
    continue
  }
  if {[regexp {^final: (\S+) setup WNS (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps, hold WNS (-?[0-9.]+) ps} $line -> scene setup total hold]} {
    lappend seen_scenes $scene
    foreach {figure value} [list setup $setup hold $hold] {
      set key flow_${figure}_$scene
      if {$value < 0 && $key ni $excused} {
        puts "check_flow: FAIL $scene $figure slack $value ps"
        incr failures
      } elseif {$value < 0} {
        puts "check_flow: open $scene $figure slack $value ps, listed as $key"
      } else {
        puts "check_flow: pass $scene $figure slack $value ps"
      }
    }
    continue
  }
  if {[regexp {^final: (clk_core|clk_reg) (\S+) [0-9]+ sinks, insertion (-?[0-9.]+) to (-?[0-9.]+) ps, mean -?[0-9.]+, skew (-?[0-9.]+) ps} \
      $line -> clock scene low high skew]} {
    lappend seen_trees $clock,$scene
    if {($high > $insertion_limit || $skew > $skew_limit) && "flow_clock_tree" ni $excused} {
      puts "check_flow: FAIL $clock $scene insertion up to $high ps and skew $skew ps, over $insertion_limit and $skew_limit ps"
      incr failures
    }
  }
  if {[regexp {: pass$} $line]} {
    incr seen_checks
    continue
  }
  if {[regexp {: FAIL$} $line]} {
    incr seen_checks
    set key [finding_key $line]
    if {$key in $excused} {
      puts "check_flow: open [string range $line 7 end], listed as $key"
    } else {
      puts "check_flow: FAIL [string range $line 7 end]"
      incr failures
    }
    continue
  }
  if {[regexp {^finish: ([0-9]+) (rule violations|wiring faults)$} $line -> count what]} {
    if {$count > 0} {
      puts "check_flow: FAIL $count $what"
      incr failures
    } else {
      puts "check_flow: pass no $what"
    }
  }
}

# Require every scene and the clock and cell checks
foreach scene {slow fast shift_slow shift_fast} {
  if {$scene ni $seen_scenes} {
    puts "check_flow: FAIL no slack line for $scene in $log_file"
    incr failures
  }
}
foreach scene {slow fast shift_slow shift_fast} {
  foreach clock {clk_core clk_reg} {
    if {"$clock,$scene" ni $seen_trees} {
      puts "check_flow: FAIL no insertion and skew line for $clock in $scene in $log_file"
      incr failures
    }
  }
}
if {$seen_checks == 0} {
  puts "check_flow: FAIL no clock or cell check lines in $log_file"
  incr failures
}

if {$failures > 0} {
  puts "check_flow: FAILED with $failures findings"
  exit 1
}
puts "check_flow: PASSED, $seen_checks checks and [llength $seen_scenes] scenes"
