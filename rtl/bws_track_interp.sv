module bws_track_interp (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // next-slot registers
  input  logic         committed,
  input  logic [167:0] knot,
  input  logic [255:0] att_u,
  input  logic [255:0] att_v,
  input  logic [23:0]  set_map,
  input  logic [7:0]   reseed,
  input  logic [7:0]   att_clear,
  output logic         take,

  // sweep handshake
  input  logic         sweep_busy,
  input  logic         start_pending,
  input  logic         run_sweep,

  // track memory
  output logic         track_request,
  output logic [7:0]   track_request_addr,
  input  logic [63:0]  track_rdata,

  // results
  output logic         have_results,
  output logic [23:0]  result_map,
  output logic [7:0]   result_reseed,
  output logic         result_full_reseed,
  output logic [255:0] operand_u,
  output logic [255:0] operand_v
);

  logic       busy;
  logic [5:0] step;
  logic       done;

  assign take = committed & ~sweep_busy & ~busy & ~start_pending;
  assign done = busy & (step == 6'd37);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy         <= 1'b0;
      step         <= '0;
      have_results <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 6'd1;
        if (done)
          busy <= 1'b0;
      end

      if (take | run_sweep)
        have_results <= 1'b0;
      else if (done)
        have_results <= 1'b1;
    end
  end

  // copies taken with the next-slot registers
  logic         take_clk;
  logic [167:0] knot_copy;
  logic [7:0]   clear_copy;

  bws_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take | reset),
    .test_enable (test_mode),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    knot_copy <= knot;
  end

  always_ff @(posedge take_clk) begin
    if (reset) begin
      clear_copy    <= '0;
      result_map    <= 24'hFAC688;
      result_reseed <= '0;
      result_full_reseed <= 1'b0;
    end else begin
      clear_copy    <= att_clear;
      result_map    <= set_map;
      result_reseed <= reseed;
      result_full_reseed <= reseed == 8'hFF;
    end
  end

  // set indexes of the pipeline steps
  logic [2:0] read_set;
  logic [2:0] diff_set;
  logic [2:0] sum_set;
  logic [2:0] final_set;

  assign read_set  = step[4:2];
  assign diff_set  = step[4:2] - 3'd1;
  assign sum_set   = (step[1:0] == 2'd3) ? step[4:2] - 3'd1 : step[4:2] - 3'd2;
  assign final_set = step[4:2] - 3'd2;

  // knot reads, one every two cycles
  logic [4:0] read_knot;

  assign read_knot          = knot_copy[21*read_set + 16 +: 5];
  assign track_request      = busy & ~step[5] & ~step[0];
  assign track_request_addr = {read_set, read_knot + {4'd0, step[1]}};

  logic        first_load;
  logic        second_load;
  logic        first_clk;
  logic        second_clk;
  logic [63:0] knot_first;
  logic [63:0] knot_second;

  assign first_load  = busy & (step[1:0] == 2'd2) & ~step[5];
  assign second_load = busy & (step[1:0] == 2'd0) & (step >= 6'd4) & (step <= 6'd32);

  bws_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load | reset),
    .test_enable (test_mode),
    .gated_clk   (first_clk)
  );

  bws_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load | reset),
    .test_enable (test_mode),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    knot_first <= track_rdata;
  end

  always_ff @(posedge second_clk) begin
    knot_second <= track_rdata;
  end

  // difference of the rate or direction field
  logic        diff_axis_v;
  logic        diff_reseed;
  logic [15:0] field_first;
  logic [15:0] field_second;
  logic signed [16:0] difference;
  logic signed [15:0] base;
  logic [15:0] fraction;

  assign diff_axis_v = step[1:0] == 2'd2;
  assign diff_reseed = result_reseed[diff_set];

  always_comb begin
    case ({diff_reseed, diff_axis_v})
      2'b00: begin
        field_first  = knot_first[31:16];
        field_second = knot_second[31:16];
      end
      2'b01: begin
        field_first  = knot_first[15:0];
        field_second = knot_second[15:0];
      end
      2'b10: begin
        field_first  = knot_first[63:48];
        field_second = knot_second[63:48];
      end
      default: begin
        field_first  = knot_first[47:32];
        field_second = knot_second[47:32];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    difference <= $signed({field_second[15], field_second}) - $signed({field_first[15], field_first});
    base       <= $signed(field_first);
    fraction   <= knot_copy[21*diff_set +: 16];
  end

  // shared multiplier, two stages
  logic signed [25:0] low_product;
  logic signed [25:0] high_product;
  logic signed [25:0] low_part;
  logic signed [25:0] high_part;
  logic signed [15:0] base_1;
  logic signed [33:0] interp_sum;
  logic signed [15:0] interp_value;

  assign low_product  = $signed({{9{difference[16]}}, difference}) * $signed({18'd0, fraction[7:0]});
  assign high_product = $signed({{9{difference[16]}}, difference}) * $signed({18'd0, fraction[15:8]});

  always_ff @(posedge clk) begin
    low_part  <= low_product;
    high_part <= high_product;
    base_1    <= base;
  end

  assign interp_sum = {{8{low_part[25]}}, low_part}
                    + {high_part, 8'd0}
                    + {{2{base_1[15]}}, base_1, 16'd0};

  always_ff @(posedge clk) begin
    interp_value <= interp_sum[31:16];
  end

  // attitude sums and operands, rotated one set per four cycles
  logic [31:0] operand_u_chain [8];
  logic [31:0] operand_v_chain [8];
  logic [39:0] attitude_u [8];
  logic [39:0] attitude_v [8];
  logic [39:0] attitude_next;
  logic [39:0] attitude_head;
  logic [31:0] correction_head;
  logic        sum_axis_v;

  assign sum_axis_v      = step[1:0] == 2'd0;
  assign attitude_head   = sum_axis_v ? attitude_v[0] : attitude_u[0];
  assign correction_head = sum_axis_v ? operand_v_chain[0] : operand_u_chain[0];

  always_ff @(posedge clk) begin
    attitude_next <= (clear_copy[sum_set] ? 40'd0 : attitude_head) + {{8{correction_head[31]}}, correction_head};
  end

  logic        rotate_u;
  logic        rotate_v;
  logic        final_axis_v;
  logic        final_reseed;
  logic [31:0] final_head;
  logic [31:0] addend_interp;
  logic [31:0] addend_other;
  logic [31:0] final_sum;
  logic [31:0] final_value;

  assign rotate_u     = busy & (step[1:0] == 2'd0) & (step >= 6'd8);
  assign rotate_v     = busy & (step[1:0] == 2'd1) & (step >= 6'd9);
  assign final_axis_v = step[0];
  assign final_reseed = result_reseed[final_set];
  assign final_head   = final_axis_v ? operand_v_chain[0] : operand_u_chain[0];

  // reseed: U = (u << 12) + (A >>> 10) mod 2^28, else D = r + c
  assign addend_interp = final_reseed ? {{4{interp_value[15]}}, interp_value, 12'd0}
                                      : {{16{interp_value[15]}}, interp_value};
  assign addend_other  = final_reseed ? {{4{attitude_next[37]}}, attitude_next[37:10]} : final_head;
  assign final_sum     = addend_interp + addend_other;
  assign final_value   = final_reseed ? {{4{final_sum[27]}}, final_sum[27:0]} : final_sum;

  logic operand_u_clk;
  logic operand_v_clk;
  logic attitude_u_clk;
  logic attitude_v_clk;

  bws_clock_gate u_operand_u_gate (
    .clk         (clk),
    .enable      (take | rotate_u | reset),
    .test_enable (test_mode),
    .gated_clk   (operand_u_clk)
  );

  bws_clock_gate u_operand_v_gate (
    .clk         (clk),
    .enable      (take | rotate_v | reset),
    .test_enable (test_mode),
    .gated_clk   (operand_v_clk)
  );

  bws_clock_gate u_attitude_u_gate (
    .clk         (clk),
    .enable      (rotate_u | reset),
    .test_enable (test_mode),
    .gated_clk   (attitude_u_clk)
  );

  bws_clock_gate u_attitude_v_gate (
    .clk         (clk),
    .enable      (rotate_v | reset),
    .test_enable (test_mode),
    .gated_clk   (attitude_v_clk)
  );

  // corrections enter at the take, results leave through the tail
  always_ff @(posedge operand_u_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (take)
        operand_u_chain[s] <= att_u[32*s +: 32];
      else if (s == 7)
        operand_u_chain[s] <= final_value;
      else
        operand_u_chain[s] <= operand_u_chain[s+1];
    end
  end

  always_ff @(posedge operand_v_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (take)
        operand_v_chain[s] <= att_v[32*s +: 32];
      else if (s == 7)
        operand_v_chain[s] <= final_value;
      else
        operand_v_chain[s] <= operand_v_chain[s+1];
    end
  end

  always_ff @(posedge attitude_u_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (reset)
        attitude_u[s] <= '0;
      else if (s == 7)
        attitude_u[s] <= attitude_next;
      else
        attitude_u[s] <= attitude_u[s+1];
    end
  end

  always_ff @(posedge attitude_v_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (reset)
        attitude_v[s] <= '0;
      else if (s == 7)
        attitude_v[s] <= attitude_next;
      else
        attitude_v[s] <= attitude_v[s+1];
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_operand
    assign operand_u[32*s +: 32] = operand_u_chain[s];
    assign operand_v[32*s +: 32] = operand_v_chain[s];
  end

endmodule
