`timescale 1ns/1ps

// the broadcast launch registers hold 0 from a reset until the first request
module bws_bcast_probe (
  input wire        core_clk,
  input wire        rst_n,
  input wire [7:0]  bc_valid,
  input wire        bc_write,
  input wire [9:0]  bc_addr,
  input wire [31:0] bc_wdata
);

  bit idle = 1'b0;
  int idle_checks = 0;

  always @(posedge core_clk) begin
    if (idle && bc_valid === 8'h00) begin
      idle_checks++;
      if (bc_write !== 1'b0 || bc_addr !== 10'd0 || bc_wdata !== 32'd0)
        $error("%m: broadcast bus %b %h %h before the first request after a reset", bc_write, bc_addr, bc_wdata);
    end
    if (!rst_n)
      idle = 1'b1;
    else if (bc_valid !== 8'h00)
      idle = 1'b0;
  end

  final
    if (idle_checks == 0)
      $error("%m: the broadcast bus was never checked after a reset");

endmodule

bind bws_bcast bws_bcast_probe u_probe (
  .core_clk (core_clk),
  .rst_n    (rst_n),
  .bc_valid (bc_valid),
  .bc_write (bc_write),
  .bc_addr  (bc_addr),
  .bc_wdata (bc_wdata)
);

// Both edges of a reset input are taken on the clock, so the synchronizer's outputs change only in the time
// step of a rising clock edge. The top bench drops its resets at falling core_clk edges, which lie between
// the rising edges of both clocks.
module bws_reset_sync_probe (
  input wire clk,
  input wire rst_in_n,
  input wire rst_early_n,
  input wire rst_out_n
);

  // Each change is judged 1 ps later, once any rising edge of its time step has been seen, so the order of
  // processes within the step does not matter.
  localparam realtime SETTLE = 0.001;

  realtime last_rise = -1.0;
  int falls_between = 0;
  int out_falls = 0;
  int early_falls = 0;

  always @(posedge clk)
    last_rise = $realtime;

  always @(negedge rst_in_n) begin
    realtime fell;
    fell = $realtime;
    #SETTLE;
    if (fell > 0.0 && rst_in_n === 1'b0 && last_rise != fell)
      falls_between++;
  end

  always @(rst_out_n) begin
    realtime changed;
    logic value;
    changed = $realtime;
    value   = rst_out_n;
    if (value === 1'b0)
      out_falls++;
    #SETTLE;
    if (last_rise != changed)
      $error("%m: rst_out_n changed to %b at %0.4f ns, not at a rising edge of clk", value, changed);
  end

  always @(rst_early_n) begin
    realtime changed;
    logic value;
    changed = $realtime;
    value   = rst_early_n;
    if (value === 1'b0)
      early_falls++;
    #SETTLE;
    if (last_rise != changed)
      $error("%m: rst_early_n changed to %b at %0.4f ns, not at a rising edge of clk", value, changed);
  end

  final begin
    if (falls_between == 0)
      $error("%m: the reset input never fell between clock edges, so its synchronous assertion was not checked");
    if (out_falls == 0 || early_falls == 0)
      $error("%m: rst_out_n fell %0d times and rst_early_n %0d times, so an output's assertion was not checked",
             out_falls, early_falls);
  end

endmodule

bind bws_reset_sync bws_reset_sync_probe u_probe (
  .clk         (clk),
  .rst_in_n    (rst_in_n),
  .rst_early_n (rst_early_n),
  .rst_out_n   (rst_out_n)
);

// No preparation runs from a core reset until the first slot event after it. A reset whose first edge finds
// a preparation running is counted and printed, to show which runs test the rule.
module bws_prep_reset_probe (
  input wire       core_clk,
  input wire       rst_n,
  input wire       slot_event,
  input wire [1:0] prep_state,
  input wire       bus_valid,
  input wire       bus_hold
);

  localparam logic [1:0] IDLE = 2'd0;

  bit quiet = 1'b0;
  bit reset_before = 1'b0;
  int quiet_checks = 0;
  int running_resets = 0;

  always @(posedge core_clk) begin
    if (quiet) begin
      quiet_checks++;
      if (prep_state !== IDLE || bus_valid !== 1'b0 || bus_hold !== 1'b0)
        $error("%m: preparation running between a core reset and the first accepted strobe (state %b, bus %b%b)",
               prep_state, bus_valid, bus_hold);
    end

    if (!rst_n) begin
      if (!reset_before && !$isunknown(prep_state) && prep_state != IDLE) begin
        running_resets++;
        $display("%m: core reset %0d hits a running preparation (state %b)", running_resets, prep_state);
      end
      quiet = 1'b1;
    end else if (slot_event === 1'b1) begin
      quiet = 1'b0;
    end
    reset_before = !rst_n;
  end

  final
    if (quiet_checks == 0)
      $error("%m: the preparation was never checked after a core reset");

endmodule

bind bws_slot_seq bws_prep_reset_probe u_probe (
  .core_clk   (core_clk),
  .rst_n      (rst_n),
  .slot_event (slot_event),
  .prep_state (prep_state),
  .bus_valid  (bus_valid),
  .bus_hold   (bus_hold)
);
