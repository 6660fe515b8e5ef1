#!/usr/bin/env tclsh
# Scan shift simulation

set usage "usage: tclsh scripts/scan_shift.tcl -netlist NETLIST.v -chains scan_chains.txt -order scan_order.txt -work DIR -simulator COMMAND \[-break CASE\]"
set options [dict create -netlist "" -chains "" -order "" -work "" -simulator "" -break ""]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts stderr $usage
    exit 2
  }
  dict set options $name $value
}
foreach name {-netlist -chains -order -work -simulator} {
  if {[dict get $options $name] eq ""} {
    puts stderr $usage
    exit 2
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/cell_models.tcl

proc fail {message} {
  puts "scan_shift: FAIL $message"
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

# Read the chains that stitching wrote
set lengths [dict create]
set lockups 0
set added 0
foreach line [split [read_file [dict get $options -chains]] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^added\s+(\d+)\s+flops by metal-only fixes$} $line -> added]} {
    continue
  }
  if {![regexp {^chain\s+(\d+)\s+length\s+(\d+)\s+lockups\s+(\d+)\s+first\s+\S+\s+last\s+\S+$} $line -> chain length count]} {
    fail "cannot read the chain line '$line'"
  }
  dict set lengths $chain $length
  incr lockups $count
}
set netlist [dict get $options -netlist]
set text [read_file $netlist]
if {![regexp {input\s+\[(\d+):0\]\s+scan_in\s*;} $text -> top_bit]} {
  fail "$netlist has no scan_in bus"
}
set chain_count [expr {$top_bit + 1}]
if {[dict size $lengths] != $chain_count} {
  fail "[dict size $lengths] chains listed for $chain_count scan ports"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $lengths $chain]} {
    fail "chain $chain is not listed"
  }
}
set chain_lengths [dict values $lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
set total [tcl::mathop::+ {*}$chain_lengths]
puts "scan_shift: $chain_count chains of $shortest to $longest flops, $total in all, $lockups lockup latches"
# Allow for the flops that metal-only fixes added
# Stitching balances the chains to within one flop, and a fix that adds a flop
# lengthens only the chain that it joins.
if {$longest - $shortest > 1 + $added} {
  fail "chain lengths differ by [expr {$longest - $shortest}], more than 1 + $added added by fixes"
}
if {$added} {
  puts "scan_shift: $added flops added by metal-only fixes, so the chains may differ by [expr {1 + $added}]"
}

# Count the scan flops and latches of the netlist
set masters [netlist_masters $netlist]
set scan_flops 0
set latches 0
dict for {master count} $masters {
  if {[string match SDF* $master]} {
    incr scan_flops $count
  }
  if {[string match DLL* $master]} {
    incr latches $count
  }
}
puts "scan_shift: $netlist holds $scan_flops scan flops and $latches latches"

# Leave out the unused spare flops
# A spare flop whose clock is still on its group's tie-low net stands outside
# the chains by design. One that a fix has clocked must be in a chain. The
# netlist writer lists the pins in no fixed order, so the clock pin is found by
# its name anywhere in the connection list.
set channel [open $netlist]
set text [read $channel]
close $channel
set tied_spares 0
foreach {- group pins} [regexp -all -inline -lineanchor {^\s*SDF\S+\s+(spare_(?:g|lane)\d+)_\S+\s+\(([^;]*)\);} $text] {
  if {[regexp {\.CLK\s*\(\s*([^\s)]+)\s*\)} $pins -> clock] && $clock eq "${group}_zero"} {
    incr tied_spares
  }
}
if {$tied_spares} {
  puts "scan_shift: $tied_spares spare flops with their clocks tied off are in no chain"
  incr scan_flops -$tied_spares
}
if {$scan_flops != $total || $latches != $lockups} {
  fail "the chains hold $total flops and $lockups latches, the netlist $scan_flops and $latches"
}

# Damage a copy for a test case
# A case file holds one line 'open CHAIN POSITION', which leaves that flop's
# scan input unconnected, or 'swap CHAIN POSITION', which swaps the scan inputs
# of that flop and the next.
set work [dict get $options -work]
file mkdir $work
if {[dict get $options -break] ne ""} {
  set order [dict create]
  foreach line [split [read_file [dict get $options -order]] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\d+)\s+(\d+)\s+(flop|lockup)\s+(\S+)\s+(\S+)$} $line -> chain position kind name clock]} {
      fail "cannot read the order line '$line'"
    }
    if {$kind eq "flop"} {
      dict set order $chain,$position $name
    }
  }
  set edits [regexp -all -inline -line {^\s*(open|swap)\s+(\d+)\s+(\d+)\s*$} [read_file [dict get $options -break]]]
  if {[llength $edits] != 4} {
    fail "the case [dict get $options -break] holds no single 'open' or 'swap' line"
  }
  lassign $edits - action chain position

  proc instance_span {text name} {
    set pattern [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] ? "$name (" : "\\$name "}]
    set start [string first $pattern $text]
    if {$start < 0} {
      fail "the netlist has no instance $name"
    }
    list $start [string first ";" $text $start]
  }

  proc scan_input {text name} {
    lassign [instance_span $text $name] start end
    if {![regexp {\.SI\(([^)]*)\)} [string range $text $start $end] -> net]} {
      fail "$name has no scan input"
    }
    return $net
  }

  proc set_scan_input {text_name name net} {
    upvar $text_name text
    lassign [instance_span $text $name] start end
    set body [string range $text $start $end]
    regsub {\.SI\([^)]*\)} $body ".SI($net)" body
    set text [string replace $text $start $end $body]
  }

  set first [dict get $order $chain,$position]
  if {$action eq "open"} {
    set_scan_input text $first ""
    puts "scan_shift: case leaves the scan input of $first open"
  } else {
    set second [dict get $order $chain,[expr {$position + 1}]]
    set first_net [scan_input $text $first]
    set second_net [scan_input $text $second]
    set_scan_input text $first $second_net
    set_scan_input text $second $first_net
    puts "scan_shift: case swaps the scan inputs of $first and $second"
  }
  set netlist $work/broken.v
  set channel [open $netlist w]
  puts -nonewline $channel $text
  close $channel
}
unset text

# List the sources
set sram_models [glob -nocomplain $root/tb/models/*.sv]
if {[catch {
  set model_files [kit_model_files]
  set sram_modules [dict keys [module_headers $sram_models]]
  set aliases [write_flavour_models $masters $model_files $sram_modules $work/flavours.v]
} message]} {
  fail $message
}
puts "scan_shift: kit cell models with $aliases flavour aliases, [llength $sram_models] memory models"
set channel [open $work/files.f w]
foreach file $model_files {
  puts $channel "-v $file"
}
foreach file [concat $sram_models [list $work/flavours.v $netlist $root/scripts/scan_shift.sv]] {
  puts $channel $file
}
close $channel

# Run the simulator
set plusargs [lmap chain [lsort -integer [dict keys $lengths]] { string cat +length_ $chain = [dict get $lengths $chain] }]
set log $work/scan_shift.log
puts "scan_shift: simulating $netlist, log in $log"
set start [clock seconds]
if {[catch {open "|[dict get $options -simulator] -f $work/files.f $plusargs 2>@1"} pipe]} {
  fail "cannot start the simulator: $pipe"
}
set log_channel [open $log w]
set results [dict create]
set summary ""
set errors 0
while {[gets $pipe line] >= 0} {
  puts $log_channel $line
  if {[regexp {^scan_shift: chain (\d+) length (-?\d+) expected (\d+) inverted (yes|no) compared (\d+) mismatches (\d+) (PASS|FAIL)$} $line -> chain measured expected inverted compared mismatches verdict]} {
    dict set results $chain [list $measured $expected $verdict]
    puts $line
  } elseif {[regexp {^scan_shift: (\d+) of (\d+) chains failed$} $line -> failed checked]} {
    set summary [list $failed $checked]
    puts $line
  } elseif {[regexp {^scan_shift: (shifting|\d+ cycles shifted)} $line]} {
    puts $line
  } elseif {[string match "scan_shift:*" $line]} {
    puts "scan_shift: FAIL unparsed report line '$line'"
    incr errors
  } elseif {[regexp -nocase {error|fatal} $line]} {
    puts "scan_shift: simulator: $line"
    incr errors
  }
}
close $log_channel
set status 0
if {[catch {close $pipe} message options_out]} {
  set code [lindex [dict get $options_out -errorcode] 0]
  set status [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options_out -errorcode] 2] : -1}]
}
puts "scan_shift: simulator ended with status $status after [expr {[clock seconds] - $start}] s"

# Judge the run
set failures $errors
if {$status != 0} {
  puts "scan_shift: FAIL the simulator ended with status $status"
  incr failures
}
if {$summary eq ""} {
  puts "scan_shift: FAIL the bench wrote no summary"
  incr failures
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $results $chain]} {
    puts "scan_shift: FAIL no result for chain $chain"
    incr failures
    continue
  }
  lassign [dict get $results $chain] measured expected verdict
  if {$measured < 0} {
    puts "scan_shift: FAIL chain $chain never showed a known bit at scan_out\[$chain\]"
    incr failures
  } elseif {$verdict ne "PASS" || $measured != [dict get $lengths $chain]} {
    puts "scan_shift: FAIL chain $chain measured $measured flops against [dict get $lengths $chain]"
    incr failures
  }
}
if {$failures} {
  puts "scan_shift: FAILED"
  exit 1
}
puts "scan_shift: PASSED, $chain_count chains of $shortest to $longest flops shifted and compared"
