`timescale 1ns/1ps

// Checks inside the slice that its testbench can't make from the ports. The probe runs bind them into the
// slice testbench's design; sign-off's bench may not reach inside the design, so they stay out of it.

// every gated clock rises only with core_clk and is low in its low phase
module bws_slice_clock_probe (
  input wire gated_clk
);

  always @(posedge gated_clk)
    if (bws_slice_tb.cycle > 2 && bws_slice_tb.core_clk !== 1'b1)
      $error("%m: gated clock rises while core_clk is low");

  always @(negedge bws_slice_tb.core_clk) begin
    #(bws_slice_tb.period_ns / 4.0);
    if (bws_slice_tb.cycle > 2 && gated_clk !== 1'b0)
      $error("%m: gated clock is %b in the low phase of core_clk", gated_clk);
  end

endmodule

// The position and calibration SRAMs are enabled only for a sweep's prefetch, the prefetch after a reset and
// table accesses to their windows, so each of these opens a window of the slice's own inputs.
module bws_slice_schedule_probe (
  input wire       core_clk,
  input wire       rst_n,
  input wire       sc_start,
  input wire       bc_valid,
  input wire [9:0] bc_addr
);

`ifdef BWS_LANES
  localparam int LANES = `BWS_LANES;
`else
  localparam int LANES = 4;
`endif
  localparam int SLACK = 8;

  int cycle = 0;
  int busy_until = 2 * SLACK;
  int enables = 0;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!rst_n)
      busy_until = cycle + 2 * SLACK;
    if (sc_start && cycle + 512 / LANES + 8 + SLACK > busy_until)
      busy_until = cycle + 512 / LANES + 8 + SLACK;
    if (bc_valid && bc_addr >= 10'h200 && bc_addr < 10'h280 && cycle + SLACK > busy_until)
      busy_until = cycle + SLACK;
  end

  final
    if (enables == 0)
      $error("%m: no position or calibration SRAM enable was seen");

endmodule

module bws_slice_small_sram_probe (
  input wire clk,
  input wire ce_in
);

  always @(posedge clk)
    if (ce_in !== 1'b0) begin
      bws_slice_tb.dut.u_schedule_probe.enables++;
      if (bws_slice_tb.dut.u_schedule_probe.cycle > bws_slice_tb.dut.u_schedule_probe.busy_until)
        $error("%m: enabled with no prefetch or table access due");
    end

endmodule

bind bws_slice bws_slice_schedule_probe u_schedule_probe (
  .core_clk (core_clk),
  .rst_n    (rst_n),
  .sc_start (sc_start),
  .bc_valid (bc_valid),
  .bc_addr  (bc_addr)
);
bind ICGx2_ASAP7_75t_R bws_slice_clock_probe u_clock_probe (.gated_clk(GCLK));
bind fakeram7_64x21 bws_slice_small_sram_probe u_enable_probe (.clk(clk), .ce_in(ce_in));
