source [file join [file dirname [info script]] $::env(DESIGN).vars.tcl]
set_thread_count $threads
set start [clock seconds]

read_db $build_dir/6_route.odb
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
unset_case_analysis [get_ports $scan_enable_port]

# timing of the routed wires
read_spef $build_dir/6_route.spef
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: routed worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]

# The route stage matched the clocks on global routes, which read the core tree slower than the extracted wires
# do (ctl_clk came out 43 ps late at SS in one layout). The delay chain is trimmed again on the extracted wires,
# where a removed buffer's loads keep their wires and read no new ones.
source [file join [file dirname [info script]] clock_match.tcl]
set clock_gaps {}
foreach {follower leader} $clock_matching {
  lappend clock_gaps [expr {[mean_register_latency $follower] - [mean_register_latency $leader]}]
}
set early_pins {}
foreach {clock masters} $balanced_block_clocks {
  set early_pins [concat $early_pins [early_block_clock_pins $clock $masters]]
}
set clocks_matched [expr {([llength $clock_gaps] == 0 || [tcl::mathfunc::max {*}$clock_gaps] < $clock_match_tolerance_ps)
                          && [llength $early_pins] == 0}]

# Only misses are mended, so a layout that meets both checks with their margins is left as routed.
if {$setup_before >= $eco_setup_margin_ps && $hold_before >= $eco_hold_margin_ps && $clocks_matched} {
  puts "eco: nothing to mend"
  write_db $build_dir/6_eco.odb
  exit 0
}

remove_fillers
global_route -start_incremental

proc delay_early_pins {early_pins} {
  global block_clock_delay_buffer
  foreach {pin count lead} $early_pins {
    set start [llength [get_cells -quiet block_clock_delay_[string map {. _ / _} [get_full_name $pin]]_*]]
    for {set step $start} {$step < $start + $count} {incr step} {
      set name block_clock_delay_[string map {. _ / _} [get_full_name $pin]]_$step
      insert_buffer -buffer_cell $block_clock_delay_buffer -load_pins [block_clock_delay_pin $pin] -buffer_name $name -net_name $name
    }
    puts [format "eco: %s %.1f ps early against the blocks' %s, %d delay buffers" [get_full_name $pin] $lead \
      [expr {$::block_clock_reference eq "latest" ? "latest pin" : "median"}] $count]
  }
}
delay_early_pins $early_pins

foreach {follower leader} $clock_matching {
  set removed [hasten_clock $follower $leader {}]
  puts [format "eco: %s delay chain of %d buffers, %d taken out, mean register arrival %.1f ps against %.1f ps on %s" \
    $follower [llength [delay_chain $follower]] $removed [mean_register_latency $follower] [mean_register_latency $leader] $leader]
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
# The resizer's hold repair, run here on the global routes, buffered about 350 paths of one slice to mend two
# endpoints. So each endpoint under the margin on the extracted wires gets one buffer of its own instead.
set mended 0
proc mend_hold {} {
  global mended eco_hold_margin_ps eco_setup_margin_ps eco_hold_buffer eco_hold_buffer_delay_ps
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_hold_margin_ps] {
    set pin [$path pin]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      puts [format "eco: hold %.1f ps at the port %s left as it is" [sta::time_sta_ui [$path slack]] $name]
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $eco_setup_margin_ps + $eco_hold_buffer_delay_ps} {
      puts [format "eco: hold %.1f ps at %s left, its setup slack is %.1f ps" [sta::time_sta_ui [$path slack]] $name $setup]
      continue
    }
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin -buffer_name hold_eco_$mended -net_name hold_eco_$mended
    puts [format "eco: hold %.1f ps at %s, one buffer" [sta::time_sta_ui [$path slack]] $name]
    incr mended
  }
}
if {$hold_before < $eco_hold_margin_ps} {
  mend_hold
}
if {$setup_before < $eco_setup_margin_ps} {
  repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin_ps
}
proc route_and_extract {} {
  global build_dir fill_cells platform
  detailed_placement
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build_dir/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/6_eco.spef
  read_spef $build_dir/6_eco.spef
}
route_and_extract
puts [format "eco: after repair worst setup %.1f ps, worst hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Routing the new buffers moves wires beside them, and a few other endpoints can fall under the hold margin.
# A block pin's delay buffers take a step that its own wires set, so a pin can still be early on the new
# extraction. Up to two more rounds mend both, one delay buffer a round at each early pin.
proc early_pins_now {} {
  global balanced_block_clocks
  set early {}
  foreach {clock masters} $balanced_block_clocks {
    foreach {pin count lead} [early_block_clock_pins $clock $masters] {
      lappend early $pin 1 $lead
    }
  }
  return $early
}
for {set round 2} {$round <= 3 && ([sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_margin_ps || [llength [early_pins_now]])} {incr round} {
  remove_fillers
  global_route -start_incremental
  delay_early_pins [early_pins_now]
  mend_hold
  route_and_extract
  puts [format "eco: round %d, worst setup %.1f ps, worst hold %.1f ps" $round [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
write_db $build_dir/6_eco.odb
puts [format "eco: %d s" [expr {[clock seconds] - $start}]]
