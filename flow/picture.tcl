source [file join [file dirname [info script]] $::env(DESIGN).vars.tcl]
set stage 4_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage.def

# display controls need the GUI's own window, so the picture keeps the default layers
save_image -resolution 0.1 $build_dir/$stage.png

# a small one for the records, about 900 pixels wide
set die [ord::get_die_area]
set width [expr {[lindex $die 2] - [lindex $die 0]}]
save_image -resolution [expr {$width / 900.0}] $build_dir/${stage}_small.png
