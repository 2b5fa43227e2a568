source [file join [file dirname [info script]] $::env(DESIGN).vars.tcl]
set_thread_count $threads
set ir_dir $build_dir/ir
if {[info exists ::env(BUILD_DIR_IR)]} {
  set ir_dir $::env(BUILD_DIR_IR)
}
file mkdir $ir_dir
set limit_pct $::env(IR_LIMIT_PCT)
set load_scale 1.0
if {[info exists ::env(IR_LOAD_SCALE)]} {
  set load_scale $::env(IR_LOAD_SCALE)
}

# each slice draws its own sign-off power, taken from that run's report
set channel [open $::env(SLICE_REPORT) r]
set report_text [read $channel]
close $channel
if {![regexp {"figures"\s*:\s*\{[^\}]*"power_mw"\s*:\s*([0-9.eE+-]+)} $report_text -> slice_mw]} {
  error "ir: no power_mw figure in $::env(SLICE_REPORT)"
}

# typical corner, as the power figures
foreach lib $lib_files(typical) {
  read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
read_spef $build_dir/final.spef

# activity of the virus window for the top's own cells
read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bws_slice"} continue
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw * 1e-3 * $load_scale}]
  incr slices
}
if {$slices != 8} {
  error "ir: $slices slice instances found, not 8"
}

# The bumps are the sources: each pin of a supply port is a pad on the M9 straps of its net.
set supply 0.7
set misses 0
foreach net_name {VDD VSS} {
  set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set sources $ir_dir/$net_name.sources.csv
  set channel [open $sources w]
  set bumps 0
  set shapes 0
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      incr bumps
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set size [expr {max([$box getDX], [$box getDY]) / double($dbu)}]
        puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
        incr shapes
      }
    }
  }
  close $channel
  if {$shapes == 0} {
    error "ir: no bump pins on $net_name"
  }

  set_pdnsim_net_voltage -net $net_name -voltage $volts
  utl::teeStringBegin
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $ir_dir/$net_name.voltage.csv
  set text [utl::teeStringEnd]
  set channel [open $ir_dir/$net_name.log w]
  puts $channel $text
  close $channel

  if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)} $text -> drop]} {
    error "ir: no worst-case drop in the report of $net_name"
  }
  set drop_pct [expr {100.0 * $drop / $supply}]
  set verdict [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr misses
  }
  puts [format "ir: %s %d bumps in %d pin shapes, slices at %.3f mW each, worst drop %.3f mV, %.3f %% of %.2f V against %.2f %%: %s" \
    $net_name $bumps $shapes [expr {$slice_mw * $load_scale}] [expr {$drop * 1e3}] $drop_pct $supply $limit_pct $verdict]
}
if {$misses} {
  exit 1
}
