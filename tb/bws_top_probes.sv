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
