source [file join [file dirname [info script]] bws_slice.vars.tcl]

# With 2 um bins the cover took 15 groups, 1.06% of the two-lane slice's cells, against the limit of 1%. Bins
# of 1 um place the same 18 um reach closer to the registers and need 13. The four-lane slice keeps its bins,
# and so its released placement.
set spare_bin_um 1.0
