#!/usr/bin/env tclsh
# SLVT share check

set limit 0.35
set usage "usage: tclsh scripts/check_slvt.tcl NETLIST.v|LAYOUT.def"
if {[llength $argv] != 1} {
  puts stderr $usage
  exit 2
}
set path [lindex $argv 0]

proc fail {message} {
  puts "check_slvt: FAIL $message"
  exit 1
}

if {![file readable $path]} {
  fail "cannot read $path"
}
set channel [open $path]
set text [read $channel]
close $channel

# Collect the instance masters
# A DEF lists them under COMPONENTS and a netlist as cell instances. Every
# statement of either must be understood, so that no cell goes uncounted.
set masters {}
if {[string match *.def $path]} {
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  if {$start < 0 || $end < 0} {
    fail "$path has no COMPONENTS section"
  }
  regexp {^\nCOMPONENTS\s+(\d+)\s*;} [string range $text $start [expr {$start + 40}]] -> declared
  set body [string range $text [string first "\n" $text [expr {$start + 1}]] $end]
  foreach statement [split $body ";"] {
    set statement [string trim [string map {"\n" " "} $statement]]
    if {$statement eq ""} {
      continue
    }
    if {![regexp {^-\s+\S+\s+(\S+)} $statement -> master]} {
      fail "cannot read the component '[string range $statement 0 80]'"
    }
    lappend masters $master
  }
  if {![info exists declared] || $declared != [llength $masters]} {
    fail "the COMPONENTS section declares [expr {[info exists declared] ? $declared : "no count of"}] components and lists [llength $masters]"
  }
} else {
  set modules [regexp -all -inline {\n\s*module\s} "\n$text"]
  if {[llength $modules] != 1} {
    fail "$path holds [llength $modules] modules, expected one flat module"
  }
  set text [regsub -all {/\*.*?\*/} $text ""]
  set text [regsub -all -line {//.*$} $text ""]
  foreach statement [split $text ";"] {
    set statement [string trim [string map {"\n" " " "\t" " "} $statement]]
    if {$statement eq "" || [regexp {^(module|input|output|inout|wire|assign|endmodule)\M} $statement]} {
      continue
    }
    if {[regexp {^endmodule\s*$} $statement]} {
      continue
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement -> master]} {
      fail "cannot read the statement '[string range $statement 0 80]'"
    }
    lappend masters $master
  }
}
unset text

# Count the standard cells by threshold flavour
# Taps, fillers and end caps carry no function and are left out; macros are
# not standard cells.
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set physical 0
set macros 0
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$} $master]} {
    incr physical
  } elseif {[regexp {^\w+_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour]} {
    dict incr counts $flavour
  } elseif {[regexp {^fakeram} $master]} {
    incr macros
  } else {
    fail "the cell $master is neither a kit standard cell nor a memory"
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  fail "$path holds no standard cell"
}
set share [expr {double([dict get $counts SL]) / $cells}]
puts [format "check_slvt: %s: %d standard cells, SLVT %d, LVT %d, RVT %d, SRAM %d; %d physical cells and %d macros left out" \
  $path $cells [dict get $counts SL] [dict get $counts L] [dict get $counts R] [dict get $counts SRAM] $physical $macros]
if {$share > $limit} {
  fail [format "SLVT share %.2f%% is over the limit of %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
}
puts [format "check_slvt: PASSED, SLVT share %.2f%% within %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
