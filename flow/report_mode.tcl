source [file join [file dirname [info script]] $::env(DESIGN).vars.tcl]
set_thread_count $threads
set mode $::env(MODE)

read_db $build_dir/4_place.odb
foreach lib $lib_files(slow) {
  read_liberty $lib
}
read_sdc constraints/${design}_${mode}.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# one line a clock, then the worst paths
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "mode $mode: $name has no timed path"
    continue
  }
  puts [format "mode %s: %s worst setup slack %.1f ps" $mode $name [get_property [lindex $paths 0] slack]]
}
puts [format "mode %s: tns %.1f ps" $mode [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "mode %s: worst hold slack %.1f ps" $mode [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 2 -digits 1
