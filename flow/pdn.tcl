source [file join [file dirname [info script]] $::env(DESIGN).vars.tcl]
set_thread_count $threads

read_db $build_dir/1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design eq "bws_slice"} {
  # rails and straps
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 {*}$m5_strap
  add_pdn_stripe -grid core -layer M6 {*}$m6_strap
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # memories: their supply pins are M4 bars, crossed by M5 straps
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} \
    -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid memories -layer M5 {*}$macro_m5_strap
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
} else {
  # rails in the strip, M7 straps, M8 and M9 mesh
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M7 {*}$m7_strap
  add_pdn_stripe -grid core -layer M8 {*}$m8_strap
  add_pdn_stripe -grid core -layer M9 {*}$m9_strap
  # default via arrays break the V6 and V8 spacing rules
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # slices: M7 straps down onto their M6 pins
  define_pdn_grid -name slices -voltage_domains CORE -macro -cells {bws_slice} -halo {0 0 0 0}
  add_pdn_stripe -grid slices -layer M7 {*}$m7_strap
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid slices -layers {M7 M8}
}
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/2_pdn.odb
