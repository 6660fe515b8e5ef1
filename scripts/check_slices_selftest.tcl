#!/usr/bin/env tclsh
# Lane slice check self-test

set usage "usage: tclsh scripts/check_slices_selftest.tcl -layout COMMAND -def ROUTED.def -parasitics ROUTED.spef -constraints SDC -cases DIR -work DIR"
set options [dict create -layout "" -def "" -parasitics "" -constraints constraints/sfs_func.sdc \
  -cases tests/cases/check_slices -work build/slices]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts stderr $usage
    exit 2
  }
  dict set options $name $value
}
foreach name {-layout -def -parasitics} {
  if {[dict get $options $name] eq ""} {
    puts stderr $usage
    exit 2
  }
}
set work [dict get $options -work]
file mkdir $work

# Run the check and return its exit code
# The layout command comes from the Makefile, and the check takes its files from
# the environment, since the layout tool passes no arguments to a script.
proc run_check {name database parasitics constraints} {
  global options work
  set ::env(SLICES_DATABASE) $database
  set ::env(SLICES_PARASITICS) $parasitics
  set ::env(SLICES_CONSTRAINTS) $constraints
  set log [file join $work selftest_$name.log]
  set command [concat [dict get $options -layout] scripts/check_slices.tcl]
  set code [catch {exec {*}$command >& $log} result details]
  if {$code == 0} {
    return [list 0 $log]
  }
  set error [dict get $details -errorcode]
  if {[lindex $error 0] eq "CHILDSTATUS"} {
    return [list [lindex $error 2] $log]
  }
  return [list 2 $log]
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Copy a DEF with one component moved east by whole sites
# The site width is the step of the first row, in database units.
proc move_component {source target register sites} {
  set input [open $source]
  set output [open $target w]
  set step ""
  set moved 0
  set components 0
  while {[gets $input line] >= 0} {
    if {$step eq "" && [regexp {^ROW \S+ \S+ \S+ \S+ \S+ DO \S+ BY \S+ STEP (\d+) } $line -> step]} {
      puts $output $line
      continue
    }
    if {[string match "COMPONENTS *" $line]} {
      set components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      set components 0
    }
    if {$components && [regexp {^\s+- (\S+) } $line -> name] && [string map {\\ {}} $name] eq $register} {
      if {$step eq "" || ![regexp {^(.*\( )(-?\d+)( -?\d+ \).*)$} $line -> head x tail]} {
        close $input
        close $output
        error "no row step or placement for $register in $source"
      }
      set line "$head[expr {$x + $sites * $step}]$tail"
      incr moved
    }
    puts $output $line
  }
  close $input
  close $output
  if {$moved != 1} {
    error "$register found $moved times in $source"
  }
  return $step
}

# Run the check on the routed design as it is
# Its verdict is shown but not judged, since each case only has to add its own
# fault. A case's expected line must be missing here, or the case proves nothing.
set misses 0
lassign [run_check routed [dict get $options -def] [dict get $options -parasitics] [dict get $options -constraints]] code log
set clean [read_text $log]
puts "selftest: routed design gives exit $code"
foreach line [regexp -all -inline -line {^check_slices: (?:FAIL|pass|PASS).*$} $clean] {
  puts "  $line"
}
if {$code != 0 && ![regexp {check_slices: (?:FAIL|PASS)} $clean]} {
  puts "selftest: MISS the routed design ends without a verdict, see $log"
  incr misses
}

# Fail each bad input for its own fault
set cases [lsort [glob -nocomplain -directory [dict get $options -cases] *.txt]]
if {![llength $cases]} {
  puts "selftest: MISS no cases in [dict get $options -cases]"
  incr misses
}
foreach case $cases {
  set name [file rootname [file tail $case]]
  set expected ""
  set database [dict get $options -def]
  set parasitics [dict get $options -parasitics]
  set constraints [dict get $options -constraints]
  foreach line [split [read_text $case] "\n"] {
    if {[regexp {^# expect: (.*)$} $line -> expected]} {
      continue
    }
    if {[regexp {^move (\S+) (-?\d+)$} $line -> register sites]} {
      set database [file join $work $name.def]
      set step [move_component [dict get $options -def] $database $register $sites]
      puts "selftest: $name moves $register by $sites sites of $step units in $database"
    } elseif {[regexp {^constraints (\S+)$} $line -> constraints]} {
      puts "selftest: $name reads $constraints"
    } elseif {[regexp {^parasitics (\S+)$} $line -> parasitics]} {
      puts "selftest: $name reads $parasitics"
    }
  }
  if {$expected eq ""} {
    puts "selftest: MISS $name has no expected line"
    incr misses
    continue
  }
  if {[string first $expected $clean] >= 0} {
    puts "selftest: MISS the routed design already prints '$expected'"
    incr misses
    continue
  }
  lassign [run_check $name $database $parasitics $constraints] code log
  set output [read_text $log]
  set found ""
  foreach line [split $output "\n"] {
    if {[string first $expected $line] >= 0} {
      set found $line
      break
    }
  }
  if {$code == 1 && $found ne ""} {
    puts "selftest: $name fails as it must"
    puts "  $found"
  } else {
    puts "selftest: MISS $name gave exit $code, expected 1 with '$expected', see $log"
    incr misses
  }
}

if {$misses} {
  puts "selftest: FAILED with $misses misses"
  exit 1
}
puts "selftest: PASSED, [llength $cases] cases"
