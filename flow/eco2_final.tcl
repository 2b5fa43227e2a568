source [file join [file dirname [info script]] $::env(DESIGN).vars.tcl]
set_thread_count $threads
set start [clock seconds]

# the spliced DEF becomes the eco's database
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/eco2_spliced.def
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

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef

check_placement -verbose
check_antennas -verbose
foreach corner {slow fast} {
  puts "eco2_final: $corner corner"
  report_checks -path_delay max -corner $corner -format slack_only -digits 1
  report_checks -path_delay min -corner $corner -format slack_only -digits 1
}

# the new D paths: every path through a used spare, worst setup and hold at each register
set outputs [get_pins -of_objects [get_nets eco2_link*] -filter "direction == output"]
set listing [open $build_dir/eco2_paths.txt w]
puts $listing "# written by flow/eco2_final.tcl: register D pin, setup slack at SS, hold slack at FF (ps), worst paths through the spares"
foreach link {0 1 2 3} {
  foreach bit {1 0} {
    set pin [get_pins "u_sweep.enable_gain_group\\\[$link\\\]\\\[$bit\\\]\$_DFF_P_/D"]
    set setup [lindex [find_timing_paths -path_delay max -to $pin -corner slow] 0]
    set hold [lindex [find_timing_paths -path_delay min -to $pin -corner fast] 0]
    puts $listing [format "%s %.1f %.1f" [get_full_name $pin] [sta::time_sta_ui [$setup slack]] [sta::time_sta_ui [$hold slack]]]
  }
}
close $listing
report_checks -path_delay max -through $outputs -corner slow -format full_clock_expanded -fields {cap slew input_pin} -digits 1
report_checks -path_delay min -through $outputs -corner fast -format full_clock_expanded -fields {cap slew input_pin} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "eco2_final: %d s" [expr {[clock seconds] - $start}]]
