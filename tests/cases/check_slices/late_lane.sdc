# Functional mode with a late lane

source [file join [file dirname [info script]] ../../../constraints/sfs_func.sdc]

# Derate the registers of lane 11
# Their clock-to-output delay grows by about 45 ps, which puts lane 11 well
# below every other lane.
set_timing_derate -late 1.50 -cell_delay [get_cells {u_lanes.g_lane\[11\].u_lane.*}]
