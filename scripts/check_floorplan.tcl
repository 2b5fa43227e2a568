source [file join [file dirname [info script]] .. flow $::env(DESIGN).vars.tcl]
set def_file $build_dir/4_place.def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}
set misses {}
proc miss {text} {
  lappend ::misses $text
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# settings against the limits
set limits [read [open signoff/$design.limits.toml]]
if {![regexp {top_layer = "(M[0-9])"} $limits -> top_layer]} {
  miss "no routing top_layer in signoff/$design.limits.toml"
} elseif {[lindex [split $signal_layers -] 1] ne $top_layer} {
  miss "signal layers $signal_layers do not end on $top_layer"
}
if {$design eq "bws_slice"} {
  if {$core_utilization != 0.53} {
    miss "core utilization setting $core_utilization, planned 0.53"
  }
  if {$supply_pin_layer ne "M6"} {
    miss "supply pins on $supply_pin_layer, planned M6"
  }
} else {
  foreach {name value planned} [list fence_utilization $fence_utilization 0.56 channel $channel 8.0 \
                                  strip_height $strip_height 52.0 pll_width $pll_width 60.0 pll_height $pll_height 40.0] {
    if {$value != $planned} {
      miss "$name is $value, planned $planned"
    }
  }
}

# pins and wires stay on the allowed layers
set top_number [string range [lindex [split $signal_layers -] 1] 1 end]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string range $layer 1 end] > $top_number} {
        miss "pin [$bterm getName] on $layer"
      }
    }
  }
}

# utilization and macros
set core_x0 [expr {[um [$die xMin]] + ($design eq "bws_slice" ? $core_margin_x : $margin)}]
set core_y0 [expr {[um [$die yMin]] + ($design eq "bws_slice" ? $core_margin_y : $margin)}]
set core_x1 [expr {$die_x1 - ($design eq "bws_slice" ? $core_margin_x : $margin)}]
set core_y1 [expr {$die_y1 - ($design eq "bws_slice" ? $core_margin_y : $margin)}]
set area 0.0
set macros {}
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # fillers and decaps fill the rows after placement and are no part of the utilization
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    incr fill_count
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set tolerance 0.01

# A routed layout is held to 1 point of its target. A placed slice still lacks the clock tree and the repair and
# hold buffers, about 2 points of the 53%, so a placed layout is held to 3.
set utilization_tolerance [expr {$fill_count > 0 ? 1.0 : 3.0}]
set utilization_window [expr {$fill_count > 0 ? "1 point" : "3 points"}]
set utilization_stage [expr {$fill_count > 0 ? "routed" : "placed"}]
if {$design eq "bws_slice"} {
  set utilization [expr {100.0 * $area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
  puts [format "check: utilization %.1f %%" $utilization]
  if {abs($utilization - 53.0) > $utilization_tolerance} {
    miss [format "%s utilization %.1f %% is off the planned 53 %% by more than %s" \
      $utilization_stage $utilization $utilization_window]
  }
  array set planned_orient {fakeregfile_128x64 MY fakeram7_64x21 MY fakeram7_128x64 R0 fakeram_256x64 R0}
  array set planned_count {fakeregfile_128x64 2 fakeram7_64x21 2 fakeram7_128x64 2 fakeram_256x64 1}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    incr found($master)
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    if {![info exists planned_orient($master)]} {
      miss "macro [$inst getName] of unplanned master $master"
      continue
    }
    if {[$inst getOrient] ne $planned_orient($master)} {
      miss "macro [$inst getName] is [$inst getOrient], planned $planned_orient($master)"
    }
    switch $master {
      fakeregfile_128x64 - fakeram7_64x21 {
        if {abs($x0 - $core_x0) > $tolerance} {
          miss "macro [$inst getName] is not flush with the west edge"
        }
      }
      fakeram7_128x64 {
        if {abs($x1 - $core_x1) > $tolerance || ($y0 + $y1) / 2 > ($core_y0 + $core_y1) / 2} {
          miss "macro [$inst getName] is not on the east edge toward the south"
        }
      }
      fakeram_256x64 {
        if {abs($y1 - $core_y1) > $tolerance} {
          miss "macro [$inst getName] is not flush with the north edge"
        }
      }
    }

    # soft band along the pin edge
    set pin_x [expr {[$inst getOrient] eq "MY" ? $x1 : $x0}]
    set banded 0
    foreach blockage [$block getBlockages] {
      set bbox [$blockage getBBox]
      if {[$blockage isSoft] && [um [$bbox yMin]] <= $y0 + $tolerance && [um [$bbox yMax]] >= $y1 - $tolerance
          && ((abs([um [$bbox xMin]] - $pin_x) < $tolerance) || (abs([um [$bbox xMax]] - $pin_x) < $tolerance))} {
        set banded 1
      }
    }
    if {!$banded} {
      miss "macro [$inst getName] has no keep-out band along its pin edge"
    }
  }
  foreach master [array names planned_count] {
    if {![info exists found($master)] || $found($master) != $planned_count($master)} {
      miss "$master: [expr {[info exists found($master)] ? $found($master) : 0}] placed, planned $planned_count($master)"
    }
  }

  # pin sides
  set strip_ports {rst_n bc_valid bc_write bc_addr* bc_wdata* sc_start rb_valid rb_data* st_overrun test_mode scan_en scan_in* scan_out*}
  set link_span [expr {($core_x1 - $core_x0) / 4.0}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set on_north [expr {abs($y - $die_y1) < 0.5}]
    set on_south [expr {$y < 0.5}]
    if {$name eq "core_clk"} {
      if {!$on_north || abs($x - $die_x1 * $clock_pin_share) > 2.0} {
        miss [format "core_clk at (%.2f, %.2f), not at %.2f of the north edge's width" $x $y $clock_pin_share]
      }
    } elseif {[regexp {^link_(valid\[([0-9]+)\]|data\[([0-9]+)\])$} $name -> - valid_bit data_bit]} {
      set link [expr {$valid_bit ne "" ? $valid_bit : $data_bit / 8}]
      set low [expr {$core_x0 + $link * $link_span}]
      if {!$on_south || $x < $low || $x > $low + $link_span} {
        miss [format "%s at (%.2f, %.2f), not on the south edge beside link %d" $name $x $y $link]
      }
    } else {
      set listed 0
      foreach pattern $strip_ports {
        if {[string match $pattern $name]} {
          set listed 1
        }
      }
      if {!$listed} {
        miss "port $name has no planned side"
      } elseif {!$on_north} {
        miss [format "%s at (%.2f, %.2f), not on the north edge" $name $x $y]
      }
    }
  }
} else {
  # slices
  set slice_count 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "bws_slice"} continue
    incr slice_count
    regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index
    set planned [expr {$index < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $planned} {
      miss "slice [$inst getName] is [$inst getOrient], planned $planned"
    }
    set box [$inst getBBox]
    set slice_x0($index) [um [$box xMin]]
    set slice_x1($index) [um [$box xMax]]
    set slice_y0($index) [um [$box yMin]]
    set slice_y1($index) [um [$box yMax]]
  }
  if {$slice_count != 8} {
    miss "$slice_count slices placed, planned 8"
  }
  foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach left [lrange $row 0 2] right [lrange $row 1 3] {
      if {[info exists slice_x1($left)] && [info exists slice_x0($right)]} {
        set gap [expr {$slice_x0($right) - $slice_x1($left)}]
        if {abs($gap - $channel) > 0.1} {
          miss [format "channel between slices %d and %d is %.3f um" $left $right $gap]
        }
      }
    }
  }
  if {[info exists slice_y1(0)] && [info exists slice_y0(4)]} {
    set strip [expr {$slice_y0(4) - $slice_y1(0)}]
    if {abs($strip - $strip_height) > 0.1} {
      miss [format "strip is %.3f um high" $strip]
    }
  }

  # keep-out
  set pll_x0 [expr {$die_x1 * $pll_center_share - $pll_width / 2.0}]
  set pll_x1 [expr {$pll_x0 + $pll_width}]
  set pll_y0 [expr {($slice_y1(0) + $slice_y0(4) - $pll_height) / 2.0}]
  set pll_y1 [expr {$pll_y0 + $pll_height}]
  set hard 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {![$blockage isSoft] && [um [$bbox xMin]] <= $pll_x0 + $tolerance && [um [$bbox xMax]] >= $pll_x1 - $tolerance
        && [um [$bbox yMin]] <= $pll_y0 + $tolerance && [um [$bbox yMax]] >= $pll_y1 - $tolerance} {
      set hard 1
    }
  }
  if {!$hard} {
    miss "no hard placement blockage over the PLL keep-out"
  }
  foreach layer_name $pll_obstruction_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set bbox [$obstruction getBBox]
      if {[[$bbox getTechLayer] getName] eq $layer_name && [um [$bbox xMin]] <= $pll_x0 + $tolerance
          && [um [$bbox xMax]] >= $pll_x1 - $tolerance && [um [$bbox yMin]] <= $pll_y0 + $tolerance
          && [um [$bbox yMax]] >= $pll_y1 - $tolerance} {
        set covered 1
      }
    }
    if {!$covered} {
      miss "no $layer_name routing obstruction over the PLL keep-out"
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[um [$box xMax]] > $pll_x0 && [um [$box xMin]] < $pll_x1 && [um [$box yMax]] > $pll_y0 && [um [$box yMin]] < $pll_y1} {
      miss "[$inst getName] lies in the PLL keep-out"
    }
  }

  # no wire below M8 and no bump over the keep-out
  proc over_keep_out {box} {
    upvar pll_x0 x0 pll_x1 x1 pll_y0 y0 pll_y1 y1
    return [expr {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1}]
  }
  # each segment between two points of a path, on the layer that the path is on there
  proc low_wire_over_keep_out {wire} {
    upvar pll_x0 x0 pll_x1 x1 pll_y0 y0 pll_y1 y1 low_layers low_layers
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        set previous ""
      } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne "" && [[$decoder getLayer] getName] in $low_layers} {
          lassign $previous ax ay
          lassign $point bx by
          if {[um [expr {max($ax, $bx)}]] > $x0 && [um [expr {min($ax, $bx)}]] < $x1
              && [um [expr {max($ay, $by)}]] > $y0 && [um [expr {min($ay, $by)}]] < $y1} {
            return 1
          }
        }
        set previous $point
      }
    }
    return 0
  }
  set low_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < 8} {
      lappend low_layers [$layer getName]
    }
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [low_wire_over_keep_out $wire]} {
      miss "net [$net getName] has wire below M8 over the PLL keep-out"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] eq "NULL"} continue
        if {[[$box getTechLayer] getName] in $low_layers && [over_keep_out $box]} {
          miss "supply net [$net getName] has [[$box getTechLayer] getName] wire over the PLL keep-out"
          break
        }
      }
    }
  }
  set bump_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      incr bump_count
      foreach box [$bpin getBoxes] {
        if {[over_keep_out $box]} {
          miss "bump of [$bterm getName] over the PLL keep-out"
        }
      }
    }
  }
  puts "check: $bump_count bumps"
  if {$bump_count == 0} {
    miss "no bumps"
  }

  # fence
  set fence_area 0.0
  set fenced_area 0.0
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set fence_area [expr {$fence_area + [um [$box getDX]] * [um [$box getDY]]}]
      set fence_x1 [um [$box xMax]]
      set fence_x0 [um [$box xMin]]
    }
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set fenced_area [expr {$fenced_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
  }
  if {$fence_area == 0} {
    miss "no fence for the top's own logic"
  } else {
    set fence_utilization_pct [expr {100.0 * $fenced_area / $fence_area}]
    puts [format "check: fence utilization %.1f %%" $fence_utilization_pct]
    if {abs($fence_utilization_pct - 56.0) > $utilization_tolerance} {
      miss [format "%s fence utilization %.1f %% is off the planned 56 %% by more than %s" \
        $utilization_stage $fence_utilization_pct $utilization_window]
    }
    if {$fence_x0 > $core_x0 + 0.1 || $fence_x1 > $pll_x0} {
      miss "fence does not sit at the west end of the strip"
    }
  }

  # pin sides
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {[regexp {^link_(valid\[([0-9]+)\]|data\[([0-9]+)\])$} $name -> - valid_bit data_bit]} {
      set slice [expr {$valid_bit ne "" ? $valid_bit / 4 : $data_bit / 32}]
      set edge_ok [expr {$slice < 4 ? $y < 0.5 : abs($y - $die_y1) < 0.5}]
      if {!$edge_ok || $x < $slice_x0($slice) || $x > $slice_x1($slice)} {
        miss [format "%s at (%.2f, %.2f), not beside slice %d" $name $x $y $slice]
      }
    } elseif {$x > 0.5} {
      miss [format "%s at (%.2f, %.2f), not on the west edge" $name $x $y]
    }
  }
}

# scan flops
set scan_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $scan_flop_pattern $master]} {
    set keep 0
    foreach pattern $scan_keep_patterns {
      if {[regexp $pattern [$inst getName]]} {
        set keep 1
      }
    }
    if {!$keep} {
      miss "flop [$inst getName] ($master) was not swapped"
    }
  } elseif {[string match SDFH* $master]} {
    incr scan_count
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        miss "scan flop [$inst getName] has $pin open"
      }
    }
  }
}
puts "check: $scan_count scan flops"
if {$scan_count == 0} {
  miss "no scan flops"
}

# spare gates: inputs on their group's tie cell, outputs open, under 1% of the cells, near every unit register
set cell_count 0
set spare_count 0
array set group_x {}
array set group_y {}
array set group_size {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match FILLER* $master_name] || [string match DECAP* $master_name]
      || [string match TAPCELL* $master_name] || [$master getType] eq "ENDCAP"} continue
  incr cell_count
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} continue
  incr spare_count
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[$other getInst] getName]
          }
        }
      }
      if {$driver ne "spare_${group}_tie"} {
        miss "spare [$inst getName] input [[$iterm getMTerm] getName] is not held by spare_${group}_tie"
      }
    } elseif {[$iterm isOutputSignal] && ![string match TIE* $master_name] && [$iterm getNet] ne "NULL"
              && [llength [[$iterm getNet] getITerms]] > 1} {
      miss "spare [$inst getName] drives [[$iterm getNet] getName]"
    }
  }
  lassign [$inst getLocation] x y
  if {![info exists group_size($group)]} {
    set group_x($group) 0
    set group_y($group) 0
    set group_size($group) 0
  }
  incr group_x($group) $x
  incr group_y($group) $y
  incr group_size($group)
}
set spare_share [expr {$cell_count ? 100.0 * $spare_count / $cell_count : 0.0}]
puts [format "check: %d spare cells in %d groups, %.2f %% of %d cells" $spare_count [array size group_size] $spare_share $cell_count]
if {$spare_count == 0} {
  miss "no spare gates"
} elseif {$spare_share >= 1.0} {
  miss [format "spare cells are %.2f %% of the cells, not under 1 %%" $spare_share]
}
set spare_farthest 0.0
set spare_farthest_name ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set listed 0
  foreach pattern $spare_units {
    if {[string match $pattern [$inst getName]]} {
      set listed 1
    }
  }
  if {!$listed} continue
  lassign [$inst getLocation] x y
  set nearest ""
  foreach group [array names group_size] {
    set distance [um [expr {hypot($x - double($group_x($group)) / $group_size($group), $y - double($group_y($group)) / $group_size($group))}]]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} break
  if {$nearest > $spare_farthest} {
    set spare_farthest $nearest
    set spare_farthest_name [$inst getName]
  }
}
puts [format "check: every unit register within %.1f um of a spare group (farthest %s)" $spare_farthest $spare_farthest_name]
if {$spare_farthest > $spare_max_um} {
  miss [format "register %s is %.1f um from the nearest spare group, more than %.1f um" $spare_farthest_name $spare_farthest $spare_max_um]
}

if {[llength $misses] > 0} {
  puts "check: [llength $misses] misses in $def_file"
  foreach line [lrange $misses 0 99] {
    puts "  $line"
  }
  exit 1
}
puts "check: $def_file holds to the floorplan and scan targets"
