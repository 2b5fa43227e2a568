set design bws_slice
# the product's design description names the build folder, bws_slice or bws_slice_2lane
set product bws_slice
if {[info exists ::env(DESIGN)]} {
  set product $::env(DESIGN)
}
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir build/$product
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# inputs
set netlist build/$product/synth/bws_slice.v
set sdc constraints/bws_slice_func.sdc
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x21}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
}

array set corner_code {slow SS typical TT fast FF}
foreach corner {slow typical fast} {
  set code $corner_code($corner)
  set lib_files($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend lib_files($corner) \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_2*.lib*]] 0]
    }
  }
  foreach master $macro_masters {
    lappend lib_files($corner) $platform/lib/NLDM/$master.lib
  }
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* ICG*}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# floorplan
set site asap7sc7p5t
set core_utilization 0.53
# scan flops, taps, port, clock, repair and hold buffers grow the synthesized area (routed over synthesized cell area)
set placement_growth 1.213
set core_margin_x 1.08
# the south core edge lies on both the row grid and the macro pin step
set core_margin_y 2.16
# macro pins lie 0.06 um above a 0.048 um step, so origins on that step put them on the M4 tracks
set macro_pin_grid 0.048
set macro_gap 1.08
set macro_row_halo {2.0 2.0}
set min_row_band 14.0
set pin_edge_band 4.0
# the scan pins' share of the strip edge, from its west end
set scan_pin_span 12.0
set strip_edge top
# The clock pin stands three quarters of the way east. The PLL keep-out covers about x 3 to 63 um of the second
# column's slices, and with the pin in the middle the top's clock wire to them went round it, so that their
# registers came 16 to 22 ps after the others at SS.
set clock_pin_share 0.75
set link_edge bottom
# the top's M7 strap pairs over a slice: offset, pitch and width of a pair with its spacing, in um
set top_strap_columns {2.0 2.7 1.568}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_vertical M5
set pin_layer_horizontal M4

# power grid
set supply_pin_layer M6
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set macro_m5_strap {-width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.3}

# scan
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$}
set scan_keep_patterns {{sync[^./]*[./]stage(\$|$|_reg)}}
set scan_enable_port scan_en
set tie_low_cell TIELOx1_ASAP7_75t_R
# until the chains are stitched after placement, a scan output may have no timed path
set unstitched_scan_ports {scan_out*}
set scan_chain_count 4
set scan_row_pitch 5.4
set scan_out_buffer BUFx2_ASAP7_75t_R

# placement
set port_buffer BUFx4_ASAP7_75t_R
set fast_ports {}
set static_ports {test_mode scan_en}
set place_density 0.62
set min_slack_ps {core_clk -50}

# spare gates: a group near every register of the units named, inputs held low, outputs open
# The kit has no mux cell, so AO22x1 with the group's inverter on the select stands in for one.
set spare_units {g_lane* u_link_tx_* u_link_ctrl.* u_interp.*}
set spare_group {INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R
  OR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_bin_um 2.0
set spare_reach_um 18.0
set spare_max_um 20.0

# clock tree
set clock_estimate_layer M5
set macro_clock_pin_names {clk rclk wclk}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew_ps 40
set macro_clock_buffer BUFx12_ASAP7_75t_L
# Each SRAM's clock buffer hangs this many levels above its nearest register leaf. Clocked with their leaves the
# SRAMs arrived about 20 ps after the registers that drive them, and their 50 ps input hold took about 680 hold
# buffers a slice.
set macro_clock_tap_levels 2
# Every register at a slice port must lie within 30 ps of the block's mean with the top's, and at 25 ps the link
# registers at the south edge came 28 ps apart at SS in one layout against 18 ps at 12.
set clock_max_skew_ps 12
# At 20 ps the routed slack was whatever the repair happened to leave, from 40 to 60 ps in trials.
set setup_margin_ps 50
set hold_margin_ps 15
# hardened blocks whose clock pins are balanced against each other
set balanced_block_clocks {}
set block_clock_delay_buffer {}
set block_clock_delay_step_ps 0
set clock_matching {}

# routing and fill
set route_adjustments {M2-M6 0.25}
# every threshold flavour needs fillers of its own implant
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# eco on the routed database: mends only what misses these margins
set eco_setup_margin_ps 5
# Sign-off read an input port's hold 6 ps below the flow, since it takes another register as the mean arrival
# that the port budgets count from, so the routed layout keeps the repair's own margin.
set eco_hold_margin_ps 15
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_buffer_delay_ps 20
