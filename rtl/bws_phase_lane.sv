module bws_phase_lane #(
  parameter int LANES = 4,
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        test_mode,

  // accumulator read
  input  logic [63:0] acc_rdata_0,
  input  logic [63:0] acc_rdata_1,
  input  logic        half_1,
  input  logic        half_3,

  // element and set operands
  input  logic [79:0] position,
  input  logic        position_loaded,
  input  logic [31:0] operand_u,
  input  logic [31:0] operand_v,
  input  logic        reseed_3,
  input  logic        reseed_4,
  input  logic        repeat_3,
  input  logic [2:0]  forward,
  input  logic        history_load,

  // quantization
  input  logic        half_5,
  input  logic        half_6,
  input  logic [43:0] phase,
  input  logic [23:0] enable_gain,
  input  logic        sweep_enable,

  output logic [31:0] sum,
  output logic [11:0] weight,
  output logic [11:0] weight_prev
);

  // link served in each stage
  logic [1:0]  link_1;
  logic [1:0]  link_5;
  logic [1:0]  link_6;
  logic [63:0] file_word;
  logic [31:0] acc_word;
  logic        element_clk;

  if (LANES == 4) begin : g_four
    assign link_1    = 2'(INDEX);
    assign link_5    = 2'(INDEX);
    assign link_6    = 2'(INDEX);
    assign file_word = (INDEX < 2) ? acc_rdata_0 : acc_rdata_1;
    assign acc_word  = INDEX[0] ? file_word[63:32] : file_word[31:0];

    // a lane's position changes once an element group, so it loads only then
    bws_clock_gate u_element_gate (
      .clk         (clk),
      .enable      (position_loaded),
      .test_enable (test_mode),
      .gated_clk   (element_clk)
    );
  end else begin : g_two
    assign link_1      = {half_1, INDEX[0]};
    assign link_5      = {half_5, INDEX[0]};
    assign link_6      = {half_6, INDEX[0]};
    assign file_word   = half_3 ? acc_rdata_1 : acc_rdata_0;
    assign acc_word    = INDEX[0] ? file_word[63:32] : file_word[31:0];
    assign element_clk = clk;
  end

  // position register
  logic [19:0] element_2;

  always_ff @(posedge element_clk) begin
    element_2 <= position[20*link_1 +: 20];
  end

  // first product stage: x and y split into three, four and three bits
  logic [34:0] u_low_product;
  logic [34:0] u_middle_product;
  logic [35:0] u_high_product;
  logic [34:0] v_low_product;
  logic [34:0] v_middle_product;
  logic [35:0] v_high_product;
  logic [34:0] u_low;
  logic [34:0] u_middle;
  logic [35:0] u_high;
  logic [34:0] v_low;
  logic [34:0] v_middle;
  logic [35:0] v_high;

  assign u_low_product    = $signed({32'd0, element_2[12:10]}) * $signed({{3{operand_u[31]}}, operand_u});
  assign u_middle_product = $signed({32'd0, element_2[15:13]}) * $signed({{3{operand_u[31]}}, operand_u});
  assign u_high_product   = $signed({{32{element_2[19]}}, element_2[19:16]}) * $signed({{4{operand_u[31]}}, operand_u});
  assign v_low_product    = $signed({32'd0, element_2[2:0]}) * $signed({{3{operand_v[31]}}, operand_v});
  assign v_middle_product = $signed({32'd0, element_2[5:3]}) * $signed({{3{operand_v[31]}}, operand_v});
  assign v_high_product   = $signed({{32{element_2[9]}}, element_2[9:6]}) * $signed({{4{operand_v[31]}}, operand_v});

  always_ff @(posedge clk) begin
    u_low    <= u_low_product;
    u_middle <= u_middle_product;
    u_high   <= u_high_product;
    v_low    <= v_low_product;
    v_middle <= v_middle_product;
    v_high   <= v_high_product;
  end

  // second product stage: 42-bit products, shifted unless reseeded, none at a repeated set
  logic [41:0] u_product;
  logic [41:0] v_product;
  logic [31:0] u_term;
  logic [31:0] v_term;

  assign u_product = {{7{u_low[34]}}, u_low} + {{4{u_middle[34]}}, u_middle, 3'd0} + {u_high, 6'd0};
  assign v_product = {{7{v_low[34]}}, v_low} + {{4{v_middle[34]}}, v_middle, 3'd0} + {v_high, 6'd0};

  always_ff @(posedge clk) begin
    if (repeat_3) begin
      u_term <= '0;
      v_term <= '0;
    end else begin
      u_term <= reseed_3 ? u_product[31:0] : u_product[41:10];
      v_term <= reseed_3 ? v_product[31:0] : v_product[41:10];
    end
  end

  // accumulator update; the file is read in stage 2 and its word arrives in stage 3, so the
  // sums of the three issues before, not yet written, are forwarded
  logic [31:0] acc_4;
  logic [31:0] history;
  logic [31:0] acc_base;
  logic        history_clk;

  bws_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_load),
    .test_enable (test_mode),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= sum;
  end

  always_ff @(posedge clk) begin
    if (forward[1])
      acc_4 <= sum;
    else if (forward[2])
      acc_4 <= history;
    else
      acc_4 <= acc_word;
  end

  always_comb begin
    if (reseed_4)
      acc_base = '0;
    else if (forward[0])
      acc_base = sum;
    else
      acc_base = acc_4;
  end

  always_ff @(posedge clk) begin
    sum <= acc_base + u_term + v_term;
  end

  // phase sum: only bits 31:25 of acc + (cal_phase << 21) are needed
  logic [6:0]  phase_sum;
  logic [6:0]  phase_6;
  logic [5:0]  enable_gain_7;
  logic        element_enable;

  assign phase_sum      = 7'((sum[31:21] + phase[11*link_5 +: 11]) >> 4);
  assign enable_gain_7  = enable_gain[6*link_6 +: 6];
  assign element_enable = enable_gain_7[5] & sweep_enable;

  // a disabled element is sent as the all-zero weight
  always_ff @(posedge clk) begin
    phase_6 <= phase_sum;
    if (element_enable)
      weight <= {1'b1, enable_gain_7[4:0], phase_6[6:1] + {5'd0, phase_6[0]}};
    else
      weight <= '0;
  end

  // the first half of a word waits for the second
  if (LANES == 2) begin : g_hold
    always_ff @(posedge clk) begin
      weight_prev <= weight;
    end
  end else begin : g_direct
    assign weight_prev = '0;
  end

endmodule
