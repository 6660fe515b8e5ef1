#!/usr/bin/env tclsh
# Floorplan check self-test

set options [dict create -def "" -settings flow/settings.tcl -cases tests/cases/floorplan]
foreach {name value} $argv {
  dict set options $name $value
}
set check [file join [file dirname [info script]] check_floorplan.tcl]
set command [list [info nameofexecutable] $check -def [dict get $options -def] -settings [dict get $options -settings]]

# Run the check and return its exit code and output
proc run_check {command} {
  set code [catch {exec {*}$command 2>@1} output options]
  if {$code == 0} {
    return [list 0 $output]
  }
  set error [dict get $options -errorcode]
  if {[lindex $error 0] eq "CHILDSTATUS"} {
    return [list [lindex $error 2] $output]
  }
  return [list 2 $output]
}

# Pass the placed design as it is
set misses 0
lassign [run_check $command] code output
if {$code == 0} {
  puts "selftest: the placed design passes"
} else {
  puts "selftest: MISS the placed design fails, so no case below can show anything"
  puts $output
  incr misses
}

# Fail each damaged copy for its own fault
set cases [lsort [glob -nocomplain -directory [dict get $options -cases] *.txt]]
if {![llength $cases]} {
  puts "selftest: MISS no cases in [dict get $options -cases]"
  incr misses
}
foreach case $cases {
  set channel [open $case]
  set expected ""
  foreach line [split [read $channel] "\n"] {
    regexp {^# expect: (.*)$} $line -> expected
  }
  close $channel
  lassign [run_check [concat $command [list -mutate $case]]] code output
  set found [expr {$expected ne "" && [string first $expected $output] >= 0}]
  if {$code == 1 && $found} {
    puts "selftest: [file tail $case] fails as it must: [lindex [split [lindex [regexp -all -inline -line {^check_floorplan: FAIL .*$} $output] 0] \n] 0]"
  } else {
    puts "selftest: MISS [file tail $case] gave exit $code, expected 1 with '$expected'"
    puts $output
    incr misses
  }
}

if {$misses} {
  puts "selftest: FAILED with $misses misses"
  exit 1
}
puts "selftest: PASSED, [llength $cases] cases"
