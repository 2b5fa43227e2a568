source [file join [file dirname [info script]] bws_top.vars.tcl]

# The keep-out covers the first 58 um of the second column's narrower slices, whose clock pins stand 7 um east
# of it and came 22 ps late against the other six at SS, so the median was early and the other pins are
# delayed to the latest one.
set block_clock_reference latest
