# A clock whose registers talk to another clock's is delayed at its root until their mean arrivals match,
# because the builder balances each tree alone and the core tree waits for the slices' own insertion delay.

proc mean_register_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# the delay buffers from the clock port on, in the order the clock passes them
proc delay_chain {clock} {
  set block [ord::get_db_block]
  set chain {}
  set net [[$block findBTerm $clock] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ${clock}_delay_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

# adds buffers at the root while the follower runs early
proc delay_clock {follower leader estimate} {
  set root_net [get_nets -of_objects [get_ports $follower]]
  set added [llength [delay_chain $follower]]
  while {$added < $::clock_match_max_buffers} {
    set gap [expr {[mean_register_latency $leader] - [mean_register_latency $follower]}]
    if {$gap < $::clock_match_tolerance_ps} break
    insert_buffer -buffer_cell $::clock_delay_buffer -net [get_full_name $root_net] \
      -buffer_name ${follower}_delay_$added -net_name ${follower}_delay_$added
    estimate_parasitics {*}$estimate
    incr added
  }
}

# takes buffers out at the root, one at a time, while the follower runs late
proc hasten_clock {follower leader estimate} {
  set removed 0
  while {1} {
    set chain [delay_chain $follower]
    set gap [expr {[mean_register_latency $follower] - [mean_register_latency $leader]}]
    if {$gap < $::clock_match_tolerance_ps || [llength $chain] == 0} {
      return $removed
    }
    set inst [lindex $chain 0]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    if {[llength $estimate]} {
      estimate_parasitics {*}$estimate
    }
    incr removed
  }
}

# The tree builder balances the hardened blocks' clock pins coarsely against each other: the two slices next to
# the clock port came 50 ps early against the other six in one routed layout, and estimated wires did not show
# which. So the pins are judged on the extracted wires after routing: a pin early against the blocks' median (or
# their latest pin, as block_clock_reference says) by more than the tolerance gets as many delay buffers as its
# lead takes. The blocks' own trees are equal, so equal
# pins give equal registers.
proc early_block_clock_pins {clock masters} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $masters} {
      lappend pins $pin
    }
  }
  if {[llength $pins] < 2} {
    return {}
  }
  set sorted [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set middle [expr {[llength $sorted] / 2}]
  set reference [expr {[llength $sorted] % 2 ? [lindex $sorted $middle]
                       : ([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
  if {$::block_clock_reference eq "latest"} {
    set reference [lindex $sorted end]
  }
  set early {}
  foreach pin $pins {
    set lead [expr {$reference - [get_property $pin arrival_max_rise]}]
    if {$lead > $::clock_match_tolerance_ps} {
      lappend early $pin [expr {max(1, round($lead / $::block_clock_delay_step_ps))}] $lead
    }
  }
  return $early
}

# A block's registers arrive its own mean latency after its clock pin: the slow corner's late and the fast
# corner's early arrival, as written with its views, averaged in the same way as the arrivals here.
proc block_internal_latency {master clock} {
  set late ""
  set early ""
  foreach corner {slow fast} {
    set file [file join $::slice_views ${master}_$corner.latency]
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[lindex $line 0] ne $clock} continue
      if {$corner eq "slow"} {
        set late [lindex $line 1]
      } else {
        set early [lindex $line 2]
      }
    }
    close $channel
  }
  if {$late eq "" || $early eq ""} {
    error "no latency of $clock in the views of $master"
  }
  return [expr {($late + $early) / 2.0}]
}

# mean register arrival inside the hardened blocks on a clock
proc block_register_latency {clock masters} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ni $masters} continue
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    set total [expr {$total + $arrival + [block_internal_latency $master $clock]}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# the load pins of a clock net whose subtrees hold no hardened block, found from the clock port down
proc block_free_clock_pins {net masters} {
  set pins {}
  set holds_block 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master in $masters} {
      set holds_block 1
      continue
    }
    set output "NULL"
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output $candidate
        }
      }
    }
    if {$output eq "NULL"} {
      lappend pins $iterm
      continue
    }
    lassign [block_free_clock_pins [$output getNet] $masters] below below_holds
    if {$below_holds} {
      set holds_block 1
      set pins [concat $pins $below]
    } else {
      lappend pins $iterm
    }
  }
  if {!$holds_block} {
    return [list {} 0]
  }
  return [list $pins 1]
}

# Where the top's own registers run early against the blocks' registers, a delay buffer goes in front of every
# subtree that holds no block, one buffer for the pins of each net, a level at a time.
proc delay_top_registers {clock masters} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set levels 0
  while {$levels < $::top_clock_delay_max_levels} {
    set lag [expr {[block_register_latency $clock $masters] - [mean_register_latency $clock]}]
    if {$lag < $::top_clock_delay_step_ps / 2.0} break
    lassign [block_free_clock_pins $root $masters] pins holds
    set by_net [dict create]
    foreach iterm $pins {
      dict lappend by_net [[$iterm getNet] getName] $iterm
    }
    set index 0
    dict for {net_name iterms} $by_net {
      set name ${clock}_top_delay_${levels}_$index
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::top_clock_delay_buffer] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$block findNet $net_name]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    detailed_placement
    estimate_parasitics -placement
    incr levels
    puts [format "cts: %s top registers were %.1f ps early against the blocks, a level of %d delay buffers added" $clock $lag $index]
  }
  return $levels
}

# A delay buffer goes in front of the block pin's own leaf buffer where that buffer drives the pin alone, because
# a BUFx2 there took 17 to 29 ps in one layout, while one driving the block pin took 24 to 38 ps with its load.
proc block_clock_delay_pin {pin} {
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $loads] != 1 || [llength $drivers] != 1} {
    return $pin
  }
  set cell [get_cells -of_objects $drivers]
  if {![string match BUF* [get_property $cell ref_name]]} {
    return $pin
  }
  return [get_pins [get_full_name $cell]/A]
}
