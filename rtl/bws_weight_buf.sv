module bws_weight_buf (
  input  logic        clk,
  input  logic        reset,

  // bank control
  input  logic        swap,
  input  logic        sweep_done,
  output logic        front,
  output logic        front_valid,

  // lane writes to the back bank
  input  logic        write_request,
  input  logic [6:0]  write_word,
  input  logic [47:0] weights,

  // link reads
  input  logic        front_read,
  input  logic [6:0]  front_word,
  input  logic        back_read,
  input  logic [6:0]  back_word,
  output logic [63:0] rdata_0,
  output logic [63:0] rdata_1
);

  logic [1:0] bank_valid;

  assign front_valid = bank_valid[front];

  // the bank that leaves the front is not valid until a sweep fills it
  always_ff @(posedge clk) begin
    if (reset) begin
      front      <= 1'b0;
      bank_valid <= '0;
    end else if (swap) begin
      front             <= ~front;
      bank_valid[front] <= 1'b0;
    end else if (sweep_done) begin
      bank_valid[~front] <= 1'b1;
    end
  end

  // memory input registers
  logic [1:0] ce;
  logic [1:0] we;
  logic [6:0] addr [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (reset) begin
        ce[b] <= 1'b0;
        we[b] <= 1'b0;
      end else if (front == b[0]) begin
        ce[b] <= front_read;
        we[b] <= 1'b0;
      end else begin
        ce[b] <= write_request | back_read;
        we[b] <= write_request;
      end

      if (front == b[0])
        addr[b] <= front_word;
      else if (write_request)
        addr[b] <= write_word;
      else
        addr[b] <= back_word;
    end
  end

  bws_sram_128x64 u_weight_ram_0 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata ({16'd0, weights}),
    .rdata (rdata_0)
  );

  bws_sram_128x64 u_weight_ram_1 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata ({16'd0, weights}),
    .rdata (rdata_1)
  );

endmodule
