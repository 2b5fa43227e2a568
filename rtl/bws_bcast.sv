module bws_bcast (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // preparation burst
  input  logic        seq_valid,
  input  logic        seq_hold,
  input  logic [9:0]  seq_addr,
  input  logic [31:0] seq_wdata,
  output logic        seq_grant,

  // loader
  input  logic        load_valid,
  input  logic        load_write,
  input  logic [9:0]  load_addr,
  input  logic [31:0] load_wdata,
  input  logic [7:0]  load_mask,
  output logic        load_grant,

  // launch registers
  output logic [7:0]  bc_valid,
  output logic        bc_write,
  output logic [9:0]  bc_addr,
  output logic [31:0] bc_wdata
);

  logic spacing;

  // one request every two cycles
  assign seq_grant = seq_valid && !spacing;
  assign load_grant = load_valid && !seq_hold && !seq_valid && !spacing;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      spacing  <= 1'b0;
      bc_valid <= 8'h00;
    end else begin
      spacing <= seq_grant || load_grant;
      if (seq_grant) begin
        bc_valid <= 8'hFF;
      end else if (load_grant) begin
        bc_valid <= load_mask;
      end else begin
        bc_valid <= 8'h00;
      end
    end
  end

  logic launch_gclk;

  bws_clock_gate u_gate_launch (
    .clk         (core_clk),
    .enable      (seq_grant || load_grant || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (launch_gclk)
  );

  always_ff @(posedge launch_gclk) begin
    if (!rst_n) begin
      bc_write <= 1'b0;
      bc_addr  <= '0;
      bc_wdata <= '0;
    end else if (seq_grant) begin
      bc_write <= 1'b1;
      bc_addr  <= seq_addr;
      bc_wdata <= seq_wdata;
    end else begin
      bc_write <= load_write;
      bc_addr  <= load_addr;
      bc_wdata <= load_wdata;
    end
  end

endmodule
