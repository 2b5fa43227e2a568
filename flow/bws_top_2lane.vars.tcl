source [file join [file dirname [info script]] bws_top.vars.tcl]
