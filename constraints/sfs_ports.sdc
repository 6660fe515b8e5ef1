# Ports of sfs

# Load outputs
set_load 3 [all_outputs]

# Drive inputs
# The hand-off timing models are written with ideal inputs, because a driving
# cell here would be counted into every arc of the model, and the top times
# its own drivers.
if {![info exists ::views_ideal_inputs] || !$::views_ideal_inputs} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Measure from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]
set register_side [at_mean_arrival clk_reg]

# Pixel stream
set pixel_inputs [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tuser s_pix_tlast}]
set_input_delay {*}$core_side -max 300 $pixel_inputs
set_input_delay {*}$core_side -min 0 $pixel_inputs
set_output_delay {*}$core_side -max 300 [get_ports s_pix_tready]
set_output_delay {*}$core_side -min 0 [get_ports s_pix_tready]

# Coefficient stream
set coefficient_inputs [get_ports {s_coef_tdata[*] s_coef_tvalid s_coef_tuser s_coef_tlast}]
set_input_delay {*}$core_side -max 380 $coefficient_inputs
set_input_delay {*}$core_side -min 0 $coefficient_inputs
set_output_delay {*}$core_side -max 380 [get_ports s_coef_tready]
set_output_delay {*}$core_side -min 0 [get_ports s_coef_tready]

# Plane writes
set plane_outputs [get_ports {m_pln_tdata[*] m_pln_tvalid m_pln_tlast m_pln_row[*] m_pln_plane[*]}]
set_output_delay {*}$core_side -max 330 $plane_outputs
set_output_delay {*}$core_side -min 0 $plane_outputs
set_input_delay {*}$core_side -max 330 [get_ports m_pln_tready]
set_input_delay {*}$core_side -min 0 [get_ports m_pln_tready]

# Register interface
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$register_side -max 740 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 740 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# Scan
# A chain may start or end in either clock domain, so the scan ports are timed
# against both clocks.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_side -max $scan_budget $scan_inputs
set_input_delay {*}$core_side -min 0 $scan_inputs
set_input_delay {*}$register_side -add_delay -max $scan_budget $scan_inputs
set_input_delay {*}$register_side -add_delay -min 0 $scan_inputs
set_output_delay {*}$core_side -max $scan_budget $scan_outputs
set_output_delay {*}$core_side -min 0 $scan_outputs
set_output_delay {*}$register_side -add_delay -max $scan_budget $scan_outputs
set_output_delay {*}$register_side -add_delay -min 0 $scan_outputs
