module bws_attitude (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // top register bus
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [5:0]  reg_word,
  input  logic [31:0] reg_wdata,
  output logic        reg_hit,
  output logic [31:0] reg_rdata,

  // corrections
  input  logic        start,
  output logic        done,
  input  logic [3:0]  corr_sel,
  output logic [31:0] corr
);

  localparam logic [5:0] WORD_RATE_X = 6'h20;
  localparam logic [5:0] WORD_RATE_Y = 6'h21;
  localparam logic [5:0] WORD_RATE_Z = 6'h22;

  logic [23:0] rate_x;
  logic [23:0] rate_y;
  logic [23:0] rate_z;
  logic [15:0] dir_u [8];
  logic [15:0] dir_v [8];
  logic [15:0] dir_w [8];

  // register decode
  logic dir_hit;
  logic [2:0] dir_set;
  logic write;

  assign dir_hit = (reg_word[5:4] == 2'b11);
  assign dir_set = reg_word[3:1];
  assign write = reg_valid && reg_write;

  assign reg_hit = dir_hit || (reg_word == WORD_RATE_X) || (reg_word == WORD_RATE_Y)
                   || (reg_word == WORD_RATE_Z);

  always_comb begin
    reg_rdata = 32'h0;
    if (dir_hit) begin
      if (reg_word[0]) begin
        reg_rdata = {16'h0, dir_w[dir_set]};
      end else begin
        reg_rdata = {dir_u[dir_set], dir_v[dir_set]};
      end
    end else if (reg_word == WORD_RATE_X) begin
      reg_rdata = {8'h0, rate_x};
    end else if (reg_word == WORD_RATE_Y) begin
      reg_rdata = {8'h0, rate_y};
    end else if (reg_word == WORD_RATE_Z) begin
      reg_rdata = {8'h0, rate_z};
    end
  end

  // vehicle rates
  logic [2:0] rate_gclk;
  logic [2:0] rate_load;

  assign rate_load[0] = write && (reg_word == WORD_RATE_X);
  assign rate_load[1] = write && (reg_word == WORD_RATE_Y);
  assign rate_load[2] = write && (reg_word == WORD_RATE_Z);

  for (genvar r = 0; r < 3; r++) begin : g_rate
    bws_clock_gate u_gate_rate (
      .clk         (core_clk),
      .enable      (rate_load[r] || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (rate_gclk[r])
    );
  end

  always_ff @(posedge rate_gclk[0]) begin
    if (!rst_n) begin
      rate_x <= '0;
    end else begin
      rate_x <= reg_wdata[23:0];
    end
  end

  always_ff @(posedge rate_gclk[1]) begin
    if (!rst_n) begin
      rate_y <= '0;
    end else begin
      rate_y <= reg_wdata[23:0];
    end
  end

  always_ff @(posedge rate_gclk[2]) begin
    if (!rst_n) begin
      rate_z <= '0;
    end else begin
      rate_z <= reg_wdata[23:0];
    end
  end

  // set directions
  for (genvar s = 0; s < 8; s++) begin : g_dir
    logic uv_gclk;
    logic w_gclk;
    logic [31:0] uv_q;
    logic [15:0] w_q;

    bws_clock_gate u_gate_uv (
      .clk         (core_clk),
      .enable      ((write && dir_hit && dir_set == s && !reg_word[0]) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (uv_gclk)
    );

    bws_clock_gate u_gate_w (
      .clk         (core_clk),
      .enable      ((write && dir_hit && dir_set == s && reg_word[0]) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (w_gclk)
    );

    always_ff @(posedge uv_gclk) begin
      if (!rst_n) begin
        uv_q <= '0;
      end else begin
        uv_q <= reg_wdata;
      end
    end

    always_ff @(posedge w_gclk) begin
      if (!rst_n) begin
        w_q <= '0;
      end else begin
        w_q <= reg_wdata[15:0];
      end
    end

    assign dir_u[s] = uv_q[31:16];
    assign dir_v[s] = uv_q[15:0];
    assign dir_w[s] = w_q;
  end

  // product order per set: wz*v, wy*w, wx*w, wz*u
  logic running;
  logic [4:0] step;
  logic [2:0] step_set;
  logic [1:0] step_term;

  assign step_set = step[4:2];
  assign step_term = step[1:0];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= 5'd0;
    end else if (start) begin
      running <= 1'b1;
      step    <= 5'd0;
    end else if (running) begin
      running <= (step != 5'd31);
      step    <= step + 5'd1;
    end
  end

  // operand stage
  logic issue_valid;
  logic [4:0] issue_tag;
  logic signed [23:0] operand_a;
  logic signed [15:0] operand_b;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_tag   <= 5'd0;
      operand_a   <= '0;
      operand_b   <= '0;
    end else begin
      issue_valid <= running && !start;
      issue_tag   <= step;
      case (step_term)
        2'd0: begin
          operand_a <= rate_z;
          operand_b <= dir_v[step_set];
        end
        2'd1: begin
          operand_a <= rate_y;
          operand_b <= dir_w[step_set];
        end
        2'd2: begin
          operand_a <= rate_x;
          operand_b <= dir_w[step_set];
        end
        default: begin
          operand_a <= rate_z;
          operand_b <= dir_u[step_set];
        end
      endcase
    end
  end

  // partial products, split on the low byte of b
  logic part_valid;
  logic [4:0] part_tag;
  logic signed [32:0] part_low;
  logic signed [31:0] part_high;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_tag   <= 5'd0;
      part_low   <= '0;
      part_high  <= '0;
    end else begin
      part_valid <= issue_valid;
      part_tag   <= issue_tag;
      part_low   <= operand_a * signed'({1'b0, operand_b[7:0]});
      part_high  <= operand_a * signed'(operand_b[15:8]);
    end
  end

  // full product
  logic product_valid;
  logic [4:0] product_tag;
  logic signed [39:0] product;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_tag   <= 5'd0;
      product       <= '0;
    end else begin
      product_valid <= part_valid;
      product_tag   <= part_tag;
      product       <= 40'(part_low) + (40'(part_high) <<< 8);
    end
  end

  // difference and scaling
  logic signed [39:0] minuend;
  logic [22:0] scaled;
  logic store;

  assign scaled = 23'((41'(minuend) - 41'(product)) >>> 18);
  assign store = product_valid && product_tag[0];

  logic minuend_gclk;

  bws_clock_gate u_gate_minuend (
    .clk         (core_clk),
    .enable      ((product_valid && !product_tag[0]) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (minuend_gclk)
  );

  always_ff @(posedge minuend_gclk) begin
    if (!rst_n) begin
      minuend <= '0;
    end else begin
      minuend <= product;
    end
  end

  // corrections, kept as 23 significant bits
  logic [22:0] corr_u [8];
  logic [22:0] corr_v [8];

  for (genvar s = 0; s < 8; s++) begin : g_corr
    logic u_gclk;
    logic v_gclk;
    logic [22:0] u_q;
    logic [22:0] v_q;

    bws_clock_gate u_gate_u (
      .clk         (core_clk),
      .enable      ((store && product_tag[4:1] == {3'(s), 1'b0}) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (u_gclk)
    );

    bws_clock_gate u_gate_v (
      .clk         (core_clk),
      .enable      ((store && product_tag[4:1] == {3'(s), 1'b1}) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (v_gclk)
    );

    always_ff @(posedge u_gclk) begin
      if (!rst_n) begin
        u_q <= '0;
      end else begin
        u_q <= scaled;
      end
    end

    always_ff @(posedge v_gclk) begin
      if (!rst_n) begin
        v_q <= '0;
      end else begin
        v_q <= scaled;
      end
    end

    assign corr_u[s] = u_q;
    assign corr_v[s] = v_q;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
    end else if (store && product_tag == 5'd31) begin
      done <= 1'b1;
    end
  end

  // read port for the burst
  logic [22:0] corr_short;

  assign corr_short = corr_sel[3] ? corr_v[corr_sel[2:0]] : corr_u[corr_sel[2:0]];
  assign corr = {{9{corr_short[22]}}, corr_short};

endmodule
