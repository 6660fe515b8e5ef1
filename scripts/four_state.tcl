#!/usr/bin/env tclsh
# Four-state reset simulation

set usage "usage: tclsh scripts/four_state.tcl (-netlist NETLIST.v | -rtl design.json) -work DIR -simulator COMMAND \[-break CASE\]"
set options [dict create -netlist "" -rtl "" -work "" -simulator "" -break ""]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts stderr $usage
    exit 2
  }
  dict set options $name $value
}
if {[dict get $options -work] eq "" || [dict get $options -simulator] eq ""
    || ([dict get $options -netlist] eq "") == ([dict get $options -rtl] eq "")
    || ([dict get $options -break] ne "" && [dict get $options -netlist] eq "")} {
  puts stderr $usage
  exit 2
}
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/cell_models.tcl

proc fail {message} {
  puts "four_state: FAIL $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set work [dict get $options -work]
file mkdir $work
set sram_models [glob -nocomplain $root/tb/models/*.sv]
if {[llength $sram_models] != 2} {
  fail "expected two memory models in tb/models, found [llength $sram_models]"
}
if {[catch {
  set model_files [kit_model_files]
  set sram_modules [dict keys [module_headers $sram_models]]
} message]} {
  fail $message
}

# Cut the register behind an output port
# A case file holds one line 'cut PORT'. The flop that drives the port, through
# buffers and inverters, loses its D input, so it never takes a reset value.
proc cut_register {text_name port headers} {
  upvar $text_name text
  set drivers [dict create]
  set instances [dict create]
  foreach {statement master name body} [regexp -all -inline {\n\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(((?:[^;])*?)\);} $text] {
    regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} model
    if {![dict exists $headers $model]} {
      continue
    }
    set outputs {}
    foreach declaration [dict get $headers $model declarations] {
      if {[regexp {^output\s+(.*);$} $declaration -> names]} {
        lappend outputs {*}[split [string map {" " ""} $names] ,]
      }
    }
    set pins [dict create]
    foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
      dict set pins $pin $net
      if {$pin in $outputs} {
        dict set drivers $net $name
      }
    }
    dict set instances $name [dict create master $master pins $pins]
  }
  set net $port
  for {set depth 0} {$depth < 8} {incr depth} {
    if {![dict exists $drivers $net]} {
      fail "no cell drives $net"
    }
    set name [dict get $drivers $net]
    set pins [dict get $instances $name pins]
    if {[dict exists $pins CLK] && [dict exists $pins D]} {
      set start [string first "$name " $text]
      set end [string first ";" $text $start]
      set body [string range $text $start $end]
      regsub {\.D\s*\([^()]*\)} $body ".D()" body
      set text [string replace $text $start $end $body]
      return [string trimleft $name \\]
    }
    if {![dict exists $pins A] || [dict size $pins] != 2} {
      fail "$port is driven through [dict get $instances $name master] $name, which is neither a flop nor a buffer"
    }
    set net [dict get $pins A]
  }
  fail "no flop within 8 cells of $port"
}

# List the sources
if {[dict get $options -netlist] ne ""} {
  set netlist [dict get $options -netlist]
  set text [read_file $netlist]
  if {[dict get $options -break] ne ""} {
    set edits [regexp -all -inline -line {^\s*cut\s+(\w+)\s*$} [read_file [dict get $options -break]]]
    if {[llength $edits] != 2} {
      fail "the case [dict get $options -break] holds no single 'cut' line"
    }
    set port [lindex $edits 1]
    set register [cut_register text $port [module_headers $model_files]]
    puts "four_state: case cuts the D input of $register, which drives $port"
    set netlist $work/broken.v
    set channel [open $netlist w]
    puts -nonewline $channel $text
    close $channel
  }
  unset text
  if {[catch {
    set aliases [write_flavour_models [netlist_masters $netlist] $model_files $sram_modules $work/flavours.v]
  } message]} {
    fail $message
  }
  puts "four_state: netlist $netlist with the kit cell models and $aliases flavour aliases"
  set design_files [list $work/flavours.v $netlist]
} else {
  set description [read_file [dict get $options -rtl]]
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> list]} {
    fail "cannot find the file list in [dict get $options -rtl]"
  }
  set design_files [lmap file [regexp -all -inline {"[^"]+"} $list] { file join $root [string trim $file \"] }]
  puts "four_state: RTL of [llength $design_files] files"
}
set channel [open $work/files.f w]
foreach file $model_files {
  puts $channel "-v $file"
}
foreach file [concat $sram_models $design_files [list $root/scripts/four_state.sv]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  puts $channel $file
}
close $channel

# Run the simulator
set log $work/four_state.log
puts "four_state: simulating from X, log in $log"
set start [clock seconds]
if {[catch {open "|[dict get $options -simulator] -f $work/files.f 2>@1"} pipe]} {
  fail "cannot start the simulator: $pipe"
}
set log_channel [open $log w]
set releases 0
set summary ""
set errors 0
while {[gets $pipe line] >= 0} {
  puts $log_channel $line
  if {[regexp {^four_state: (core|register) reset released after \d+ \w+ cycles at [0-9.]+ ns$} $line]} {
    incr releases
    puts $line
  } elseif {[regexp {^four_state: (\d+) core cycles checked, (\d+) unknown and (\d+) nonzero samples$} $line -> cycles unknown nonzero]} {
    set summary [list $cycles $unknown $nonzero]
    puts $line
  } elseif {[regexp {^four_state: FAIL } $line]} {
    puts $line
    incr errors
  } elseif {[string match "four_state:*" $line]} {
    puts "four_state: FAIL unparsed report line '$line'"
    incr errors
  } elseif {[regexp -nocase {error|fatal} $line]} {
    puts "four_state: simulator: $line"
    incr errors
  }
}
close $log_channel
set status 0
if {[catch {close $pipe} message options_out]} {
  set code [dict get $options_out -errorcode]
  set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
}
puts "four_state: simulator ended with status $status after [expr {[clock seconds] - $start}] s"

# Judge the run
set failures $errors
if {$status != 0} {
  puts "four_state: FAIL the simulator ended with status $status"
  incr failures
}
if {$releases != 2} {
  puts "four_state: FAIL $releases of 2 reset releases reported"
  incr failures
}
if {$summary eq "" || [lindex $summary 0] == 0} {
  puts "four_state: FAIL the bench checked no cycle"
  incr failures
} elseif {[lindex $summary 1] != 0 || [lindex $summary 2] != 0} {
  incr failures
}
if {$failures} {
  puts "four_state: FAILED"
  exit 1
}
puts "four_state: PASSED, no control output unknown in [lindex $summary 0] core cycles after reset"
