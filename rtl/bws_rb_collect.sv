module bws_rb_collect (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [7:0]   rb_valid,
  input  logic [255:0] rb_data,
  input  logic [7:0]   st_overrun,
  output logic         read_valid,
  output logic [31:0]  read_data,
  output logic         overrun
);

  logic [7:0] valid_q;
  logic [255:0] data_q;
  logic [7:0] overrun_q;

  // return registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q   <= 8'h00;
      data_q    <= '0;
      overrun_q <= 8'h00;
    end else begin
      valid_q   <= rb_valid;
      data_q    <= rb_data;
      overrun_q <= st_overrun;
    end
  end

  // merge, idle slices return 0
  always_comb begin
    read_data = 32'h0;
    for (int s = 0; s < 8; s++) begin
      read_data = read_data | data_q[32*s +: 32];
    end
  end

  assign read_valid = |valid_q;
  assign overrun = |overrun_q;

endmodule
