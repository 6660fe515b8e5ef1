# Flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t

# Threshold flavours
# Synthesis maps to LVT and RVT. SLVT cells are read by the layout so that timing
# repair after the clock tree may use them, and stay barred until then.
set vt_synthesis {L R}
set vt_layout {L R SL}
set vt_barred_until_repair {SL}

# Cell libraries at the slow corner
proc slow_libraries {flavours} {
  global lib_dir
  set files {}
  foreach flavour $flavours {
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  }
  return $files
}

proc cell_lefs {flavours} {
  global lef_dir
  lmap flavour $flavours { string cat $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
}

# Memories
# The macros' Liberty is typical only and in ns, so it is read after every cell library.
set macro_masters {fakeram_256x128 fakeram7_256x256}
set macro_libraries [lmap name $macro_masters { string cat $lib_dir/$name.lib }]
set macro_lefs [lmap name $macro_masters { string cat $lef_dir/$name.lef }]

# Barred cells
# Fractional drives have poor pin access, DFFHQx4 has no scan twin, scan flops
# come in by the scan swap, latches and falling-edge flops are not used, and
# clock gates come only from the RTL's wrapper.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQ*
  DHL*
  DLL*
  SDF*
  ICG*
}

# Floorplan
# An empty core_size derives the outline from the netlist's area; a frozen
# outline gives {width height} in microns.
set core_size {}
set core_utilization 0.62
set core_aspect 2.0
set core_margin 2.16
set row_height 0.27
set site_width 0.054
set height_step 2.16
set width_step 0.432

# Zones from west to east, in microns from the core's west edge
set fifo_zone_west 12.0
set fifo_zone_east 62.0
set fifo_channel_width 16.0
set lane_zone_west 90.0
set lane_zone_east 160.0
set plane_zone_west 160.0
set east_strip_width 15.0

# Macro placement
set macro_halo 2.0
set mouth_depth 4.0
set macro_grid_y 0.048

# Pins
# Each group of ports takes a stretch of one edge, given as shares of that
# edge's length from its south or west end.
set pin_sides {
  {s_pix_*}                                 left   0.0  0.5
  {s_coef_*}                                left   0.5  1.0
  {m_pln_*}                                 right  0.0  1.0
  {clk_core clk_reg rst_core_n rst_reg_n}   bottom 0.0  0.03
  {s_axil_*}                                bottom 0.03 0.5
  {scan_*}                                  bottom 0.5  1.0
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set pin_layers_allowed {M4 M5 M6}

# Routing layers
# Signals may use M1 to M7. M1 carries the cells' pins and rails, so routing
# starts on M2.
set routing_layers_allowed {M1 M2 M3 M4 M5 M6 M7}
set signal_layers M2-M7
set clock_layers M4-M7

# Taps
# Each row gets a tap every 50 um, offset by 25 um from its neighbours, so every
# well lies within about 13 um of a tap, well inside the kit's 30 um rule.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# Scan swap
# Only the four reset synchronizer flops, which have an asynchronous clear,
# stay out of the chains.
set scan_exempt_master DFFASRHQNx1
set scan_exempt_count 4
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Lane slices
set slice_rows 28
set slice_count 24
set slice_columns {
  e2        0.0
  e3        28.0
  e4        44.0
  e5        54.0
  threshold 60.5
  e6        63.5
}
set slice_column_pitch 1.728

# Placement
# The placed utilization counts cells and macros over the core, taps aside; it
# starts near 62% and gains the buffers of placement repair.
set place_density 0.70
set placed_utilization_window {0.61 0.66}
