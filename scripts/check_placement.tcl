# placement legality of a routed level, standing in where sign-off's own check gives no verdict
source [file join [file dirname [info script]] .. flow $::env(DESIGN).vars.tcl]
set def_file $build_dir/final.def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

set status [catch {check_placement -verbose} message]
set rows [llength [[ord::get_db_block] getRows]]
set insts [llength [[ord::get_db_block] getInsts]]
if {$status} {
  puts "check_placement $design: FAIL in $def_file ($insts instances, $rows rows): $message"
  exit 1
}
puts "check_placement $design: PASS, $insts instances on $rows rows of $def_file are legal"
