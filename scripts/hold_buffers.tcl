set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL]
set tag "hold buffers $level"

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {!$count} {
    return ""
  }
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

proc figure {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.1f $value]
}

proc instance_name {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

proc master_name {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc is_hold_buffer {name} {
  return [regexp {^hold(_eco_)?[0-9]+$} $name]
}

# the first path of a report_checks text, as rows {section delay time edge pin description}
proc path_rows {text} {
  set at [string first "Startpoint:" $text]
  set table [string first "\n---" $text $at]
  if {$at < 0 || $table < 0} {
    error "report_checks gave no path"
  }
  set rows {}
  set section arrival
  foreach line [lrange [split [string range $text $table end] \n] 2 end] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line]} {
      continue
    }
    if {[string match "Startpoint:*" $line]} {
      break
    }
    if {![regexp {^(-?[0-9.]+\s+)?(-?[0-9.]+)\s+(\^|v)?\s*(.*)$} $line -> delay time edge description]} {
      error "unparsed report line: $line"
    }
    set pin ""
    regexp {^(\S+) \([^)]*\)$} $description -> pin
    lappend rows [list $section [string trim $delay] $time $edge [expr {$edge eq "" ? "" : $pin}] $description]
    if {$description eq "data arrival time" && $section eq "arrival"} {
      set section required
    } elseif {$description eq "data required time" && $section eq "required"} {
      set section slack
    }
  }
  if {$section ne "slack" || ![regexp {^slack } [lindex $rows end 5]]} {
    error "report_checks path has no arrival, required and slack sections"
  }
  return $rows
}

# The skew is the capture clock latency minus the launch clock latency, each taken from the worst min path's
# expanded clock rows: the time at the launching register's clock pin (or at the pin before an input delay) less
# the launch edge, and the time at the capturing clock pin (or at the pin before an output delay) less the capture
# edge. The early and late derates put about a tenth of the shared clock path into that difference, so the table
# gives it with the path's reconvergence pessimism credit added as well; uncertainty is left out of both.
proc path_terms {text start_instance} {
  set terms [dict create launch_edge "" capture_edge "" launch_latency "" capture_latency "" hold "" slack "" \
               hold_buffers 0.0 last_clock "" pessimism 0.0 launch_clock "" capture_clock ""]
  foreach row [path_rows $text] {
    lassign $row section delay time edge pin description
    if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $description -> clock]} {
      set side [expr {$section eq "arrival" ? "launch" : "capture"}]
      dict set terms ${side}_edge $time
      dict set terms ${side}_clock $clock
      continue
    }
    if {$section eq "arrival"} {
      if {$description eq "input external delay" && [dict get $terms launch_latency] eq ""} {
        dict set terms launch_latency [expr {[dict get $terms last_clock] - [dict get $terms launch_edge]}]
      } elseif {[dict get $terms launch_latency] eq ""} {
        dict set terms last_clock $time
        if {$pin ne "" && [file dirname $pin] eq $start_instance} {
          dict set terms launch_latency [expr {$time - [dict get $terms launch_edge]}]
        }
      } elseif {$pin ne "" && [is_hold_buffer [file dirname $pin]] && [file tail $pin] eq "Y"} {
        dict set terms hold_buffers [expr {[dict get $terms hold_buffers] + $delay}]
      }
    } elseif {$section eq "required"} {
      if {$pin ne "" && [dict get $terms capture_edge] ne ""} {
        dict set terms capture_latency [expr {$time - [dict get $terms capture_edge]}]
      } elseif {[regexp {^(library (hold|removal) time|clock gating hold time)$} $description]} {
        dict set terms hold $delay
      } elseif {$description eq "clock reconvergence pessimism"} {
        dict set terms pessimism $delay
      }
    } elseif {[regexp {^slack } $description]} {
      dict set terms slack $time
    }
  }
  foreach name {launch_edge capture_edge launch_latency capture_latency slack} {
    if {[dict get $terms $name] eq ""} {
      error "no [string map {_ { }} $name] in the path to [lindex [regexp -inline {Endpoint: (\S+)} $text] 1]"
    }
  }
  return $terms
}

# the driver of a clock pin's net, and the nearest clock gate above it through buffers and inverters
proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    error "clock pin [get_full_name $pin] has no net"
  }
  set name [get_full_name $net]
  if {![info exists ::net_driver($name)]} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} {
      set ::net_driver($name) $drivers
    } elseif {![llength $drivers] && [llength [get_ports -quiet -of_objects $net]]} {
      set ::net_driver($name) ""
    } else {
      error "clock net $name has [llength $drivers] drivers"
    }
  }
  return $::net_driver($name)
}

proc nearest_gate {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [clock_driver $pin]
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^ICG} [master_name $driver]]} {
      return [instance_name $driver]
    }
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      error "clock tree cell [instance_name $driver] ([master_name $driver]) is neither a gate nor a buffer"
    }
    set pin $inputs
  }
  error "no clock gate or port within 64 cells above [get_full_name $pin]"
}

proc clock_pin {instance} {
  set pins [get_pins -quiet -of_objects [get_cells $instance] -filter "is_register_clock == 1"]
  if {[llength $pins] != 1} {
    error "$instance has [llength $pins] register clock pins"
  }
  return $pins
}

# the endpoints behind a hold buffer, through other hold buffers; a load that is neither leads on through logic
proc served_endpoints {output} {
  set endpoints {}
  set through_logic 0
  set outputs [list $output]
  while {[llength $outputs]} {
    set outputs [lassign $outputs driver]
    foreach load [get_fanout -from $driver -flat -pin_levels 1] {
      if {[get_full_name $load] eq [get_full_name $driver]} {
        continue
      }
      if {![get_property $load is_port] && [is_hold_buffer [instance_name $load]]} {
        lappend outputs [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        continue
      }
      set found [get_fanout -from $load -flat -endpoints_only]
      if {[llength $found] != 1 || [get_full_name $found] ne [get_full_name $load]} {
        set through_logic 1
      }
      foreach endpoint $found {
        dict set endpoints [get_full_name $endpoint] $endpoint
      }
    }
  }
  return [list [dict values $endpoints] $through_logic]
}

# worst min path into an endpoint: its startpoint, the clock terms and the hold requirement
proc endpoint_path {endpoint} {
  set name [get_full_name $endpoint]
  if {[info exists ::endpoint_cache($name)]} {
    return $::endpoint_cache($name)
  }
  set paths [find_timing_paths -to $endpoint -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    set ::endpoint_cache($name) ""
    return ""
  }
  # a later search frees the path objects, so their properties are taken first
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  set start_instance [expr {[get_property $start is_port] ? "" : [instance_name $start]}]
  with_output_to_variable text [list report_checks -to $endpoint -path_delay min -sort_by_slack -group_path_count 1 \
                                  -endpoint_path_count 1 -format full_clock_expanded -digits 3]
  set terms [path_terms $text $start_instance]
  if {abs([dict get $terms slack] - $slack) > 0.01} {
    error "report_checks and find_timing_paths disagree on the hold slack at $name ([dict get $terms slack], $slack ps)"
  }
  dict set terms slack $slack
  dict set terms start $start
  dict set terms start_instance $start_instance
  dict set terms endpoint $endpoint
  set ::endpoint_cache($name) $terms
  return $terms
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set master [master_name $pin]
  if {$master eq "bws_slice"} {
    return slice
  }
  if {[regexp {^(fakeram|fakeregfile)} $master]} {
    return sram
  }
  if {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]]} {
    return register
  }
  return other
}

proc classify {terms} {
  set start [dict get $terms start]
  set endpoint [dict get $terms endpoint]
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $endpoint]
  set end_pin [get_property $endpoint lib_pin_name]
  if {$start_kind eq "port" || $end_kind eq "port"} {
    return "7 port"
  }
  if {$start_kind eq "slice" || $end_kind eq "slice"} {
    if {$start_kind eq "slice" && [string match scan_out* [get_property $start lib_pin_name]] && $end_pin eq "SI"} {
      return "7 slice scan_out to SI"
    }
    if {$end_kind eq "slice" && [string match scan_in* $end_pin]} {
      return "7 slice scan_in"
    }
    return "7 slice pin"
  }
  if {$end_kind eq "sram"} {
    return "6 SRAM input"
  }
  if {$end_kind ne "register" || $start_kind ni {register sram}} {
    return ""
  }
  if {$end_pin ne "SI"} {
    return "5 register to register"
  }
  if {$start_kind ne "register"} {
    return ""
  }
  set launch [clock_pin [dict get $terms start_instance]]
  set capture [clock_pin [instance_name $endpoint]]
  if {[get_full_name [clock_driver $launch]] eq [get_full_name [clock_driver $capture]]} {
    return "1 scan, one leaf"
  }
  set launch_gate [nearest_gate $launch]
  set capture_gate [nearest_gate $capture]
  if {$launch_gate ne "" && $launch_gate eq $capture_gate} {
    return "2 scan, one gate"
  }
  if {$launch_gate ne "" && $capture_gate ne ""} {
    return "3 scan, across gates"
  }
  if {$launch_gate ne "" || $capture_gate ne ""} {
    return "3 scan, gate on one side"
  }
  return "4 scan, upper branches"
}

if {[catch {
  # inputs
  if {$level ni {bws_slice bws_top}} {
    error "LEVEL is '$level', not bws_slice or bws_top"
  }
  set odb [setting ODB]
  set spef [setting SPEF]
  set out [setting OUT]
  foreach {name value} [list ODB $odb SPEF $spef OUT $out] {
    if {$value eq ""} {
      error "$name is not set"
    }
  }
  source flow/$level.vars.tcl
  set sdc [setting SDC constraints/${level}_func.sdc]
  foreach file [concat [list $odb $spef $sdc] $lib_files(fast)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  puts "$tag: $odb with $spef, $sdc, [llength $lib_files(fast)] FF Liberty files"

  # design at FF
  set_thread_count [setting THREADS $threads]
  suppress_message STA 1212
  foreach lib $lib_files(fast) {
    read_liberty $lib
  }
  read_db $odb
  proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  }
  read_parasitics $spef

  # constraints with propagated clocks, as sign-off sets them
  set ::clock_tree_built 1
  source $sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  # Hold repair ran with scan enable free, so it is freed here too and the scan paths are timed as repair saw them.
  unset_case_analysis [get_ports $scan_enable_port]
  # Arrivals asked for by the SDC fix each net's reduced model, so the parasitics are read again after it.
  read_parasitics $spef
  set_cmd_units -time ps
  puts [format "%s: worst hold slack %.1f ps at FF" $tag [worst_slack -min]]

  # buffers by name
  set hold_buffers {}
  foreach cell [get_cells -quiet hold*] {
    if {[is_hold_buffer [get_full_name $cell]]} {
      lappend hold_buffers [get_full_name $cell]
    }
  }
  set hold_buffers [lsort -dictionary $hold_buffers]
  set rebuffers [llength [lsearch -all -regexp [lmap cell [get_cells -quiet rebuffer*] { get_full_name $cell }] {^rebuffer[0-9]+$}]]
  set load_slews [llength [lsearch -all -regexp [lmap cell [get_cells -quiet load_slew*] { get_full_name $cell }] {^load_slew[0-9]+$}]]
  if {![llength $hold_buffers]} {
    error "no hold buffers (holdNNN, hold_eco_NNN) in $odb"
  }
  puts "$tag: [llength $hold_buffers] hold buffers, $rebuffers rebuffer and $load_slews load_slew instances"

  # each buffer by the worst min path among the endpoints it serves
  set unclassed {}
  set members {}
  set class_endpoints {}
  set scan_endpoints {}
  foreach name {raw_skews skews holds slacks uncompensated_slacks} {
    set $name {}
  }
  set logic_buffers 0
  foreach buffer $hold_buffers {
    set output [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]
    lassign [served_endpoints $output] endpoints through_logic
    set worst ""
    foreach endpoint $endpoints {
      set terms [endpoint_path $endpoint]
      if {$terms ne "" && ($worst eq "" || [dict get $terms slack] < [dict get $worst slack])} {
        set worst $terms
      }
    }
    if {$worst eq ""} {
      lappend unclassed "$buffer: none of its [llength $endpoints] endpoints has a min path"
      continue
    }
    set class [classify $worst]
    if {$class eq ""} {
      lappend unclassed "$buffer: [get_full_name [dict get $worst start]] to [get_full_name [dict get $worst endpoint]]"
      continue
    }
    set endpoint [get_full_name [dict get $worst endpoint]]
    dict lappend members $class [list $buffer $endpoint $through_logic]
    dict set class_endpoints $class $endpoint $worst
    if {[string match {[1-4] scan*} $class]} {
      dict set scan_endpoints $endpoint $class
    }
    incr logic_buffers $through_logic
  }

  # SI against D of the same flop, each at its own worst min path
  set si_hold {}
  set d_hold {}
  set difference {}
  set no_d_path {}
  dict for {endpoint class} $scan_endpoints {
    set si [dict get [dict get $class_endpoints $class $endpoint] hold]
    set d_pin [get_pins -quiet [file dirname $endpoint]/D]
    set terms [expr {[llength $d_pin] ? [endpoint_path $d_pin] : ""}]
    if {$si eq "" || $terms eq "" || [dict get $terms hold] eq ""} {
      lappend no_d_path $endpoint
      continue
    }
    lappend si_hold $si
    lappend d_hold [dict get $terms hold]
    lappend difference [expr {$si - [dict get $terms hold]}]
  }

  # one row a buffer
  set listing [file rootname $out].tsv
  file mkdir [file dirname $out]
  set file [open $listing w]
  puts $file [join {buffer class endpoint startpoint launch_clock capture_clock through_logic skew raw_skew hold slack uncompensated} \t]
  foreach class [lsort [dict keys $members]] {
    foreach member [dict get $members $class] {
      lassign $member buffer endpoint through_logic
      set terms [dict get $class_endpoints $class $endpoint]
      set raw [expr {[dict get $terms capture_latency] - [dict get $terms launch_latency]}]
      set skew [expr {$raw + [dict get $terms pessimism]}]
      set uncompensated [expr {[dict get $terms slack] - [dict get $terms hold_buffers]}]
      dict lappend raw_skews $class $raw
      dict lappend skews $class $skew
      if {[dict get $terms hold] ne ""} {
        dict lappend holds $class [dict get $terms hold]
      }
      dict lappend slacks $class [dict get $terms slack]
      dict lappend uncompensated_slacks $class $uncompensated
      puts $file [join [list $buffer $class $endpoint [get_full_name [dict get $terms start]] [dict get $terms launch_clock] \
                          [dict get $terms capture_clock] $through_logic [figure $skew] \
                          [figure $raw] [figure [dict get $terms hold]] [figure [dict get $terms slack]] [figure $uncompensated]] \t]
    }
  }
  close $file

  # table
  proc spread {values side} {
    if {![llength $values]} {
      return "- / -"
    }
    return "[figure [median $values]] / [figure [tcl::mathfunc::$side {*}$values]]"
  }
  set lines {}
  lappend lines "$level: hold buffers (holdNNN, hold_eco_NNN) by the worst min path they serve, FF corner, func constraints with scan enable free"
  lappend lines "layout $odb, parasitics $spef"
  lappend lines ""
  set classes {"1 scan, one leaf" "2 scan, one gate" "3 scan, across gates" "3 scan, gate on one side" "4 scan, upper branches"
               "5 register to register" "6 SRAM input" "7 port"}
  if {$level eq "bws_top"} {
    lappend classes "7 slice scan_out to SI" "7 slice scan_in" "7 slice pin"
  }
  foreach class [dict keys $members] {
    if {$class ni $classes} {
      error "class $class has no row in the table"
    }
  }
  set columns {%-26s %7s %9s %14s %8s %14s %14s %14s %8s %6s}
  lappend lines [format $columns class buffers endpoints "skew med/max" "raw med" "hold med/max" "slack med/min" \
                   "uncomp med/min" "uncomp<0" "x-clk"]
  set total 0
  foreach class $classes {
    if {![dict exists $members $class]} {
      lappend lines [format $columns $class 0 0 - - - - - - -]
      continue
    }
    set count [llength [dict get $members $class]]
    incr total $count
    set failing [llength [lmap value [dict get $uncompensated_slacks $class] { expr {$value < 0 ? 1 : [continue]} }]]
    set crossing [llength [lmap member [dict get $members $class] {
      set terms [dict get $class_endpoints $class [lindex $member 1]]
      expr {[dict get $terms launch_clock] ne [dict get $terms capture_clock] ? 1 : [continue]}
    }]]
    set class_holds [expr {[dict exists $holds $class] ? [dict get $holds $class] : {}}]
    lappend lines [format $columns $class $count [dict size [dict get $class_endpoints $class]] \
                     [spread [dict get $skews $class] max] [figure [median [dict get $raw_skews $class]]] \
                     [spread $class_holds max] [spread [dict get $slacks $class] min] \
                     [spread [dict get $uncompensated_slacks $class] min] $failing $crossing]
  }
  lappend lines [format $columns unclassed [llength $unclassed] - - - - - - - -]
  lappend lines [format $columns total [expr {$total + [llength $unclassed]}] - - - - - - - -]
  lappend lines ""
  lappend lines "Times in ps. Each buffer is classed by the worst min path into the endpoints it serves."
  lappend lines "Skew is capture minus launch clock latency on that path with the reconvergence pessimism credit added; raw is without it."
  lappend lines "Hold is the endpoint's library hold (or removal) time; an output port has none."
  lappend lines "Uncomp is the path slack less the cell delays of every hold buffer on the path, their wires kept;"
  lappend lines "uncomp<0 counts the buffers whose path would miss hold without the hold buffers, the rest serve the repair margin."
  lappend lines "x-clk counts the buffers whose path runs between two clocks."
  lappend lines "$logic_buffers buffers reach their endpoints through other logic besides hold buffers."
  if {[llength $si_hold]} {
    lappend lines [format "Scan endpoints: SI hold time median %.1f ps (max %.1f), D hold time of the same flops median %.1f ps (max %.1f), SI minus D median %.1f ps, over %d flops; %d without a timed D path." \
                     [median $si_hold] [tcl::mathfunc::max {*}$si_hold] [median $d_hold] [tcl::mathfunc::max {*}$d_hold] \
                     [median $difference] [llength $si_hold] [llength $no_d_path]]
  } else {
    lappend lines "Scan endpoints: no SI and D hold times compared ([llength $no_d_path] without a timed D path)."
  }
  lappend lines "Other repair cells: $rebuffers rebuffer, $load_slews load_slew."
  lappend lines "One row a buffer in $listing."
  foreach line $lines {
    puts $line
  }
  foreach item [lrange $unclassed 0 9] {
    puts "unclassed: $item"
  }
  foreach item $unclassed {
    lappend lines "unclassed: $item"
  }
  set file [open $out w]
  puts $file [join $lines \n]
  close $file
} message]} {
  puts "$tag: cannot run: $message"
  puts "$tag: FAIL"
  exit 1
}

if {[llength $unclassed]} {
  puts "$tag: FAIL, [llength $unclassed] hold buffers unclassed, listed in $out"
  exit 1
}
puts "$tag: PASS, [llength $hold_buffers] hold buffers classed, table in $out"
exit 0
