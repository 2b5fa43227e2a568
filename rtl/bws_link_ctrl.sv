module bws_link_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  // bank state
  input  logic        swap,
  input  logic        sweep_busy,
  input  logic        front,
  output logic        ready,

  // weight memory reads
  output logic        front_read,
  output logic [6:0]  front_word,
  output logic        back_read,
  output logic [6:0]  back_word,
  input  logic [63:0] rdata_0,
  input  logic [63:0] rdata_1,

  // links
  output logic        active,
  output logic [1:0]  byte_phase,
  output logic [47:0] word_a,
  output logic [47:0] word_b
);

  // frame position: pair of words and byte within it
  logic [5:0] pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      active     <= 1'b0;
      byte_phase <= '0;
      pair       <= '0;
    end else if (swap) begin
      active     <= 1'b1;
      byte_phase <= '0;
      pair       <= '0;
    end else if (active) begin
      if (byte_phase == 2'd2) begin
        byte_phase <= '0;
        pair       <= pair + 6'd1;
        if (pair == 6'd63)
          active <= 1'b0;
      end else begin
        byte_phase <= byte_phase + 2'd1;
      end
    end
  end

  // words 2j+2 and 2j+3 are read while pair j leaves
  logic stream_a;
  logic stream_b;

  assign front_read = active & (byte_phase != 2'd2) & (pair != 6'd63);
  assign front_word = {pair + 6'd1, byte_phase[0]};
  assign stream_a   = active & (byte_phase == 2'd2) & (pair != 6'd63);
  assign stream_b   = active & (byte_phase == 2'd0) & (pair != 6'd0);

  // words 0 and 1 of the back bank once the frame and the sweep are over
  logic [1:0] hold_step;
  logic       hold_start;
  logic       hold_a;
  logic       hold_b;

  assign hold_start = ~active & ~ready & ~sweep_busy & (hold_step == 2'd0);
  assign back_read  = hold_start | (hold_step == 2'd1);
  assign back_word  = {6'd0, hold_step == 2'd1};
  assign hold_a     = hold_step == 2'd2;
  assign hold_b     = hold_step == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_step <= '0;
      ready     <= 1'b1;
    end else if (swap) begin
      hold_step <= '0;
      ready     <= 1'b0;
    end else begin
      if (hold_start | (hold_step != 2'd0))
        hold_step <= hold_step + 2'd1;
      if (hold_b)
        ready <= 1'b1;
    end
  end

  // word registers
  logic a_clk;
  logic b_clk;
  logic a_from_1;
  logic b_from_1;

  assign a_from_1 = hold_a ? ~front : front;
  assign b_from_1 = hold_b ? ~front : front;

  bws_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (stream_a | hold_a | reset),
    .test_enable (test_mode),
    .gated_clk   (a_clk)
  );

  bws_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (stream_b | hold_b | reset),
    .test_enable (test_mode),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge a_clk) begin
    word_a <= a_from_1 ? rdata_1[47:0] : rdata_0[47:0];
  end

  always_ff @(posedge b_clk) begin
    word_b <= b_from_1 ? rdata_1[47:0] : rdata_0[47:0];
  end

endmodule
