module bws_link_tx (
  input  logic        clk,
  input  logic        reset,
  input  logic        active,
  input  logic        send,
  input  logic [1:0]  byte_phase,
  input  logic [11:0] weight_a,
  input  logic [11:0] weight_b,
  output logic        link_valid,
  output logic [7:0]  link_data
);

  logic [7:0] frame_byte;

  // two weights make three bytes
  always_comb begin
    case (byte_phase)
      2'd0:    frame_byte = weight_a[11:4];
      2'd1:    frame_byte = {weight_a[3:0], weight_b[11:8]};
      default: frame_byte = weight_b[7:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
      link_data  <= '0;
    end else begin
      link_valid <= active;
      link_data  <= (active & send) ? frame_byte : 8'd0;
    end
  end

endmodule
