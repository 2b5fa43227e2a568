source [file join [file dirname [info script]] $::env(DESIGN).vars.tcl]
set_thread_count $threads
set start [clock seconds]

read_db $build_dir/5_cts.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $lib_files($corner) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$design eq "bws_top"} {
  set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
  set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
# scan enable stays free through repair, as in the tree stage
unset_case_analysis [get_ports $scan_enable_port]

# global route
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $build_dir/6_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: after global route"
report_checks -path_delay max -format slack_only -digits 1
report_checks -path_delay min -format slack_only -digits 1

# The tree stage matched the clocks on estimated wires, and routed trunks run faster than those, so the
# delay chains are trimmed again on the global routes. The repair below routes the changed nets.
source [file join [file dirname [info script]] clock_match.tcl]
foreach {follower leader} $clock_matching {
  set removed [hasten_clock $follower $leader -global_routing]
  delay_clock $follower $leader -global_routing
  puts [format "route: %s delay chain of %d buffers, %d taken out, mean register arrival %.1f ps against %.1f ps on %s" \
    $follower [llength [delay_chain $follower]] $removed [mean_register_latency $follower] [mean_register_latency $leader] $leader]
}

# repair on global routes, then route the changes
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin_ps
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ps
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $build_dir/6_congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
repair_antennas
check_antennas

# fillers go in ahead of detailed routing, because decaps added after it can break spacing to wires
if {$design eq "bws_top"} {
  # the blockage over the first channel's rows is lifted, so that they take fill like every other row
  set block [ord::get_db_block]
  set west_slice [[$block findInst u_slice_0] getBBox]
  set east_slice [[$block findInst u_slice_1] getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= [$west_slice xMax] && [$box xMax] <= [$east_slice xMin]} {
      odb::dbBlockage_destroy $blockage
    }
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# detailed route
detailed_route -output_drc $build_dir/6_route_drc.rpt -droute_end_iter 64 -verbose 1
# a call that ends with markers left is continued, since each call goes on from the wires it left
for {set round 1} {$round <= 3 && [detailed_route_num_drvs] > 0} {incr round} {
  puts "route: [detailed_route_num_drvs] violations left, routing again"
  detailed_route -output_drc $build_dir/6_route_drc.rpt -droute_end_iter 64 -verbose 1
}
if {[detailed_route_num_drvs] > 0} {
  puts "route: [detailed_route_num_drvs] violations left"
  exit 1
}
check_antennas

write_db $build_dir/6_route.odb
write_def $build_dir/6_route.def
write_verilog $build_dir/6_route.v

# parasitics for the eco stage, taken after the database is written because extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_route.spef
puts [format "route: %d s" [expr {[clock seconds] - $start}]]
