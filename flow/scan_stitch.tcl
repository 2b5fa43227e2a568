# sourced by place.tcl after global placement, with the vars file loaded
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_procs.tcl]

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
