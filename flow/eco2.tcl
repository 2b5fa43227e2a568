source [file join [file dirname [info script]] $::env(DESIGN).vars.tcl]
set_thread_count $threads
set start [clock seconds]

# release 2.0's routed slice and its sign-off parasitics
set base_dir $::env(ECO_BASE)
set parasitics_dir $::env(ECO_PARASITICS)
set fault ""
if {[info exists ::env(ECO2_FAULT)]} {
  set fault $::env(ECO2_FAULT)
}
file mkdir $build_dir

# The change is made on release 2.0's layout exactly, and the sign-off of the eco starts from the same files, so a
# rebuild that differs in one wire or cell stops here.
foreach line [split [read [open $::env(ECO2_BASE_HASHES)]] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  lassign $line expected name
  set file $base_dir/$name
  if {$fault eq "changed_base" && $name eq "final.odb"} {
    set file $base_dir/6_eco.odb
  }
  set found [lindex [exec sha256sum $file] 0]
  if {$found ne $expected} {
    puts "eco2: guard: $base_dir/$name is not release 2.0's slice (sha256 $found, expected $expected)"
    exit 1
  }
}
puts "eco2: the start is release 2.0's slice (final.odb and final.def by sha256)"
read_db $base_dir/final.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $lib_files($corner) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef -corner slow $parasitics_dir/SS.spef
read_spef -corner fast $parasitics_dir/FF.spef
foreach corner {slow fast} {
  puts "eco2: release 2.0, $corner corner"
  report_checks -path_delay max -corner $corner -format slack_only -digits 1
  report_checks -path_delay min -corner $corner -format slack_only -digits 1
}

# Each link's gain goes through one spare group of its own, because a group holds one gate of a kind. The groups
# were picked by hand near the link's enable_gain_group registers, leaving group 9 whole: it is the nearest to the
# lanes' weight registers, and each used group gives up its inverter and AO22, the only mux that a group can make.
set link_group {0 17 1 0 2 11 3 5}

# gain nets of each link: the D nets of enable_gain_group, which carry gain_current's true value
set block [ord::get_db_block]
array set gain_register {}
foreach inst [$block getInsts] {
  if {[regexp {^u_sweep\.enable_gain_group\\?\[([0-3])\\?\]\\?\[([0-4])\\?\]} [$inst getName] -> link bit]} {
    set gain_register($link,$bit) $inst
  }
}
if {[array size gain_register] != 20} {
  puts "eco2: found [array size gain_register] gain registers, not 20"
  exit 1
}

# the gates of a group by function, and the pins that each takes
array set spare_gate {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([0-9]+)$} [$inst getName] -> group index]} {
    set spare_gate($group,[[$inst getMaster] getName]) $inst
  }
}
set gate_plan {
  high      AND2x2_ASAP7_75t_R  {A gain4 B gain3 Y high}
  below     NAND2x1_ASAP7_75t_R {A high B gain2 Y below}
  gain1     AO22x1_ASAP7_75t_R  {A1 gain1 A2 below B1 gain1 B2 below Y gain1_capped}
  gain0_n   OAI21x1_ASAP7_75t_R {A1 gain0 A2 gain0 B below Y gain0_capped_n}
  gain0     INVx1_ASAP7_75t_R   {A gain0_capped_n Y gain0_capped}
}

# snapshot of every cell: master, place and the net on each pin
proc cell_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] $pins]
  }
  return $snapshot
}
set before [cell_snapshot $block]

# held layers: a net that is routed again must have no shape on them now
proc net_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        foreach box [$via getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      } else {
        set via [$shape getVia]
        lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}
set held_layers {M5 V5 M6}

# a bad input for the guard below: a clock net, routed on M4 to M6, among the nets to route
if {$fault eq "held_layer"} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [lsearch -exact [net_layers $net] M5] >= 0} {
      set held_layer_net $net
      break
    }
  }
}

set touched_nets {}
set plan_lines {}
set d_pins {}
foreach {link group} $link_group {
  array unset link_net
  foreach bit {0 1 2 3 4} {
    set link_net(gain$bit) [[$gain_register($link,$bit) findITerm D] getNet]
  }
  set tie_net [$block findNet spare_${group}_low]
  if {$tie_net eq "NULL"} {
    puts "eco2: group $group has no tie net spare_${group}_low"
    exit 1
  }
  # spares and their tie nets are kept from every repair; that is lifted for the edit and set again after it
  $tie_net setDoNotTouch 0
  foreach name {high below gain1_capped gain0_capped_n gain0_capped} {
    set link_net($name) [odb::dbNet_create $block eco2_link${link}_$name]
  }

  # each used input leaves the tie net for its functional net, and the output drives a new net
  foreach {function master pins} $gate_plan {
    if {![info exists spare_gate($group,$master)]} {
      puts "eco2: group $group has no $master"
      exit 1
    }
    set gate $spare_gate($group,$master)
    $gate setDoNotTouch 0
    set line [list $link $group [$gate getName] $master $function]
    foreach {pin role} $pins {
      set iterm [$gate findITerm $pin]
      if {$fault eq "tied_input" && $function eq "below" && $pin eq "B"} {
        lappend line $pin=[[$iterm getNet] getName]
        continue
      }
      $iterm disconnect
      $iterm connect $link_net($role)
      lappend line $pin=[$link_net($role) getName]
    }
    lappend plan_lines $line
    $gate setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1

  # the two low gain bits of the register now come through the ceiling
  foreach {bit role} {1 gain1_capped 0 gain0_capped} {
    set d_pin [$gain_register($link,$bit) findITerm D]
    $d_pin disconnect
    $d_pin connect $link_net($role)
    lappend d_pins [$gain_register($link,$bit) getName]
  }
  foreach role [array names link_net] {
    lappend touched_nets $link_net($role)
  }
  lappend touched_nets $tie_net
}
if {$fault eq "held_layer"} {
  lappend touched_nets $held_layer_net
}
if {$fault eq "resized_cell"} {
  set victim [$block findInst [lindex $d_pins 0]]
  set bigger [[ord::get_db] findMaster SDFHx2_ASAP7_75t_R]
  $victim swapMaster $bigger
}

# guards: only spares and the listed D pins change, no cell is added, removed, moved or resized, no used input
# stays on a tie net
set after [cell_snapshot $block]
set faults {}
if {[dict size $before] != [dict size $after]} {
  lappend faults "cell count changed from [dict size $before] to [dict size $after]"
}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    lappend faults "cell $name added"
    continue
  }
  lassign [dict get $before $name] master x y orient pins
  lassign $state new_master new_x new_y new_orient new_pins
  if {$master ne $new_master || $x != $new_x || $y != $new_y || $orient ne $new_orient} {
    lappend faults "cell $name changed from $master at $x $y $orient to $new_master at $new_x $new_y $new_orient"
  }
  if {$pins ne $new_pins && ![string match spare_* $name] && [lsearch -exact $d_pins $name] < 0} {
    lappend faults "cell $name is not a spare, but its pins changed"
  }
}
foreach line $plan_lines {
  foreach pin [lrange $line 5 end] {
    if {[string match *=spare_*_low $pin]} {
      lappend faults "used spare [lindex $line 2] input [lindex [split $pin =] 0] is still on its tie net"
    }
  }
}
foreach net [lsort -unique $touched_nets] {
  set layers [net_layers $net]
  puts "eco2: [$net getName] drawn on [expr {[llength $layers] ? $layers : {no layer}}]"
  foreach layer $held_layers {
    if {[lsearch -exact $layers $layer] >= 0} {
      lappend faults "net [$net getName] has wiring on $layer, which must stay as drawn"
    }
  }
}
if {[llength $faults] > 0} {
  foreach line $faults {
    puts "eco2: guard: $line"
  }
  exit 1
}
# the plan as made, against the committed one
set listing [open $build_dir/eco2_spares.txt w]
puts $listing "# written by flow/eco2.tcl: link, group, spare, master, function, then each pin and its net"
foreach line $plan_lines {
  puts $listing [join $line " "]
}
close $listing
if {[catch {exec diff $::env(ECO2_PLAN) $build_dir/eco2_spares.txt} difference]} {
  puts "eco2: the spares used differ from $::env(ECO2_PLAN):"
  puts $difference
  exit 1
}

puts "eco2: [llength $plan_lines] spare gates used in [expr {[llength $link_group] / 2}] groups, [llength $d_pins] D pins moved, no other cell changed"

# every touched net is routed again, on the layers below the held ones
set names {}
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend names [$net getName]
}
set listing [open $build_dir/eco2_nets.txt w]
puts $listing [join [lsort $names] "\n"]
close $listing
puts "eco2: [llength $names] nets to route"
write_def $build_dir/eco2_edit.def
puts [format "eco2: %d s" [expr {[clock seconds] - $start}]]
