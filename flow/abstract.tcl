source [file join [file dirname [info script]] $::env(DESIGN).vars.tcl]
set_thread_count $threads

set views_dir $build_dir/views
file mkdir $views_dir
read_db $build_dir/final.odb

# one corner a session: with several loaded, a fast view takes the slow clock-to-output
if {![info exists ::env(CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit 0
}
set corner $::env(CORNER)
foreach lib $lib_files($corner) {
  read_liberty $lib
}

# the driving cell names the slow library and would be counted into every arc
set ::no_driving_cell 1
read_sdc $sdc
source $platform/setRC.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

# mean register latency behind each clock pin, which the top balances its own registers against
set latency_file [open $views_dir/${design}_$corner.latency w]
foreach clock [all_clocks] {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr count
  }
  if {$count > 0} {
    puts $latency_file [format "%s %.2f %.2f %d" [get_name $clock] [expr {$late / $count}] [expr {$early / $count}] $count]
  }
}
close $latency_file
