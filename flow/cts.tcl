source [file join [file dirname [info script]] $::env(DESIGN).vars.tcl]
set_thread_count $threads
set start [clock seconds]

read_db $build_dir/4_place.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $lib_files($corner) {
    read_liberty -corner $corner $lib
  }
}
read_sdc $sdc
source $platform/setRC.tcl
# clock wires are routed on M4 to M6, so they are estimated there rather than at the platform's slow default
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Macro clock pins are taken off the tree while it is built, because the builder would put them on a tree of
# their own that runs early against the registers. They are hung on the nearest register leaf afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match bws_slice [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $macro_clock_pin_names} {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew_ps -max_skew $clock_max_skew_ps
set_propagated_clock [all_clocks]

# the net at the head of a run of tree buffers
proc tree_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# each macro clock pin joins the nearest register leaf of the tree that its old net now heads
set leaf_nets {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]} {
    lappend leaf_nets [list $net $driver [tree_source $net]]
  }
}
# Each macro gets a buffer of its own on the net above its nearest leaf, so that its clock pins arrive
# with the leaf's registers and add no load to the leaf.
set macro_pins_by_inst [dict create]
foreach pair $macro_clock_pins {
  lassign $pair iterm old_net
  dict lappend macro_pins_by_inst [[$iterm getInst] getName] $pair
}
dict for {inst_name pairs} $macro_pins_by_inst {
  lassign [lindex $pairs 0] first_iterm old_net
  set inst [$first_iterm getInst]
  set box [$first_iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaf_nets {
    lassign $leaf net driver source
    if {$source ne $old_net} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "cts: no register leaf found for $inst_name"
    exit 1
  }
  set parent [[$best findITerm A] getNet]
  for {set level 1} {$level < $macro_clock_tap_levels} {incr level} {
    set driver ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set parent [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_[string map {. _} $inst_name]]
  set net [odb::dbNet_create $block clknet_macro_[string map {. _} $inst_name]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pair $pairs {
    [lindex $pair 0] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on its own buffer below %s, leaf driver %.1f um away" $inst_name [$parent getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
detailed_placement

source [file join [file dirname [info script]] clock_match.tcl]

# The builder balances the top's registers against each block's latest register (its Liberty clock tree path),
# not against the block's mean. In one layout that left them 30 ps late at SS against the slices in flat timing,
# and in another 24 ps early at FF. Late top registers get the same delay at every block clock pin, and early
# ones a delay buffer in front of every subtree without a block.
foreach {clock masters} $balanced_block_clocks {
  estimate_parasitics -placement
  set top_latency [mean_register_latency $clock]
  set block_latency [block_register_latency $clock $masters]
  set count [expr {max(0, round(($top_latency - $block_latency) / $block_clock_delay_step_ps))}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $masters} continue
    for {set step 0} {$step < $count} {incr step} {
      set name block_clock_balance_[string map {. _ / _} [get_full_name $pin]]_$step
      insert_buffer -buffer_cell $block_clock_delay_buffer -load_pins $pin -buffer_name $name -net_name $name
    }
  }
  estimate_parasitics -placement
  set levels [delay_top_registers $clock $masters]
  puts [format "cts: %s registers %.1f ps against %.1f ps in the blocks, %d delay buffers at each block clock pin, %d delay levels above the top's registers, now %.1f ps against %.1f ps" \
    $clock $top_latency $block_latency $count $levels [mean_register_latency $clock] [block_register_latency $clock $masters]]
}

# ctl_clk follows the top's core_clk registers, so it is matched once they have their delay
foreach {follower leader} $clock_matching {
  estimate_parasitics -placement
  delay_clock $follower $leader -placement
  puts [format "cts: %s delayed by %d buffers, mean register arrival %.1f ps against %.1f ps on %s" $follower \
    [llength [delay_chain $follower]] [mean_register_latency $follower] [mean_register_latency $leader] $leader]
}

# scan chains in the order of the built tree
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# Scan enable is left free while repairing, so that shift paths get hold repair. Both modes' constraints
# still hold it by case analysis at sign-off.
unset_case_analysis [get_ports $scan_enable_port]

repair_timing -setup -skip_pin_swap -setup_margin $setup_margin_ps
# Hold repair may use the kit's hold buffers (HB*), which the dont-use list keeps from every other repair.
# They delay more per cell and draw less than BUFx2, and took the slice's power 0.18 mW lower in a trial.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ps
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_clock_skew -digits 1
foreach corner {slow fast} {
  puts "cts: $corner corner"
  report_checks -path_delay max -corner $corner -format slack_only -digits 1
  report_checks -path_delay min -corner $corner -format slack_only -digits 1
}
report_tns -digits 1
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 1
puts [format "cts: %d s" [expr {[clock seconds] - $start}]]

write_db $build_dir/5_cts.odb
