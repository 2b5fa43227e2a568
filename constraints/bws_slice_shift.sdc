create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate of the library cells.
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# test mode opens every clock gate during shift
set_case_analysis 1 [get_ports test_mode]
# scan enable selects the chains during shift
set_case_analysis 1 [get_ports scan_en]

# port drivers (left out when timing views are written)
if {![info exists ::no_driving_cell]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# port loads
set_load 4 [all_outputs]
set_load 6 [get_ports {link_valid* link_data*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# scan chains
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports, loosely bounded during shift
set_input_delay {*}$outside -max 2000 [get_ports {rst_n bc_* sc_start}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n bc_* sc_start}]
set_output_delay {*}$outside -max 2000 [get_ports {rb_valid rb_data* st_overrun link_valid* link_data*}]
set_output_delay {*}$outside -min 0 [get_ports {rb_valid rb_data* st_overrun link_valid* link_data*}]
