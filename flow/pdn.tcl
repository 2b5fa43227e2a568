source [file join [file dirname [info script]] $::env(DESIGN).vars.tcl]
set_thread_count $threads

read_db $build_dir/1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design eq "bws_slice"} {
  # rails and straps
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 {*}$m5_strap
  add_pdn_stripe -grid core -layer M6 {*}$m6_strap
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # memories: their supply pins are M4 bars, crossed by M5 straps
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} \
    -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid memories -layer M5 {*}$macro_m5_strap
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
} else {
  # rails in the strip, M7 straps, M8 and M9 mesh; the bumps are added as pins below
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M7 {*}$m7_strap
  add_pdn_stripe -grid core -layer M8 {*}$m8_strap
  add_pdn_stripe -grid core -layer M9 {*}$m9_strap
  # default via arrays break the V6 and V8 spacing rules
  add_pdn_connect -grid core -layers {M1 M2}
  # Full-width stacks from the rails to each M7 strap closed M3 and M5 under the strap, and the cells there
  # escaped on M2 alone, which overflowed the fence. The top's own cells draw little, so two columns of cuts serve.
  add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # slices: M7 straps down onto their M6 pins
  define_pdn_grid -name slices -voltage_domains CORE -macro -cells {bws_slice} -halo {0 0 0 0}
  add_pdn_stripe -grid slices -layer M7 {*}$slice_m7_strap
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid slices -layers {M7 M8}
}
pdngen

# M4.W.3 forbids an M4 height that is an even multiple of 24 nm. The SRAM supply pins are 0.096 um tall and
# have no layout behind them, so each M4-M5 via on them is rebuilt with one cut and 0.072 um of M4 inside the pin.
proc rebuild_macro_supply_vias {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set height 72
  set bars {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] eq "M4"} {
          lappend bars [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }

  set found {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
        set via [$box getBlockVia]
        if {[[$via getBottomLayer] getName] ne "M4"} continue
        lappend found [list $swire $box $via]
      }
    }
  }

  set heights_before {}
  set heights_after {}
  set rebuilt 0
  array set new_vias {}
  foreach entry $found {
    lassign $entry swire box via
    lassign [$box getViaXY] x y
    foreach shape [$via getBoxes] {
      if {[[$shape getTechLayer] getName] eq "M4"} {
        set x0 [expr {$x + [$shape xMin]}]
        set x1 [expr {$x + [$shape xMax]}]
        set y0 [expr {$y + [$shape yMin]}]
        set y1 [expr {$y + [$shape yMax]}]
      }
    }
    dict incr heights_before [expr {$y1 - $y0}]
    set bar ""
    foreach candidate $bars {
      lassign $candidate bx0 by0 bx1 by1
      if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
        set bar $candidate
        break
      }
    }
    if {$bar eq "" || ($y1 - $y0) % 48 != 0} {
      dict incr heights_after [expr {$y1 - $y0}]
      continue
    }

    # one cut, enclosed by 24 nm above and below, edges on the 24 nm grid from the pin's lower edge
    set width [expr {$x1 - $x0}]
    set bottom [expr {[lindex $bar 1] - $y}]
    set key $width,$bottom
    if {![info exists new_vias($key)]} {
      set name [format "macro_supply_via45_%d_%d" $width [expr {$bottom + 1000}]]
      set new_vias($key) [odb::dbVia_create $block $name]
      foreach {layer_name low high} [list M4 0 $height V4 24 48 M5 0 $height] {
        odb::dbBox_create $new_vias($key) [$tech findLayer $layer_name] \
          [expr {-$width / 2}] [expr {$bottom + $low}] [expr {$width / 2}] [expr {$bottom + $high}]
      }
    }
    set type [$box getWireShapeType]
    odb::dbSBox_create $swire $new_vias($key) [expr {($x0 + $x1) / 2}] $y $type
    odb::dbSBox_destroy $box
    dict incr heights_after $height
    incr rebuilt
  }
  puts "pdn: M4-M5 supply vias by M4 height in nm, before {$heights_before} after {$heights_after},\
    $rebuilt rebuilt on macro supply pins"
}
rebuild_macro_supply_vias

# Bumps stand at a 50 um pitch, VDD and VSS in a checkerboard, and none over the PLL keep-out. Each is a pin
# on the M9 strap of its net nearest the bump centre, as long as the pad, so sign-off feeds the grid there.
if {$design eq "bws_top"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set keep_out ""
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set keep_out [$blockage getBBox]
    }
  }
  if {$keep_out eq ""} {
    puts "pdn: no keep-out blockage found"
    exit 1
  }
  set m9 [[ord::get_db_tech] findLayer M9]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps($net_name) {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set bterm($net_name) [odb::dbBTerm_create $net $net_name]
    $bterm($net_name) setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm($net_name) setIoType INOUT
  }
  set pitch [expr {round($bump_pitch * $dbu)}]
  set half_pad [expr {round($bump_pad / 2.0 * $dbu)}]
  set bumps(VDD) 0
  set bumps(VSS) 0
  set skipped 0
  for {set column 0} {[$die xMin] + $pitch / 2 + $column * $pitch < [$die xMax]} {incr column} {
    for {set row 0} {[$die yMin] + $pitch / 2 + $row * $pitch < [$die yMax]} {incr row} {
      set x [expr {[$die xMin] + $pitch / 2 + $column * $pitch}]
      set y [expr {[$die yMin] + $pitch / 2 + $row * $pitch}]
      # the straps under a pad reach a strap width beyond it
      set reach [expr {$half_pad + round($bump_strap_reach * $dbu)}]
      if {$x + $reach > [$keep_out xMin] && $x - $reach < [$keep_out xMax]
          && $y + $reach > [$keep_out yMin] && $y - $reach < [$keep_out yMax]} {
        incr skipped
        continue
      }
      set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      # the pad lands on every strap of its net that passes under it, or on the nearest one
      set under {}
      set best ""
      foreach strap $straps($net_name) {
        lassign $strap x0 y0 x1 y1
        if {$y1 - $y0 < 2 * $half_pad} continue
        if {$x1 > $x - $half_pad && $x0 < $x + $half_pad} {
          lappend under $strap
        }
        set distance [expr {abs(($x0 + $x1) / 2 - $x)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $strap
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        puts "pdn: no $net_name strap under the bump at column $column, row $row"
        exit 1
      }
      if {[llength $under] == 0} {
        set under [list $best]
      }
      # near the die edge the straps end short of the bump, and the pad slides along them
      set pin [odb::dbBPin_create $bterm($net_name)]
      foreach strap $under {
        lassign $strap x0 y0 x1 y1
        set pad_y [expr {min(max($y, $y0 + $half_pad), $y1 - $half_pad)}]
        odb::dbBox_create $pin $m9 $x0 [expr {$pad_y - $half_pad}] $x1 [expr {$pad_y + $half_pad}]
      }
      $pin setPlacementStatus FIRM
      incr bumps($net_name)
    }
  }
  puts "pdn: $bumps(VDD) VDD and $bumps(VSS) VSS bumps, $skipped sites left out over the keep-out"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/2_pdn.odb
