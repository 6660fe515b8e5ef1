# Functional mode of sfs, either speed grade

# Divide the register clock by two
# clk_reg is divided outside the block and rises with every second clk_core
# edge. Its period is exactly twice the core period, because 1481.5 ps against
# 740.7 ps lets the edges drift apart until some pairs are 0.1 ps apart. The
# grade's own file sets core_period before it reads this one.
set reg_period [expr {2.0 * $core_period}]
set scan_budget [expr {$core_period / 2.0}]

source [file join [file dirname [info script]] sfs_clocks.sdc]

# Hold the scan enable low
# The tester holds scan_en low in functional operation, which also keeps every
# clock gate under its functional enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] sfs_ports.sdc]
source [file join [file dirname [info script]] sfs_resets.sdc]

# Bound the scan inputs and drop the scan outputs
# With scan_en held low by the case analysis above, every scan flop takes its D
# input, so a scan input can change no flop and the scan outputs carry no data
# the tester samples. The scan inputs are timed against both clocks for the
# shift mode, so in this mode they keep a bound with no hold check, which the
# crossing rules ask of a path between the two clocks, in place of a false path.
# The bound is the shift period, the only mode in which these paths carry data.
set shift_period 5000
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Give the plane-write reset gates two cycles
# The port gates of m_pln_* take the core reset's synchronized release, which is
# placed at the southwest corner, far from the east edge. When the release rises the
# output registers behind the gates are still held at zero by the synchronous reset
# for two more edges, so no gate output can change before then. The assertion
# plane_port_quiet_at_release in the scheduler checks this in every simulation.
set release_clock_pin [get_pins {u_core_reset.release_stage[1]*/CLK}]
set_multicycle_path -setup 2 -from $release_clock_pin -to $plane_outputs
set_multicycle_path -hold 1 -from $release_clock_pin -to $plane_outputs
