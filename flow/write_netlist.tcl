source [file join [file dirname [info script]] $::env(DESIGN).vars.tcl]

read_db $build_dir/$::env(STAGE).odb
write_verilog $::env(VERILOG)
