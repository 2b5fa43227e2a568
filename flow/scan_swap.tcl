source [file join [file dirname [info script]] $::env(DESIGN).vars.tcl]
set_thread_count $threads

read_db $build_dir/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# scan enable and a tie for the unstitched scan inputs
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $enable_net
}
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie_low]
[$tie findITerm L] connect $tie_net

# swap
set swapped {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_flop_pattern $master_name -> drive vt]} continue
  set name [$inst getName]
  set keep 0
  foreach pattern $scan_keep_patterns {
    if {[regexp $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    puts "scan_swap: no scan twin for $master_name"
    exit 1
  }
  set pin_nets {}
  foreach pin {CLK D QN} {
    dict set pin_nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  $inst rename ${name}__old
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pin_nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect $tie_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  lappend swapped "$name [$scan_master getName]"
}
global_connect

# report
set listing [open $build_dir/scan_swapped.txt w]
puts $listing [join $swapped \n]
close $listing
puts "scan_swap: [llength $swapped] flops swapped, [llength $kept] kept: [join $kept {, }]"
set plain 0
foreach inst [$block getInsts] {
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain != [llength $kept]} {
  puts "scan_swap: $plain plain flops left, [llength $kept] expected"
  exit 1
}

write_db $build_dir/3_scan.odb
