source [file join [file dirname [info script]] $::env(DESIGN).vars.tcl]
set_thread_count $threads
set stage $::env(STAGE)
set report $build_dir/power/$stage.rpt
file mkdir [file dirname $report]

switch $stage {
  4_place {
    set clock_tree 0
    set routed 0
  }
  5_cts {
    set clock_tree 1
    set routed 0
  }
  6_route - 6_eco - final {
    set clock_tree 1
    set routed 1
  }
  default {
    error "power: no parasitics known for stage $stage"
  }
}

# typical-corner cells, and the SRAM views without internal and leakage power; the top reads the slice's view
foreach lib $lib_files(typical) {
  if {[lsearch -exact $macro_masters [file rootname [file tail $lib]]] < 0} {
    read_liberty $lib
  }
}
if {$design eq "bws_slice"} {
  foreach master $macro_masters {
    read_liberty build/macro_views/$master.lib
  }
}

set macro_masters_sram {fakeram_256x64 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x21}
read_db $build_dir/$stage.odb
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# parasitics
source $platform/setRC.tcl
if {$routed} {
  read_spef $build_dir/$stage.spef
} else {
  set_wire_rc -clock -layer $clock_estimate_layer
  estimate_parasitics -placement
}

# activity of the virus window
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
with_output_to_variable text {report_activity_annotation}
if {![regexp -line {^vcd\s+(\d+)} $text -> from_vcd] || ![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
  error "power: unparsed activity annotation: $text"
}
if {$from_vcd == 0 || $unannotated != 0} {
  error "power: $unannotated pins have no activity of their own, $from_vcd have it from $::env(VCD)"
}

set out [open $report w]
puts $out "stage $stage, VCD $::env(VCD), scope $::env(VCD_SCOPE)"
puts $out "clock [expr {$clock_tree ? {propagated} : {ideal}}], parasitics [expr {$routed ? "$stage.spef" : {placement estimate}}]"
puts $out ""
puts $out "pin activities"
puts -nonewline $out $text
puts $out ""
close $out
report_power -digits 4 >> $report

# design total
with_output_to_variable json {report_power -format json -digits 6}
set values {"internal": ([^,\s]+),\s*"switching": ([^,\s]+),\s*"leakage": ([^,\s]+),\s*"total": ([^,\s]+)}
set total_pattern "\"Total\": \[{\]\\s*$values"
if {![regexp $total_pattern $json -> internal switching leakage total]} {
  error "power: no total in the power report"
}

# Before the tree the clock port drives every clock pin, and report_power counts the nets of input ports in no
# group. The switching of those pins is listed beside the total, and the tree's buffers and wire are in neither.
set out [open $report a]
if {!$clock_tree} {
  # nominal supply of the typical corner
  set supply 0.7
  foreach clock [all_clocks] {
    set period [sta::time_ui_sta [get_property $clock period]]
    foreach source [get_property $clock sources] {
      set net [get_nets [get_full_name $source]]
      set load [$net capacitance [sta::cmd_scene] max]
      set pins [llength [get_pins -of_objects $net]]
      puts $out [format "ideal clock %s: %d pins, %.1f fF, %.3f mW at the clock rate, left out of the total" \
        [get_full_name $source] $pins [expr {$load * 1e15}] [expr {$load * $supply * $supply / $period * 1e3}]]
    }
  }
  puts $out ""
}

# Power by unit, from the first level of each instance name. Synthesis leaves flat names on most logic cells,
# so these make one row of their own.
with_output_to_variable json {report_power -instances [get_cells *] -format json -digits 6}
array set unit_power {}
array set unit_cells {}
set cells 0
set cell_pattern "\"name\": \"(\[^\"\]*)\",\\s*$values"
foreach {-> name cell_internal cell_switching cell_leakage cell_total} [regexp -all -inline $cell_pattern $json] {
  set name [string map [list "\\" ""] $name]
  if {[regexp {^_\d+_$} $name]} {
    set unit "(synthesized logic)"
  } elseif {![regexp {^([^.]+)\.} $name -> unit]} {
    regexp {^[A-Za-z]*} $name prefix
    set unit "($prefix)"
  }
  if {![info exists unit_power($unit)]} {
    set unit_power($unit) 0.0
    set unit_cells($unit) 0
  }
  set unit_power($unit) [expr {$unit_power($unit) + $cell_total}]
  incr unit_cells($unit)
  incr cells
}
if {$cells != [llength [get_cells *]]} {
  error "power: $cells of [llength [get_cells *]] instances read from the instance report"
}
# hardened blocks count by their own sign-off, not by what their timing views carry
set block_power 0.0
set block_count 0
foreach {-> name cell_internal cell_switching cell_leakage cell_total} [regexp -all -inline $cell_pattern $json] {
  set inst [[ord::get_db_block] findInst [string map [list "\\" ""] $name]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $macro_masters_sram} {
    set block_power [expr {$block_power + $cell_total}]
    incr block_count
  }
}
set rows {}
foreach unit [array names unit_power] {
  lappend rows [list $unit_power($unit) $unit]
}
puts $out [format "%-28s %7s %10s" unit cells mW]
set sum 0.0
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row power unit
  puts $out [format "%-28s %7d %10.4f" $unit $unit_cells($unit) [expr {$power * 1e3}]]
  set sum [expr {$sum + $power}]
}
puts $out [format "%-28s %7d %10.4f" sum $cells [expr {$sum * 1e3}]]
puts $out ""

set line [format "power: %s total %.3f mW internal %.3f switching %.3f leakage %.3f" $stage \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
puts $out $line
puts $line
if {$block_count} {
  set line [format "power: %s blocks %.3f mW in %d instances, own cells %.3f mW" $stage [expr {$block_power * 1e3}] \
    $block_count [expr {($total - $block_power) * 1e3}]]
  puts $out $line
  puts $line
}
close $out
