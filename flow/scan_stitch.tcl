# sourced by place.tcl after global placement, with the vars file loaded
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rows of scan_row_pitch um, taken in turn east and west
proc serpentine {insts} {
  set pitch [expr {round($::scan_row_pitch * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $pitch}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# equal shares of flops, cut in stripes from west to east
proc stripes {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [location $inst] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set shares {}
  set total [llength $sorted]
  for {set share 0} {$share < $count} {incr share} {
    set first [expr {$share * $total / $count}]
    set last [expr {($share + 1) * $total / $count - 1}]
    lappend shares [serpentine [lrange $sorted $first $last]]
  }
  return $shares
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    puts "scan_stitch: no port $name"
    exit 1
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {[ _ ] _} $name]_net]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# a cell whose outputs drive nothing goes, and so do the cells that fed only it
proc remove_dangling {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    } else {
      $iterm disconnect
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        remove_dangling $driver
      }
    }
  }
}

# an output port tied low in the RTL is cut from its tie and driven by a buffer from the chain
proc drive_port {name net} {
  set block [ord::get_db_block]
  set port [port_net $name]
  foreach iterm [$port getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $inst setDoNotTouch 0
      $iterm disconnect
      remove_dangling $inst
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] scan_out_buf_[string map {[ _ ] _} $name]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port
  $buffer setDoNotTouch 1
  return $buffer
}

# the net is the output port's, or reaches it through placement buffers
proc feeds_port {net name} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  return 0
}

# links a share of flops behind net first, and returns the last output net and the chain's length
proc link_chain {first insts chain} {
  set net $first
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net [$inst findITerm QN] scan_chain${chain}_[$inst getId]]
  }
  return $net
}

# flops by clock
set scan_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    puts "scan_stitch: no clock port found behind [$inst getName]"
    exit 1
  }
  dict lappend scan_by_clock $root $inst
}
dict for {clock insts} $scan_by_clock {
  puts "scan_stitch: [llength $insts] scan flops on $clock"
}

set chain_lines {}
if {$design eq "bws_slice"} {
  set shares [stripes [dict get $scan_by_clock core_clk] $scan_chain_count]
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set insts [lindex $shares $chain]
    set last [link_chain [port_net scan_in\[$chain\]] $insts $chain]
    set buffer [drive_port scan_out\[$chain\] $last]
    set length [llength $insts]
    lappend chain_lines [list $chain $length [expr {$length % 2}]]
    puts "scan_stitch: chain $chain holds $length flops"
  }
} else {
  # A top core chain runs through its slice's chains, which the netlist already links, and then through its
  # share of top flops to the port, so that the slice's own scan inputs stay as the RTL has them.
  set slice_chains [dict create]
  set listing [open $slice_chain_listing r]
  while {[gets $listing line] >= 0} {
    if {[llength $line] != 3 || ![string is integer -strict [lindex $line 1]]} {
      puts "scan_stitch: unreadable line in $slice_chain_listing: $line"
      exit 1
    }
    dict set slice_chains [lindex $line 0] [lindex $line 1]
  }
  close $listing
  set slice_length 0
  dict for {index length} $slice_chains {
    incr slice_length $length
  }
  set last_slice_chain [expr {[dict size $slice_chains] - 1}]
  set shares [stripes [dict get $scan_by_clock core_clk] $scan_core_chain_count]
  for {set chain 0} {$chain < $scan_core_chain_count} {incr chain} {
    set insts [lindex $shares $chain]
    set slice_pin [[$block findInst u_slice_$chain] findITerm scan_out\[$last_slice_chain\]]
    set old_net [$slice_pin getNet]
    if {![feeds_port $old_net scan_out\[$chain\]]} {
      puts "scan_stitch: u_slice_$chain/scan_out\[$last_slice_chain\] does not feed the port scan_out\[$chain\]"
      exit 1
    }
    $slice_pin disconnect
    set first [odb::dbNet_create $block scan_chain${chain}_slice_out]
    $slice_pin connect $first
    set last [link_chain $first $insts $chain]
    foreach iterm [$old_net getITerms] {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $last
      $load setDoNotTouch $kept
    }
    foreach bterm [$old_net getBTerms] {
      $bterm connect $last
    }
    odb::dbNet_destroy $old_net
    set length [expr {[llength $insts] + $slice_length}]
    lappend chain_lines [list $chain $length [expr {$length % 2}]]
    puts "scan_stitch: chain $chain holds [llength $insts] top flops and $slice_length slice flops"
  }
  set chain $scan_core_chain_count
  set insts [serpentine [dict get $scan_by_clock ctl_clk]]
  set last [link_chain [port_net scan_in\[$chain\]] $insts $chain]
  drive_port scan_out\[$chain\] $last
  set length [llength $insts]
  lappend chain_lines [list $chain $length [expr {$length % 2}]]
  puts "scan_stitch: chain $chain holds $length ctl_clk flops"
}

# every scan input now lies on a chain
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL"} {
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    puts "scan_stitch: $loads scan inputs are still tied low"
    exit 1
  }
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
}

set listing [open $build_dir/scan_chains.txt w]
foreach line $chain_lines {
  puts $listing $line
}
close $listing

# place new buffers on their driver and let legalization move them
foreach inst [$block getInsts] {
  if {[string match scan_out_buf_* [$inst getName]]} {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne ""} {
      lassign [location $driver] x y
      $inst setLocation $x $y
    }
    $inst setPlacementStatus PLACED
  }
}
