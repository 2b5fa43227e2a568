set root [file dirname [file dirname [file normalize [info script]]]]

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
set sdc [file normalize [setting SDC $root/constraints/${design}_${mode}.sdc]]
set out [file normalize [setting OUT]]
set spef [setting SPEF]
set tag "standalone_sdc $design $mode $corner"

if {[catch {
  # The helper leaves the macros out of the mean only where it sees the layout database, so the signed-off
  # database is read here rather than its netlist, and the same reference register is found as in sign-off.
  foreach lib [setting LIBS] {
    read_liberty $lib
  }
  read_db [setting ODB]
  if {[[ord::get_db_block] getName] ne $design} {
    error "the database holds [[ord::get_db_block] getName], not $design"
  }
  read_spef $spef

  # the constraints, one command at a time, as sign-off reads them
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set commands {}
  set pending ""
  foreach line [split $text \n] {
    append pending $line \n
    if {[info complete $pending]} {
      lappend commands [string trimright $pending \n]
      set pending ""
    }
  }
  if {[string trim $pending] ne ""} {
    error "$sdc ends inside a command"
  }

  set ::clock_tree_built 1
  set references {}
  cd $root
  foreach command $commands {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> name clock]} {
      uplevel #0 $command
      set words [set ::$name]
      set at [lsearch -exact $words -reference_pin]
      if {$at < 0} {
        error "at_mean_arrival $clock gave '$words', with no reference pin"
      }
      dict set references $name [list $clock [lindex $words $at+1]]
    } else {
      uplevel #0 $command
    }
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }

  # A load set after the first arrival was asked for reaches the timer only with the parasitics read again.
  read_spef $spef

  # each reference register's clock arrival from the port edge
  # The timer counts a -max delay from the reference pin's late arrival and a -min delay from its early one.
  set arrivals {}
  dict for {name reference} $references {
    lassign $reference clock pin
    set edge [lindex [[get_clocks $clock] waveform] 0]
    if {![string is double -strict $edge]} {
      error "no waveform for $clock"
    }
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    if {abs($late) > 1e5 || abs($early) > 1e5 || $late < $early} {
      error "$clock reaches [get_full_name $pin] at early $early, late $late"
    }
    dict set arrivals $name [list $clock [get_full_name $pin] $early $late]
    puts [format "%s: %s mean register %s, early %.3f, late %.3f" $tag $clock [get_full_name $pin] $early $late]
  }

  # the same commands with every port delay counted from the clock port's edge
  set lines {}
  set resolved 0
  set commit [setting COMMIT unknown]
  lappend lines "# corner $corner, written by scripts/standalone_sdc.tcl from constraints/[file tail $sdc] of commit $commit and the signed-off layout"
  lappend lines "# Port delays count from the clock edge at the block's clock port and hold this corner's clock arrival at the mean register."
  foreach command $commands {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $command]} {
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> name]} {
      lassign [dict get $arrivals $name] clock pin early late
      lappend lines [format "# %s reaches its mean register %s %.3f ps (early) to %.3f ps (late) after the port edge" \
        $clock $pin $early $late]
      continue
    }
    if {[regexp {^(\s*)if\s+\{!\[info exists ::no_driving_cell\]\}\s+\{\n(.*)\n\s*\}\s*$} $command -> indent body]} {
      lset lines end [regsub { \(left out when timing views are written\)} [lindex $lines end] ""]
      foreach line [split $body \n] {
        lappend lines [regsub {^\s{4}|^\s{2}} $line ""]
      }
      continue
    }
    set pattern {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$}
    if {[regexp $pattern $command -> indent verb name side delay rest]} {
      if {![dict exists $arrivals $name]} {
        error "'$command' names \$$name, which is no mean arrival"
      }
      if {![string is double -strict $delay]} {
        error "'$command' has no plain number after -$side"
      }
      lassign [dict get $arrivals $name] clock pin early late
      set arrival [expr {$side eq "max" ? $late : $early}]
      set number [expr {$verb eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      lappend lines [format "%s%s -clock %s -%s %.3f %s" $indent $verb $clock $side $number $rest]
      incr resolved
      continue
    }
    # The layout's clock tree stands in for an ideal clock, as in sign-off.
    if {[regexp {^\s*create_clock\s} $command]} {
      if {![regexp {\s-name\s+(\w+)} $command -> clock]} {
        error "'$command' gives the clock no name"
      }
      lappend lines $command "set_propagated_clock \[get_clocks $clock\]"
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|no_driving_cell|\{\*\}\$} $command]} {
      error "no rule resolves '$command'"
    }
    lappend lines $command
  }
  if {!$resolved} {
    error "no port delay was resolved in $sdc"
  }

  file mkdir [file dirname $out]
  set handle [open $out w]
  puts $handle [join $lines \n]
  close $handle
  puts "$tag: $resolved port delays resolved, written to $out"

  # each port's worst slacks under sign-off's settings, for the read-back to compare port by port
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  set slacks {}
  foreach port [get_ports *] {
    if {[get_property $port direction] in {input output}} {
      lappend slacks "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
    }
  }
  set handle [open [setting PORT_SLACKS] w]
  puts $handle [join [lsort $slacks] \n]
  close $handle
} message]} {
  puts "$tag: FAIL: $message"
  exit 1
}
exit 0
