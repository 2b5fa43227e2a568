source [file join [file dirname [info script]] $::env(DESIGN).vars.tcl]
set_thread_count $threads
set start [clock seconds]

# release 1.1's routed slice and its sign-off parasitics
set base_dir $::env(ECO_BASE)
set parasitics_dir $::env(ECO_PARASITICS)
file mkdir $build_dir
read_db $base_dir/final.odb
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
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports $scan_enable_port]
read_spef -corner slow $parasitics_dir/SS.spef
read_spef -corner fast $parasitics_dir/FF.spef

proc report_slacks {label} {
  foreach corner {slow fast} {
    puts "eco1: $label, $corner corner"
    report_checks -path_delay max -corner $corner -format slack_only -digits 1
    report_checks -path_delay min -corner $corner -format slack_only -digits 1
  }
}
report_slacks "release 1.1"

# weight registers of each lane, and the lane's enable, which synthesis built on the D pin of bit 11
set block [ord::get_db_block]
array set weight_register {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_lane\.weight\\?\[([0-9]+)\\?\]} [$inst getName] -> lane bit]} {
    set weight_register($lane,$bit) $inst
  }
}
set lanes [lsort -unique [lmap key [array names weight_register] {lindex [split $key ,] 0}]]
if {[llength $lanes] != 4 || [array size weight_register] != 48} {
  puts "eco1: found [array size weight_register] weight registers in [llength $lanes] lanes, not 48 in 4"
  exit 1
}

set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  lappend start_status $inst [$inst getPlacementStatus]
}
global_route -start_incremental

# every weight bit but the enable is gated by the enable
set added {}
set touched_nets {}
foreach lane $lanes {
  set enable_net [[$weight_register($lane,11) findITerm D] getNet]
  lappend touched_nets $enable_net
  for {set bit 0} {$bit < 11} {incr bit} {
    set register $weight_register($lane,$bit)
    set d_pin [$register findITerm D]
    set data_net [$d_pin getNet]
    set name eco1_weight_lane${lane}_bit${bit}
    set gate [odb::dbInst_create $block $and_master $name]
    set gated_net [odb::dbNet_create $block eco1_gated_lane${lane}_bit${bit}]
    $d_pin disconnect
    [$gate findITerm A] connect $data_net
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $gated_net
    $d_pin connect $gated_net
    set box [$register getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    lappend added $gate
    lappend touched_nets $data_net
  }
}
puts "eco1: [llength $added] gates added on [llength $lanes] lanes"

# only the new gates may move while they are legalized
foreach {inst status} $start_status {
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $start_status {
  if {$status eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# the nets whose pins changed are routed again, the new ones for the first time
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# the router writes the congestion report only where it leaves overflow
file delete -force $build_dir/eco1_congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/eco1_congestion.rpt -verbose
if {[file exists $build_dir/eco1_congestion.rpt] && [file size $build_dir/eco1_congestion.rpt] > 0} {
  puts "eco1: the incremental global route left overflow, see $build_dir/eco1_congestion.rpt"
  exit 1
}
puts "eco1: incremental global route without overflow"
detailed_route -output_drc $build_dir/eco1_drc.rpt -droute_end_iter 64 -verbose 1
if {[detailed_route_num_drvs] > 0} {
  puts "eco1: [detailed_route_num_drvs] router violations left after one call"
  exit 1
}
puts "eco1: one detailed-route call, no violation"
check_antennas

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
report_slacks "eco"

# the added gates, where they stand and the slack at the register behind each
set listing [open $build_dir/eco1_cells.txt w]
foreach gate $added {
  set box [$gate getBBox]
  set pin [get_pins -of_objects [get_nets [[[$gate findITerm Y] getNet] getName]] -filter "direction == input"]
  puts $listing [format "%s %s %.3f %.3f %s %.1f %.1f" [$gate getName] [[$gate getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [get_full_name $pin] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $listing
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco1_*] -filter "direction == output"] \
  -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco1_*] -filter "direction == output"] \
  -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "eco1: %d s" [expr {[clock seconds] - $start}]]
