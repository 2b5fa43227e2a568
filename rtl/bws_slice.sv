// The lane count is set per product by the design description; four unless it says otherwise.
`ifndef BWS_LANES
`define BWS_LANES 4
`endif

module bws_slice #(
  parameter int LANES = `BWS_LANES
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        bc_valid,
  input  logic        bc_write,
  input  logic [9:0]  bc_addr,
  input  logic [31:0] bc_wdata,
  input  logic        sc_start,
  output logic        rb_valid,
  output logic [31:0] rb_data,
  output logic        st_overrun,
  output logic [3:0]  link_valid,
  output logic [31:0] link_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // pin registers
  logic        rst_pin_n;
  logic        reset;
  logic        bc_valid_q;
  logic        bc_write_q;
  logic [9:0]  bc_addr_q;
  logic [31:0] bc_wdata_q;
  logic        sc_start_q;

  always_ff @(posedge core_clk) begin
    rst_pin_n  <= rst_n;
    bc_write_q <= bc_write;
    bc_addr_q  <= bc_addr;
    bc_wdata_q <= bc_wdata;
    // the port's own level, so a request in the first cycle after reset is kept
    if (!rst_n) begin
      bc_valid_q <= 1'b0;
      sc_start_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      sc_start_q <= sc_start;
    end
  end

  assign reset    = ~rst_pin_n;
  assign scan_out = 4'd0;

  // configuration
  logic [167:0] knot;
  logic [255:0] att_u;
  logic [255:0] att_v;
  logic [23:0]  set_map;
  logic [7:0]   reseed;
  logic [7:0]   att_clear;
  logic         committed;
  logic         take;
  logic         run;
  logic         enable_memory;
  logic         enable_set;
  logic         overrun_set;
  logic         sweep_done;
  logic [8:0]   refresh_count;
  logic         track_request;
  logic [7:0]   track_request_addr;
  logic         track_ce;
  logic         track_we;
  logic [7:0]   track_addr;
  logic [63:0]  track_wdata;
  logic [63:0]  track_rdata;
  logic         fetch_request;
  logic [5:0]   fetch_addr;
  logic         pos_ce;
  logic         pos_we;
  logic [5:0]   pos_addr;
  logic         cal_ce;
  logic         cal_we;
  logic [5:0]   cal_addr;
  logic [20:0]  table_wdata;
  logic [20:0]  pos_rdata;
  logic [20:0]  cal_rdata;

  bws_slice_cfg #(
    .LANES (LANES)
  ) u_cfg (
    .clk                (core_clk),
    .reset              (reset),
    .test_mode          (test_mode),
    .bc_valid           (bc_valid_q),
    .bc_write           (bc_write_q),
    .bc_addr            (bc_addr_q),
    .bc_wdata           (bc_wdata_q),
    .rb_valid           (rb_valid),
    .rb_data            (rb_data),
    .knot               (knot),
    .att_u              (att_u),
    .att_v              (att_v),
    .set_map            (set_map),
    .reseed             (reseed),
    .att_clear          (att_clear),
    .committed          (committed),
    .take               (take),
    .run                (run),
    .enable_memory      (enable_memory),
    .enable_set         (enable_set),
    .overrun_set        (overrun_set),
    .refresh_done       (sweep_done),
    .refresh_count      (refresh_count),
    .overrun            (st_overrun),
    .track_request      (track_request),
    .track_request_addr (track_request_addr),
    .track_ce           (track_ce),
    .track_we           (track_we),
    .track_addr         (track_addr),
    .track_wdata        (track_wdata),
    .track_rdata        (track_rdata),
    .fetch_request      (fetch_request),
    .fetch_addr         (fetch_addr),
    .pos_ce             (pos_ce),
    .pos_we             (pos_we),
    .pos_addr           (pos_addr),
    .cal_ce             (cal_ce),
    .cal_we             (cal_we),
    .cal_addr           (cal_addr),
    .table_wdata        (table_wdata),
    .pos_rdata          (pos_rdata),
    .cal_rdata          (cal_rdata)
  );

  bws_sram_256x64 u_track_ram (
    .clk   (core_clk),
    .ce    (track_ce),
    .we    (track_we),
    .addr  (track_addr),
    .wdata (track_wdata),
    .rdata (track_rdata)
  );

  bws_sram_64x21 u_pos_ram (
    .clk   (core_clk),
    .ce    (pos_ce),
    .we    (pos_we),
    .addr  (pos_addr),
    .wdata (table_wdata),
    .rdata (pos_rdata)
  );

  bws_sram_64x21 u_cal_ram (
    .clk   (core_clk),
    .ce    (cal_ce),
    .we    (cal_we),
    .addr  (cal_addr),
    .wdata (table_wdata),
    .rdata (cal_rdata)
  );

  // interpolator
  logic         sweep_busy;
  logic         run_sweep;
  logic         have_results;
  logic [23:0]  result_map;
  logic [7:0]   result_reseed;
  logic         result_full_reseed;
  logic         sweep_enable;
  logic [255:0] operand_u_table;
  logic [255:0] operand_v_table;

  bws_track_interp u_interp (
    .clk                (core_clk),
    .reset              (reset),
    .test_mode          (test_mode),
    .committed          (committed),
    .knot               (knot),
    .att_u              (att_u),
    .att_v              (att_v),
    .set_map            (set_map),
    .reseed             (reseed),
    .att_clear          (att_clear),
    .take               (take),
    .sweep_busy         (sweep_busy),
    .start_pending      (sc_start_q),
    .run_sweep          (run_sweep),
    .track_request      (track_request),
    .track_request_addr (track_request_addr),
    .track_rdata        (track_rdata),
    .have_results       (have_results),
    .result_map         (result_map),
    .result_reseed      (result_reseed),
    .result_full_reseed (result_full_reseed),
    .operand_u          (operand_u_table),
    .operand_v          (operand_v_table)
  );

  // sweep
  logic        link_ready;
  logic        swap;
  logic [6:0]  acc_raddr;
  logic [1:0]  acc_ren;
  logic [6:0]  acc_waddr;
  logic [1:0]  acc_wen;
  logic        half_1;
  logic        half_3;
  logic        half_5;
  logic        half_6;
  logic [31:0] operand_u;
  logic [31:0] operand_v;
  logic        reseed_3;
  logic        reseed_4;
  logic        repeat_3;
  logic [2:0]  forward;
  logic        history_load;
  logic [79:0] position;
  logic        position_loaded;
  logic [43:0] phase;
  logic [23:0] enable_gain;
  logic        write_request;
  logic [6:0]  write_word;

  bws_sweep_ctrl #(
    .LANES (LANES)
  ) u_sweep (
    .clk             (core_clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .start           (sc_start_q),
    .link_ready      (link_ready),
    .run             (run),
    .enable_memory   (enable_memory),
    .swap            (swap),
    .run_sweep       (run_sweep),
    .overrun_set     (overrun_set),
    .enable_set      (enable_set),
    .sweep_enable    (sweep_enable),
    .sweep_busy      (sweep_busy),
    .sweep_done      (sweep_done),
    .refresh_count   (refresh_count),
    .have_results    (have_results),
    .result_map      (result_map),
    .result_reseed   (result_reseed),
    .result_full_reseed (result_full_reseed),
    .operand_u_table (operand_u_table),
    .operand_v_table (operand_v_table),
    .acc_raddr       (acc_raddr),
    .acc_ren         (acc_ren),
    .acc_waddr       (acc_waddr),
    .acc_wen         (acc_wen),
    .half_1          (half_1),
    .half_3          (half_3),
    .half_5          (half_5),
    .half_6          (half_6),
    .operand_u       (operand_u),
    .operand_v       (operand_v),
    .reseed_3        (reseed_3),
    .reseed_4        (reseed_4),
    .repeat_3        (repeat_3),
    .forward         (forward),
    .history_load    (history_load),
    .position        (position),
    .position_loaded (position_loaded),
    .phase           (phase),
    .enable_gain     (enable_gain),
    .write_request   (write_request),
    .write_word      (write_word),
    .fetch_request   (fetch_request),
    .fetch_addr      (fetch_addr),
    .pos_ce          (pos_ce),
    .pos_we          (pos_we),
    .pos_addr        (pos_addr),
    .cal_ce          (cal_ce),
    .cal_we          (cal_we),
    .cal_addr        (cal_addr),
    .table_wdata     (table_wdata),
    .pos_rdata       (pos_rdata),
    .cal_rdata       (cal_rdata)
  );

  // accumulator files and lanes
  logic [63:0] acc_rdata_0;
  logic [63:0] acc_rdata_1;
  logic [63:0] acc_wdata_0;
  logic [63:0] acc_wdata_1;
  logic [31:0] lane_sum [LANES];
  logic [11:0] lane_weight [LANES];
  logic [11:0] lane_weight_prev [LANES];
  logic [47:0] weights;

  bws_rf_128x64 u_acc_rf_0 (
    .clk   (core_clk),
    .ren   (acc_ren[0]),
    .raddr (acc_raddr),
    .rdata (acc_rdata_0),
    .wen   (acc_wen[0]),
    .waddr (acc_waddr),
    .wdata (acc_wdata_0)
  );

  bws_rf_128x64 u_acc_rf_1 (
    .clk   (core_clk),
    .ren   (acc_ren[1]),
    .raddr (acc_raddr),
    .rdata (acc_rdata_1),
    .wen   (acc_wen[1]),
    .waddr (acc_waddr),
    .wdata (acc_wdata_1)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    bws_phase_lane #(
      .LANES (LANES),
      .INDEX (k)
    ) u_lane (
      .clk             (core_clk),
      .test_mode       (test_mode),
      .acc_rdata_0     (acc_rdata_0),
      .acc_rdata_1     (acc_rdata_1),
      .half_1          (half_1),
      .half_3          (half_3),
      .position        (position),
      .position_loaded (position_loaded),
      .operand_u       (operand_u),
      .operand_v       (operand_v),
      .reseed_3        (reseed_3),
      .reseed_4        (reseed_4),
      .repeat_3        (repeat_3),
      .forward         (forward),
      .history_load    (history_load),
      .half_5          (half_5),
      .half_6          (half_6),
      .phase           (phase),
      .enable_gain     (enable_gain),
      .sweep_enable    (sweep_enable),
      .sum             (lane_sum[k]),
      .weight          (lane_weight[k]),
      .weight_prev     (lane_weight_prev[k])
    );
  end

  if (LANES == 4) begin : g_four
    assign acc_wdata_0 = {lane_sum[1], lane_sum[0]};
    assign acc_wdata_1 = {lane_sum[3], lane_sum[2]};
    assign weights     = {lane_weight[3], lane_weight[2], lane_weight[1], lane_weight[0]};
  end else begin : g_two
    assign acc_wdata_0 = {lane_sum[1], lane_sum[0]};
    assign acc_wdata_1 = {lane_sum[1], lane_sum[0]};
    assign weights     = {lane_weight[1], lane_weight[0], lane_weight_prev[1], lane_weight_prev[0]};
  end

  // weight banks and links
  logic        front;
  logic        front_valid;
  logic        front_read;
  logic [6:0]  front_word;
  logic        back_read;
  logic [6:0]  back_word;
  logic [63:0] weight_rdata_0;
  logic [63:0] weight_rdata_1;
  logic        active;
  logic [1:0]  byte_phase;
  logic [47:0] word_a;
  logic [47:0] word_b;

  bws_weight_buf u_weight_buf (
    .clk           (core_clk),
    .reset         (reset),
    .swap          (swap),
    .sweep_done    (sweep_done),
    .front         (front),
    .front_valid   (front_valid),
    .write_request (write_request),
    .write_word    (write_word),
    .weights       (weights),
    .front_read    (front_read),
    .front_word    (front_word),
    .back_read     (back_read),
    .back_word     (back_word),
    .rdata_0       (weight_rdata_0),
    .rdata_1       (weight_rdata_1)
  );

  bws_link_ctrl u_link_ctrl (
    .clk        (core_clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .swap       (swap),
    .sweep_busy (sweep_busy),
    .front      (front),
    .ready      (link_ready),
    .front_read (front_read),
    .front_word (front_word),
    .back_read  (back_read),
    .back_word  (back_word),
    .rdata_0    (weight_rdata_0),
    .rdata_1    (weight_rdata_1),
    .active     (active),
    .byte_phase (byte_phase),
    .word_a     (word_a),
    .word_b     (word_b)
  );

  bws_link_tx u_link_tx_0 (
    .clk        (core_clk),
    .reset      (reset),
    .active     (active),
    .send       (front_valid),
    .byte_phase (byte_phase),
    .weight_a   (word_a[11:0]),
    .weight_b   (word_b[11:0]),
    .link_valid (link_valid[0]),
    .link_data  (link_data[7:0])
  );

  bws_link_tx u_link_tx_1 (
    .clk        (core_clk),
    .reset      (reset),
    .active     (active),
    .send       (front_valid),
    .byte_phase (byte_phase),
    .weight_a   (word_a[23:12]),
    .weight_b   (word_b[23:12]),
    .link_valid (link_valid[1]),
    .link_data  (link_data[15:8])
  );

  bws_link_tx u_link_tx_2 (
    .clk        (core_clk),
    .reset      (reset),
    .active     (active),
    .send       (front_valid),
    .byte_phase (byte_phase),
    .weight_a   (word_a[35:24]),
    .weight_b   (word_b[35:24]),
    .link_valid (link_valid[2]),
    .link_data  (link_data[23:16])
  );

  bws_link_tx u_link_tx_3 (
    .clk        (core_clk),
    .reset      (reset),
    .active     (active),
    .send       (front_valid),
    .byte_phase (byte_phase),
    .weight_a   (word_a[47:36]),
    .weight_b   (word_b[47:36]),
    .link_valid (link_valid[3]),
    .link_data  (link_data[31:24])
  );

endmodule
