#!/usr/bin/env tclsh
# Top timing check self-test

set usage "usage: tclsh scripts/check_top_selftest.tcl -layout COMMAND -model SLOW.lib -cases DIR -work DIR"
set options [dict create -layout "" -model "" -cases tests/cases/top_timing -work build/top/selftest]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts stderr $usage
    exit 2
  }
  dict set options $name $value
}
foreach name {-layout -model} {
  if {[dict get $options $name] eq ""} {
    puts stderr $usage
    exit 2
  }
}
set work [dict get $options -work]
set model [dict get $options -model]
file mkdir $work
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_top_selftest: FAIL $message"
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Run one timing session of the check and return its exit code
# The layout tool passes no arguments to a script, so the session takes its
# settings from the environment.
proc run_session {name settings} {
  global options work
  set base [list TOP_WORK $work TOP_CORNER slow TOP_VIEWS [file dirname [dict get $options -model]]]
  foreach {key value} [concat $base $settings] {
    set ::env($key) $value
  }
  set log [file join $work $name.log]
  set code [catch {exec {*}[dict get $options -layout] scripts/check_top.tcl >& $log}]
  foreach {key value} $settings {
    unset ::env($key)
  }
  puts "check_top_selftest: $name session [expr {$code ? "failed" : "done"}], log $log"
  return $code
}

# Compare a top run with the flat run and return the exit code and output
proc run_compare {top} {
  global work
  set code [catch {exec tclsh scripts/check_top_compare.tcl -work $work -corners slow -top $top} output]
  return [list $code $output]
}

# Find the end of the group that opens on a line
proc group_end {lines first} {
  set depth 0
  for {set index $first} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth == 0} {
      return $index
    }
  }
  error "unbalanced braces from line [expr {$first + 1}]"
}

# Write a damaged copy of the model
# Only the named pin's timing groups of the named type change. The model
# keeps its early times in the groups with an sdf_cond, so the late arc is
# the one without.
proc damage_model {source target case} {
  set lines [split [read_text $source] "\n"]
  set pin_line [lsearch -exact $lines "    pin(\"[dict get $case pin]\") \{"]
  if {$pin_line < 0} {
    error "pin [dict get $case pin] is not in $source"
  }
  set pin_end [group_end $lines $pin_line]
  set edits 0
  set output [lrange $lines 0 $pin_line]
  set index [expr {$pin_line + 1}]
  while {$index < $pin_end} {
    set line [lindex $lines $index]
    if {[string trim $line] ne "timing() \{"} {
      lappend output $line
      incr index
      continue
    }
    set last [group_end $lines $index]
    set group [lrange $lines $index $last]
    set type_matches [expr {[lsearch -exact $group "        timing_type : [dict get $case timing_type];"] >= 0}]
    set early [expr {[lsearch -glob $group "*sdf_cond*"] >= 0}]
    set arc_matches [expr {[dict get $case arc] eq "any" || [dict get $case arc] eq ($early ? "early" : "late")}]
    if {$type_matches && $arc_matches} {
      incr edits
      if {[dict get $case edit] eq "scale"} {
        set group [scale_delays $group [dict get $case factor]]
      } else {
        set group {}
      }
    }
    lappend output {*}$group
    set index [expr {$last + 1}]
  }
  lappend output {*}[lrange $lines $pin_end end]
  if {$edits == 0} {
    error "no [dict get $case arc] [dict get $case timing_type] group on pin [dict get $case pin]"
  }
  set channel [open $target w]
  puts -nonewline $channel [join $output "\n"]
  close $channel
  return $edits
}

# Scale the delay or check tables of a timing group, leaving the transitions
proc scale_delays {group factor} {
  set scaled {}
  set inside 0
  foreach line $group {
    if {[regexp {^\s+(cell_(rise|fall)|(rise|fall)_constraint)\(} $line]} {
      set inside 1
    } elseif {[regexp {^\s+(rise|fall)_transition\(} $line]} {
      set inside 0
    }
    if {$inside && [regexp {^(.*values\(|\s*")(.*)$} $line -> head tail]} {
      set line $head[regsub -all {\d+\.?\d*} $tail {[format %.2f [expr {\0 * $factor}]]}]
      set line [subst -novariables -nobackslashes $line]
    }
    lappend scaled $line
  }
  return $scaled
}

# Time the flat block and the undamaged model
if {[run_session flat_slow {TOP_SIDE flat}]} {
  fail "the flat timing run failed, see $work/flat_slow.log"
}
if {[run_session top_slow {TOP_SIDE top}]} {
  fail "the top timing run failed, see $work/top_slow.log"
}
if {[run_session top_exception_slow [list TOP_SIDE top TOP_PLANE_EXCEPTION 1 TOP_RESULT $work/top_exception_slow.txt]]} {
  fail "the top timing run with the plane-write exception failed"
}
lassign [run_compare top] code clean_output
puts "check_top_selftest: undamaged model, comparison exit code $code, [regexp -all {check_top: FAIL} $clean_output] faults"

# Each damaged model must fail with its own line
foreach case_file [lsort [glob -nocomplain [dict get $options -cases]/*.txt]] {
  set name [file rootname [file tail $case_file]]
  set case [dict create arc any factor 1.0]
  foreach line [split [read_text $case_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    dict set case [lindex $line 0] [lindex $line 1]
  }
  puts "check_top_selftest: $case_file"
  set damaged [file join $work $name.lib]
  if {[catch {damage_model $model $damaged $case} edits]} {
    fail "$name: the damaged model could not be written: $edits"
    continue
  }
  puts "check_top_selftest: $name: [dict get $case edit] on $edits timing groups of [dict get $case pin]"
  if {[run_session $name [list TOP_SIDE top TOP_MODEL $damaged TOP_RESULT $work/${name}_slow.txt]]} {
    fail "$name: the top timing run failed"
    continue
  }
  lassign [run_compare $name] code output
  set expected [dict get $case expect]
  set own {}
  foreach line [split $output "\n"] {
    if {[string first "check_top: $expected" $line] == 0} {
      lappend own $line
    }
  }
  if {$code == 0} {
    fail "$name: the comparison passed the damaged model"
  } elseif {![llength $own]} {
    fail "$name: no line begins with '$expected'"
  } elseif {[string first [lindex $own 0] $clean_output] >= 0} {
    fail "$name: the undamaged model gives the same line"
  } else {
    puts "  [lindex $own 0]"
  }
}

if {$failures} {
  puts "check_top_selftest: FAILED with $failures faults"
  exit 1
}
puts "check_top_selftest: every damaged model failed with its own line"
