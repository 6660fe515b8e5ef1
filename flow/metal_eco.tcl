# Metal-only ECO of sfs

source flow/settings.tcl
source flow/common.tcl
source flow/timing.tcl

# Report a failed check
set failures 0
proc fail {message} {
  puts "metal_eco: FAIL $message"
  incr ::failures
}

# Stop the stage once a step has failed
proc stop_on_failures {step} {
  if {$::failures} {
    puts "metal_eco: stopped in $step after $::failures failures"
    exit 1
  }
}

# Drop the escapes from a name
proc plain {name} {
  string map {\\ {}} $name
}

# Check the inputs
foreach variable {ECO_BASE ECO_PATCH} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
stop_on_failures inputs
set base_dir $::env(ECO_BASE)
set patch_file $::env(ECO_PATCH)
set check_only [expr {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY) eq "1"}]
foreach file [list $base_dir/final.odb $base_dir/scan_chains.txt $base_dir/scan_order.txt $base_dir/spares.txt $patch_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
stop_on_failures inputs
file mkdir $build_dir
set started [clock seconds]

# Parse the patch
# Every line is read before anything is applied, so a patch with one bad line
# changes nothing.
set statements {}
set channel [open $patch_file]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {![llength $words]} {
    continue
  }
  set pin_pattern {^[^/]+/[^/]+$}
  lassign $words keyword first second third
  if {$keyword eq "use" && [llength $words] >= 3} {
    lappend statements [list $number use $first [lrange $words 2 end]]
  } elseif {$keyword eq "disconnect" && [llength $words] == 2 && [regexp $pin_pattern $first]} {
    lappend statements [list $number disconnect $first]
  } elseif {$keyword eq "connect" && [llength $words] == 4 && [regexp $pin_pattern $first]
      && ($second in {net new} || ($second eq "pin" && [regexp $pin_pattern $third]))} {
    lappend statements [list $number connect $first $second $third]
  } elseif {$keyword eq "scan" && [llength $words] == 4 && $second eq "after"} {
    lappend statements [list $number scan $first $third]
  } else {
    fail "line $number cannot be parsed: [string trim $line]"
  }
}
close $channel
stop_on_failures parsing
puts "metal_eco: read [llength $statements] statements from $patch_file"

# Open the base at both corners
set eco_dir $build_dir
set build_dir $base_dir
open_stage_corners final 1
set build_dir $eco_dir
set block [ord::get_db_block]

# Read the spare plan
# A spare is listed by its own name or by its group's name.
set listed [dict create]
set channel [open $base_dir/spares.txt]
foreach word [regexp -all -inline {\S+} [regsub -all -line {#.*$} [read $channel] ""]] {
  dict set listed $word 1
}
close $channel

# Read the scan chains
# Each chain is a list of rows {kind instance clock}, in order; a lockup row
# shares its position with the flop after it.
set chains [dict create]
set channel [open $base_dir/scan_order.txt]
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\d+)\s+(\d+)\s+(flop|lockup)\s+(\S+)\s+(\S+)$} $line -> chain position kind name clock]} {
    fail "cannot read the scan order line '$line'"
    continue
  }
  dict lappend chains $chain [list $kind $name $clock]
}
close $channel
set channel [open $base_dir/scan_chains.txt]
set chain_lines 0
set added_before 0
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^added\s+(\d+)\s} $line -> added_before]} {
    continue
  }
  if {![regexp {^chain\s+(\d+)\s+length\s+(\d+)\s+lockups\s+(\d+)\s} $line -> chain length lockups]} {
    fail "cannot read the scan chain line '$line'"
    continue
  }
  incr chain_lines
  set rows [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]
  set flops [llength [lsearch -all -index 0 $rows flop]]
  if {$flops != $length || [llength $rows] - $flops != $lockups} {
    fail "chain $chain lists $length flops and $lockups lockups, the scan order $flops and [expr {[llength $rows] - $flops}]"
  }
}
close $channel
if {$chain_lines != [dict size $chains]} {
  fail "scan_chains.txt lists $chain_lines chains, scan_order.txt [dict size $chains]"
}
stop_on_failures "reading the base"

# Record every cell and every wire
set recorded_cells [dict create]
foreach inst [$block getInsts] {
  dict set recorded_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Encode a net's wires for comparison
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set signature {}
  set count [$wire count]
  for {set index 0} {$index < $count} {incr index} {
    lappend signature [$wire getOpcode $index] [$wire getData $index]
  }
  return $signature
}

set recorded_wires [dict create]
foreach net [$block getNets] {
  dict set recorded_wires [$net getName] [wire_signature $net]
}
puts "metal_eco: recorded [dict size $recorded_cells] cells and the wires of [dict size $recorded_wires] nets"

# Find an instance pin of the patch
proc find_pin {text number} {
  set split [string last / $text]
  set inst_name [string range $text 0 $split-1]
  set pin_name [string range $text $split+1 end]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "line $number: no instance $inst_name"
    return ""
  }
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
    fail "line $number: [plain [$inst getName]] has no signal pin $pin_name"
    return ""
  }
  return $pin
}

# Name the group of a spare, or nothing for a base cell
proc spare_group {name} {
  if {[regexp {^(spare_(?:g|lane)\d\d)_([a-z]+\d*)$} [plain $name] -> group role]} {
    return $group
  }
  return ""
}

# Allow a pin to be changed
# A spare's pin may change only once a use line above has taken it. Kept
# cells and nets refuse new connections, so their marks are lifted here and
# put back before the database is saved.
set released {}
proc release_pin {pin number} {
  global taken released
  set inst [$pin getInst]
  if {[spare_group [$inst getName]] ne "" && ![dict exists $taken [plain [$inst getName]]]} {
    fail "line $number: [plain [$inst getName]] is a spare that no use line above has taken"
    return 0
  }
  foreach object [list $inst [$pin getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend released $object
    }
  }
  return 1
}

# Find the output of a cell
proc output_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# Find the port behind a net
# The search passes buffers, inverters and clock gates, and returns the port
# with the number of inversions on the way.
proc port_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list [$port getName] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set input CLK }
      BUF* - HB* { set input A }
      INV* {
        set input A
        incr inversions
      }
      default { return [list "the net [plain [$net getName]]" $inversions] }
    }
    set net [[$inst findITerm $input] getNet]
  }
  return [list nothing $inversions]
}

# Begin the routing session
# The global router follows every edit from here and routes what changed at
# the end of the session.
if {!$check_only} {
  global_route -start_incremental
}

# Apply the statements in order
set taken [dict create]
set touched [dict create]
set created {}
set scan_edits {}
foreach statement $statements {
  set failed_before $failures
  lassign $statement number action
  switch $action {
    use {
      lassign $statement number action name label
      set inst [$block findInst $name]
      set group [spare_group $name]
      if {$inst eq "NULL" || $group eq ""} {
        fail "line $number: $name is not a spare"
        continue
      }
      set name [plain [$inst getName]]
      if {![dict exists $listed $name] && ![dict exists $listed $group]} {
        fail "line $number: $name is not in the spare plan"
      } elseif {[$inst getPlacementStatus] ne "FIRM"} {
        fail "line $number: $name is [$inst getPlacementStatus], not FIRM like a spare"
      } elseif {[[$inst getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}} {
        fail "line $number: $name is a tie cell, whose net can be named directly"
      } elseif {[dict exists $taken $name]} {
        fail "line $number: $name is used twice"
      } else {
        foreach pin [$inst getITerms] {
          set mterm [$pin getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          set net [$pin getNet]
          if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || [$net getName] ne "${group}_zero")} {
            fail "line $number: $name is not free, since [$mterm getName] is not on ${group}_zero"
          } elseif {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
            fail "line $number: $name is not free, since [$mterm getName] drives [plain [$net getName]]"
          }
        }
        dict set taken $name [join $label " "]
      }
    }
    disconnect {
      lassign $statement number action text
      set pin [find_pin $text $number]
      if {$pin eq "" || ![release_pin $pin $number]} {
        continue
      }
      set net [$pin getNet]
      if {$net eq "NULL"} {
        fail "line $number: $text is not connected"
        continue
      }
      dict set touched [$net getName] $net
      $pin disconnect
    }
    connect {
      lassign $statement number action text kind source
      set pin [find_pin $text $number]
      if {$pin eq "" || ![release_pin $pin $number]} {
        continue
      }
      if {[$pin getNet] ne "NULL"} {
        fail "line $number: $text is on [plain [[$pin getNet] getName]], so it must be disconnected first"
        continue
      }
      switch $kind {
        net {
          set net [$block findNet $source]
          if {$net eq "NULL"} {
            fail "line $number: no net $source"
            continue
          }
        }
        new {
          if {[$block findNet $source] ne "NULL"} {
            fail "line $number: a net $source already exists"
            continue
          }
          set net [odb::dbNet_create $block $source]
          lappend created $source
        }
        pin {
          set source_pin [find_pin $source $number]
          if {$source_pin eq ""} {
            continue
          }
          set net [$source_pin getNet]
          if {$net eq "NULL"} {
            fail "line $number: $source is not connected"
            continue
          }
        }
      }
      if {[$net getSigType] in {POWER GROUND}} {
        fail "line $number: [plain [$net getName]] is a supply net"
        continue
      }
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend released $net
      }
      $pin connect $net
      dict set touched [$net getName] $net
    }
    scan {
      lassign $statement number action spare_name after_name
      set spare [$block findInst $spare_name]
      set after [$block findInst $after_name]
      if {$spare eq "NULL" || ![dict exists $taken [plain [$spare getName]]]} {
        fail "line $number: $spare_name is not a spare that a use line above has taken"
        continue
      }
      if {$after eq "NULL"} {
        fail "line $number: no instance $after_name"
        continue
      }
      set spare_input [$spare findITerm SI]
      set spare_output [output_pin $spare]
      if {$spare_input eq "NULL" || ![[$spare getMaster] isSequential] || $spare_output eq ""} {
        fail "line $number: [plain [$spare getName]] is not a scan flop"
        continue
      }
      if {[$spare_input getNet] ne "NULL"} {
        fail "line $number: [plain [$spare getName]]/SI is on [plain [[$spare_input getNet] getName]], so it must be disconnected first"
        continue
      }

      # Find the flop in its chain and the input that follows it
      # The next row's scan input, a lockup latch's data input or, at the end
      # of a chain, the input of the cell that drives the scan output.
      set found ""
      dict for {chain rows} $chains {
        set index [lsearch -exact -index 1 $rows [plain [$after getName]]]
        if {$index >= 0 && [lindex $rows $index 0] eq "flop"} {
          set found [list $chain $index]
          break
        }
      }
      if {$found eq ""} {
        fail "line $number: [plain [$after getName]] is not a flop of any scan chain"
        continue
      }
      lassign $found chain index
      set rows [dict get $chains $chain]
      set next [lindex $rows $index+1]
      if {$next eq ""} {
        set inputs {}
        set port [$block findBTerm "scan_out\[$chain\]"]
        if {$port ne "NULL" && [$port getNet] ne "NULL" && [set driver [[$port getNet] getFirstOutput]] ne "NULL"} {
          foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal]} {
              lappend inputs $pin
            }
          }
        }
        if {[llength $inputs] != 1} {
          fail "line $number: scan_out\[$chain\] is not driven by a buffer"
          continue
        }
        set next_input [lindex $inputs 0]
      } else {
        set next_input [[$block findInst [lindex $next 1]] findITerm [expr {[lindex $next 0] eq "flop" ? "SI" : "D"}]]
      }
      set hop [$next_input getNet]
      if {$hop eq "NULL"} {
        fail "line $number: the scan input after [plain [$after getName]] is not connected"
        continue
      }

      # Put the spare between the two
      # The spare's output net keeps its loads; an unconnected output gets a
      # new net.
      if {![release_pin $next_input $number] || ![release_pin $spare_input $number] || ![release_pin $spare_output $number]} {
        continue
      }
      $spare_input connect $hop
      set spare_net [$spare_output getNet]
      if {$spare_net eq "NULL"} {
        set spare_net [odb::dbNet_create $block "[plain [$spare getName]]_scan"]
        $spare_output connect $spare_net
        lappend created [$spare_net getName]
      }
      $next_input disconnect
      $next_input connect $spare_net
      dict set touched [$hop getName] $hop
      dict set touched [$spare_net getName] $spare_net
      set clock [lindex $rows $index 2]
      dict set chains $chain [linsert $rows $index+1 [list flop [plain [$spare getName]] $clock]]
      lappend scan_edits [list $number $spare $after]
      puts "metal_eco: line $number puts [plain [$spare getName]] into chain $chain after [plain [$after getName]]"
    }
  }
  if {$failures == $failed_before && $action ne "scan"} {
    puts "metal_eco: applied line $number, $action [lindex $statement 2]"
  }
}
stop_on_failures "applying the patch"

# Check the netlist as patched
# Every net has one driver and every input pin a net with a driver.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers {}
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend drivers [plain [$pin getName]]
    } else {
      incr loads
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      lappend drivers [$port getName]
    } else {
      incr loads
    }
  }
  if {[llength $drivers] > 1} {
    fail "net [plain [$net getName]] has [llength $drivers] drivers: [join $drivers { }]"
  } elseif {![llength $drivers] && $loads} {
    fail "net [plain [$net getName]] has $loads loads and no driver"
  }
}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$pin getNet] eq "NULL"} {
      fail "input [plain [$inst getName]]/[$mterm getName] is left unconnected"
    }
  }
}

# Check that every used spare drives a load
dict for {name label} $taken {
  set output [output_pin [$block findInst $name]]
  set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
  set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads < 1} {
    fail "the used spare $name ($label) drives no load"
  }
}

# Check each scan edit's clock and scan enable
# A spare is clocked from the same port as the flop it follows, with the same
# polarity, and shifts when the scan enable does.
foreach edit $scan_edits {
  lassign $edit number spare after
  set spare_clock [port_source [[$spare findITerm CLK] getNet]]
  set after_clock [port_source [[$after findITerm CLK] getNet]]
  if {[lindex $spare_clock 0] ne [lindex $after_clock 0] || ([lindex $spare_clock 1] - [lindex $after_clock 1]) % 2} {
    fail "line $number: [plain [$spare getName]] is clocked from [lindex $spare_clock 0] and [plain [$after getName]] from [lindex $after_clock 0], not one clock"
  }
  set enable [port_source [[$spare findITerm SE] getNet]]
  if {[lindex $enable 0] ne "scan_en" || [lindex $enable 1] % 2} {
    fail "line $number: the scan enable of [plain [$spare getName]] comes from [lindex $enable 0], not scan_en"
  }
}
stop_on_failures "the static checks"
puts "metal_eco: static checks pass, [llength $statements] statements, [dict size $taken] spares used, [dict size $touched] nets touched, [llength $created] of them new"
if {$check_only} {
  exit 0
}

# Take up the wires of the touched nets
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Route the touched nets
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[catch {detailed_route -output_drc $build_dir/metal_eco_violations.rpt -verbose 1} message]} {
  fail "the router stopped: $message"
  stop_on_failures routing
}
set violations [drt::detailed_route_num_drvs]
puts "metal_eco: $violations router violations left"
foreach object $released {
  $object setDoNotTouch 1
}
if {$violations > 0} {
  fail "$violations router violations left, see $build_dir/metal_eco_violations.rpt"
}

# Check the rules and the wiring over the whole die
drt::check_drc -output_file $build_dir/final_drc.rpt
set markers [report_entries $build_dir/final_drc.rpt]
puts "finish: $markers rule violations"
if {$markers > 0} {
  fail "$markers rule violations, see $build_dir/final_drc.rpt"
}
if {[catch {run_hooks finish} message]} {
  fail $message
}

# Compare every cell with the base
set moved 0
set resized 0
set restated 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $recorded_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $recorded_cells $name] master location orient status
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
  if {[$inst getPlacementStatus] ne $status} {
    incr restated
  }
}
set removed [expr {[dict size $recorded_cells] - ([llength [$block getInsts]] - $added)}]
foreach {count what} [list $moved moved $resized resized $added added $removed removed $restated "given another placement status"] {
  puts "metal_eco: $count cells $what"
  if {$count > 0} {
    fail "$count cells $what"
  }
}

# Count the nets whose wires changed
# The router may move a neighbour's wires to make room, so every net is
# compared, not only the touched ones.
set rerouted 0
set neighbours 0
set unrouted {}
foreach net [$block getNets] {
  set name [$net getName]
  set changed [expr {![dict exists $recorded_wires $name] || [dict get $recorded_wires $name] ne [wire_signature $net]}]
  if {$changed} {
    incr rerouted
    if {![dict exists $touched $name]} {
      incr neighbours
    }
  }
  if {[dict exists $touched $name] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [plain $name]
  }
}
puts "metal_eco: $rerouted nets rerouted, [expr {$rerouted - $neighbours}] of them touched and $neighbours neighbours"
if {[llength $unrouted]} {
  fail "[llength $unrouted] touched nets have no wires: [join [lrange $unrouted 0 9] { }]"
}
if {$failures} {
  save_stage metal_eco_failed
}
stop_on_failures "the routed checks"

# Time the new wires as finish does
if {[catch {extract_corners final} message]} {
  fail $message
  stop_on_failures extraction
}
report_clocks final
report_timing_area final

# Report the slack through each used spare
set spare_lines {}
dict for {name label} $taken {
  set pin [sta::find_pin "$name/[[[output_pin [$block findInst $name]] getMTerm] getName]"]
  set slacks [lmap property {slack_max slack_min} {
    set slack [get_property $pin $property]
    expr {![string is double -strict $slack] || abs($slack) > 1e6 ? "none" : [format %.1f $slack]}
  }]
  lappend spare_lines [format "  %s: setup slack %s ps, hold slack %s ps" $name {*}$slacks]
  puts "metal_eco: [string trim [lindex $spare_lines end]]"
}

# Report the clock leaf and arrival of each used flop
# The arrival is read as the flow reads it, against the range of its clock's
# sinks, at SS and FF in the functional mode.
set clock_lines {}
dict for {name label} $taken {
  set inst [$block findInst $name]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set leaf [plain [[[$inst findITerm CLK] getNet] getName]]
  set clock [lindex [port_source [[$inst findITerm CLK] getNet]] 0]
  set pin [sta::find_pin "$name/CLK"]
  set readings {}
  foreach corner {slow fast} {
    if {![info exists sink_arrivals($clock,$corner)]} {
      set sink_arrivals($clock,$corner) [dict values [clock_arrivals $clock $corner]]
    }
    set values $sink_arrivals($clock,$corner)
    lappend readings [format "%s %.1f ps in %.1f to %.1f" $corner [clock_arrival $pin $clock $corner] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  lappend clock_lines [format "  %s: %s leaf %s, %s" $name $clock $leaf [join $readings ", "]]
  puts "metal_eco: [string trim [lindex $clock_lines end]]"
}

# Write the database, the DEF and the netlist
save_stage final
set skipped_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $netlist_skipped_cells {
      if {[string match $pattern [$master getName]]} {
        lappend skipped_masters [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $skipped_masters $build_dir/final.v
puts "metal_eco: wrote $build_dir/final.v"

# Write the chains with the spares in place
set channel [open $build_dir/scan_order.txt w]
puts $channel "# chain position kind instance clock, written by flow/metal_eco.tcl"
set chain_lines {}
foreach chain [lsort -integer [dict keys $chains]] {
  set rows [dict get $chains $chain]
  set position 0
  foreach row $rows {
    lassign $row kind name clock
    puts $channel "$chain $position $kind $name $clock"
    if {$kind eq "flop"} {
      incr position
    }
  }
  set flops [lsearch -all -inline -index 0 $rows flop]
  lappend chain_lines [format "chain %2d length %4d lockups %d first %s last %s" $chain $position \
    [expr {[llength $rows] - $position}] [lindex $flops 0 1] [lindex $flops end 1]]
}
close $channel
# Say how many flops the fixes added
# The base's chains differ by at most one flop, and each added flop may widen
# that by one, so the shift test allows for them.
set flops_added [expr {$added_before + [llength [lsearch -all -index 1 $statements scan]]}]
set channel [open $build_dir/scan_chains.txt w]
puts $channel "# Scan chains of sfs, written by flow/metal_eco.tcl"
puts $channel [join $chain_lines "\n"]
puts $channel "added $flops_added flops by metal-only fixes"
close $channel
puts "metal_eco: wrote $build_dir/scan_chains.txt and $build_dir/scan_order.txt"

# Keep the spare plan beside the database, the used spares marked
# A later ECO reads it there, and finds the spares used here taken by their
# connections.
set channel [open $base_dir/spares.txt]
set plan [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set marked {}
foreach line $plan {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "cell" && [dict exists $taken [lindex $fields 1]]} {
    append line " used [dict get $taken [lindex $fields 1]]"
  }
  lappend marked $line
}
set channel [open $build_dir/spares.txt w]
puts $channel [join $marked "\n"]
close $channel

# Write the report
set lines [list "Metal-only ECO of sfs" "" \
  "base                 $base_dir" \
  "patch                $patch_file" \
  "statements applied   [llength $statements]" \
  "spares used          [dict size $taken]"]
dict for {name label} $taken {
  lappend lines "  $name: $label"
}
lappend lines "slack through the used spares, worst over every corner and mode" {*}$spare_lines
lappend lines "clock of each used flop, arrival against the range of its clock's sinks" {*}$clock_lines
lappend lines \
  "nets touched         [dict size $touched], [llength $created] of them new" \
  "nets rerouted        $rerouted, $neighbours of them untouched neighbours" \
  "cells moved          $moved" \
  "cells resized        $resized" \
  "cells added          $added" \
  "cells removed        $removed" \
  "router violations    $violations" \
  "rule violations      $markers"
foreach corner {slow fast shift_slow shift_fast} {
  set scene [sta::find_scene $corner]
  lappend lines [format "%-20s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [ps [sta::worst_slack_scene $scene max]] [ps [sta::worst_slack_scene $scene min]]]
}
lappend lines "run time             [expr {[clock seconds] - $started}] s"
set channel [open $build_dir/metal_eco.rpt w]
puts $channel [join $lines "\n"]
close $channel
foreach line [lrange $lines 2 end] {
  puts "metal_eco: $line"
}
