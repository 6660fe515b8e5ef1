# Global placement of sfs

source flow/settings.tcl
source flow/common.tcl

open_stage slices

# Spread the cells by timing and routing demand
global_placement -timing_driven -routability_driven -density $place_density

save_stage global_place
