#!/usr/bin/env tclsh
# Boundary slack comparison, top against flat

set usage "usage: tclsh scripts/check_top_compare.tcl -work DIR -corners {slow fast} -top NAME -tolerance PS"
set options [dict create -work build/top -corners {slow fast} -top top -tolerance 10]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts stderr $usage
    exit 2
  }
  dict set options $name $value
}
set work [dict get $options -work]
set tolerance [dict get $options -tolerance]
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_top: FAIL $message"
}

# Read a result file of the timing runs
# Each slack line holds the run's label, group, check, worst slack, worst
# port, port count and the ports that are timed.
proc read_results {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty, so its timing run did not finish"
    return {}
  }
  set channel [open $file]
  set results [dict create]
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[catch {llength $line}] || [lindex $line 0] ni {slack insertion}} {
      fail "$file has a line that is not a result: $line"
      continue
    }
    if {[lindex $line 0] eq "insertion"} {
      if {[llength $line] != 6} {
        fail "$file has an insertion line with [llength $line] fields: $line"
        continue
      }
      dict set results insertion [lindex $line 1] [format "%s, reference %s to %s" {*}[lrange $line 2 4]]
      continue
    }
    if {[llength $line] != 8} {
      fail "$file has a slack line with [llength $line] fields: $line"
      continue
    }
    lassign $line - label group check worst port count timed
    dict set results $label $group $check [dict create worst $worst port $port count $count timed $timed]
  }
  close $channel
  return $results
}

# Name up to five ports and count the rest
proc ports {names} {
  set shown [join [lrange $names 0 4] {, }]
  set rest [expr {[llength $names] - 5}]
  if {$rest > 0} {
    append shown " and $rest more ports"
  }
  return $shown
}

proc signed {value} {
  format %+.1f $value
}

set corner_names {slow SS fast FF}

foreach corner [dict get $options -corners] {
  set flat [read_results $work/flat_$corner.txt]
  set top [read_results $work/[dict get $options -top]_$corner.txt]
  set exception [read_results $work/top_exception_$corner.txt]
  foreach {name results label} [list flat $flat flat flat $flat flat_no_credit top $top top exception $exception top] {
    if {![dict exists $results $label]} {
      fail "$corner: the $name results hold no slack of the $label run"
    }
  }
  if {![dict exists $flat flat] || ![dict exists $flat flat_no_credit] || ![dict exists $top top]} {
    continue
  }

  # Show the table of this corner
  puts ""
  puts [format "check_top: %s corner (%s), tolerance %g ps, clk_core mean %s ps, clk_reg mean %s ps" \
    $corner [dict get $corner_names $corner] $tolerance \
    [dict get $flat insertion clk_core] [dict get $flat insertion clk_reg]]
  puts "check_top: block is the flat block's own slack, credit its clock reconvergence credit, flat the block without it, which the top is held to"
  puts [format "check_top: %-19s %-5s %9s %9s %9s %9s %9s %9s %9s  %s" group check "block ps" credit "flat ps" "top ps" "top-flat" "widest" ports verdict]
  set faults_here {}
  set exceptions {}
  dict for {group checks} [dict get $flat flat_no_credit] {
    dict for {check flat_row} $checks {
      if {![dict exists $flat flat $group $check]} {
        fail "$corner $group $check: the flat results have no such group with the credit"
        continue
      }
      set block_worst [dict get $flat flat $group $check worst]
      if {![dict exists $top top $group $check]} {
        fail "$corner $group $check: the top results have no such group"
        continue
      }
      set top_row [dict get $top top $group $check]
      set flat_timed [dict get $flat_row timed]
      set top_timed [dict get $top_row timed]
      set missing {}
      set widest ""
      dict for {port slack} $flat_timed {
        if {![dict exists $top_timed $port]} {
          lappend missing $port
          continue
        }
        set gap [expr {[dict get $top_timed $port] - $slack}]
        if {$widest eq "" || abs($gap) > abs([lindex $widest 1])} {
          set widest [list $port $gap]
        }
      }
      set extra {}
      foreach port [dict keys $top_timed] {
        if {![dict exists $flat_timed $port]} {
          lappend extra $port
        }
      }
      set flat_worst [dict get $flat_row worst]
      set top_worst [dict get $top_row worst]
      set faults {}

      # Find arcs that the model lacks or adds
      if {[llength $missing]} {
        lappend faults "the model has no $check arc at [ports $missing], which the flat block times"
      }
      if {[llength $extra]} {
        lappend faults "the model times $check at [ports $extra], which the flat block leaves untimed"
      }

      # Compare the slack of every port
      # A wrong arc at a port that is not the worst of its group would leave
      # the worst slacks alone, so each port is held to the tolerance too.
      if {$widest ne ""} {
        lassign $widest port gap
        if {abs($gap) > $tolerance} {
          lappend faults [format "%s reads %.1f ps at the top against %.1f ps flat, the widest port difference (%s)" \
            $port [dict get $top_timed $port] [dict get $flat_timed $port] [signed $gap]]
        }
      }

      # Compare the worst slacks
      # The widest port difference is at least the difference of the worst
      # slacks, so this adds a line only where ports are missing.
      set difference ""
      if {$flat_worst ne "none" && $top_worst ne "none"} {
        set difference [expr {$top_worst - $flat_worst}]
        if {abs($difference) > $tolerance && ![llength $faults]} {
          set reading [expr {$difference > 0 ? "optimistic" : "pessimistic"}]
          lappend faults [format "top %.1f ps at %s against flat %.1f ps at %s, %.1f ps %s" \
            $top_worst [dict get $top_row port] $flat_worst [dict get $flat_row port] [expr {abs($difference)}] $reading]
        }
      }
      set columns {}
      foreach value [list $block_worst] {
        lappend columns [expr {$value eq "none" ? "untimed" : [format %.1f $value]}]
      }
      if {$block_worst eq "none" || $flat_worst eq "none"} {
        lappend columns -
      } else {
        lappend columns [format %.1f [expr {$block_worst - $flat_worst}]]
      }
      foreach value [list $flat_worst $top_worst] {
        lappend columns [expr {$value eq "none" ? "untimed" : [format %.1f $value]}]
      }
      if {$difference eq ""} {
        lappend columns -
      } else {
        lappend columns [signed $difference]
      }
      if {$widest eq ""} {
        lappend columns -
      } else {
        lappend columns [signed [lindex $widest 1]]
      }
      lappend columns "[dict size $top_timed]/[dict size $flat_timed]" [expr {[llength $faults] ? "FAIL" : "pass"}]
      puts [format "check_top: %-19s %-5s %9s %9s %9s %9s %9s %9s %9s  %s" $group $check {*}$columns]
      foreach fault $faults {
        lappend faults_here "$corner $group $check: $fault"
      }

      # Show the exceptions that the model leaves out
      # The flat run also times the plane writes without their multicycle
      # path. Where that moves the worst slack, the exception decides the
      # flat figure, and the top is shown without it and with it.
      if {[dict exists $flat flat_one $group $check]} {
        set one [dict get $flat flat_one $group $check worst]
        if {$one ne "none" && $flat_worst ne "none" && abs($one - $flat_worst) > 0.05} {
          set line [format "%s %s: the flat worst path has the multicycle from u_core_reset.release_stage\[1\] to m_pln_*, which the model leaves out. Flat without it %.1f ps, top %.1f ps (%s)." \
            $corner $group $one $top_worst [signed [expr {$top_worst - $one}]]]
          if {[dict exists $exception top $group $check]} {
            set relaxed [dict get $exception top $group $check worst]
            append line [format " With the two-cycle path set at the top, top %.1f ps against flat %.1f ps (%s)." \
              $relaxed $flat_worst [signed [expr {$relaxed - $flat_worst}]]]
          }
          lappend exceptions $line
        }
      }
    }
  }
  foreach line $exceptions {
    puts "check_top: $line"
  }
  foreach fault $faults_here {
    fail $fault
  }
}

# List what is not compared
puts ""
puts "check_top: not compared: rst_core_n, rst_reg_n, scan_en, scan_in and scan_out, which carry no data budget in functional mode, and the scan shift mode"

if {$failures} {
  puts "check_top: FAILED with $failures faults"
  exit 1
}
puts "check_top: PASS"
