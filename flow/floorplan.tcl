source [file join [file dirname [info script]] $::env(DESIGN).vars.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $lib_files(slow) {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-9)) * $grid}]
}

proc insts_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# cell area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# die and core
if {$design eq "bws_slice"} {
  set core_area [expr {($cell_area * $placement_growth + $macro_area) / $core_utilization}]
  set core_height [expr {sqrt($core_area)}]

  # the west column must leave rows of at least the tap distance above it, and the width gives way
  set column_height $min_row_band
  foreach inst [concat [insts_of fakeregfile_128x64] [insts_of fakeram7_64x21]] {
    set column_height [expr {$column_height + [lindex [master_size $inst] 1] + $macro_gap + $macro_pin_grid}]
  }
  if {$column_height > $core_height} {
    puts [format "floorplan: core height raised from %.2f to %.2f um by the west column" $core_height $column_height]
    set core_height $column_height
  }
  # a core edge on both the row pair and the macro pin step lets the north macro sit flush and on tracks
  set core_height [snap $core_height 2.16]
  set core_width [snap [expr {$core_area / $core_height}] 0.432]
  set die_width [expr {$core_width + 2 * $core_margin_x}]
  set die_height [expr {$core_height + 2 * $core_margin_y}]
} else {
  set slice_master [[ord::get_db] findMaster bws_slice]
  set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
  set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
  set die_width [snap [expr {4 * $slice_width + 3 * $channel + 2 * $margin}] 0.432]
  set die_height [snap [expr {2 * $slice_height + $strip_height + 2 * $margin}] 0.54]
  set core_margin_x $margin
  # rows reach into the north and south margins, where each link's port buffer stands between its slice and its port
  set core_margin_y $row_margin
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

if {$design eq "bws_slice"} {
  # west column: accumulators, then positions and calibration, pins facing east
  set y $core_y0
  foreach inst [concat [insts_of fakeregfile_128x64] [insts_of fakeram7_64x21]] {
    lassign [master_size $inst] width height
    place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation MY -exact
    set y [snap [expr {$y + $height + $macro_gap}] $macro_pin_grid]
  }

  # east column: weight banks from the south, pins facing west
  set y $core_y0
  foreach inst [insts_of fakeram7_128x64] {
    lassign [master_size $inst] width height
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x1 - $width}] $y] -orientation R0 -exact
    set y [snap [expr {$y + $height + $macro_gap}] $macro_pin_grid]
  }

  # track memory in the north-east corner, pins facing the interpolator
  foreach inst [insts_of fakeram_256x64] {
    lassign [master_size $inst] width height
    place_macro -macro_name [$inst getName] \
      -location [list [expr {$core_x1 - $width}] [expr {$core_y1 - $height}]] -orientation R0 -exact
  }
} else {
  # Slices: lower row R0, upper row mirrored to face the strip. Both rows are centred in the height that the
  # die's snap leaves. Stacked from the south core edge, the upper row's link pins lay in a global routing cell
  # wholly over the slice, where no layer has room, so each of their routes counted as overflow.
  set row_y0 [expr {$margin + ($die_height - 2 * $margin - 2 * $slice_height - $strip_height) / 2.0}]
  foreach inst [insts_of bws_slice] {
    regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
    set column [expr {$index % 4}]
    # x on the M5 pitch keeps the slices' pins on the top's tracks
    set x [snap [expr {$core_x0 + $column * ($slice_width + $channel)}] 0.048]
    if {$index < 4} {
      place_macro -macro_name [$inst getName] -location [list $x $row_y0] -orientation R0 -exact
    } else {
      set y [expr {$row_y0 + $slice_height + $strip_height}]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# keep-outs
if {$design eq "bws_slice"} {
  # soft bands along each macro's pin edge keep the placer off and leave room for the memories' hold buffers
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
      create_blockage -region [list $x1 $y0 [expr {$x1 + $pin_edge_band}] $y1] -soft
    } else {
      create_blockage -region [list [expr {$x0 - $pin_edge_band}] $y0 $x0 $y1] -soft
    }
  }
} else {
  set pll_x0 [expr {$die_width * $pll_center_share - $pll_width / 2.0}]
  set pll_y0 [expr {$row_y0 + $slice_height + ($strip_height - $pll_height) / 2.0}]
  set pll_x1 [expr {$pll_x0 + $pll_width}]
  set pll_y1 [expr {$pll_y0 + $pll_height}]
  create_blockage -region [list $pll_x0 $pll_y0 $pll_x1 $pll_y1]
  foreach layer_name $pll_obstruction_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [expr {round($pll_x0 * $dbu)}] [expr {round($pll_y0 * $dbu)}] \
      [expr {round($pll_x1 * $dbu)}] [expr {round($pll_y1 * $dbu)}]
  }

  # fence for the top's own logic at the west end of the strip
  set fence_y0 [expr {$row_y0 + $slice_height}]
  set fence_y1 [expr {$fence_y0 + $strip_height}]
  set fence_width [snap [expr {$cell_area * $placement_growth / $fence_utilization / $strip_height}] 0.432]
  set fence_x1 [expr {$core_x0 + $fence_width}]
  if {$fence_x1 > $pll_x0} {
    puts "floorplan: fence of $fence_width um runs into the PLL keep-out at $pll_x0 um"
    exit 1
  }
  set region [odb::dbRegion_create $block top_logic]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
    [expr {round($fence_x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}]
  set group [odb::dbGroup_create $region top_logic]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
  puts [format "floorplan: fence %.3f x %.3f um at the west end of the strip" $fence_width $strip_height]
}

# rows and taps
if {$design eq "bws_top"} {
  # split the rows at the keep-out, so that taps and endcaps stay out of it
  set keep_x0 [expr {round($pll_x0 * $dbu)}]
  set keep_x1 [expr {round($pll_x1 * $dbu)}]
  set keep_y0 [expr {round($pll_y0 * $dbu)}]
  set keep_y1 [expr {round($pll_y1 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1} continue
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set x_min [$box xMin]
    set x_max [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($keep_x0 - $x_min) / $step}]
    set east_x [expr {$x_min + (($keep_x1 - $x_min + $step - 1) / $step) * $step}]
    set east_sites [expr {($x_max - $east_x) / $step}]
    odb::dbRow_create $block ${name}_west $site $x_min $y $orient HORIZONTAL $west_sites $step
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $step
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_row_halo 0] -halo_width_y [lindex $macro_row_halo 1]

# Rows stay in the first channel alone, where one pair of the strip's M7 straps runs the full height and feeds
# their rails, so that every row position from the south margin to the north one holds a row. Sign-off's placement
# check stops with an index error on rows split into bands by the slices.
if {$design eq "bws_top"} {
  set west_slice [[$block findInst u_slice_0] getBBox]
  set east_slice [[$block findInst u_slice_1] getBBox]
  set kept_x0 [$west_slice xMax]
  set kept_x1 [$east_slice xMin]
  set channel_rows 0
  set removed {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] > round($channel * $dbu)} continue
    if {[$box xMin] >= $kept_x0 && [$box xMax] <= $kept_x1} {
      incr channel_rows
      continue
    }
    dict lappend removed [$box yMin] [list [$box xMin] [$box xMax]]
    odb::dbRow_destroy $row
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set inst_box [$inst getBBox]
    if {![dict exists $removed [$inst_box yMin]]} continue
    foreach span [dict get $removed [$inst_box yMin]] {
      if {[$inst_box xMin] >= [lindex $span 0] && [$inst_box xMax] <= [lindex $span 1]} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  puts "floorplan: $channel_rows rows in the channel between u_slice_0 and u_slice_1"
}

# pins
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$design eq "bws_slice"} {
  set strip_pins {}
  foreach pattern {rst_n bc_valid bc_write bc_addr* bc_wdata* sc_start rb_valid rb_data* st_overrun
                   test_mode scan_en} {
    foreach port [get_ports $pattern] {
      lappend strip_pins [get_name $port]
    }
  }
  place_pin -pin_name core_clk -layer $pin_layer_vertical \
    -location [list [expr {$die_width * $clock_pin_share}] $die_height] -force_to_die_boundary
  set_io_pin_constraint -pin_names $strip_pins -region $strip_edge:*
  # The scan pins stand at the west end, toward the top's scan ports and its logic, because the scan inputs of the
  # far slices crossed the die to pins at the east end and set the top's setup slack.
  set scan_pins {}
  foreach port [get_ports {scan_in* scan_out*}] {
    lappend scan_pins [get_name $port]
  }
  set_io_pin_constraint -pin_names $scan_pins -region [format "%s:%.3f-%.3f" $strip_edge $core_x0 [expr {$core_x0 + $scan_pin_span}]]
  set link_span [expr {($core_x1 - $core_x0) / 4.0}]
  for {set link 0} {$link < 4} {incr link} {
    set link_pins [list link_valid\[$link\]]
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend link_pins link_data\[[expr {8 * $link + $bit}]\]
    }
    set x0 [expr {$core_x0 + $link * $link_span + 1.0}]
    set x1 [expr {$x0 + $link_span - 2.0}]
    set_io_pin_constraint -pin_names $link_pins -region [format "%s:%.3f-%.3f" $link_edge $x0 $x1]
  }
} else {
  set west_pins {}
  foreach port [get_ports *] {
    set name [get_name $port]
    if {![string match link_* $name]} {
      lappend west_pins $name
    }
  }
  set_io_pin_constraint -pin_names $west_pins -region left:*
  for {set slice 0} {$slice < 8} {incr slice} {
    set column [expr {$slice % 4}]
    set x0 [expr {$core_x0 + $column * ($slice_width + $channel) + 1.0}]
    set x1 [expr {$x0 + $slice_width - 2.0}]
    set link_pins {}
    for {set link 0} {$link < 4} {incr link} {
      lappend link_pins link_valid\[[expr {4 * $slice + $link}]\]
    }
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend link_pins link_data\[[expr {32 * $slice + $bit}]\]
    }
    set edge [expr {$slice < 4 ? "bottom" : "top"}]
    set_io_pin_constraint -pin_names $link_pins -region [format "%s:%.3f-%.3f" $edge $x0 $x1]
  }
}
# The top crosses each slice with M7 straps, and the global router finds no room at a link pin under one of them.
# The top's link ports also keep half a routing cell away from the straps, since their routes climb over the slice.
set pin_exclusions {}
if {$design eq "bws_slice"} {
  lassign $top_strap_columns strap_offset strap_pitch strap_span
  for {set x $strap_offset} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
    lappend pin_exclusions -exclude [format "%s:%.3f-%.3f" $link_edge $x [expr {min($x + $strap_span, $die_width)}]]
  }
} else {
  set strap_span [expr {2 * [dict get $slice_m7_strap -width] + [dict get $slice_m7_strap -spacing]}]
  set strap_clearance 0.3
  foreach inst [insts_of bws_slice] {
    set box [$inst getBBox]
    set slice_x0 [expr {[$box xMin] / double($dbu)}]
    set slice_x1 [expr {[$box xMax] / double($dbu)}]
    set edge [expr {[$inst getOrient] eq "R0" ? "bottom" : "top"}]
    for {set x [expr {$slice_x0 + [dict get $slice_m7_strap -offset]}]} {$x < $slice_x1} \
        {set x [expr {$x + [dict get $slice_m7_strap -pitch]}]} {
      lappend pin_exclusions -exclude [format "%s:%.3f-%.3f" $edge [expr {max($x - $strap_clearance, $slice_x0)}] \
        [expr {min($x + $strap_span + $strap_clearance, $slice_x1)}]]
    }
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0 {*}$pin_exclusions

file mkdir $build_dir
write_db $build_dir/1_floorplan.odb
