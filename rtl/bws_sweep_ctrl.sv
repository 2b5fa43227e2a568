module bws_sweep_ctrl #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // slot start
  input  logic         start,
  input  logic         link_ready,
  input  logic         run,
  input  logic         enable_memory,
  output logic         swap,
  output logic         run_sweep,
  output logic         overrun_set,
  output logic         enable_set,
  output logic         sweep_enable,
  output logic         sweep_busy,
  output logic         sweep_done,
  output logic [8:0]   refresh_count,

  // interpolator results
  input  logic         have_results,
  input  logic [23:0]  result_map,
  input  logic [7:0]   result_reseed,
  input  logic         result_full_reseed,
  input  logic [255:0] operand_u_table,
  input  logic [255:0] operand_v_table,

  // accumulator files
  output logic [6:0]   acc_raddr,
  output logic [1:0]   acc_ren,
  output logic [6:0]   acc_waddr,
  output logic [1:0]   acc_wen,

  // lane controls
  output logic         half_1,
  output logic         half_3,
  output logic         half_5,
  output logic         half_6,
  output logic [31:0]  operand_u,
  output logic [31:0]  operand_v,
  output logic         reseed_3,
  output logic         reseed_4,
  output logic         repeat_3,
  output logic [2:0]   forward,
  output logic         history_load,
  output logic [79:0]  position,
  output logic         position_loaded,
  output logic [43:0]  phase,
  output logic [23:0]  enable_gain,

  // weight memory
  output logic         write_request,
  output logic [6:0]   write_word,

  // position and calibration prefetch
  output logic         fetch_request,
  output logic [5:0]   fetch_addr,
  input  logic         pos_ce,
  input  logic         pos_we,
  input  logic [5:0]   pos_addr,
  input  logic         cal_ce,
  input  logic         cal_we,
  input  logic [5:0]   cal_addr,
  input  logic [20:0]  table_wdata,
  input  logic [20:0]  pos_rdata,
  input  logic [20:0]  cal_rdata
);

  localparam int INDEX_BITS = (LANES == 4) ? 7 : 8;
  localparam logic [INDEX_BITS-1:0] LAST_ISSUE = INDEX_BITS'(512 / LANES - 1);

  // start decision
  assign swap        = start & link_ready;
  assign run_sweep   = swap & have_results;
  assign overrun_set = start & (~link_ready | (~have_results & run));
  // RUN is taken as it stands when the sweep starts
  logic start_enable;

  assign start_enable = run & (result_full_reseed | enable_memory);
  assign enable_set   = run_sweep & start_enable;

  // issue register
  logic                  issuing;
  logic [INDEX_BITS-1:0] issue_index;
  logic                  next_valid;
  logic [INDEX_BITS-1:0] next_index;
  logic [6:0]            next_word;
  logic                  next_half;
  logic [2:0]            next_set;
  logic                  next_first;

  assign next_valid = run_sweep | (issuing & (issue_index != LAST_ISSUE));
  assign next_index = run_sweep ? '0 : issue_index + 1'b1;

  if (LANES == 4) begin : g_four
    assign next_word = next_index[6:0];
    assign next_half = 1'b0;
  end else begin : g_two
    assign next_word = next_index[7:1];
    assign next_half = next_index[0];
  end

  assign next_set   = result_map[3*next_word[2:0] +: 3];
  assign next_first = next_valid & (next_word[2:0] == 3'd0) & ~next_half;

  // a set repeated in the map is updated at its first position only
  logic [7:0] repeat_position;
  logic       next_repeat;

  always_comb begin
    repeat_position = '0;
    for (int p = 1; p < 8; p++)
      for (int q = 0; q < p; q++)
        if (result_map[3*q +: 3] == result_map[3*p +: 3])
          repeat_position[p] = 1'b1;
  end

  assign next_repeat = repeat_position[next_word[2:0]];

  // stage registers, stage 0 is the issue register
  logic [6:0] valid_stage;
  logic [6:0] half_stage;
  logic [5:0] first_stage;
  logic [6:0] addr_stage [6];
  logic [2:0] set_stage_0;
  logic [2:0] set_stage_1;
  logic [3:0] repeat_stage;

  assign issuing = valid_stage[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= '0;
      first_stage <= '0;
      acc_ren     <= '0;
      acc_wen     <= '0;
    end else begin
      valid_stage <= {valid_stage[5:0], next_valid};
      first_stage <= {first_stage[4:0], next_first};
      acc_ren[0]  <= valid_stage[1] & ((LANES == 4) | ~half_stage[1]);
      acc_ren[1]  <= valid_stage[1] & ((LANES == 4) | half_stage[1]);
      acc_wen[0]  <= valid_stage[4] & ((LANES == 4) | ~half_stage[4]);
      acc_wen[1]  <= valid_stage[4] & ((LANES == 4) | half_stage[4]);
    end
    issue_index <= next_index;
    half_stage  <= {half_stage[5:0], next_half};
    addr_stage[0] <= {next_word[6:3], next_set};
    for (int t = 1; t < 6; t++)
      addr_stage[t] <= addr_stage[t-1];
    set_stage_0 <= next_set;
    set_stage_1 <= set_stage_0;
    repeat_stage <= {repeat_stage[2:0], next_repeat};
  end

  assign acc_raddr = addr_stage[2];
  assign acc_waddr = addr_stage[5];
  assign half_1    = half_stage[1];
  assign half_3    = half_stage[3];
  assign half_5    = half_stage[5];
  assign half_6    = half_stage[6];

  // operands of the set, shared by the lanes
  logic reseed_2;

  always_ff @(posedge clk) begin
    operand_u <= operand_u_table[32*set_stage_1 +: 32];
    operand_v <= operand_v_table[32*set_stage_1 +: 32];
    reseed_2  <= result_reseed[set_stage_1];
    reseed_3  <= reseed_2;
    reseed_4  <= reseed_3 & ~repeat_stage[3];
  end

  assign repeat_3 = repeat_stage[3];

  // forwarding: the file is read in stage 2, so an accumulator updated up to three issues
  // earlier is not in it yet. forward[0] (one issue back) acts at the sum stage, forward[2:1]
  // (two and three back) one stage earlier, each compared against the issue one stage ahead
  // of its use.
  logic [2:1] match_early;
  logic [2:0] forward_next;
  logic       match_last;

  for (genvar d = 2; d <= 3; d++) begin : g_match
    assign match_early[d-1] = valid_stage[2+d]
                            & (half_stage[2+d] == half_stage[2])
                            & (addr_stage[2+d] == addr_stage[2]);
  end

  assign match_last = valid_stage[4]
                    & (half_stage[4] == half_stage[3])
                    & (addr_stage[4] == addr_stage[3]);

  assign forward_next[0] = valid_stage[3] & match_last;
  assign forward_next[1] = valid_stage[2] & match_early[1];
  assign forward_next[2] = valid_stage[2] & match_early[2] & ~match_early[1];

  // the lanes' sum three issues back is kept only for the issue that takes it
  assign history_load = forward_next[2] | reset;

  always_ff @(posedge clk) begin
    if (reset)
      forward <= '0;
    else
      forward <= forward_next;
  end

  // weight words and the end of the sweep
  logic last_write;

  assign write_request = valid_stage[6] & ((LANES == 4) | half_stage[6]);
  assign sweep_done    = last_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_word    <= '0;
      last_write    <= 1'b0;
      sweep_busy    <= 1'b0;
      sweep_enable  <= 1'b0;
      refresh_count <= '0;
    end else begin
      if (run_sweep)
        sweep_enable <= start_enable;

      if (run_sweep)
        write_word <= '0;
      else if (write_request)
        write_word <= write_word + 7'd1;

      last_write <= write_request & (write_word == 7'd127);

      if (run_sweep)
        sweep_busy <= 1'b1;
      else if (last_write)
        sweep_busy <= 1'b0;

      // counts ahead by one, so the value at the last write is its distance from the start edge
      if (run_sweep)
        refresh_count <= 9'd2;
      else if (sweep_busy)
        refresh_count <= refresh_count + 9'd1;
    end
  end

  // prefetch of the next element group, one read every two cycles
  logic       init_pending;
  logic       fetch_trigger;
  logic [3:0] trigger_group;
  logic       fetch_active;
  logic       fetch_gap;
  logic [1:0] fetch_link;
  logic [3:0] fetch_group;
  logic       fetch_read_1;
  logic       fetch_read_2;
  logic [1:0] fetch_link_1;
  logic [1:0] fetch_link_2;

  assign fetch_trigger = next_first | init_pending;
  assign trigger_group = init_pending ? 4'd0 : next_word[6:3] + 4'd1;
  assign fetch_request = fetch_trigger | (fetch_active & ~fetch_gap);
  assign fetch_addr    = fetch_trigger ? {2'd0, trigger_group} : {fetch_link, fetch_group};

  always_ff @(posedge clk) begin
    if (reset) begin
      init_pending <= 1'b1;
      fetch_active <= 1'b0;
      fetch_gap    <= 1'b0;
      fetch_link   <= '0;
      fetch_group  <= '0;
      fetch_read_1 <= 1'b0;
      fetch_read_2 <= 1'b0;
    end else begin
      if (fetch_trigger) begin
        init_pending <= 1'b0;
        fetch_active <= 1'b1;
        fetch_gap    <= 1'b1;
        fetch_link   <= 2'd1;
        fetch_group  <= trigger_group;
      end else if (fetch_active) begin
        fetch_gap <= ~fetch_gap;
        if (~fetch_gap) begin
          fetch_link <= fetch_link + 2'd1;
          if (fetch_link == 2'd3)
            fetch_active <= 1'b0;
        end
      end
      fetch_read_1 <= fetch_request;
      fetch_read_2 <= fetch_read_1;
    end
    fetch_link_1 <= fetch_trigger ? 2'd0 : fetch_link;
    fetch_link_2 <= fetch_link_1;
  end

  // prefetched words; a table write to the fetched group goes straight in
  logic        pos_through;
  logic        cal_through;
  logic [20:0] pos_next [4];
  logic [20:0] cal_next [4];

  assign pos_through = pos_ce & pos_we & (pos_addr[3:0] == fetch_group);
  assign cal_through = cal_ce & cal_we & (cal_addr[3:0] == fetch_group);

  for (genvar k = 0; k < 4; k++) begin : g_next
    logic        pos_hit;
    logic        cal_hit;
    logic        capture;
    logic        pos_clk;
    logic        cal_clk;
    logic [20:0] pos_word;
    logic [20:0] cal_word;

    assign pos_hit = pos_through & (pos_addr[5:4] == 2'(k));
    assign cal_hit = cal_through & (cal_addr[5:4] == 2'(k));
    assign capture = fetch_read_2 & (fetch_link_2 == 2'(k));

    bws_clock_gate u_pos_gate (
      .clk         (clk),
      .enable      (pos_hit | capture | reset),
      .test_enable (test_mode),
      .gated_clk   (pos_clk)
    );

    bws_clock_gate u_cal_gate (
      .clk         (clk),
      .enable      (cal_hit | capture | reset),
      .test_enable (test_mode),
      .gated_clk   (cal_clk)
    );

    always_ff @(posedge pos_clk) begin
      pos_word <= pos_hit ? table_wdata : pos_rdata;
    end

    always_ff @(posedge cal_clk) begin
      cal_word <= cal_hit ? table_wdata : cal_rdata;
    end

    assign pos_next[k] = pos_word;
    assign cal_next[k] = cal_word;
  end

  // current group: positions at the operand stage, then phase, then enable and gain
  logic        current_clk;
  logic        phase_clk;
  logic        gain_clk;
  logic [20:0] pos_current [4];
  logic [10:0] cal_phase_current [4];
  logic [4:0]  gain_current [4];
  logic [10:0] phase_group [4];
  logic [5:0]  enable_gain_group [4];

  bws_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (first_stage[0] | reset),
    .test_enable (test_mode),
    .gated_clk   (current_clk)
  );

  // the lanes take a new position one cycle after it is loaded here
  logic current_loaded;

  always_ff @(posedge clk) begin
    current_loaded <= first_stage[0] | reset;
  end

  assign position_loaded = current_loaded | reset;

  bws_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (first_stage[4] | reset),
    .test_enable (test_mode),
    .gated_clk   (phase_clk)
  );

  bws_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (first_stage[5] | reset),
    .test_enable (test_mode),
    .gated_clk   (gain_clk)
  );

  logic [5:0] gain_sum [4];

  always_comb begin
    for (int k = 0; k < 4; k++)
      gain_sum[k] = {1'b0, cal_next[k][9:5]} + {1'b0, cal_next[k][4:0]};
  end

  // gain codes 29 to 31 are the beamformer ICs' own test settings, so they are never sent
  always_ff @(posedge current_clk) begin
    for (int k = 0; k < 4; k++) begin
      pos_current[k]       <= pos_next[k];
      cal_phase_current[k] <= cal_next[k][20:10];
      gain_current[k]      <= (gain_sum[k] > 6'd28) ? 5'd28 : gain_sum[k][4:0];
    end
  end

  always_ff @(posedge phase_clk) begin
    for (int k = 0; k < 4; k++)
      phase_group[k] <= cal_phase_current[k];
  end

  always_ff @(posedge gain_clk) begin
    for (int k = 0; k < 4; k++)
      enable_gain_group[k] <= {pos_current[k][20], gain_current[k]};
  end

  for (genvar k = 0; k < 4; k++) begin : g_link
    assign position[20*k +: 20]  = pos_current[k][19:0];
    assign phase[11*k +: 11]     = phase_group[k];
    assign enable_gain[6*k +: 6] = enable_gain_group[k];
  end

endmodule
