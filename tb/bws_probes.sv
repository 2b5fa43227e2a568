`timescale 1ns/1ps

// Checks inside the design that the testbenches can't make at the ports. The probe runs bind them into the
// design under either testbench; sign-off's bench may not reach inside the design, so they stay out of it.

// a gated clock rises only while its clock is high and is low once its clock has fallen
module bws_clock_gate_probe (
  input wire clk,
  input wire gated_clk
);

  int edges = 0;

  always @(posedge clk)
    edges++;

  always @(posedge gated_clk)
    if (edges > 2 && clk !== 1'b1)
      $error("%m: gated clock rises while its clock is low");

  always @(negedge clk) begin
    #0.1;
    if (edges > 2 && gated_clk !== 1'b0)
      $error("%m: gated clock is %b after its clock has fallen", gated_clk);
  end

endmodule

// The slice's SRAMs and its prefetch pipeline are idle while its reset acts. The position and calibration
// SRAMs are enabled only for a sweep's prefetch, the prefetch after a reset and table accesses to their
// windows. Once the frame has streamed, the weight SRAMs are read exactly twice before the next swap, for the
// holding words 0 and 1.
module bws_slice_probe #(
  parameter int LANES = 4
) (
  input wire       core_clk,
  input wire       rst_n,
  input wire       sc_start,
  input wire       link_valid,
  input wire       bc_valid,
  input wire [9:0] bc_addr,
  input wire       track_ce,
  input wire       pos_ce,
  input wire       cal_ce,
  input wire [1:0] weight_ce,
  input wire [1:0] weight_we,
  input wire [1:0] acc_ren,
  input wire [1:0] acc_wen,
  input wire       fetch_read_1,
  input wire       fetch_read_2
);

  localparam int SLACK = 8;
  localparam int FRAME_BYTES = 192;
  localparam int SWEEP_LAST = 512 / LANES + 8;

  int cycle = 0;
  bit [1:0] reset_history = 2'b00;
  int busy_until = 2 * SLACK;
  int small_enables = 0;
  bit hold_counting = 1'b0;
  int hold_from = 0;
  int hold_reads = 0;
  int hold_windows = 0;
  bit link_valid_before = 1'b0;
  int read_cycles [$];
  int read_counts [$];

  always @(posedge core_clk) begin
    cycle = cycle + 1;

    // reset acting since two edges
    if (reset_history == 2'b11 &&
        (track_ce !== 1'b0 || pos_ce !== 1'b0 || cal_ce !== 1'b0 || weight_ce !== 2'b00 || acc_ren !== 2'b00 ||
         acc_wen !== 2'b00 || fetch_read_1 !== 1'b0 || fetch_read_2 !== 1'b0))
      $error("%m: SRAM enable or prefetch register active while the reset acts (ce %b%b%b, weight %b, file %b/%b, fetch %b%b)",
             track_ce, pos_ce, cal_ce, weight_ce, acc_ren, acc_wen, fetch_read_1, fetch_read_2);

    // position and calibration windows
    if (!rst_n)
      busy_until = cycle + 2 * SLACK;
    if (sc_start && cycle + SWEEP_LAST + SLACK > busy_until)
      busy_until = cycle + SWEEP_LAST + SLACK;
    if (bc_valid && bc_addr >= 10'h200 && bc_addr < 10'h280 && cycle + SLACK > busy_until)
      busy_until = cycle + SLACK;
    if (pos_ce !== 1'b0 || cal_ce !== 1'b0) begin
      small_enables++;
      if (cycle > busy_until)
        $error("%m: position or calibration SRAM enabled with no prefetch or table access due");
    end

    // Holding reads between one frame's end and the next swap. The link output register loads the first byte
    // at S+2, so a frame that is first seen here started at edge S = cycle - 3.
    read_cycles.push_back(cycle);
    read_counts.push_back(int'(weight_ce[0] === 1'b1 && weight_we[0] !== 1'b1) +
                          int'(weight_ce[1] === 1'b1 && weight_we[1] !== 1'b1));
    while (read_cycles.size() > 4) begin
      if (hold_counting && read_cycles[0] > hold_from)
        hold_reads += read_counts[0];
      void'(read_cycles.pop_front());
      void'(read_counts.pop_front());
    end
    if (!rst_n) begin
      hold_counting = 1'b0;
    end else if (link_valid === 1'b1 && !link_valid_before) begin
      if (hold_counting) begin
        // reads up to edge S, which the queue still holds
        foreach (read_cycles[i])
          if (read_cycles[i] > hold_from && read_cycles[i] <= cycle - 3)
            hold_reads += read_counts[i];
        hold_windows++;
        if (hold_reads != 2)
          $error("%m: weight SRAMs read %0d times between the frame's end and the swap, expected 2", hold_reads);
      end
      hold_counting = 1'b1;
      hold_from     = cycle - 3 + FRAME_BYTES;
      hold_reads    = 0;
    end
    link_valid_before = (link_valid === 1'b1);

    reset_history = {reset_history[0], !rst_n};
  end

  final
    if (small_enables == 0)
      $error("%m: no position or calibration SRAM enable was seen");

endmodule

// The first product stage's registers form u_product and v_product, which must equal x * operand_u and
// y * operand_v of the position and operand registers as they stood one edge before. A run that enables no
// sweep (the top's axi, reset_axi and reset_ports runs) leaves the operands unknown, so nothing is judged there.
module bws_lane_product_probe (
  input wire        clk,
  input wire [19:0] element,
  input wire [31:0] operand_u,
  input wire [31:0] operand_v,
  input wire [41:0] u_product,
  input wire [41:0] v_product,
  input wire        sweep_enable
);

  bit known = 1'b0;
  logic signed [41:0] expected_u;
  logic signed [41:0] expected_v;
  int nonzero_checks = 0;
  bit enabled = 1'b0;

  always @(posedge clk)
    if (sweep_enable === 1'b1)
      enabled = 1'b1;

  // Each value is taken at the falling edge, half a cycle from the rising edges at which it can change, so
  // the gated position clock and the order of processes in the edge's time step do not matter.
  always @(negedge clk) begin
    if (known) begin
      if (u_product !== expected_u || v_product !== expected_v)
        $error("%m: products %h %h of the first product stage, expected x * operand_u %h and y * operand_v %h of the edge before",
               u_product, v_product, expected_u, expected_v);
      if (expected_u != 0 || expected_v != 0)
        nonzero_checks++;
    end

    known = !$isunknown({element, operand_u, operand_v});
    expected_u = $signed(element[19:10]) * $signed(operand_u);
    expected_v = $signed(element[9:0]) * $signed(operand_v);
  end

  final
    if (enabled && nonzero_checks == 0)
      $error("%m: a sweep was enabled, but no non-zero lane product was compared");

endmodule

bind bws_clock_gate bws_clock_gate_probe u_probe (
  .clk       (clk),
  .gated_clk (gated_clk)
);

bind bws_slice bws_slice_probe #(.LANES(LANES)) u_probe (
  .core_clk     (core_clk),
  .rst_n        (rst_n),
  .sc_start     (sc_start),
  .link_valid   (link_valid[0]),
  .bc_valid     (bc_valid),
  .bc_addr      (bc_addr),
  .track_ce     (u_track_ram.u_macro.ce_in),
  .pos_ce       (u_pos_ram.u_macro.ce_in),
  .cal_ce       (u_cal_ram.u_macro.ce_in),
  .weight_ce    ({u_weight_buf.u_weight_ram_1.u_macro.ce_in, u_weight_buf.u_weight_ram_0.u_macro.ce_in}),
  .weight_we    ({u_weight_buf.u_weight_ram_1.u_macro.we_in, u_weight_buf.u_weight_ram_0.u_macro.we_in}),
  .acc_ren      ({u_acc_rf_1.u_macro.ren_in, u_acc_rf_0.u_macro.ren_in}),
  .acc_wen      ({u_acc_rf_1.u_macro.wen_in, u_acc_rf_0.u_macro.wen_in}),
  .fetch_read_1 (u_sweep.fetch_read_1),
  .fetch_read_2 (u_sweep.fetch_read_2)
);

bind bws_phase_lane bws_lane_product_probe u_probe (
  .clk          (clk),
  .element      (element_2),
  .operand_u    (operand_u),
  .operand_v    (operand_v),
  .u_product    (u_product),
  .v_product    (v_product),
  .sweep_enable (sweep_enable)
);
