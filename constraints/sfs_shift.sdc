# Scan shift mode of sfs

set core_period 5000.0
set reg_period 5000.0
set scan_budget 1000

source [file join [file dirname [info script]] sfs_clocks.sdc]

# Hold the scan enable high
# Shift runs at 200 MHz on both clock ports with scan_en high, which also opens
# every clock gate.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] sfs_ports.sdc]
source [file join [file dirname [info script]] sfs_resets.sdc]
