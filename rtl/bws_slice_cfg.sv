module bws_slice_cfg #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  // broadcast requests
  input  logic         bc_valid,
  input  logic         bc_write,
  input  logic [9:0]   bc_addr,
  input  logic [31:0]  bc_wdata,
  output logic         rb_valid,
  output logic [31:0]  rb_data,

  // next-slot registers
  output logic [167:0] knot,
  output logic [255:0] att_u,
  output logic [255:0] att_v,
  output logic [23:0]  set_map,
  output logic [7:0]   reseed,
  output logic [7:0]   att_clear,
  output logic         committed,
  input  logic         take,

  // control and status
  output logic         run,
  output logic         enable_memory,
  input  logic         enable_set,
  input  logic         overrun_set,
  input  logic         refresh_done,
  input  logic [8:0]   refresh_count,
  output logic         overrun,

  // track memory
  input  logic         track_request,
  input  logic [7:0]   track_request_addr,
  output logic         track_ce,
  output logic         track_we,
  output logic [7:0]   track_addr,
  output logic [63:0]  track_wdata,
  input  logic [63:0]  track_rdata,

  // position and calibration memories
  input  logic         fetch_request,
  input  logic [5:0]   fetch_addr,
  output logic         pos_ce,
  output logic         pos_we,
  output logic [5:0]   pos_addr,
  output logic         cal_ce,
  output logic         cal_we,
  output logic [5:0]   cal_addr,
  output logic [20:0]  table_wdata,
  input  logic [20:0]  pos_rdata,
  input  logic [20:0]  cal_rdata
);

  // request decode
  logic in_track;
  logic in_pos;
  logic in_cal;
  logic write_now;
  logic track_access;
  logic pos_access;
  logic cal_access;
  logic register_read;

  assign in_track      = ~bc_addr[9];
  assign in_pos        = bc_addr[9:6] == 4'b1000;
  assign in_cal        = bc_addr[9:6] == 4'b1001;
  assign write_now     = bc_valid & bc_write;
  assign track_access  = bc_valid & in_track & (~bc_write | bc_addr[0]);
  assign pos_access    = bc_valid & in_pos;
  assign cal_access    = bc_valid & in_cal;
  assign register_read = bc_valid & ~bc_write & ~(in_track | in_pos | in_cal);

  // request register
  logic        request_clk;
  logic [9:0]  request_addr;
  logic        request_write;
  logic [31:0] request_wdata;

  bws_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (bc_valid | reset),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr  <= bc_addr;
    request_write <= bc_write;
    request_wdata <= bc_wdata;
  end

  // track staging register
  logic        staged_write;
  logic        staged_clk;
  logic [31:0] staged_low;

  assign staged_write = write_now & in_track & ~bc_addr[0];

  bws_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (staged_write | reset),
    .test_enable (test_mode),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (reset)
      staged_low <= '0;
    else
      staged_low <= bc_wdata;
  end

  assign track_wdata = {request_wdata, staged_low};
  assign table_wdata = request_wdata[20:0];

  // shadow registers of each set
  for (genvar s = 0; s < 8; s++) begin : g_set
    logic        knot_write;
    logic        att_u_write;
    logic        att_v_write;
    logic        knot_clk;
    logic        att_u_clk;
    logic        att_v_clk;
    logic [20:0] knot_value;
    logic [31:0] att_u_value;
    logic [31:0] att_v_value;

    assign knot_write  = write_now & (bc_addr == {7'b1100000, 3'(s)});
    assign att_u_write = write_now & (bc_addr == {7'b1100001, 3'(s)});
    assign att_v_write = write_now & (bc_addr == {7'b1100010, 3'(s)});

    bws_clock_gate u_knot_gate (
      .clk         (clk),
      .enable      (knot_write | reset),
      .test_enable (test_mode),
      .gated_clk   (knot_clk)
    );

    bws_clock_gate u_att_u_gate (
      .clk         (clk),
      .enable      (att_u_write | reset),
      .test_enable (test_mode),
      .gated_clk   (att_u_clk)
    );

    bws_clock_gate u_att_v_gate (
      .clk         (clk),
      .enable      (att_v_write | reset),
      .test_enable (test_mode),
      .gated_clk   (att_v_clk)
    );

    always_ff @(posedge knot_clk) begin
      if (reset)
        knot_value <= '0;
      else
        knot_value <= bc_wdata[20:0];
    end

    always_ff @(posedge att_u_clk) begin
      if (reset)
        att_u_value <= '0;
      else
        att_u_value <= bc_wdata;
    end

    always_ff @(posedge att_v_clk) begin
      if (reset)
        att_v_value <= '0;
      else
        att_v_value <= bc_wdata;
    end

    assign knot[21*s +: 21]  = knot_value;
    assign att_u[32*s +: 32] = att_u_value;
    assign att_v[32*s +: 32] = att_v_value;
  end

  // set map, reseed flags and commit
  logic map_write;
  logic reseed_write;
  logic commit_write;
  logic map_clk;
  logic reseed_clk;

  assign map_write    = write_now & (bc_addr == 10'h318);
  assign reseed_write = write_now & (bc_addr == 10'h319);
  assign commit_write = write_now & (bc_addr == 10'h31A);

  bws_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_write | reset),
    .test_enable (test_mode),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (reset)
      set_map <= 24'hFAC688;
    else
      set_map <= bc_wdata[23:0];
  end

  // a write in the take cycle is kept for the next take
  bws_clock_gate u_reseed_gate (
    .clk         (clk),
    .enable      (reseed_write | take | reset),
    .test_enable (test_mode),
    .gated_clk   (reseed_clk)
  );

  always_ff @(posedge reseed_clk) begin
    if (reset)
      reseed <= '0;
    else if (reseed_write)
      reseed <= bc_wdata[7:0];
    else
      reseed <= '0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      committed <= 1'b0;
    else if (commit_write)
      committed <= 1'b1;
    else if (take)
      committed <= 1'b0;
  end

  // control and pending attitude clears
  logic ctrl_write;
  logic clear_write;
  logic status_clear;
  logic ctrl_clk;
  logic clear_clk;

  assign ctrl_write   = write_now & (bc_addr == 10'h320);
  assign clear_write  = write_now & (bc_addr == 10'h321);
  assign status_clear = write_now & (bc_addr == 10'h322) & bc_wdata[16];

  bws_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_write | reset),
    .test_enable (test_mode),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (reset)
      run <= 1'b0;
    else
      run <= bc_wdata[0];
  end

  always_ff @(posedge clk) begin
    if (reset)
      enable_memory <= 1'b0;
    else if (ctrl_write & ~bc_wdata[0])
      enable_memory <= 1'b0;
    else if (enable_set)
      enable_memory <= 1'b1;
  end

  bws_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (clear_write | take | reset),
    .test_enable (test_mode),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (reset)
      att_clear <= '0;
    else if (clear_write & take)
      att_clear <= bc_wdata[7:0];
    else if (clear_write)
      att_clear <= att_clear | bc_wdata[7:0];
    else
      att_clear <= '0;
  end

  // status
  logic       status_clk;
  logic [8:0] refresh_len;

  bws_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (overrun_set | status_clear | refresh_done | reset),
    .test_enable (test_mode),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (reset) begin
      overrun     <= 1'b0;
      refresh_len <= '0;
    end else begin
      overrun <= overrun_set | (overrun & ~status_clear);
      if (refresh_done)
        refresh_len <= refresh_count;
    end
  end

  // memory ports: readers first, a request waits at most one cycle
  logic track_pending;
  logic pos_pending;
  logic cal_pending;
  logic track_start;
  logic pos_start;
  logic cal_start;
  logic read_start;
  logic read_pending;
  logic read_issue;
  logic [1:0] read_kind;
  logic [1:0] read_kind_1;
  logic [1:0] read_kind_2;
  logic read_1;
  logic read_2;
  logic register_read_1;
  logic register_read_2;

  assign track_start  = track_access & ~track_request;
  assign pos_start    = pos_access & ~fetch_request;
  assign cal_start    = cal_access & ~fetch_request;
  assign read_start   = (track_start | pos_start | cal_start) & ~bc_write;
  assign read_pending = (track_pending | pos_pending | cal_pending) & ~request_write;
  assign read_issue   = read_start | read_pending;

  always_comb begin
    if (track_pending | pos_pending | cal_pending)
      read_kind = {request_addr[9], request_addr[9] ? request_addr[6] : request_addr[0]};
    else
      read_kind = {bc_addr[9], bc_addr[9] ? bc_addr[6] : bc_addr[0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      track_pending <= 1'b0;
      pos_pending   <= 1'b0;
      cal_pending   <= 1'b0;
      track_ce      <= 1'b0;
      track_we      <= 1'b0;
      pos_ce        <= 1'b0;
      pos_we        <= 1'b0;
      cal_ce        <= 1'b0;
      cal_we        <= 1'b0;
    end else begin
      track_pending <= track_access & track_request;
      pos_pending   <= pos_access & fetch_request;
      cal_pending   <= cal_access & fetch_request;
      track_ce      <= track_request | track_pending | track_access;
      track_we      <= ~track_request & (track_pending ? request_write : track_access & bc_write);
      pos_ce        <= fetch_request | pos_pending | pos_access;
      pos_we        <= ~fetch_request & (pos_pending ? request_write : pos_access & bc_write);
      cal_ce        <= fetch_request | cal_pending | cal_access;
      cal_we        <= ~fetch_request & (cal_pending ? request_write : cal_access & bc_write);
    end
  end

  always_ff @(posedge clk) begin
    if (track_request)
      track_addr <= track_request_addr;
    else if (track_pending)
      track_addr <= request_addr[8:1];
    else
      track_addr <= bc_addr[8:1];

    if (fetch_request)
      pos_addr <= fetch_addr;
    else if (pos_pending)
      pos_addr <= request_addr[5:0];
    else
      pos_addr <= bc_addr[5:0];

    if (fetch_request)
      cal_addr <= fetch_addr;
    else if (cal_pending)
      cal_addr <= request_addr[5:0];
    else
      cal_addr <= bc_addr[5:0];
  end

  // read returns: memories after two edges, registers after three
  always_ff @(posedge clk) begin
    if (reset) begin
      read_1          <= 1'b0;
      read_2          <= 1'b0;
      register_read_1 <= 1'b0;
      register_read_2 <= 1'b0;
    end else begin
      read_1          <= read_issue;
      read_2          <= read_1;
      register_read_1 <= register_read;
      register_read_2 <= register_read_1;
    end
    read_kind_1 <= read_kind;
    read_kind_2 <= read_kind_1;
  end

  logic [31:0] register_data;

  always_comb begin
    register_data = '0;
    case (request_addr[9:3])
      7'b1100000: register_data = {11'd0, knot[21*request_addr[2:0] +: 21]};
      7'b1100001: register_data = att_u[32*request_addr[2:0] +: 32];
      7'b1100010: register_data = att_v[32*request_addr[2:0] +: 32];
      7'b1100011: begin
        if (request_addr[2:0] == 3'd0)
          register_data = {8'd0, set_map};
        else if (request_addr[2:0] == 3'd1)
          register_data = {24'd0, reseed};
      end
      7'b1100100: begin
        if (request_addr[2:0] == 3'd0)
          register_data = {31'd0, run};
        else if (request_addr[2:0] == 3'd2)
          register_data = {15'd0, overrun, 7'd0, refresh_len};
        else if (request_addr[2:0] == 3'd3)
          register_data = 32'(LANES);
      end
      default: register_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rb_valid <= 1'b0;
      rb_data  <= '0;
    end else begin
      rb_valid <= read_2 | register_read_2;
      if (read_2) begin
        case (read_kind_2)
          2'd0:    rb_data <= track_rdata[31:0];
          2'd1:    rb_data <= track_rdata[63:32];
          2'd2:    rb_data <= {11'd0, pos_rdata};
          default: rb_data <= {11'd0, cal_rdata};
        endcase
      end else if (register_read_2) begin
        rb_data <= register_data;
      end else begin
        rb_data <= '0;
      end
    end
  end

endmodule
