# Kit cell models for gate-level simulation

# Find the kit's behavioral models
# The kit ships RVT models alone. Empty modules stand for its physical cells.
proc kit_model_files {} {
  if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set, so the kit's cell models cannot be found"
  }
  set folder $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
  set files {}
  foreach group {SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020} {
    lappend files $folder/asap7sc7p5t_$group.v
  }
  lappend files $folder/empty.v
  foreach file $files {
    if {![file readable $file]} {
      error "cannot read the cell model $file"
    }
  }
  return $files
}

# Read the module headers of Verilog files
# Each entry holds the port list and the port declarations, in order.
proc module_headers {files} {
  set headers [dict create]
  foreach file $files {
    set channel [open $file]
    set module ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*module\s+(\w+)\s*(.*)$} $line -> module rest]} {
        set ports ""
        regexp {^\(([^)]*)\)\s*;} $rest -> ports
        dict set headers $module [dict create ports [string map {" " ""} $ports] declarations {}]
        continue
      }
      if {$module ne "" && [regexp {^\s*(input|output)\s+([^;]+);} $line -> direction names]} {
        dict with headers $module {
          lappend declarations "$direction $names;"
        }
        continue
      }
      if {[regexp {^\s*endmodule} $line]} {
        set module ""
      }
    }
    close $channel
  }
  return $headers
}

# List the cell masters that a netlist instantiates
proc netlist_masters {netlist} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set masters [dict create]
  foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
    if {$master ni {module input output inout wire assign}} {
      dict incr masters $master
    }
  }
  return $masters
}

# Write models for the other threshold flavours
# An LVT or SLVT cell behaves as its RVT twin, so each gets a module of its own
# name that holds the kit's RVT model.
proc write_flavour_models {masters model_files extra_modules output} {
  set headers [module_headers $model_files]
  set channel [open $output w]
  puts $channel "// Threshold flavours of the kit's cell models, written by scripts/cell_models.tcl"
  set aliases 0
  foreach master [lsort [dict keys $masters]] {
    if {[dict exists $headers $master] || $master in $extra_modules} {
      continue
    }
    if {![regexp {^(\w+)_ASAP7_75t_(L|SL)$} $master -> cell flavour] || ![dict exists $headers ${cell}_ASAP7_75t_R]} {
      close $channel
      error "no model for the cell $master"
    }
    set header [dict get $headers ${cell}_ASAP7_75t_R]
    set ports [split [dict get $header ports] ,]
    puts $channel "\nmodule $master ([join $ports {, }]);"
    foreach declaration [dict get $header declarations] {
      puts $channel "  $declaration"
    }
    puts $channel "  ${cell}_ASAP7_75t_R twin ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
    puts $channel "endmodule"
    incr aliases
  }
  close $channel
  return $aliases
}
