source [file join [file dirname [info script]] bws_slice.vars.tcl]
