proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set design [setting DESIGN]
set mode [setting MODE]
set corner [setting CORNER]
set tag "handoff_check $design $mode $corner"

if {[catch {
  # the hand-off views alone, as an integrator reads them
  foreach lib [setting LIBS] {
    read_liberty $lib
  }
  read_verilog [setting NETLIST]
  if {![link_design $design]} {
    error "$design does not link"
  }
  set blank {}
  foreach instance [get_cells *] {
    if {[get_property $instance liberty_cell] in {"" NULL}} {
      lappend blank [get_full_name $instance]
    }
  }
  if {[llength $blank]} {
    error "[llength $blank] instances have no Liberty cell, [lindex $blank 0] first"
  }

  # the netlist with supply connections is only linked
  if {[setting STEP timing] eq "link"} {
    foreach supply {VDD VSS} {
      if {[get_ports -quiet $supply] eq ""} {
        error "no $supply port"
      }
    }
    puts "$tag: [llength [get_cells *]] instances and [llength [get_ports *]] ports linked"
    puts "$tag: PASS"
    exit 0
  }
  read_spef [setting SPEF]
  read_sdc [setting SDC]

  # analysis settings of sign-off that no SDC command carries
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # every net with a load has parasitics; an output that drives nothing has no wire to extract
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    error "no count of unannotated drivers in: $report"
  }
  set listed 0
  set bare {}
  foreach line [lrange [split $report \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    incr listed
    if {[set pin [get_pins -quiet $name]] ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name is no pin or port of the netlist"
    }
    if {$net ne "" && ([get_pins -quiet -of_objects $net -filter "direction == input"] ne ""
                       || [get_ports -quiet -of_objects $net -filter "direction == output"] ne "")} {
      lappend bare $name
    }
  }
  if {$listed != $unannotated} {
    error "report_parasitic_annotation counts $unannotated unannotated drivers and lists $listed"
  }
  if {[llength $bare]} {
    error "[llength $bare] drivers with loads have no parasitics, [lindex $bare 0] first"
  }
  puts "$tag: parasitics on every loaded net ($unannotated drivers without a load)"

  # worst slacks against sign-off's
  set tolerance [setting TOLERANCE_PS]
  report_checks -path_delay max -digits 3 -format full_clock_expanded
  report_checks -path_delay min -digits 3 -format full_clock_expanded
  set misses 0
  foreach {side name expected} [list max setup [setting SETUP_PS] min hold [setting HOLD_PS]] {
    set slack [worst_slack -$side]
    if {![string is double -strict $slack] || abs($slack) > 1e5} {
      error "no $name slack, the timer gives '$slack'"
    }
    set gap [expr {$slack - $expected}]
    set verdict [expr {abs($gap) <= $tolerance ? "matches" : "differs from"}]
    puts [format "%s: %s slack %.3f ps %s sign-off's %.3f ps (%+.3f, tolerance %.3f)" \
      $tag $name $slack $verdict $expected $gap $tolerance]
    if {abs($gap) > $tolerance} {
      incr misses
    }
  }
  if {$misses} {
    error "$misses of 2 slacks differ from sign-off"
  }

  # every port against the session that wrote the stand-alone SDC from the constraints as sign-off reads them
  set handle [open [setting PORT_SLACKS]]
  set expected {}
  foreach line [split [string trim [read $handle]] \n] {
    if {[llength $line] != 3} {
      error "unparsed port slack line '$line'"
    }
    dict set expected [lindex $line 0] [lrange $line 1 2]
  }
  close $handle
  set compared 0
  set differing {}
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
      continue
    }
    set name [get_full_name $port]
    if {![dict exists $expected $name]} {
      error "port $name has no slack from the constraints' session"
    }
    foreach side {max min} want [dict get $expected $name] {
      set have [get_property $port slack_$side]
      # unconstrained ports read INF on both sides
      if {$have eq $want} {
        set close 1
      } elseif {[string is double -strict $want] && [string is double -strict $have] && abs($want) < 1e9 && abs($have) < 1e9} {
        set close [expr {abs($have - $want) <= $tolerance}]
      } else {
        set close 0
      }
      if {!$close} {
        lappend differing "$name $side $have against $want"
      }
    }
    dict unset expected $name
    incr compared
  }
  if {[dict size $expected]} {
    error "[dict size $expected] ports of the constraints' session are missing, [lindex [dict keys $expected] 0] first"
  }
  if {[llength $differing]} {
    error "[llength $differing] of [expr {2 * $compared}] port slacks differ, [lindex $differing 0] first"
  }
  puts "$tag: slacks of all $compared ports match the constraints as sign-off reads them"
} message]} {
  puts "$tag: FAIL: $message"
  exit 1
}
puts "$tag: PASS"
exit 0
