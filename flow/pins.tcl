# Pin placement of sfs

source flow/settings.tcl
source flow/common.tcl

open_stage macros
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Check the die against the frozen one
# Both speed grades keep the die and pins of release 1.3, so that a top can take
# either without a floorplan change. The places were read from that release's
# DEF; the sides and layers follow the pin_sides and pin_layers settings.
set places [open $pin_places]
set count 0
while {[gets $places line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    units {
      if {[lindex $words 1] != [$block getDbUnitsPerMicron]} {
        error "pins: $pin_places counts [lindex $words 1] units a micron"
      }
    }
    die {
      set die [$block getDieArea]
      set frozen [lmap index {2 3 6 7} { lindex $words $index }]
      if {$frozen ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
        error "pins: the die differs from the frozen die $frozen"
      }
    }
    pin {
      # Draw the pin at its frozen place
      lassign $words - name direction layer_name - x0 y0 - - x1 y1 - - x y
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "pins: $name of $pin_places is no port of sfs"
      }
      if {[$bterm getIoType] ne $direction} {
        error "pins: $name is an [$bterm getIoType] port, and $pin_places has it as $direction"
      }
      set layer [$tech findLayer $layer_name]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
      $pin setPlacementStatus PLACED
      incr count
    }
  }
}
close $places

# Check that every port has its pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    error "pins: [$bterm getName] has no frozen place"
  }
}
puts "pins: $count pins placed as frozen in $pin_places"

save_stage pins
