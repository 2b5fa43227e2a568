set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set threads 4
set parameters {}
set slvt_limit 0.35
set source_list ""
foreach {flag value} [lrange $argv 2 end] {
    switch -- $flag {
        -threads { set threads $value }
        -G { lappend parameters $value }
        -slvt_limit { set slvt_limit $value }
        -f { set source_list $value }
        default { error "synth.tcl: unknown option $flag" }
    }
}
if {$level eq "" || $out_dir eq ""} {
    error "usage: gatesyn tools/synth.tcl LEVEL OUT_DIR \[-threads N\] \[-G NAME=VALUE\] \[-f FILE_LIST\] \[-slvt_limit SHARE\]"
}
file mkdir $out_dir

# sources, from the design description unless a list is given
if {$source_list ne ""} {
    set channel [open $source_list r]
    set sources [regexp -all -inline {\S+} [read $channel]]
    close $channel
} else {
    set design_file designs/$level.json
    set channel [open $design_file r]
    set design_text [read $channel]
    close $channel
    # The first "files" array is the design's own; the bench's list comes later in the file.
    if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> file_list]} {
        error "synth.tcl: no file list in $design_file"
    }
    set sources [regexp -all -inline {[^\s",]+} $file_list]
}

# module and defines of the product; the first "top" is the design's, the bench's comes later
set top $level
set defines {}
if {[info exists design_text]} {
    regexp {"top"\s*:\s*"(\w+)"} $design_text -> top
    if {[regexp {"defines"\s*:\s*\[([^\]]*)\]} $design_text -> define_list]} {
        set defines [regexp -all -inline {[^\s",]+} $define_list]
    }
}
foreach source $sources {
    if {![file exists $source]} { error "synth.tcl: $source is missing" }
}

# libraries, slow corner
set platform $env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_*]
    }
}
# Macro views are in ns and pF, so they come after the cells, which set the units.
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_128x64 fakeram7_64x21} {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
read_liberty $libraries

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]
read_lef [glob $platform/lef/{fakeram_256x64,fakeregfile_128x64,fakeram7_128x64,fakeram7_64x21}.lef]

# cells
# DFFHQx4 has no scan twin, so flops must come out as DFFHQN for the scan swap after floorplan.
# The platform bars the fractional-drive cells for congestion, and scan flops are swapped in later.
set_dont_use {*DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# registers
# Registers keep their names, polarity and count so the RTL check can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# sources
set read_options [list -top $top]
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
foreach define $defines {
    lappend read_options -define $define
}
if {$top eq "bws_top"} {
    # the slice is hardened apart and has no timing view yet
    lappend read_options -blackbox bws_slice
}
read_rtl {*}$read_options $sources

# resets named in the design description
if {[info exists design_text]} {
    set reset_ports {}
    foreach {match port} [regexp -all -inline -- {"port"\s*:\s*"(\w+)"\s*,\s*"active"} $design_text] {
        lappend reset_ports $port
    }
    set_reset_inputs $reset_ports
}

# constraints
read_sdc -read_dir /opt/signoff constraints/${top}_func.sdc

# Clock gates are kept even where an enable reads constant, because scan and layout count on them.
set clock_gates [get_cells -quiet -hierarchical *.u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "synth.tcl: [llength $clock_gates] clock gates kept"

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v

# timing report
report_results > $out_dir/$top.timing.rpt
report_wns >> $out_dir/$top.timing.rpt
report_tns >> $out_dir/$top.timing.rpt
report_checks -path_count 10 >> $out_dir/$top.timing.rpt
report_estimate >> $out_dir/$top.timing.rpt

# cell report
set counts [dict create R 0 L 0 SL 0 other 0]
set flops 0
set macros 0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
        dict incr counts $vt
        if {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} { incr flops }
    } elseif {[get_property $cell is_macro] || [regexp {^(fakeram|fakeregfile|bws_)} $name]} {
        incr macros
    } else {
        dict incr counts other
    }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
set slvt_share [expr {$cells ? double([dict get $counts SL]) / $cells : 0.0}]

report_cell_usage > $out_dir/$top.cells.rpt
report_design_area >> $out_dir/$top.cells.rpt
set channel [open $out_dir/$top.cells.rpt a]
puts $channel ""
puts $channel "level            $level [join [concat $parameters $defines] { }]"
puts $channel "standard cells   $cells"
puts $channel "flip-flops       $flops"
puts $channel "macros           $macros"
puts $channel "rvt cells        [dict get $counts R]"
puts $channel "lvt cells        [dict get $counts L]"
puts $channel "slvt cells       [dict get $counts SL]"
puts $channel "other cells      [dict get $counts other]"
puts $channel [format "slvt share       %.1f %% (limit %.1f %%)" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
close $channel

if {$slvt_share > $slvt_limit} {
    puts stderr [format "synth.tcl: slvt share %.1f %% is over %.1f %%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
    exit 1
}
