# Flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t

# Speed grade
# One layout serves both grades, so every stage times it at the faster one,
# whose constraints differ from the slower grade's only in the periods.
set flow_constraints constraints/sfs_1500_func.sdc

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
# The outline is frozen with the RTL: 380.16 x 190.08 um of core, 2:1 with the
# long axis east-west, sized for 62% utilization of cells and macros by the
# synthesized netlist of the frozen RTL. An empty core_size would derive it from
# the netlist's area again.
set core_size {380.16 190.08}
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
# Plane macros that stand back to back keep two sites apart. Their M4
# obstructions fill them to the edge, and the kit asks 0.072 um between wide
# M4 shapes, which abutting macros break.
set macro_halo 2.0
set mouth_depth 4.0
set macro_grid_y 0.048
set macro_pair_gap 0.108

# Pins
# Each group of ports takes a stretch of one edge, given as shares of that
# edge's length from its south or west end. The pins were placed so up to
# release 1.3, and every later layout takes those places from pin_places, so
# that the die and pins stay the same for both speed grades.
set pin_places flow/pin_places.txt
set pin_sides {
  {s_pix_*}                                 left   0.0  0.5
  {s_coef_*}                                left   0.5  1.0
  {m_pln_*}                                 right  0.0  1.0
  {clk_core clk_reg rst_core_n rst_reg_n}   bottom 0.0  0.03
  {s_axil_*}                                bottom 0.03 0.5
  {scan_*}                                  bottom 0.5  1.0
}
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

# Spare cells
# Groups of spares go after scan stitching: one at the control registers for
# every spare_control_share of them in each tile, then more wherever a row
# lies farther than spare_reach_plan from a group's centre. The
# finished layout must keep every cell within spare_reach_limit of a whole
# group. A register counts as control when its name holds at most
# spare_control_bits bits.
set spare_control_bits 40
set spare_tile 25.0
set spare_control_share 25
set spare_reach_plan 22.0
set spare_reach_limit 25.0

# Placement
# The placed utilization counts cells and macros over the core, taps aside; it
# starts near 62% and gains the buffers of placement repair.
set place_density 0.70
set placed_utilization_window {0.61 0.66}

# Corners
# Setup is repaired at the slow corner and hold at the fast corner (FF, 0.77 V,
# 0 C). The memories' typical view serves both.
proc fast_libraries {flavours} {
  string map {_SS_ _FF_} [slow_libraries $flavours]
}

# Clock tree
# Both trunks run from the clock pins at the southwest corner north along the
# west strip and then east to the centre of their sinks, on M6 and M7 at the
# least width and twice the spacing. A buffer at the pin drives the whole trunk
# to the root, since each further stage costs more than the wire it shortens.
# Every clock cell is SLVT.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_spacing 400.0
set trunk_layers M6-M7
set clock_max_skew 40
set gate_master ICGx4_ASAP7_75t_SL

# Port buffers
# Every port that meets logic gets a buffer at its pin before the tree.
set port_buffer BUFx4_ASAP7_75t_R

# Lane leaves
# Each slice has a west leaf for the E2 and E3 columns and an east leaf for
# the rest, in row 14 of the slice, each of the size from the list that
# clocks both sides alike. A spine of three balanced levels above a
# buffer in the middle of the array drives them, each buffer in the middle of
# the slices it serves.
set lane_leaf_groups {
  west {e2 e3}
  east {e4 e5 threshold e6}
}
set lane_leaf_row 14
set lane_leaf_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set spine_buffer BUFx12f_ASAP7_75t_SL
set spine_fanouts {2 2 2 3}

# Memory clock gates
# Each memory's own clock gate hangs on the nearest tree net that leads the
# clock's mean by 45 to 90 ps, about one gate with the memory's 25 fF behind
# it, and takes the size that comes nearest to the mean. The two smaller gates
# give the memory's 25 fF an edge of 60 to 93 ps at TT, past the 60 ps that
# sign-off allows a clock pin, so they are left out, and no size is taken
# whose edge at the slow corner is over memory_slew_limit.
set memory_lead_window {45 90}
set memory_gate_masters {ICGx5_ASAP7_75t_SL ICGx4_ASAP7_75t_SL}
set memory_slew_limit 80

# Register clock padding
# The padding steps in BUFx24 stages, whose delay scales between the corners
# most nearly as the core tree does (about 8 ps of drift against 23 ps for
# BUFx4 stages); the last pad is whichever size comes nearest.
set pad_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

# Limits that the clock reports hold the trees to, in ps
set insertion_limit 380
set skew_limit 60
set port_window 20
set port_leaf_tolerance 10
set port_branch_levels 3
# Sign-off holds clock edges to 60 ps at TT, which is about 80 ps at SS.
set port_leaf_slew 50
set balance_window 10
set lane_spread_limit 5

# Timing repair
# Hold is repaired 4 ps past the uncertainty. The routed stages extract as
# sign-off does, and the flow's last hold slack at FF equalled sign-off's to
# 0.1 ps, so the margin only covers the wires that the ECO routes again. At
# 1.5 GHz the finish stage read the coefficient port registers up to 2 ps
# worse than the ECO, whose repair had stopped there at +1.5 ps.
set hold_margin 4
set slvt_share_limit 0.35

# Delay cells
# Hold repair may use the kit's delay cells, which the bar on fractional
# drives would also catch. One of them gives 15 to 38 ps at FF for the area of
# a small buffer. The ECO's repair leaves out the fastest, which it stacked two
# or three deep.
set eco_hold_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Input ports
# The input port registers are repaired for hold at global route, where their
# cells are placed and routed with the rest, and with 4 ps more in hand, since
# the routed estimate read repaired ends up to a few ps better than the
# extraction. Each port needs about 30 ps at FF. Held to the two slowest
# delay cells, the repair took up to 216 ps of the coefficient ports' setup at
# SS, where these cells are three times slower, so every delay cell and the
# buffers stay open to it.
set groute_hold_margin 6
set port_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Global route
# Every signal layer keeps a quarter of its tracks for the detailed router,
# as the kit's own script does.
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Extraction
# OpenROAD extracts in a session of its own, on a fixed thread count.
set extraction_rules $platform_dir/rcx_patterns.rules
set extraction_threads 4

# ECO
# Setup is repaired on the extracted wires to 30 ps of slack. Hold repair may
# not take a path below eco_hold_setup_floor, which keeps 13 ps of setup at SS
# for the 1.5 GHz grade with room for sign-off's extraction, which read setup up
# to 4.1 ps worse than this one. With the floor at 30 ps, hold repair stopped
# the coefficient port registers at +0.9 ps at FF, and the finish stage's
# extraction read -0.2 ps.
set eco_setup_margin 30
set eco_hold_setup_floor 20

# Lane speed
# Repair leaves the lanes as synthesized, so their flavours are chosen once,
# alike in every lane, where their places are final: lane paths short of
# lane_place_aim on the placement's wire estimate are made faster at
# placement, and those still short of lane_setup_aim on the routed wires are
# made faster once more in the ECO. The routed lanes read about 10 ps better
# than the placement's estimate, so they reach routing near 30 ps and the ECO
# corrects a few hundred cells. Sign-off's setup slack at SS must stay above
# 25 ps.
set lane_place_aim 20
set lane_setup_aim 36

# Finish
# Filler cells of every flavour close the gaps in the rows, so that each gap
# takes the implant of its neighbours. Decaps are left out, since cells added
# after routing must not touch the wires.
set filler_cells [concat {*}[lmap flavour $vt_layout { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
set netlist_skipped_cells {FILLER* TAPCELL*}

# GDS
# The kit's memories have no layout and stay empty cells in the GDS.
set gds_cells [lmap flavour $vt_layout { string cat $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]
set gds_tech $platform_dir/KLayout/asap7.lyt
set gds_allow_empty {^fakeram}
