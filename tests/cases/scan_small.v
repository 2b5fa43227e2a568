// small stand-in for a stitched bws_slice netlist, used by the scan and reset check cases
module bws_slice (core_clk, rst_n, bc_valid, bc_write, bc_addr, bc_wdata, sc_start, rb_valid, rb_data,
    st_overrun, link_valid, link_data, test_mode, scan_en, scan_in, scan_out);
 input core_clk;
 input rst_n;
 input bc_valid;
 input bc_write;
 input [9:0] bc_addr;
 input [31:0] bc_wdata;
 input sc_start;
 output rb_valid;
 output [31:0] rb_data;
 output st_overrun;
 output [3:0] link_valid;
 output [31:0] link_data;
 input test_mode;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire clock_a, clock_b, clock_c, clock_d, gated_clock, gate_enable;
 wire reset_active, running, q0a, q0b, q0c, q1a, q1b, q1c, q1d, q2a, q2b, q3a;
 wire overrun, overrun_set, overrun_next, valid_next, link_next, rb_next, chain2_end;

 // clock tree of uneven depth, so that a hold race in the models would show
 BUFx2_ASAP7_75t_R clock_buffer_a (.A(core_clk), .Y(clock_a));
 BUFx2_ASAP7_75t_L clock_buffer_b (.A(clock_a), .Y(clock_b));
 BUFx2_ASAP7_75t_SL clock_buffer_c (.A(clock_b), .Y(clock_c));
 BUFx2_ASAP7_75t_R clock_buffer_d (.A(clock_c), .Y(clock_d));

 // reset pin register, chain 3
 SDFHx1_ASAP7_75t_R reset_pin (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(reset_active));
 INVx1_ASAP7_75t_R reset_inverter (.A(reset_active), .Y(running));

 // chain 0 on the uneven tree
 SDFHx1_ASAP7_75t_R chain0_a (.CLK(core_clk), .D(bc_write), .SE(scan_en), .SI(scan_in[0]), .QN(q0a));
 SDFHx2_ASAP7_75t_L chain0_b (.CLK(clock_d), .D(bc_write), .SE(scan_en), .SI(q0a), .QN(q0b));
 SDFHx1_ASAP7_75t_SL chain0_c (.CLK(clock_a), .D(bc_write), .SE(scan_en), .SI(q0b), .QN(q0c));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q0c), .Y(scan_out[0]));

 // chain 1 behind a clock gate that is open during reset or in test mode
 OR2x2_ASAP7_75t_R gate_or (.A(reset_active), .B(sc_start), .Y(gate_enable));
 ICGx2_ASAP7_75t_R clock_gate (.CLK(clock_b), .ENA(gate_enable), .SE(test_mode), .GCLK(gated_clock));
 AND2x2_ASAP7_75t_R link_and (.A(running), .B(sc_start), .Y(link_next));
 SDFHx1_ASAP7_75t_R chain1_a (.CLK(gated_clock), .D(link_next), .SE(scan_en), .SI(scan_in[1]), .QN(q1a));
 SDFHx1_ASAP7_75t_R chain1_b (.CLK(gated_clock), .D(link_next), .SE(scan_en), .SI(q1a), .QN(q1b));
 SDFHx1_ASAP7_75t_R chain1_c (.CLK(gated_clock), .D(link_next), .SE(scan_en), .SI(q1b), .QN(q1c));
 SDFHx1_ASAP7_75t_R chain1_d (.CLK(gated_clock), .D(link_next), .SE(scan_en), .SI(q1c), .QN(q1d));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(q1d), .Y(scan_out[1]));
 INVx1_ASAP7_75t_R link_inverter_0 (.A(q1a), .Y(link_valid[0]));
 INVx1_ASAP7_75t_R link_inverter_1 (.A(q1b), .Y(link_valid[1]));
 INVx1_ASAP7_75t_R link_inverter_2 (.A(q1c), .Y(link_valid[2]));
 INVx1_ASAP7_75t_R link_inverter_3 (.A(q1d), .Y(link_valid[3]));

 // chain 2: the overrun flag holds until reset, and the read return valid
 INVx1_ASAP7_75t_R overrun_inverter (.A(q2a), .Y(overrun));
 OR2x2_ASAP7_75t_R overrun_or (.A(sc_start), .B(overrun), .Y(overrun_set));
 AND2x2_ASAP7_75t_R overrun_and (.A(running), .B(overrun_set), .Y(overrun_next));
 SDFHx1_ASAP7_75t_R chain2_a (.CLK(clock_c), .D(overrun_next), .SE(scan_en), .SI(scan_in[2]), .QN(q2a));
 AND2x2_ASAP7_75t_R valid_and (.A(running), .B(bc_valid), .Y(valid_next));
 SDFHx1_ASAP7_75t_R chain2_b (.CLK(clock_c), .D(valid_next), .SE(scan_en), .SI(q2a), .QN(q2b));
 INVx1_ASAP7_75t_R chain2_inverter (.A(q2b), .Y(chain2_end));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(chain2_end), .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R overrun_buffer (.A(overrun), .Y(st_overrun));
 INVx1_ASAP7_75t_R rb_inverter (.A(q2b), .Y(rb_valid));

 BUFx2_ASAP7_75t_R scan_out_buffer_3 (.A(reset_active), .Y(scan_out[3]));
 assign rb_data = 32'b0;
 assign link_data = 32'b0;
 TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
