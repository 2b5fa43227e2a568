set design bws_top
# the product's design description names the build folder, bws_top or bws_top_2lane
set product bws_top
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
set netlist build/$product/synth/bws_top.v
set sdc constraints/bws_top_func.sdc
# the slice of the same product
set slice_build build/[string map {bws_top bws_slice} $product]
set slice_views $slice_build/views
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views $::env(SLICE_VIEWS)
}

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {bws_slice}
set macro_lefs [list $slice_views/bws_slice.lef]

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
  lappend lib_files($corner) $slice_views/bws_slice_$corner.lib
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* ICG*}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# floorplan
set site asap7sc7p5t
# 4.05 um puts the core corner on both the site and the row grid
set margin 4.05
set row_margin 0.54
set channel 8.0
set strip_height 52.0
set fence_utilization 0.56
# scan flops, port, clock, repair and hold buffers grow the synthesized area (measured on the routed top)
set placement_growth 1.296
set pll_width 60.0
set pll_height 40.0
set pll_center_share [expr {1.0 / 3}]
set pll_obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
# rows stop 1 um short of each slice, which leaves 6 um rows in the channels, each with an endcap at either end
set macro_row_halo {1.0 1.08}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_vertical M5
set pin_layer_horizontal M4

# power grid
set rail_width 0.018
# The stacks from the rails to each M7 strap pair take horizontal tracks in their column, and at a 10.8 um pitch the
# fence's east-west wiring overflowed there in every trial. At 21.6 um the clock buffers between two straps in the
# fence dropped 0.96% on VDD, and at 18 um 0.66%, without overflow. A pair stands at 110 um, in the first channel.
set m7_strap {-width 0.544 -spacing 0.48 -pitch 18.0 -offset 2.0}
# each slice draws its current at one point in the static analysis, so its M7 straps are four times as dense
set slice_m7_strap {-width 0.544 -spacing 0.48 -pitch 2.7 -offset 2.0}
# The margin rows' M7 stubs end at the slices and reach the mesh only through M8, so VDD and VSS straps on M8
# stand within 3 um of each other: 0.96 um wide (under the 1 um at which spacing doubles) at a 3 um pitch.
set m8_strap {-width 0.96 -spacing 0.54 -pitch 3.0 -offset 1.0}
set m9_strap {-width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set bump_pitch 50.0
set bump_pad 16.0
set bump_strap_reach 2.0

# scan
set scan_flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$}
set scan_keep_patterns {{_rst_sync[./]stage_n}}
set scan_enable_port scan_en
set tie_low_cell TIELOx1_ASAP7_75t_R
# until the chains are stitched after placement, a scan output may have no timed path
set unstitched_scan_ports {scan_out*}
set scan_core_chain_count 8
set slice_chain_listing $slice_build/scan_chains.txt
set scan_row_pitch 5.4
set scan_out_buffer BUFx2_ASAP7_75t_R

# placement
set port_buffer BUFx4_ASAP7_75t_R
set fast_port_buffer BUFx12f_ASAP7_75t_L
set fast_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set static_ports {test_mode scan_en}
set place_density 0.70
set min_slack_ps {core_clk -50 ctl_clk -100}

# spare gates: a group near every register of the units named, inputs held low, outputs open
# The kit has no mux cell, so AO22x1 with the group's inverter on the select stands in for one.
set spare_units {u_slot_seq.* u_table_loader.* u_attitude.*}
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
set macro_clock_tap_levels 1
set clock_max_skew_ps 25
# The top's repair is taken back whole when it ends worse than it began, and with 50 ps it did so on the path
# from scan_in[3] to its slice, which has about 46 ps.
set setup_margin_ps 45
set hold_margin_ps 15
# ctl_clk registers meet core_clk top registers within 30 ps (aim 10)
# hardened blocks whose clock pins are balanced against each other
set balanced_block_clocks {core_clk bws_slice}
# delay of one BUFx2 on a slice clock pin at SS, measured on the routed top (4 buffers added 94.7 ps)
set block_clock_delay_buffer BUFx2_ASAP7_75t_L
set block_clock_delay_step_ps 24
# routed slice pins more than the tolerance early against the slices' median get delay buffers
set block_clock_reference median
# a level of delay in front of the top's register subtrees where they run early against the slices
set top_clock_delay_buffer BUFx4_ASAP7_75t_L
set top_clock_delay_step_ps 15
set top_clock_delay_max_levels 3
set clock_matching {ctl_clk core_clk}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_match_tolerance_ps 10
set clock_match_max_buffers 40

# routing and fill
set route_adjustments {M2-M7 0.10}
# every threshold flavour needs fillers of its own implant
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# eco on the routed database: mends only what misses these margins
# The repair ahead of routing leaves the top about 50 ps, limited by 50 ps of skew between leaves of the
# attitude unit, so the eco sizes on the routed wires up to this margin.
set eco_setup_margin_ps 75
# Sign-off read an input port's hold 6 ps below the flow, since it takes another register as the mean arrival
# that the port budgets count from, so the routed layout keeps the repair's own margin.
set eco_hold_margin_ps 15
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_buffer_delay_ps 20
