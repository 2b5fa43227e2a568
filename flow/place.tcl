source [file join [file dirname [info script]] $::env(DESIGN).vars.tcl]
set_thread_count $threads
set start [clock seconds]
set misses {}

read_db $build_dir/3_scan.odb
foreach lib $lib_files(slow) {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints: any warning while reading, such as a name that matches nothing, is a miss
utl::teeStringBegin
read_sdc $sdc
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages \n] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend misses "sdc: $line"
  }
}

source $platform/setRC.tcl
if {$design eq "bws_top"} {
  set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
  set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# unconstrained endpoints: a pin held by a tie cell or timed by a path delay is no miss
proc unconstrained_endpoints {waived_ports} {
  set found {}
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set setup_messages [utl::teeStringEnd]
  set tie_held 0
  set path_timed 0
  foreach line [split $setup_messages \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pattern [string map {[ \\[ ] \\]} $name]
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $pattern]
    }
    if {[llength $pins] != 1} {
      lappend found "unconstrained endpoint: $name (not found again)"
      continue
    }
    set held 0
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pins] -filter "direction==output"] {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set held 1
      }
    }
    if {$held} {
      incr tie_held
      continue
    }
    if {[llength [find_timing_paths -to $pins -path_delay max]] > 0} {
      incr path_timed
      continue
    }
    set waived 0
    foreach port_pattern $waived_ports {
      if {[string match $port_pattern $name]} {
        set waived 1
      }
    }
    if {$waived} {
      puts "place: waived unconstrained $name, a scan output without a timed path until the chains are stitched"
    } else {
      lappend found "unconstrained endpoint: $name"
    }
  }
  puts "place: $tie_held endpoints held by tie cells, $path_timed timed by path delays alone"
  return $found
}
set misses [concat $misses [unconstrained_endpoints $unstitched_scan_ports]]

# macros: fixed, on the grid, inside the core, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend misses "macro $name is not fixed"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend misses "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
        && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend misses "macro $name overlaps [$other getName]"
    }
  }
}

# supplies
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend misses "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend misses "power grid $net: $message"
  }
}

if {[llength $misses] > 0} {
  puts "place: [llength $misses] misses before placement"
  foreach miss [lrange $misses 0 49] {
    puts "  $miss"
  }
  exit 1
}

# a buffer at each port that switches, so the port's load and the wire behind it are the cell's
buffer_ports -buffer_cell $port_buffer
# buffer_ports passes by asynchronous inputs such as the resets; the test controls are static in every mode
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] in $clock_ports || [get_full_name $port] in $static_ports} continue
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} continue
  if {[llength $loads] == 0} continue
  set name [string map {[ _ ] _} [get_full_name $port]]
  insert_buffer -buffer_cell $port_buffer -net [get_full_name $net] -buffer_name input_buf_$name -net_name input_$name
}

# Ports whose wires cross the die to a far slice get a faster port buffer. The core scan inputs run from the
# west edge to each slice, and their budget counts from the top's registers, which arrive with the slices'.
foreach pattern $fast_ports {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    puts "place: no port $pattern"
    exit 1
  }
  foreach port $ports {
    set buffer [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
    if {[llength $buffer] != 1 || [get_property $buffer ref_name] ne $port_buffer} {
      puts "place: no port buffer alone on [get_full_name $port]"
      exit 1
    }
    [$block findInst [get_full_name $buffer]] swapMaster [[ord::get_db] findMaster $fast_port_buffer]
  }
}

# The west edge's port buffers join the fence with the logic they serve; left out, they were placed in the
# nearest rows outside it, some 100 um from their ports. The links' port buffers stay free for the margin rows.
set fence_group [$block findGroup top_logic]
if {$fence_group ne "NULL"} {
  foreach port [get_ports *] {
    if {[string match link_* [get_full_name $port]]} continue
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[string match BUF* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
        $fence_group addInst $inst
      }
    }
  }
}

# port buffers stay through every later repair
foreach port [get_ports *] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      set_dont_touch $cell
    }
  }
}

# The rows in the first channel are there for sign-off's placement check and hold only taps and fill. A blockage
# between their endcaps keeps the placer and the tree's legalizer out of them.
if {$design eq "bws_top"} {
  set tap_width [[[ord::get_db] findMaster $tap_cell] getWidth]
  set west_slice [[$block findInst u_slice_0] getBBox]
  set east_slice [[$block findInst u_slice_1] getBBox]
  set channel_x0 ""
  set channel_x1 ""
  set channel_y0 ""
  set channel_y1 ""
  set cuts {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$west_slice xMax] || [$box xMax] > [$east_slice xMin]} {
      # a strip row that the keep-out ends inside the channel keeps its endcap there, out of the blockage
      if {([$box xMax] > [$west_slice xMax] && [$box xMax] < [$east_slice xMin])
          || ([$box xMin] > [$west_slice xMax] && [$box xMin] < [$east_slice xMin])} {
        lappend cuts [list [$box yMin] [$box yMax]]
      }
      continue
    }
    set channel_x0 [expr {[$box xMin] + $tap_width}]
    set channel_x1 [expr {[$box xMax] - $tap_width}]
    if {$channel_y0 eq "" || [$box yMin] < $channel_y0} {
      set channel_y0 [$box yMin]
    }
    if {$channel_y1 eq "" || [$box yMax] > $channel_y1} {
      set channel_y1 [$box yMax]
    }
  }
  set y0 $channel_y0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_y0 cut_y1
    if {$cut_y0 > $y0} {
      odb::dbBlockage_create $block $channel_x0 $y0 $channel_x1 $cut_y0
    }
    set y0 [expr {max($y0, $cut_y1)}]
  }
  if {$channel_y1 > $y0} {
    odb::dbBlockage_create $block $channel_x0 $y0 $channel_x1 $channel_y1
  }
  puts "place: channel blockage cut at [llength $cuts] rows that end inside the channel"
}

# global placement
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# scan chains by location, then every endpoint must be timed
source [file join [file dirname [info script]] scan_stitch.tcl]
set stitch_misses [unconstrained_endpoints {}]
if {[llength $stitch_misses] > 0} {
  puts "place: [llength $stitch_misses] misses after stitching"
  foreach miss [lrange $stitch_misses 0 49] {
    puts "  $miss"
  }
  exit 1
}

# spare gates beside the units' registers
source [file join [file dirname [info script]] spares.tcl]

# repair
repair_design
detailed_placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_design_area
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
puts [format "place: utilization %.1f %% (cells, taps and macros over the core)" [expr {100.0 * $placed_area / $core_area}]]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set group_paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  if {[llength $group_paths] == 0} {
    puts "place: $name has no timed path"
    continue
  }
  set clock_wns [get_property [lindex $group_paths 0] slack]
  puts [format "place: %s worst setup slack %.1f ps" $name $clock_wns]
  if {[dict exists $min_slack_ps $name] && $clock_wns < [dict get $min_slack_ps $name]} {
    puts "place: $name misses the placed slack target of [dict get $min_slack_ps $name] ps"
  }
}
lassign [spare_reach $targets] spare_worst spare_worst_name
puts [format "place: every unit register within %.1f um of a spare group (farthest %s)" $spare_worst $spare_worst_name]
if {$spare_worst > $spare_max_um} {
  puts "place: spare groups farther than $spare_max_um um"
  exit 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
puts [format "place: %d s" [expr {[clock seconds] - $start}]]

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
