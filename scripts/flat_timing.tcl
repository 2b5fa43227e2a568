set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# estimated parasitics of one level, written in an openroad session of its own
if {[setting STAGE] eq "estimate"} {
  source flow/[setting LEVEL].vars.tcl
  suppress_message STA 1212
  foreach lib $lib_files(slow) {
    read_liberty $lib
  }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def [setting DEF]
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file [setting SPEF_OUT]
  exit 0
}

set mode [setting MODE]
set corner [setting CORNER]
set checks [setting CHECKS "timing skew"]
set work [setting WORK build/flat_timing]
set estimate [expr {[setting PARASITICS] eq "estimate"}]
set tag "flat $corner $mode"
if {$estimate} {
  append tag " estimate"
}
set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "$::tag: miss: $text"
}
proc finish {} {
  if {[llength $::misses]} {
    puts "$::tag: FAIL, [llength $::misses] misses"
    exit 1
  }
  puts "$::tag: PASS"
  exit 0
}

if {[catch {
  # inputs
  foreach name {MODE CORNER TOP_NETLIST SLICE_NETLIST} {
    if {[setting $name] eq ""} {
      error "$name is not set"
    }
  }
  if {$mode ni {func shift}} {
    error "MODE is $mode, not func or shift"
  }
  if {![llength $checks] || [llength [lsearch -all -inline -not -regexp $checks {^(timing|skew)$}]]} {
    error "CHECKS is '$checks'; give timing, skew or both"
  }
  set sdc [setting SDC constraints/bws_top_${mode}.sdc]
  file mkdir $work
  if {$estimate} {
    # Placement estimates stand in for extracted parasitics while no routed layout exists.
    puts "$tag: parasitics estimated from placement, clocks ideal; not a sign-off figure"
    set openroad [setting OPENROAD openroad]
    foreach level {bws_top bws_slice} variable {TOP SLICE} {
      set def [setting ${variable}_DEF build/$level/4_place.def]
      set spef $work/${level}_${corner}_${mode}.estimate.spef
      if {![file exists $def]} {
        error "no placed layout $def to estimate from"
      }
      set log $work/${level}_${corner}_${mode}.estimate.log
      if {[catch {exec env STAGE=estimate LEVEL=$level DEF=$def SPEF_OUT=$spef \
                     $openroad -no_init -no_splash -exit [info script] > $log 2>@1}]} {
        error "estimate of $level failed, see $log"
      }
      set ${variable}_SPEF $spef
    }
  } else {
    foreach variable {TOP_SPEF SLICE_SPEF} {
      set $variable [setting $variable]
      if {[set $variable] eq ""} {
        error "$variable is not set (PARASITICS=estimate for a placed layout)"
      }
    }
  }
  set top_netlist [setting TOP_NETLIST]
  set slice_netlist [setting SLICE_NETLIST]
  foreach file [list $top_netlist $slice_netlist $TOP_SPEF $SLICE_SPEF $sdc] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  puts "$tag: top $top_netlist with $TOP_SPEF, slice $slice_netlist with $SLICE_SPEF, $sdc"

  # cells and the slice's SRAMs, not the slice's own view
  proc slice_libraries {wanted} {
    # The settings file loops over the corners with a variable named corner, so the wanted one has another name.
    source flow/bws_slice.vars.tcl
    if {![info exists lib_files($wanted)]} {
      error "CORNER $wanted is none of [array names lib_files]"
    }
    foreach lib $lib_files($wanted) {
      if {[regexp {_(SS|TT|FF)_} [file tail $lib] -> code] && $code ne $corner_code($wanted)} {
        error "$lib is not a $wanted library"
      }
    }
    return $lib_files($wanted)
  }
  sta::set_thread_count [setting THREADS 3]
  suppress_msg 1212
  set libraries [slice_libraries $corner]
  foreach lib $libraries {
    read_liberty $lib
  }
  puts "$tag: [llength $libraries] Liberty files, for example [file tail [lindex $libraries 0]]"

  # flat netlist
  read_verilog $top_netlist
  read_verilog $slice_netlist
  with_output_to_variable link_log { link_design bws_top }
  puts -nonewline $link_log
  if {![llength [get_cells -quiet u_slice_*]]} {
    error "bws_top did not link or has no slice instances u_slice_*"
  }
  # only cells without logic may stand as black boxes
  set black_boxes {}
  foreach {- master} [regexp -all -inline {module (\S+) not found} $link_log] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $black_boxes} {
      lappend black_boxes $master
      miss "no Liberty cell or module for $master, which stands as a black box"
    }
  }
  set slices [lsort -dictionary [lmap cell [get_cells u_slice_*] { get_full_name $cell }]]
  if {[llength $slices] != 8} {
    error "[llength $slices] slice instances in $top_netlist, planned 8"
  }
  foreach name $slices {
    if {![get_property [get_cells $name] is_hierarchical]} {
      error "$name is a leaf cell; the slice netlist does not define bws_slice"
    }
  }

  # parasitics, the slice's once for every instance
  proc read_parasitics {} {
    foreach {file path} [concat [list $::TOP_SPEF {}] [join [lmap name $::slices { list $::SLICE_SPEF $name }]]] {
      sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
      if {$path eq ""} {
        read_spef $file
      } else {
        read_spef -path $path $file
      }
      sta::set_path_divider /
    }
  }
  read_parasitics

  # every driver with a load has parasitics
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation \
          -> count listing partial_count partial_listing]} {
    error "report_parasitic_annotation gave no counts of unannotated drivers"
  }
  set listed [concat $listing $partial_listing]
  if {[llength $listed] != $count + $partial_count} {
    error "report_parasitic_annotation listed [llength $listed] drivers, counted [expr {$count + $partial_count}]"
  }
  set unannotated {}
  foreach name $listed {
    set driver [get_pins -quiet $name]
    set owner ""
    if {[llength $driver]} {
      set owner [get_full_name [get_cells -of_objects $driver]]
    } else {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
      lappend unannotated $name
      continue
    }
    # a cell's own arcs between its outputs are no load
    foreach pin [get_fanout -from $driver -flat -pin_levels 1] {
      if {[get_full_name $pin] eq $name} {
        continue
      }
      if {[get_property $pin is_port] || [get_full_name [get_cells -of_objects $pin]] ne $owner} {
        lappend unannotated $name
        break
      }
    }
  }
  puts "$tag: [llength $unannotated] loaded drivers without parasitics, [expr {[llength $listed] - [llength $unannotated]}] unannotated drivers with no load"
  if {[llength $unannotated]} {
    miss "[llength $unannotated] loaded drivers have no parasitics: [lrange $unannotated 0 4]"
  }

  # constraints
  # In shift the SDC holds test_mode at 1 at the port. A clock gate whose test enable is held at 1 passes no rising
  # edge in this timer, because the held condition of its falling arc turns off its unconditioned arc, and every
  # register behind the gate would go untimed. So the value goes to every load of the test_mode tree but the gates'
  # test enables, before the SDC measures its clock arrivals. The tester sets test_mode before shift and holds it,
  # so at the test enables it is timed as an input at the clock edge for setup alone.
  proc test_mode_loads {port value} {
    set loads {}
    set drivers [list $port $value]
    while {[llength $drivers]} {
      set drivers [lassign $drivers driver level]
      foreach pin [get_fanout -from $driver -flat -pin_levels 1] {
        if {[get_full_name $pin] eq [get_full_name $driver] || [get_property $pin direction] ne "input"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -quiet -of_objects $cell]
        if {[llength $master] && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
          set output [get_pins -of_objects $cell -filter "direction == output"]
          lappend drivers $output [expr {[get_property $master is_inverter] ? 1 - $level : $level}]
        } else {
          lappend loads $pin $level
        }
      }
    }
    return $loads
  }
  set test_enables {}
  set test_mode_held {}
  set test_mode_cased 0
  if {$mode eq "shift"} {
    rename ::set_case_analysis ::flat_set_case_analysis
    proc ::set_case_analysis {value objects} {
      set others {}
      foreach pin [sta::get_port_pins_error objects $objects] {
        if {[get_full_name $pin] ne "test_mode" || ![get_property $pin is_port]} {
          lappend others $pin
          continue
        }
        if {$value ni {0 1}} {
          error "set_case_analysis $value on test_mode; only 0 or 1 can be moved to its loads"
        }
        set ::test_mode_cased 1
        foreach {load level} [test_mode_loads $pin $value] {
          if {[regexp {^ICG} [get_property [get_cells -of_objects $load] ref_name]] && [get_property $load lib_pin_name] eq "SE"} {
            lappend ::test_enables $load
          } else {
            ::flat_set_case_analysis $level $load
            lappend ::test_mode_held $load
          }
        }
      }
      if {[llength $others]} {
        ::flat_set_case_analysis $value $others
      }
    }
  }
  set clock_tree_built [expr {!$estimate}]
  source $sdc
  if {$mode eq "shift"} {
    rename ::set_case_analysis {}
    rename ::flat_set_case_analysis ::set_case_analysis
    if {!$test_mode_cased} {
      error "$sdc does not hold test_mode in shift"
    }
    set_input_delay 0 -clock core_clk [get_ports test_mode]
    set_false_path -hold -from [get_ports test_mode]
    puts "$tag: test_mode loads: [llength $test_mode_held] held by case analysis, [llength $test_enables] clock-gate test enables left free"
  }
  if {![llength [all_clocks]]} {
    error "$sdc defines no clock"
  }
  # The top's SDC knows the slices as blocks, so the SRAMs get the slice SDC's typical-view derate here.
  set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
  if {![llength $sram_cells]} {
    error "no SRAM Liberty cells loaded"
  }
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
  if {!$estimate} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  # Arrivals asked for by the SDC fix each net's reduced model, so the parasitics are read again after it.
  read_parasitics
} message]} {
  puts "$tag: cannot run: $message"
  puts "$tag: FAIL"
  exit 1
}

# worst_paths.tcl reads the flat design through this script and reports on its own
if {[info exists ::flat_load_only]} {
  return
}

if {[catch {
  # worst slack of each clock
  set rpt $work/${corner}_${mode}[expr {$estimate ? "_estimate" : ""}].rpt
  set report [open $rpt w]
  proc worst_path {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    return [lindex $paths 0]
  }
  proc untimed_endpoints {names} {
    set objects {}
    set open {}
    foreach name $names {
      set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
      if {[llength $object]} {
        lappend objects $object
      } else {
        lappend open $name
      }
    }
    set timed {}
    if {[llength $objects]} {
      foreach path [find_timing_paths -to $objects -path_delay max -group_path_count [llength $objects] -endpoint_path_count 1] {
        dict set timed [get_full_name [get_property $path endpoint]] 1
      }
    }
    foreach object $objects {
      if {![dict exists $timed [get_full_name $object]]} {
        lappend open [get_full_name $object]
      }
    }
    return $open
  }
  proc path_words {path} {
    return "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
  if {"timing" in $checks} {
    # every register clocked on its active edge and every endpoint constrained
    with_output_to_variable setup_text [list check_setup -verbose]
    puts $report "# check_setup\n$setup_text"
    set warnings [regexp -all -inline {Warning: There (?:is|are) (\d+) ([^\n]*)\n((?:  [^\n]*\n)*)} $setup_text]
    if {[llength $warnings] / 4 != [regexp -all {Warning} $setup_text]} {
      error "check_setup warned in a form that was not parsed: [string range $setup_text 0 200]"
    }
    foreach {- count what names} $warnings {
      set what [string trimright $what .]
      set open {}
      # The asynchronous resets have no input delay and are bounded by set_max_delay, so a port or endpoint counts
      # here only when no timed path leaves or reaches it.
      if {[regexp {^input ports? missing set_input_delay$} $what]} {
        foreach port $names {
          if {![llength [find_timing_paths -from [get_ports -quiet $port] -path_delay max]]} {
            lappend open $port
          }
        }
      } elseif {[regexp {^unconstrained endpoints?$} $what]} {
        set open [untimed_endpoints $names]
      } else {
        miss "check_setup: $count $what, for example [lrange $names 0 2]"
        continue
      }
      if {[llength $open]} {
        miss "check_setup: $count $what, [llength $open] with no timed path, for example [lrange $open 0 2]"
      } else {
        puts "$tag: check_setup: $count $what, each timed under set_max_delay"
      }
    }
    if {![llength $warnings]} {
      puts "$tag: check_setup is clean"
    }

    foreach clock [all_clocks] {
      set name [get_name $clock]
      set words {}
      foreach side {max min} check {setup hold} {
        set path [worst_path $side -path_group $name]
        if {$path eq ""} {
          miss "$name has no $check path"
          continue
        }
        set slack [get_property $path slack]
        lappend words [format "%s %+.1f ps" $check $slack]
        if {$slack < 0} {
          miss [format "%s %s slack %.1f ps, %s" $name $check $slack [path_words $path]]
        }
      }
      puts "$tag: $name [join $words {, }]"
    }
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "%s: all groups setup %+.1f ps, hold %+.1f ps, setup tns %.1f ps" $tag $setup $hold [total_negative_slack -max]]
    if {$setup < 0 || $hold < 0} {
      miss [format "worst slack over all groups: setup %.1f ps, hold %.1f ps" $setup $hold]
    }

    # paths across a slice boundary
    set boundaries {
      broadcast {bc_*}
      sc_start {sc_start}
      reset {rst_n}
      read_return {rb_* st_overrun}
      links {link_*}
      scan {scan_in* scan_out*}
    }
    foreach {name ports} $boundaries {
      set pins [get_pins [join [lmap slice $slices { lmap port $ports { string cat $slice / $port } }]]]
      set words {}
      foreach side {max min} check {setup hold} {
        set path [worst_path $side -through $pins]
        if {$path eq ""} {
          miss "no $check path through the slices' $ports pins"
          continue
        }
        set slack [get_property $path slack]
        lappend words [format "%s %+.1f ps (%s)" $check $slack [path_words $path]]
        if {$slack < 0} {
          miss [format "%s %s slack %.1f ps, %s" $name $check $slack [path_words $path]]
        }
        puts $report "# $name $check"
        with_output_to_variable text [list report_checks -path_delay $side -through $pins -format full_clock_expanded \
                                        -fields {slew cap fanout} -digits 1]
        if {![string match "*slack*" $text]} {
          error "report_checks gave no $check path through the slices' $ports pins"
        }
        puts $report $text
      }
      puts "$tag: boundary $name [join $words {, }]"
    }
  }
  close $report
  puts "$tag: worst paths in $rpt"
  if {"skew" in $checks} {
    source [file join $root scripts clock_skew.tcl]
  }
} message]} {
  puts "$tag: cannot run: $message"
  puts "$tag: FAIL"
  exit 1
}
finish
