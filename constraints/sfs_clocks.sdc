# Clocks of sfs

# Create both clocks on their ports, rising together
create_clock -name clk_core -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk_core]
create_clock -name clk_reg -period $reg_period -waveform [list 0 [expr {$reg_period / 2.0}]] [get_ports clk_reg]

# Set uncertainty
set_clock_uncertainty -setup 25 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_reg}]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_reg}]
}

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories
# The kit's SRAM views are typical only, so their delays take 10% each way and
# their setup checks 10% more.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells
