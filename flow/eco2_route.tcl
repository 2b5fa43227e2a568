source [file join [file dirname [info script]] $::env(DESIGN).vars.tcl]
set_thread_count $threads
set start [clock seconds]
set fault ""
if {[info exists ::env(ECO2_FAULT)]} {
  set fault $::env(ECO2_FAULT)
}

# A scratch copy of the patched slice, read from DEF. Every net but the ones to route is made special, with its
# wires as special wires, so that the router treats them as fixed shapes and leaves them exactly as drawn.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/eco2_edit.def
set block [ord::get_db_block]
set routed_names [split [string trim [read [open $build_dir/eco2_nets.txt]]] "\n"]

set held 0
set held_shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[lsearch -exact $routed_names [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      # the via's origin, from its own outline
      set outline [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$outline xMin]}] [expr {[$shape yMin] - [$outline yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco2_route: $held nets held as special wiring, $held_shapes shapes"

# the changed nets only, below M5
set_routing_layers -signal M2-M4
if {$fault eq "overflow"} {
  set_global_routing_layer_adjustment M2-M4 1.0
}
file delete -force $build_dir/eco2_congestion.rpt
global_route -allow_congestion -congestion_report_file $build_dir/eco2_congestion.rpt -verbose
if {[file exists $build_dir/eco2_congestion.rpt] && [file size $build_dir/eco2_congestion.rpt] > 0} {
  puts "eco2_route: guard: the global route of the changed nets left overflow, see $build_dir/eco2_congestion.rpt"
  exit 1
}
puts "eco2_route: global route of [llength $routed_names] nets without overflow"

# a bad input for the guard below: a ground shape over a pin of the first net to route
if {$fault eq "router_violations"} {
  set pin [lindex [[$block findNet [lindex $routed_names 0]] getITerms] 0]
  set box [$pin getBBox]
  set ground [odb::dbSWire_create [$block findNet VSS] ROUTED]
  odb::dbSBox_create $ground [[ord::get_db_tech] findLayer M2] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
}
detailed_route -output_drc $build_dir/eco2_drc.rpt -droute_end_iter 64 -bottom_routing_layer M1 -top_routing_layer M4 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  puts "eco2_route: guard: $violations router violations left after one call"
  exit 1
}
puts "eco2_route: one detailed-route call, no violation"
check_antennas -verbose
write_def $build_dir/eco2_routed.def
puts [format "eco2_route: %d s" [expr {[clock seconds] - $start}]]
