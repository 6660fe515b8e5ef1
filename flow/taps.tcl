# Well taps of sfs

source flow/settings.tcl
source flow/common.tcl

open_stage pins

# Cut the rows around the macros and place taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report the rows and taps
set block [ord::get_db_block]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
puts "taps: [llength [$block getRows]] rows, $taps taps and end caps"

save_stage taps
