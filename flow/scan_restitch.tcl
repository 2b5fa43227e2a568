# sourced by cts.tcl once the clock tree is built, with the vars file loaded
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_procs.tcl]

# the instance driving a clock pin's net, or "" at the port
proc clock_driver {inst} {
  foreach pin {CLK A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} break
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return ""
}

# the clock tree above a set of flops, as a parent list and each node's flops
proc clock_tree {flops} {
  set children [dict create]
  set members [dict create]
  foreach flop $flops {
    set node $flop
    for {set depth 0} {$depth < 64} {incr depth} {
      set parent [clock_driver $node]
      if {$parent eq ""} {
        set parent root
      }
      dict lappend members $parent $flop
      if {![dict exists $children $parent] || $node ni [dict get $children $parent]} {
        dict lappend children $parent $node
      }
      if {$parent eq "root"} break
      set node $parent
    }
  }
  return [list $children $members]
}

proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [location $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Flops in the order of the clock tree: a node's subtrees are taken whole, the nearest one first, and the flops
# under one leaf go nearest neighbour first, so that neighbours in a chain share the deepest tree node they can.
proc tree_order {node children members point} {
  upvar $point here
  set todo {}
  foreach child [dict get $children $node] {
    if {[dict exists $children $child]} {
      lappend todo [list $child [centroid [dict get $members $child]]]
    } else {
      lappend todo [list $child [location $child]]
    }
  }
  set order {}
  while {[llength $todo]} {
    lassign $here x y
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $todo]} {incr index} {
      lassign [lindex $todo $index 1] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set child [lindex $todo $best 0]
    set todo [lreplace $todo $best $best]
    if {[dict exists $children $child]} {
      lappend order {*}[tree_order $child $children $members here]
    } else {
      lappend order $child
      set here [location $child]
    }
  }
  return $order
}

proc order_along_tree {flops start} {
  lassign [clock_tree $flops] children members
  set here $start
  set order [tree_order root $children $members here]
  if {[llength $order] != [llength $flops]} {
    puts "scan_restitch: the tree order holds [llength $order] of [llength $flops] flops"
    exit 1
  }
  return $order
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the net that a chain starts from: an input port's net past its kept port buffer, or a slice's scan output
proc chain_head {name} {
  set block [ord::get_db_block]
  if {[string match */* $name]} {
    lassign [split $name /] inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    return [list [$iterm getNet] [iterm_location $iterm]]
  }
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  set box [$bterm getBBox]
  return [list $net [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The pin behind which a chain leaves for its output port: the input of the first buffer after the last flop, or
# of the first buffer behind which the way to the port shares no net with other loads. A repair buffer can drive
# the port's way and functional loads at once, and moving its input would move those loads too.
proc chain_tail {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set tail $bterm
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$driver eq "NULL"} {
      puts "scan_restitch: no driver found behind $name"
      exit 1
    }
    if {[string match SDFH* [[$driver getMaster] getName]] || ($loads > 1 && $tail ne $bterm)} {
      return $tail
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      puts "scan_restitch: $name is driven through [$driver getName], not a buffer"
      exit 1
    }
    set tail [$driver findITerm A]
    set net [$tail getNet]
  }
  puts "scan_restitch: no flop found behind $name"
  exit 1
}

proc move_pin {pin net} {
  if {[string match *dbBTerm* $pin]} {
    $pin disconnect
    $pin connect $net
    return
  }
  set inst [$pin getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  $inst setDoNotTouch $kept
}

# Equal runs of the tree order go to the chains in turn, each chain taking the free run whose nearer end lies
# closest to its start, turned round where that end is the run's last flop.
proc assign_runs {order starts} {
  set count [llength $starts]
  set total [llength $order]
  set runs {}
  for {set run 0} {$run < $count} {incr run} {
    lappend runs [lrange $order [expr {$run * $total / $count}] [expr {($run + 1) * $total / $count - 1}]]
  }
  set free [lsearch -all [lrepeat $count x] x]
  set assigned {}
  foreach start $starts {
    lassign $start x y
    set best ""
    foreach run $free {
      foreach end {0 end} {
        lassign [location [lindex $runs $run $end]] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $run $end $distance]
        }
      }
    }
    lassign $best run end
    set free [lsearch -all -inline -not -exact $free $run]
    set insts [lindex $runs $run]
    if {$end eq "end"} {
      set insts [lreverse $insts]
    }
    lappend assigned $insts
  }
  return $assigned
}

# flops of each clock, and the chains' ends as placed
set scan_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    puts "scan_restitch: no clock port found behind [$inst getName]"
    exit 1
  }
  dict lappend scan_by_clock $root $inst
}

# a chain is its head net, its flops, the pin it ends at and the slice flops it runs through
set chains {}
if {$design eq "bws_slice"} {
  set heads {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend heads [chain_head scan_in\[$chain\]]
  }
  set order [order_along_tree [dict get $scan_by_clock core_clk] [lindex $heads 0 1]]
  set runs [assign_runs $order [lmap head $heads {lindex $head 1}]]
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend chains [list $chain [lindex $heads $chain 0] [lindex $runs $chain] [chain_tail scan_out\[$chain\]] 0]
  }
} else {
  set slice_length 0
  set slice_chains 0
  set listing [open $slice_chain_listing r]
  while {[gets $listing line] >= 0} {
    if {[llength $line] != 3 || ![string is integer -strict [lindex $line 1]]} {
      puts "scan_restitch: unreadable line in $slice_chain_listing: $line"
      exit 1
    }
    incr slice_length [lindex $line 1]
    incr slice_chains
  }
  close $listing

  # a top core chain runs on from the last chain of its slice
  set heads {}
  for {set chain 0} {$chain < $scan_core_chain_count} {incr chain} {
    lappend heads [chain_head u_slice_$chain/scan_out\[[expr {$slice_chains - 1}]\]]
  }
  set order [order_along_tree [dict get $scan_by_clock core_clk] [lindex $heads 0 1]]
  set runs [assign_runs $order [lmap head $heads {lindex $head 1}]]
  for {set chain 0} {$chain < $scan_core_chain_count} {incr chain} {
    lappend chains [list $chain [lindex $heads $chain 0] [lindex $runs $chain] [chain_tail scan_out\[$chain\]] $slice_length]
  }

  # the ctl_clk chain keeps to its own clock
  set chain $scan_core_chain_count
  lassign [chain_head scan_in\[$chain\]] net origin
  lappend chains [list $chain $net [order_along_tree [dict get $scan_by_clock ctl_clk] $origin] [chain_tail scan_out\[$chain\]] 0]
}

# every scan input and chain end comes off its old net first
set old_nets {}
foreach entry $chains {
  lassign $entry chain head insts tail
  foreach inst $insts {
    set si [$inst findITerm SI]
    lappend old_nets [[$si getNet] getName]
    $si disconnect
  }
  lappend old_nets [[$tail getNet] getName]
}

set chain_lines {}
foreach entry $chains {
  lassign $entry chain head insts tail extra
  set net $head
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [output_net [$inst findITerm QN] scan_chain${chain}_[$inst getId]]
  }
  move_pin $tail $net
  set length [expr {[llength $insts] + $extra}]
  lappend chain_lines [list $chain $length [expr {$length % 2}]]
  puts "scan_restitch: chain $chain holds [llength $insts] flops in tree order, $length in all"
}

# buffers left driving nothing go, and scan nets left with no load
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $driver disconnect
    odb::dbNet_destroy $net
  } elseif {![$inst isDoNotTouch]} {
    remove_dangling $inst
    incr removed
  }
}
puts "scan_restitch: $removed buffers of the old order removed"

set listing [open $build_dir/scan_chains.txt w]
foreach line $chain_lines {
  puts $listing $line
}
close $listing
