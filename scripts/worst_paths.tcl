set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL]
set mode [setting MODE]
set corner [setting CORNER]
set paths_work [setting WORK build/worst_paths]
array set corner_code {slow SS fast FF}
set boundaries {
  broadcast {bc_*}
  sc_start {sc_start}
  reset {rst_n}
  read_return {rb_* st_overrun}
  links {link_*}
  scan {scan_in* scan_out* scan_en}
}

# the first path of a report_checks text as rows: {section delay time edge pin cell text}
proc path_rows {text} {
  set at [string first "Startpoint:" $text]
  if {$at < 0} {
    error "report_checks gave no path"
  }
  set next [string first "Startpoint:" $text [expr {$at + 1}]]
  set text [string range $text $at [expr {$next < 0 ? "end" : $next - 1}]]
  set rows {}
  set section arrival
  set table 0
  foreach line [split $text \n] {
    if {[regexp {^\s*Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description} $line]} {
      set table 1
      continue
    }
    if {!$table || [string trim $line] eq "" || [regexp {^-+$} [string trim $line]]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set numbers {}
    while {[llength $words] && [string is double -strict [lindex $words 0]]} {
      lappend numbers [lindex $words 0]
      set words [lrange $words 1 end]
    }
    if {![llength $numbers]} {
      error "unparsed report line: $line"
    }
    set time [lindex $numbers end]
    set delay [expr {[llength $numbers] > 1 ? [lindex $numbers end-1] : ""}]
    set edge ""
    set pin ""
    set cell ""
    if {[lindex $words 0] in {^ v}} {
      set edge [lindex $words 0]
      set words [lrange $words 1 end]
      if {[llength $words] == 2 && [regexp {^\((.*)\)$} [lindex $words 1] -> cell]} {
        set pin [lindex $words 0]
      }
    }
    set description [join $words]
    lappend rows [list $section $delay $time $edge $pin $cell $description $line]
    if {$description eq "data arrival time" && $section eq "arrival"} {
      set section required
    } elseif {$description eq "data required time" && $section eq "required"} {
      set section slack
    }
  }
  if {$section ne "slack" || ![regexp {^slack} [lindex $rows end 6]]} {
    error "report_checks path has no arrival, required and slack sections"
  }
  return $rows
}

proc cell_family {cell} {
  if {[regexp {^(fakeram|fakeregfile)} $cell]} {
    return SRAM
  }
  if {[regexp {^(.*?)x[0-9p]+f?_ASAP7} $cell -> family]} {
    return $family
  }
  return $cell
}

proc family_words {family} {
  set names {FA "full-adder (FA) cells" HA "half-adder (HA) cells" MAJ "majority (MAJ) cells" MAJI "majority (MAJI) cells"
             BUF buffers HB buffers INV inverters SDFH "flip-flop clock-to-output" ICG "clock gates"
             SRAM "the SRAM's clock-to-output" bws_slice "the slice's timing view" in "the input port's driver"}
  if {[dict exists $names $family]} {
    return [dict get $names $family]
  }
  return "$family cells"
}

# the terms of a path's slack, read from its report rows
proc path_terms {rows startpoint} {
  set terms [dict create from_port 0 to_port 0 input_delay 0.0 output_delay 0.0 uncertainty 0.0 pessimism 0.0 \
               library 0.0 bound "" launch_edge 0.0 capture_edge "" launch_latency "" capture_latency "" launch_row -1 capture_row -1 \
               stages 0 data_rows {} families {} largest {} gates {} start_cell ""]
  set start_row [lsearch -exact -index 4 $rows $startpoint]
  if {$start_row < 0} {
    error "the report rows do not hold the startpoint $startpoint"
  }
  set index 0
  foreach row $rows {
    lassign $row section delay time edge pin cell description
    switch -regexp -- $description {
      {^clock \S+ \((rise|fall) edge\)$} {
        dict set terms [expr {$section eq "arrival" ? "launch_edge" : "capture_edge"}] $time
      }
      {^input external delay$} {
        dict set terms input_delay $delay
        dict set terms from_port 1
      }
      {^output external delay$} {
        dict set terms output_delay [expr {abs($delay)}]
        dict set terms to_port 1
      }
      {^clock uncertainty$} { dict set terms uncertainty $delay }
      {^clock reconvergence pessimism$} { dict set terms pessimism $delay }
      {^library \S+ time$} { dict set terms library $delay }
      {^(max|min)_delay$} { dict set terms bound $delay }
      {^data arrival time$} {
        if {$section eq "arrival"} {
          dict set terms arrival $time
        }
      }
    }
    if {$pin ne "" && [regexp {^ICG} $cell] && $section ne "slack"} {
      dict lappend terms gates [list $section [file dirname $pin]]
    }
    if {$pin ne "" && $section eq "arrival" && $index < $start_row} {
      dict set terms launch_latency [expr {$time - [dict get $terms launch_edge]}]
      dict set terms launch_row $index
    }
    if {$pin ne "" && $section eq "arrival" && $index >= $start_row} {
      dict incr terms stages
      dict lappend terms data_rows [list [cell_family $cell] $delay]
      dict lappend terms largest [list $index $delay]
      if {$index == $start_row} {
        dict set terms start_cell $cell
      }
    }
    if {$pin ne "" && $section eq "required" && [dict get $terms capture_edge] ne ""} {
      dict set terms capture_latency [expr {$time - [dict get $terms capture_edge]}]
      dict set terms capture_row $index
    }
    incr index
  }
  if {![dict exists $terms arrival]} {
    error "the report rows have no data arrival time"
  }
  # the endpoint's own row holds its wire alone, which belongs to no cell
  dict incr terms stages -1
  foreach pair [lrange [dict get $terms data_rows] 0 end-1] {
    lassign $pair family delay
    dict set terms families $family [expr {([dict exists $terms families $family] ? [dict get $terms families $family] : 0) + $delay}]
  }
  dict set terms data [expr {[dict get $terms arrival] - [lindex $rows [expr {$start_row - 1}] 2]}]
  set largest [lrange [lsort -real -decreasing -index 1 [dict get $terms largest]] 0 2]
  dict set terms largest [lsort -integer -index 0 $largest]
  return $terms
}

proc ps {value} {
  format %.1f $value
}

# one sentence on what limits the path
proc limiter {terms check} {
  dict with terms {}
  set family ""
  set share 0
  dict for {name delay} $families {
    if {$delay > $share} {
      set family $name
      set share $delay
    }
  }
  set percent [expr {$data > 0 ? round(100.0 * $share / $data) : 0}]
  set clocks ""
  if {$launch_latency ne "" && $capture_latency ne ""} {
    set skew [expr {$capture_latency - $launch_latency}]
    if {abs($skew) >= 5} {
      set clocks [format "the capture clock arrives %s ps %s than %s" [ps [expr {abs($skew)}]] \
                    [expr {$skew < 0 ? "earlier" : "later"}] \
                    [expr {$from_port ? "the clock at the input delay's reference pin" : "the launch clock"}]]
      if {$to_port} {
        set clocks [format "the clock at the output delay's reference pin arrives %s ps %s than the launch clock" \
                      [ps [expr {abs($skew)}]] [expr {$skew < 0 ? "earlier" : "later"}]]
      }
      set branches {}
      foreach gate $gates {
        lassign $gate section instance
        lappend branches "clock gate $instance on the [expr {$section eq "arrival" ? "launch" : "capture"}] branch"
      }
      if {[llength $branches]} {
        append clocks " ([join [lsort -unique $branches] {, }])"
      }
    }
  }
  set start ""
  if {[cell_family $start_cell] eq "SRAM"} {
    set start ", from an SRAM read"
  }
  set plural [expr {$stages == 1 ? "" : "s"}]
  if {$check eq "setup"} {
    if {$bound ne ""} {
      set sentence "The path is bounded by set_max_delay [ps $bound] ps and takes [ps $data] ps over $stages stage$plural$start,\
                    $percent% of it in [family_words $family]"
    } elseif {$input_delay > $data && $input_delay >= $output_delay} {
      set sentence "The input delay of [ps $input_delay] ps, the budget outside the level, is the largest term,\
                    ahead of [ps $data] ps over $stages stage$plural inside"
    } elseif {$output_delay > $data} {
      set sentence "The output delay of [ps $output_delay] ps, the budget outside the level, is the largest term,\
                    after [ps $data] ps over $stages stage$plural inside"
    } else {
      set sentence "The data path of [ps $data] ps over $stages stage$plural$start limits it, $percent% of it in\
                    [family_words $family]"
      if {$input_delay != 0 || $output_delay != 0} {
        append sentence ", beside [expr {$from_port ? "an input" : "an output"}] delay of\
                         [ps [expr {$input_delay + $output_delay}]] ps"
      }
    }
  } else {
    set sentence "The data path is [ps $data] ps over $stages stage$plural$start"
    if {$from_port} {
      append sentence " after a minimum input delay of [ps $input_delay] ps"
    }
    if {$to_port} {
      append sentence " before a minimum output delay of [ps $output_delay] ps against [ps $uncertainty] ps of uncertainty"
    } else {
      append sentence " against [ps $library] ps of hold time and [ps $uncertainty] ps of uncertainty"
    }
  }
  if {$clocks ne ""} {
    append sentence ", and $clocks"
  }
  return [regsub -all {\s+} "$sentence." " "]
}

# a few lines of the report: both clock pins, the slowest stages, the port delays, the check and the slack
proc excerpt {rows terms} {
  set keep [list [dict get $terms launch_row] [dict get $terms capture_row]]
  foreach pair [dict get $terms largest] {
    lappend keep [lindex $pair 0]
  }
  set lines {}
  set index 0
  foreach row $rows {
    lassign $row section delay time edge pin cell description line
    set check_row [regexp {^((input|output) external delay|library \S+ time|(max|min)_delay)$} $description]
    if {$index in $keep || ($check_row && $section ne "slack") || [regexp {^slack} $description]} {
      lappend lines $line
    }
    incr index
  }
  return $lines
}

# report, terms and excerpt of one path end, found again by report_checks with the same search
proc describe {name check path search} {
  # A new search frees the path ends of the last one, so the path end is read first.
  set startpoint [get_full_name [get_property $path startpoint]]
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set side [expr {$check eq "setup" ? "max" : "min"}]
  with_output_to_variable text [list report_checks -path_delay $side -sort_by_slack -group_path_count 1 \
                                  -endpoint_path_count 1 {*}$search -format full_clock_expanded \
                                  -fields {slew cap fanout} -digits 1]
  puts $::full "# $name $check\n$text"
  set rows [path_rows $text]
  set owner [expr {[string first / $endpoint] >= 0 ? [file dirname $endpoint] : $endpoint}]
  if {[ps [lindex $rows end 2]] ne [ps $slack] || [string first "Endpoint: $owner" $text] < 0} {
    error "report_checks found another path than find_timing_paths for $name $check ($endpoint, [ps $slack] ps)"
  }
  set terms [path_terms $rows $startpoint]
  set lines [excerpt $rows $terms]
  set sentence [limiter $terms $check]
  puts $::excerpts "$name $check: slack [format %+.1f $slack] ps"
  puts $::excerpts "  startpoint $startpoint"
  puts $::excerpts "  endpoint   $endpoint"
  foreach line $lines {
    puts $::excerpts "  | $line"
  }
  puts $::excerpts "  $sentence\n"
  puts $::facts [join [list path $name $check [format %.3f $slack] $startpoint $endpoint $sentence] \t]
  foreach line $lines {
    puts $::facts [join [list line $name $check $line] \t]
  }
}

proc worst_path {side args} {
  lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args] 0
}

# sign-off's timing session, read from the script it left: the libraries, SPEF, SDC and settings it used
proc signoff_session {signoff mode code} {
  set folder $signoff/timing/$mode/$code
  foreach file {sta.tcl sta.log.cmd sta.log} {
    if {![file readable $folder/$file]} {
      error "cannot read $folder/$file"
    }
    set channel [open $folder/$file]
    set text($file) [read $channel]
    close $channel
  }
  if {[string first "sta.tcl" $text(sta.log.cmd)] < 0 || [string first "SCRIPT FINISHED" $text(sta.log)] < 0} {
    error "sign-off's timing session in $folder did not run sta.tcl to its end"
  }
  set script $text(sta.tcl)
  set reader [interp create -safe]
  $reader eval {namespace eval ::so {}}
  foreach line [split $script \n] {
    if {[regexp {^set ::so::(odb|libs|spef|sdc|vars|root|helper) } $line]} {
      $reader eval $line
    }
  }
  set session {}
  foreach name {odb libs spef sdc vars root helper} {
    if {![$reader eval [list info exists ::so::$name]]} {
      error "$folder/sta.tcl sets no ::so::$name"
    }
    dict set session $name [$reader eval [list set ::so::$name]]
  }
  interp delete $reader
  dict set session run [file dirname [file dirname [dict get $session odb]]]
  return $session
}

# a file that sign-off read, here: its own outputs from the sign-off folder, the repository's from this tree
proc local_file {session signoff path} {
  set run [dict get $session run]/
  set tree [dict get $session root]/
  if {[string first $run $path] == 0} {
    return [list $signoff/[string range $path [string length $run] end] ""]
  }
  if {[string first $tree $path] == 0} {
    set relative [string range $path [string length $tree] end]
    if {[string match build/bws_slice/views/* $relative]} {
      return [list [setting SLICE_VIEWS build/bws_slice/views]/[file tail $relative] $relative]
    }
    return [list $::root/$relative $relative]
  }
  return [list $path ""]
}

# one entry of sign-off's report.json, read with the JSON reader of python3
proc report_entry {report group name} {
  set reader {import json, sys
entries = json.load(open(sys.argv[1])).get(sys.argv[2], {})
if sys.argv[3] not in entries:
    sys.exit("sign-off's report has no %s entry %s" % (sys.argv[2], sys.argv[3]))
print(entries[sys.argv[3]])}
  exec python3 -c $reader $report $group $name
}

# the repository files must be those whose hashes sign-off recorded
proc check_hash {report file relative} {
  set recorded [report_entry $report inputs $relative]
  set hash [lindex [exec sha256sum $file] 0]
  if {$hash ne $recorded} {
    error "$file is not the $relative that sign-off read (sha256 $hash, recorded $recorded)"
  }
}

proc give_block_masters {command code result operation} {
  if {[file normalize [lindex $command end]] eq $::helper_file} {
    proc ::clock_arrival::macros {} [list return $::block_masters]
  }
}

proc macro_masters {level} {
  source flow/$level.vars.tcl
  return $macro_masters
}

proc read_level {signoff level mode corner} {
  set code $::corner_code($corner)
  set session [signoff_session $signoff $mode $code]
  set report $signoff/report.json
  if {![file readable $report]} {
    error "cannot read $report"
  }
  set ::signoff_report $report
  set libraries {}
  foreach lib [dict get $session libs] {
    lassign [local_file $session $signoff $lib] file relative
    if {$relative ne ""} {
      check_hash $report $file $relative
    }
    lappend libraries $file
  }
  set sdc_files {}
  foreach sdc [dict get $session sdc] {
    lassign [local_file $session $signoff $sdc] file relative
    if {$relative ne ""} {
      check_hash $report $file $relative
    }
    lappend sdc_files $file
  }
  set spef [lindex [local_file $session $signoff [dict get $session spef]] 0]
  set netlist $signoff/layout/final.v
  foreach file [concat $libraries $sdc_files [list $spef $netlist [dict get $session helper]]] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  puts "$::tag: $netlist with $spef, [llength $libraries] Liberty files, [join $sdc_files {, }]"

  # design
  sta::set_thread_count [setting THREADS 4]
  suppress_msg 1212
  foreach lib $libraries {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design $level
  proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  }
  read_parasitics $spef

  # constraints as sign-off set them
  # The helper leaves the layout's block masters out of the mean clock arrival and finds them in openroad's
  # database. This session has none, so whenever the helper is sourced, by the SDC too, the masters are given
  # from the level's flow settings.
  if {[info commands ::ord::get_db] eq ""} {
    set ::block_masters [macro_masters $level]
    set ::helper_file [file normalize [dict get $session helper]]
    trace add execution source leave give_block_masters
  }
  uplevel #0 [list source [dict get $session helper]]
  set ::clock_tree_built 1
  foreach {name value} [dict get $session vars] {
    set ::$name $value
    set ::env($name) $value
  }
  foreach sdc $sdc_files {
    uplevel #0 [list source $sdc]
  }
  cd $::root
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  # Arrivals asked for by the SDC fix each net's reduced model, so the parasitics are read again after it.
  read_parasitics $spef
}

proc signoff_figure {name} {
  set value [report_entry $::signoff_report figures $name]
  if {![string is double -strict $value]} {
    error "sign-off's figure $name is $value"
  }
  return [expr {$value * 1000.0}]
}

# endpoints with a setup check
proc timed_endpoints {} {
  set seen {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
    dict set seen [get_full_name [get_property $path endpoint]] 1
  }
  return [dict size $seen]
}

# the count of one check_setup warning and its first names
proc warning_count {option what} {
  with_output_to_variable text [list check_setup $option -verbose]
  if {[string trim $text] eq ""} {
    return [list 0 {}]
  }
  if {![regexp "^Warning: There (?:is|are) (\\d+) $what\[^\n\]*\n(.*)$" [string trim $text] -> count listing]} {
    error "check_setup $option gave an unparsed answer: [string range $text 0 200]"
  }
  return [list $count [lrange [regexp -all -inline {\S+} $listing] 0 4]]
}

proc report_lines {text} {
  lmap line [split [string trimright $text] \n] { string trimright $line }
}

# the run record, written from the facts of every session
proc read_facts {file} {
  if {![file readable $file]} {
    error "cannot read $file, whose session has not run"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines end] ne "end"} {
    error "$file ends before its last line"
  }
  lmap line [lrange $lines 0 end-1] { split $line \t }
}

proc facts_of {facts kind} {
  lsearch -all -inline -exact -index 0 $facts $kind
}

proc simple_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  set format [join [lmap width $widths { string cat %- $width s }] " "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule ""
  return $lines
}

proc list_table {header rows} {
  set lines [list ".. list-table::" "   :header-rows: 1" ""]
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      lappend lines [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  lappend lines ""
  return $lines
}

proc literal {lines} {
  if {![llength $lines]} {
    return {}
  }
  concat [list "::" ""] [lmap line $lines { string cat "    " $line }] [list ""]
}

proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length "$line $word"] > 78 && $line ne ""} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line ""
  return $lines
}

proc heading {text mark} {
  list $text [string repeat $mark [string length $text]] ""
}

proc signed {value} {
  format %+.1f $value
}

proc grouped {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

proc write_record {work record commit} {
  set sessions {}
  foreach level {bws_slice bws_top flat} {
    foreach mode {func shift} {
      foreach corner {slow fast} {
        dict set sessions $level,$mode,$corner [read_facts $work/${level}_${mode}_${corner}.tsv]
      }
    }
  }
  set mode_words {func "function" shift "shift"}
  set corner_words {slow SS fast FF}
  set out {}
  lappend out {*}[heading "Worst paths of both levels and across the slice ports" =]

  # run folders are named relative to the build folder of the run, which may lie anywhere
  set folders [lsort -unique [lmap key [dict keys $sessions {bws_*}] {
    file join {*}[lrange [file split [lindex [facts_of [dict get $sessions $key] session] 0 4]] end-1 end]
  }]]
  lappend out {*}[paragraph "Each level was timed again in OpenSTA from its sign-off netlist and SPEF, with the\
    Liberty files, SDC and settings of sign-off's own timing session for the mode and corner, read from the script\
    that session left in its timing folder. The SDC, SRAM and slice timing views read from this tree were checked\
    against the hashes in sign-off's report. The record reads the sign-off outputs of the layouts of commit $commit\
    ([join [lmap folder $folders { string cat ``$folder`` }] { and }] in that run's build folder) and is written by\
    ``make worst-paths``\
    (``scripts/worst_paths.tcl``), which writes the report excerpts to its work folder and this record from them.\
    Setup is given at SS and hold at FF. Slacks are in ps."]
  lappend out {*}[paragraph "The SDC's port delays count from the register nearest the mean clock arrival, which the\
    SDC's helper finds without the layout's block masters (the SRAMs in the slice, the slices in the top). The helper\
    knows these only in openroad, in which sign-off runs, so in OpenSTA they are taken from the level's flow\
    settings."]

  # worst slack against sign-off
  lappend out {*}[heading "Worst slack against sign-off" -]
  set rows {}
  set differ {}
  foreach level {bws_slice bws_top} {
    foreach mode {func shift} {
      foreach corner {slow fast} {
        set facts [dict get $sessions $level,$mode,$corner]
        set row [list $level $mode [dict get $corner_words $corner]]
        foreach check {setup hold} {
          set figure [lsearch -inline -exact -index 1 [facts_of $facts signoff] $check]
          if {$figure eq ""} {
            error "$level $mode $corner has no $check comparison with sign-off"
          }
          lassign $figure - - here theirs verdict
          lappend row [format %+.3f $here] [format %+.3f $theirs]
          if {$verdict ne "equal"} {
            lappend differ "$level $mode [dict get $corner_words $corner] $check"
          }
        }
        lappend rows $row
      }
    }
  }
  lappend out {*}[simple_table {Level Mode Corner "Setup, here" "Setup, sign-off" "Hold, here" "Hold, sign-off"} $rows]
  if {[llength $differ]} {
    lappend out {*}[paragraph "The worst slack differs from sign-off's figure by more than 0.001 ps for: [join $differ {, }].\
      The paths of these cases may not be the ones that sign-off found."]
  } else {
    lappend out {*}[paragraph "Every worst slack equals sign-off's figure, which is given to 0.001 ps."]
  }

  # paths of each level
  foreach level {bws_slice bws_top} {
    lappend out {*}[heading "Worst paths of $level" -]
    set rows {}
    set notes {}
    set seen {}
    foreach mode {func shift} {
      foreach corner {slow fast} {
        set facts [dict get $sessions $level,$mode,$corner]
        set path [lindex [facts_of $facts path] 0]
        if {$path eq ""} {
          error "$level $mode $corner has no path"
        }
        lassign $path - - check slack startpoint endpoint sentence
        lappend rows [list [dict get $mode_words $mode] "$check, [dict get $corner_words $corner]" [signed $slack] \
                        ``$startpoint`` ``$endpoint``]
        set title "[string totitle [dict get $mode_words $mode]] mode, $check at [dict get $corner_words $corner]"
        if {[dict exists $seen $check,$startpoint,$endpoint]} {
          lappend notes [list "$title. The path is the one of [dict get $seen $check,$startpoint,$endpoint]." {}]
        } else {
          dict set seen $check,$startpoint,$endpoint "[dict get $mode_words $mode] mode"
          lappend notes [list "$title. $sentence" [lmap line [facts_of $facts line] { lindex $line 3 }]]
        }
      }
    }
    lappend out {*}[list_table {Mode Check Slack Startpoint Endpoint} $rows]
    foreach note $notes {
      lappend out {*}[paragraph [lindex $note 0]] {*}[literal [lindex $note 1]]
    }
  }

  # flat paths through the slice ports
  set words {broadcast "broadcast (``bc_*``)" sc_start "``sc_start``" reset "slice reset (``rst_n``)"
             read_return "read return (``rb_*``, ``st_overrun``)" links "links (``link_*``)"
             scan "scan (``scan_in*``, ``scan_out*``, ``scan_en``)"}
  lappend out {*}[heading "Flat timing through the slice ports" -]
  lappend out {*}[paragraph "The flat design joins the top's and the slices' sign-off netlists and SPEF with the top's SDC\
    for the mode, as the flat timing check reads them. Each group's worst path is the worst through any of its pins on\
    the eight slice instances. Function mode covers every group, and shift the scan group."]
  set rows {}
  set notes {}
  set seen {}
  foreach {mode corner} {func slow func fast shift slow shift fast} {
    set facts [dict get $sessions flat,$mode,$corner]
    foreach path [facts_of $facts path] {
      lassign $path - group check slack startpoint endpoint sentence
      lappend rows [list [dict get $words $group] [dict get $mode_words $mode] "$check, [dict get $corner_words $corner]" \
                      [signed $slack] ``$startpoint`` ``$endpoint``]
      set lines [lmap line [facts_of $facts line] { if {[lindex $line 1] ne $group} continue; lindex $line 3 }]
      set title "[string totitle [dict get $words $group] 0 0], [dict get $mode_words $mode] mode, $check at\
        [dict get $corner_words $corner]"
      if {[dict exists $seen $check,$startpoint,$endpoint]} {
        lappend notes [list "$title. The path is the one of [dict get $seen $check,$startpoint,$endpoint]." {}]
      } else {
        dict set seen $check,$startpoint,$endpoint "[dict get $mode_words $mode] mode"
        lappend notes [list "$title. $sentence" $lines]
      }
    }
  }
  lappend out {*}[list_table {Ports Mode Check Slack Startpoint Endpoint} $rows]
  foreach note $notes {
    lappend out {*}[paragraph [lindex $note 0]] {*}[literal [lindex $note 1]]
  }

  # test_mode in shift
  set shift [dict get $sessions flat,shift,slow]
  set func [dict get $sessions flat,func,slow]
  lassign [lindex [facts_of $shift test_mode] 0] - held enables in_slices
  lassign [lindex [facts_of $shift gate] 0] - gate register
  lassign [lindex [facts_of $func endpoints] 0] - func_timed func_open func_unclocked func_names
  lassign [lindex [facts_of $shift endpoints] 0] - shift_timed shift_open shift_unclocked shift_names
  lassign [lindex [facts_of $shift held_endpoints] 0] - held_timed held_open held_unclocked
  foreach value [list $enables $gate $func_timed $shift_timed $held_timed] {
    if {$value eq ""} {
      error "the flat shift session left no test_mode figures"
    }
  }
  lappend out {*}[heading "Flat timing in shift" -]
  lappend out {*}[paragraph "The levels' shift SDC holds ``test_mode`` at 1 by case analysis. In OpenSTA a clock gate\
    whose test enable is held at 1 passes no rising edge, because the held condition of its conditional falling arc\
    from CLK to GCLK turns off the gate's unconditioned arc, which carries the rising edge. Every register behind the\
    gate then loses its active edge. Sign-off times these registers by its own means. The arcs of gate ``$gate``\
    with ``test_mode`` held at the port in the flat design are:"]
  lappend out {*}[literal [lmap line [facts_of $shift edge_line] { lindex $line 1 }]]
  set tree "The tree reaches [grouped $enables] test enables ([grouped $in_slices] in the slices and\
    [grouped [expr {$enables - $in_slices}]] in the top) and [grouped $held] other loads, which are held."
  if {!$held} {
    set tree "In both netlists the tree reaches nothing but the test enables, [grouped $enables] of them\
      ([grouped $in_slices] in the slices and [grouped [expr {$enables - $in_slices}]] in the top), so the case\
      analysis holds no pin."
  }
  lappend out {*}[paragraph "The flat check therefore moves the SDC's case analysis on ``test_mode`` to every load of\
    its net tree except the clock gates' test enables, before the SDC measures its clock arrivals. $tree At the test\
    enables ``test_mode`` is timed as an input at the ``core_clk`` edge for setup alone, because the tester sets it\
    before shift and holds it. Counted at SS in the flat design:"]
  lappend out {*}[simple_table {"Flat design, SS" "Function" "Shift, free at gates" "Shift, held at port"} [list \
    [list "setup endpoints" [grouped $func_timed] [grouped $shift_timed] [grouped $held_timed]] \
    [list "unconstrained endpoints" [grouped $func_open] [grouped $shift_open] [grouped $held_open]] \
    [list "unclocked register pins" [grouped $func_unclocked] [grouped $shift_unclocked] [grouped $held_unclocked]]]]
  set added [expr {$shift_timed - $func_timed}]
  set text "Shift has [grouped $added] setup endpoints more than function mode"
  if {$added == $enables} {
    append text ", as many as the test enables, which function mode holds at 0"
  }
  append text ". With ``test_mode`` held at the port [grouped [expr {$shift_timed - $held_timed}]] endpoints lose\
    their check, and ``check_setup -unclocked`` reports [expr {$held_unclocked ? [grouped $held_unclocked] : "none"}]."
  if {!$held_unclocked} {
    append text " The falling edge still reaches their clock pins."
  }
  if {$func_open == $shift_open && $func_names eq $shift_names && $func_open} {
    append text " The [grouped $func_open] unconstrained endpoints in function mode and with the gates free are the\
      same ([join [lmap name $func_names { string cat ``$name`` }] {, }][expr {$func_open > 5 ? " and others" : ""}]),\
      and the flat check accepts them only where set_max_delay bounds them."
  }
  lappend out {*}[paragraph "$text Register ``$register``, behind gate ``$gate``, with the gates free:"]
  lappend out {*}[literal [lmap line [facts_of $shift free_line] { lindex $line 1 }]]
  lappend out {*}[paragraph "With ``test_mode`` held at the port the same report finds:"]
  lappend out {*}[literal [lmap line [facts_of $shift held_line] { lindex $line 1 }]]
  lappend out {*}[paragraph "The flat check in shift does not hold ``test_mode`` at the clock gates' test enables as the\
    levels do, and it cannot while the timer drops the gates' rising edge. It times their setup from the port instead\
    and cuts their hold. [expr {$held ? "Its other loads are held at 1 as at the levels." :
                                "Every other load of ``test_mode`` would be held, but there is none."}]"]

  # not checked
  lappend out {*}[heading "Not checked" -]
  lappend out {*}[paragraph "``scan_en`` is held by case analysis in both modes, at 0 in function mode and at 1 in shift,\
    at both levels and in the flat design, so no path through the slices' ``scan_en`` pins is timed. The scan group's\
    paths run through ``scan_in`` and ``scan_out``. The typical corner of sign-off was not compared. The sentence on\
    each path is written by the generator from the largest term of its report and names the clock skew where it is\
    5 ps or more."]

  set channel [open $record w]
  puts -nonewline $channel [join [lrange $out 0 end-1] \n]\n
  close $channel
}

if {$level eq "record"} {
  set tag "worst paths record"
  if {[catch {
    set commit [setting LAYOUT_COMMIT]
    if {$commit eq ""} {
      error "LAYOUT_COMMIT is not set"
    }
    set record [setting RECORD runs/r07_worst_paths.rst]
    write_record $paths_work $record $commit
  } message]} {
    puts "$tag: cannot run: $message"
    puts "$tag: FAIL"
    exit 1
  }
  puts "$tag: $record written"
  exit 0
}

set tag "worst paths $level $mode $corner"
set status 0

if {[catch {
  foreach name {LEVEL MODE CORNER} {
    if {[setting $name] eq ""} {
      error "$name is not set"
    }
  }
  if {$level ni {bws_slice bws_top flat} || $mode ni {func shift} || $corner ni {slow fast}} {
    error "LEVEL, MODE and CORNER are $level, $mode and $corner"
  }
  set check [expr {$corner eq "slow" ? "setup" : "hold"}]
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set session_name ${level}_${mode}_${corner}
  file mkdir $paths_work

  if {$level eq "flat"} {
    # the flat design and its constraints, as the flat timing check reads them
    set ::flat_load_only 1
    source [file join $root scripts flat_timing.tcl]
    set tag "worst paths $level $mode $corner"
    if {[llength $::misses]} {
      error "the flat design loaded with misses: [join $::misses {; }]"
    }
  } else {
    set signoff [setting SIGNOFF]
    if {$signoff eq ""} {
      error "SIGNOFF is not set"
    }
    read_level $signoff $level $mode $corner
  }

  set full [open $paths_work/$session_name.rpt w]
  set excerpts [open $paths_work/$session_name.txt w]
  set facts [open $paths_work/$session_name.tsv w]
  if {$level eq "flat"} {
    puts $facts [join [list session $level $mode $corner $top_netlist $slice_netlist $TOP_SPEF $SLICE_SPEF] \t]
    puts $excerpts "flat timing, $mode, $corner corner: $top_netlist and $slice_netlist with $TOP_SPEF and $SLICE_SPEF\n"
    set groups [expr {$mode eq "func" ? [dict keys $boundaries] : {scan}}]
    foreach group $groups {
      set ports [dict get $boundaries $group]
      set pins [get_pins -quiet [join [lmap slice $slices { lmap port $ports { string cat $slice / $port } }]]]
      if {![llength $pins]} {
        error "no slice pins $ports"
      }
      set path [worst_path $side -through $pins]
      if {$path eq ""} {
        error "no $check path through the slices' $ports pins"
      }
      describe $group $check $path [list -through $pins]
    }
    if {$corner eq "slow"} {
      lassign [warning_count -unconstrained_endpoints "unconstrained endpoint"] open names
      puts $facts [join [list endpoints [timed_endpoints] $open [lindex [warning_count -unclocked unclocked] 0] $names] \t]
    }
    if {$mode eq "shift" && $corner eq "slow"} {
      # a register behind one gate, timed with test_mode free at the gates and held at the port as the levels hold it
      set enables [lsort [lmap pin $::test_enables { get_full_name $pin }]]
      set in_slices [llength [lsearch -all $enables u_slice_*]]
      puts $facts [join [list test_mode [llength $::test_mode_held] [llength $enables] $in_slices] \t]
      set gate [file dirname [lindex $enables 0]]
      set clock_pins [lsort [lmap pin [get_fanout -from [get_pins $gate/GCLK] -flat -endpoints_only] { get_full_name $pin }]]
      set data_pin [get_pins -quiet [file dirname [lindex $clock_pins 0]]/D]
      if {![llength $data_pin]} {
        error "no register with a D pin behind clock gate $gate"
      }
      set register [get_full_name $data_pin]
      puts $facts [join [list gate $gate $register] \t]
      with_output_to_variable text [list report_checks -path_delay max -to $data_pin -format full_clock_expanded -digits 1]
      puts $full "# $register, test_mode free at the gates\n$text"
      if {[string first "slack (" $text] < 0 || [string first "$gate/GCLK" $text] < 0} {
        error "report_checks gave no path to $register through $gate"
      }
      foreach line [report_lines $text] {
        if {[string first "$gate/GCLK" $line] >= 0 || [string first "[file dirname $register]/CLK" $line] >= 0
            || [regexp {slack \(} $line]} {
          puts $facts [join [list free_line $line] \t]
        }
      }

      unset_input_delay -clock core_clk [get_ports test_mode]
      set_case_analysis 1 [get_ports test_mode]
      with_output_to_variable text [list report_edges -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK]]
      puts $full "# $gate, test_mode held at the port\n$text"
      if {![string match "*Disabled by constant*" $text]} {
        error "report_edges shows no disabled arc of $gate with test_mode held"
      }
      foreach line [report_lines $text] {
        puts $facts [join [list edge_line $line] \t]
      }
      with_output_to_variable text [list report_checks -path_delay max -to $data_pin -format full_clock_expanded -digits 1]
      puts $full "# $register, test_mode held at the port\n$text"
      foreach line [report_lines $text] {
        puts $facts [join [list held_line $line] \t]
      }
      lassign [warning_count -unconstrained_endpoints "unconstrained endpoint"] open names
      puts $facts [join [list held_endpoints [timed_endpoints] $open [lindex [warning_count -unclocked unclocked] 0] $names] \t]
    }
  } else {
    set code $corner_code($corner)
    puts $facts [join [list session $level $mode $corner $signoff] \t]
    puts $excerpts "$level, $mode, $code: sign-off folder $signoff\n"

    # worst slack against sign-off's figures
    foreach figure_side {max min} figure_check {setup hold} {
      set mine [worst_slack -$figure_side]
      set figure [signoff_figure ${figure_check}_slack_${mode}_${code}_ns]
      set verdict [expr {abs($mine - $figure) < 0.0015 ? "equal" : "differs"}]
      set words [format "worst %s slack %+.3f ps, sign-off %+.3f ps, %s" $figure_check $mine $figure $verdict]
      puts $facts [join [list signoff $figure_check [format %.3f $mine] [format %.3f $figure] $verdict] \t]
      puts $excerpts $words
      puts "$tag: $words"
      if {$verdict ne "equal"} {
        set status 1
      }
    }
    puts $excerpts ""
    set path [worst_path $side]
    if {$path eq ""} {
      error "no $check path"
    }
    describe $level $check $path {}
  }
  puts $facts end
  close $full
  close $excerpts
  close $facts
} message]} {
  puts "$tag: cannot run: $message"
  puts "$tag: FAIL"
  exit 1
}
if {$status} {
  puts "$tag: FAIL, worst slack differs from sign-off's"
  exit 1
}
puts "$tag: PASS, excerpts in $paths_work/$session_name.txt"
exit 0
