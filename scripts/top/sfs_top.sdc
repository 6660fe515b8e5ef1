# Timing top of sfs

# The caller sets core_period in ps for the speed grade, core_early,
# core_late, register_early and register_late, the early and late clock
# arrival in ps at the register from which the block's port budgets count, at
# the corner being timed, and plane_exception to 1 to relax the plane writes
# at the top.
foreach name {core_period core_early core_late register_early register_late plane_exception} {
  if {![info exists $name]} {
    error "sfs_top.sdc: set $name before reading the constraints"
  }
}

set reg_period [expr {2.0 * $core_period}]

# Clocks at the block's pins
# The clocks are propagated, so the model's arcs keep the block's own
# insertion. An ideal clock takes the model's clock tree path back out.
create_clock -name clk_core -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk_core]
create_clock -name clk_reg -period $reg_period -waveform [list 0 [expr {$reg_period / 2.0}]] [get_ports clk_reg]
set_propagated_clock [get_clocks {clk_core clk_reg}]

# Clocks of the neighbours
# The block's budgets count from the clock arrival at the register nearest
# its mean, so the neighbours' registers are clocked as that register is,
# early and late, as a chip tree balanced with the block would clock them.
# A source latency takes no derate, so these are the derated arrivals.
create_clock -name neighbour_core -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]]
create_clock -name neighbour_reg -period $reg_period -waveform [list 0 [expr {$reg_period / 2.0}]]
set_clock_latency -source -early $core_early [get_clocks neighbour_core]
set_clock_latency -source -late $core_late [get_clocks neighbour_core]
set_clock_latency -source -early $register_early [get_clocks neighbour_reg]
set_clock_latency -source -late $register_late [get_clocks neighbour_reg]

# Set uncertainty
set all_clocks [get_clocks {clk_core clk_reg neighbour_core neighbour_reg}]
set_clock_uncertainty -setup 25 $all_clocks
set_clock_uncertainty -hold 10 $all_clocks

# Drive and load the ports as the block's own constraints do
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" *]
set_load 3 [get_ports -filter "direction == output" *]

# Derate the top's cells and wires, but not the model
# The model already holds the block's derated delays and checks, so a derate
# at the top would count the block's on-chip variation twice.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set model_cells [get_lib_cells */sfs]
if {[llength $model_cells] != 1} {
  error "sfs_top.sdc: found [llength $model_cells] library cells named sfs, expected the model alone"
}
set_timing_derate -early 1.0 -cell_delay $model_cells
set_timing_derate -late 1.0 -cell_delay $model_cells

# Hold scan off
set_case_analysis 0 [get_ports scan_en]

# Pixel stream
set pixel_inputs [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tuser s_pix_tlast}]
set_input_delay -clock neighbour_core -max 300 $pixel_inputs
set_input_delay -clock neighbour_core -min 0 $pixel_inputs
set_output_delay -clock neighbour_core -max 300 [get_ports s_pix_tready]
set_output_delay -clock neighbour_core -min 0 [get_ports s_pix_tready]

# Coefficient stream
set coefficient_inputs [get_ports {s_coef_tdata[*] s_coef_tvalid s_coef_tuser s_coef_tlast}]
set_input_delay -clock neighbour_core -max 380 $coefficient_inputs
set_input_delay -clock neighbour_core -min 0 $coefficient_inputs
set_output_delay -clock neighbour_core -max 380 [get_ports s_coef_tready]
set_output_delay -clock neighbour_core -min 0 [get_ports s_coef_tready]

# Plane writes
set plane_outputs [get_ports {m_pln_tdata[*] m_pln_tvalid m_pln_tlast m_pln_row[*] m_pln_plane[*]}]
set_output_delay -clock neighbour_core -max 330 $plane_outputs
set_output_delay -clock neighbour_core -min 0 $plane_outputs
set_input_delay -clock neighbour_core -max 330 [get_ports m_pln_tready]
set_input_delay -clock neighbour_core -min 0 [get_ports m_pln_tready]

# Give the plane writes two cycles
# The block times its core reset release into the plane-write port gates over
# two cycles, and the model has no pin to name that start, so this relaxes
# every plane-write path of the top.
if {$plane_exception} {
  set_multicycle_path -setup 2 -from [get_clocks clk_core] -to $plane_outputs
  set_multicycle_path -hold 1 -from [get_clocks clk_core] -to $plane_outputs
}

# Register interface
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay -clock neighbour_reg -max 740 $register_inputs
set_input_delay -clock neighbour_reg -min 0 $register_inputs
set_output_delay -clock neighbour_reg -max 740 $register_outputs
set_output_delay -clock neighbour_reg -min 0 $register_outputs
