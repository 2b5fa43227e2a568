create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name ctl_clk -period 1818 -waveform {0 909} [get_ports ctl_clk]
set_clock_uncertainty -setup 60 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# The two clock ports may arrive up to 20 ps apart, so paths between the clocks take that on top of the capturing clock's margin.
set_clock_uncertainty -setup 80 -from [get_clocks core_clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -setup 50 -from [get_clocks ctl_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -hold 28 -from [get_clocks ctl_clk] -to [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls are static in function mode
set_case_analysis 0 [get_ports test_mode]
# scan shift is off in function mode
set_case_analysis 0 [get_ports scan_en]

# port drivers (left out when timing views are written)
if {![info exists ::no_driving_cell]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# port loads
set_load 4 [all_outputs]
set_load 6 [get_ports {link_valid* link_data*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set control [at_mean_arrival ctl_clk]

# resets
# Both resets are asynchronous and each enters the first stage of its own synchronizer. The bound keeps that wire within one core cycle, and the hold side is cut because the synchronizer takes either edge of the input on its clock.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]

# core_clk: slot strobe from the modem
set_input_delay {*}$outside -max 500 [get_ports {slot_strobe slot_time*}]
set_input_delay {*}$outside -min 0 [get_ports {slot_strobe slot_time*}]

# core_clk: links to the phy
set_output_delay {*}$outside -max 400 [get_ports {link_valid* link_data*}]
set_output_delay {*}$outside -min 0 [get_ports {link_valid* link_data*}]

# ctl_clk: axi slave and interrupt
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$control -max 900 $axi_inputs
set_input_delay {*}$control -min 0 $axi_inputs
set_output_delay {*}$control -max 900 [concat $axi_outputs [get_ports irq]]
set_output_delay {*}$control -min 0 [concat $axi_outputs [get_ports irq]]

# scan ports carry no data in function mode and get half a cycle of their chain's clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 450 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 450 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$control -max 909 [get_ports {scan_in[8]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$control -max 909 [get_ports {scan_out[8]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[8]}]
