# the clock port behind a pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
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
