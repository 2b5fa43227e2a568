module bws_slot_seq (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // modem strobe
  input  logic        slot_strobe,
  input  logic [31:0] slot_time,

  // top register bus
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [5:0]  reg_word,
  input  logic [31:0] reg_wdata,
  output logic        reg_hit,
  output logic [31:0] reg_rdata,

  input  logic        overrun,

  // attitude unit
  output logic        att_start,
  input  logic        att_done,
  output logic [3:0]  att_sel,
  input  logic [31:0] att_corr,

  // preparation burst
  output logic        bus_valid,
  output logic        bus_hold,
  output logic [9:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_grant,

  output logic        sc_start,
  output logic        irq_level
);

  localparam logic [31:0] ID_VALUE = 32'h4257_5301;
  localparam logic [23:0] IDENTITY_MAP = 24'hFA_C688;
  localparam logic [9:0] SLOT_SPACING = 10'd320;
  localparam logic [9:0] SLOT_MISSING = 10'd640;

  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CTRL = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_IRQ_EN = 6'h03;
  localparam logic [5:0] WORD_SLOT_NOW = 6'h04;
  localparam logic [5:0] WORD_HO_SLOT = 6'h05;
  localparam logic [5:0] WORD_HO_MAP = 6'h06;
  localparam logic [5:0] WORD_SET_MAP = 6'h07;
  localparam logic [5:0] WORD_RESEED_REQ = 6'h08;

  // status bits
  localparam int STROBE_EARLY = 0;
  localparam int STROBE_MISSING = 1;
  localparam int HO_LATE = 2;
  localparam int RESYNC = 3;
  localparam int OVERRUN = 4;
  localparam int HO_DONE = 5;

  logic seq_enable;
  logic [5:0] status;
  logic [5:0] irq_enable;
  logic [31:0] slot_now;
  logic [31:0] ho_slot;
  logic [23:0] ho_map;
  logic ho_armed;
  logic [23:0] set_map;
  logic [7:0] reseed_req;
  logic [31:0] track_t0 [8];
  logic [4:0] track_p [8];

  // register decode
  logic write;
  logic track_hit;
  logic [2:0] track_set;

  assign write = reg_valid && reg_write;
  assign track_hit = (reg_word[5:4] == 2'b01);
  assign track_set = reg_word[3:1];
  assign reg_hit = track_hit || (reg_word <= WORD_RESEED_REQ);

  always_comb begin
    reg_rdata = 32'h0;
    if (track_hit) begin
      if (reg_word[0]) begin
        reg_rdata = {27'h0, track_p[track_set]};
      end else begin
        reg_rdata = track_t0[track_set];
      end
    end else begin
      case (reg_word)
        WORD_ID: reg_rdata = ID_VALUE;
        WORD_CTRL: reg_rdata = {31'h0, seq_enable};
        WORD_STATUS: reg_rdata = {26'h0, status};
        WORD_IRQ_EN: reg_rdata = {26'h0, irq_enable};
        WORD_SLOT_NOW: reg_rdata = slot_now;
        WORD_HO_SLOT: reg_rdata = ho_slot;
        WORD_HO_MAP: reg_rdata = {8'h0, ho_map};
        WORD_SET_MAP: reg_rdata = {ho_armed, 7'h0, set_map};
        WORD_RESEED_REQ: reg_rdata = {24'h0, reseed_req};
        default: reg_rdata = 32'h0;
      endcase
    end
  end

  logic ctrl_write;
  logic status_write;
  logic irq_en_write;
  logic ho_slot_write;
  logic ho_map_write;
  logic reseed_write;

  assign ctrl_write = write && (reg_word == WORD_CTRL);
  assign status_write = write && (reg_word == WORD_STATUS);
  assign irq_en_write = write && (reg_word == WORD_IRQ_EN);
  assign ho_slot_write = write && (reg_word == WORD_HO_SLOT);
  assign ho_map_write = write && (reg_word == WORD_HO_MAP);
  assign reseed_write = write && (reg_word == WORD_RESEED_REQ);

  // strobe port register, edge 0
  logic strobe_q;
  logic strobe_prev;
  logic [31:0] time_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      strobe_q    <= 1'b0;
      strobe_prev <= 1'b0;
      time_q      <= '0;
    end else begin
      strobe_q    <= slot_strobe;
      strobe_prev <= strobe_q;
      time_q      <= slot_time;
    end
  end

  // strobe acceptance
  logic started;
  logic [9:0] since;
  logic rising;
  logic spaced;
  logic accept;
  logic early;
  logic missing;
  logic out_of_step;

  assign rising = strobe_q && !strobe_prev;
  assign spaced = !started || (since >= SLOT_SPACING);
  assign accept = rising && seq_enable && spaced;
  assign early = rising && seq_enable && !spaced;
  assign missing = started && seq_enable && (since == SLOT_MISSING);
  assign out_of_step = (time_q != slot_now + 32'd1);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      since   <= 10'd0;
    end else if (accept) begin
      started <= 1'b1;
      since   <= 10'd1;
    end else if (since != 10'h3FF) begin
      since <= since + 10'd1;
    end
  end

  // slot event, edge 1, and sc_start launch, edge 2
  logic slot_event;
  logic [31:0] prep_slot;
  logic prep_resync;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_event <= 1'b0;
      sc_start   <= 1'b0;
    end else begin
      slot_event <= accept;
      sc_start   <= slot_event;
    end
  end

  logic slot_gclk;

  bws_clock_gate u_gate_slot (
    .clk         (core_clk),
    .enable      (accept || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (slot_gclk)
  );

  always_ff @(posedge slot_gclk) begin
    if (!rst_n) begin
      slot_now    <= '0;
      prep_slot   <= '0;
      prep_resync <= 1'b0;
    end else begin
      slot_now    <= time_q;
      prep_slot   <= time_q + 32'd2;
      prep_resync <= out_of_step;
    end
  end

  assign att_start = slot_event;

  // handover check in the cycle after the slot event
  logic [31:0] ho_ahead;
  logic ho_apply;
  logic ho_late;

  assign ho_ahead = ho_slot - prep_slot;
  assign ho_apply = slot_event && ho_armed && (ho_ahead == 32'h0);
  assign ho_late = slot_event && ho_armed && ho_ahead[31];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ho_armed <= 1'b0;
    end else if (ho_map_write) begin
      ho_armed <= 1'b1;
    end else if (ho_apply || ho_late) begin
      ho_armed <= 1'b0;
    end
  end

  // control registers
  logic ctrl_gclk;
  logic irq_en_gclk;
  logic ho_slot_gclk;
  logic ho_map_gclk;
  logic set_map_gclk;

  bws_clock_gate u_gate_ctrl (
    .clk         (core_clk),
    .enable      (ctrl_write || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (ctrl_gclk)
  );

  bws_clock_gate u_gate_irq_en (
    .clk         (core_clk),
    .enable      (irq_en_write || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (irq_en_gclk)
  );

  bws_clock_gate u_gate_ho_slot (
    .clk         (core_clk),
    .enable      (ho_slot_write || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (ho_slot_gclk)
  );

  bws_clock_gate u_gate_ho_map (
    .clk         (core_clk),
    .enable      (ho_map_write || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (ho_map_gclk)
  );

  bws_clock_gate u_gate_set_map (
    .clk         (core_clk),
    .enable      (ho_apply || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (set_map_gclk)
  );

  always_ff @(posedge ctrl_gclk) begin
    if (!rst_n) begin
      seq_enable <= 1'b0;
    end else begin
      seq_enable <= reg_wdata[0];
    end
  end

  always_ff @(posedge irq_en_gclk) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= reg_wdata[5:0];
    end
  end

  always_ff @(posedge ho_slot_gclk) begin
    if (!rst_n) begin
      ho_slot <= '0;
    end else begin
      ho_slot <= reg_wdata;
    end
  end

  always_ff @(posedge ho_map_gclk) begin
    if (!rst_n) begin
      ho_map <= '0;
    end else begin
      ho_map <= reg_wdata[23:0];
    end
  end

  always_ff @(posedge set_map_gclk) begin
    if (!rst_n) begin
      set_map <= IDENTITY_MAP;
    end else begin
      set_map <= ho_map;
    end
  end

  // track registers
  for (genvar s = 0; s < 8; s++) begin : g_track
    logic t0_gclk;
    logic p_gclk;
    logic [31:0] t0_q;
    logic [4:0] p_q;

    bws_clock_gate u_gate_t0 (
      .clk         (core_clk),
      .enable      ((write && track_hit && track_set == s && !reg_word[0]) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (t0_gclk)
    );

    bws_clock_gate u_gate_p (
      .clk         (core_clk),
      .enable      ((write && track_hit && track_set == s && reg_word[0]) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (p_gclk)
    );

    always_ff @(posedge t0_gclk) begin
      if (!rst_n) begin
        t0_q <= '0;
      end else begin
        t0_q <= reg_wdata;
      end
    end

    always_ff @(posedge p_gclk) begin
      if (!rst_n) begin
        p_q <= '0;
      end else begin
        p_q <= reg_wdata[4:0];
      end
    end

    assign track_t0[s] = t0_q;
    assign track_p[s] = p_q;
  end

  // status, set wins over a clear in the same cycle
  logic [5:0] status_set;
  logic [5:0] status_clear;
  logic status_gclk;

  assign status_set[STROBE_EARLY] = early;
  assign status_set[STROBE_MISSING] = missing;
  assign status_set[HO_LATE] = ho_late;
  assign status_set[RESYNC] = accept && out_of_step;
  assign status_set[OVERRUN] = overrun;
  assign status_set[HO_DONE] = ho_apply;
  assign status_clear = status_write ? reg_wdata[5:0] : 6'h00;

  bws_clock_gate u_gate_status (
    .clk         (core_clk),
    .enable      (status_write || (|status_set) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (status_gclk)
  );

  always_ff @(posedge status_gclk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(status & irq_enable);
    end
  end

  // preparation: knot words and corrections first, then the burst of 27 writes
  typedef enum logic [1:0] {
    PREP_IDLE,
    PREP_KNOTS,
    PREP_BURST
  } prep_t;

  prep_t prep_state;
  logic [3:0] knot_step;
  logic [4:0] burst_index;
  logic burst_last;

  assign burst_last = (burst_index == 5'd26);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      prep_state  <= PREP_IDLE;
      knot_step   <= 4'd0;
      burst_index <= 5'd0;
    end else if (slot_event) begin
      prep_state  <= PREP_KNOTS;
      knot_step   <= 4'd0;
      burst_index <= 5'd0;
    end else begin
      case (prep_state)
        PREP_KNOTS: begin
          if (knot_step != 4'd9) begin
            knot_step <= knot_step + 4'd1;
          end else if (att_done) begin
            prep_state <= PREP_BURST;
          end
        end
        PREP_BURST: begin
          if (bus_grant) begin
            burst_index <= burst_index + 5'd1;
            if (burst_last) begin
              prep_state <= PREP_IDLE;
            end
          end
        end
        default: begin
          prep_state <= PREP_IDLE;
        end
      endcase
    end
  end

  // knot pipeline: difference, then shift
  logic delta_valid;
  logic [2:0] delta_set;
  logic [31:0] delta;
  logic [4:0] delta_shift;
  logic [20:0] knot_shifted;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
      delta_set   <= 3'd0;
      delta       <= '0;
      delta_shift <= 5'd0;
    end else begin
      delta_valid <= (prep_state == PREP_KNOTS) && !knot_step[3] && !slot_event;
      delta_set   <= knot_step[2:0];
      delta       <= prep_slot - track_t0[knot_step[2:0]];
      delta_shift <= track_p[knot_step[2:0]];
    end
  end

  // bits 20:16 hold the knot index and 15:0 the fraction
  assign knot_shifted = 21'({delta, 16'h0} >> delta_shift);

  logic [20:0] knot_word [8];

  for (genvar s = 0; s < 8; s++) begin : g_knot
    logic knot_gclk;
    logic [20:0] knot_q;

    bws_clock_gate u_gate_knot (
      .clk         (core_clk),
      .enable      ((delta_valid && delta_set == s) || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (knot_gclk)
    );

    always_ff @(posedge knot_gclk) begin
      if (!rst_n) begin
        knot_q <= '0;
      end else begin
        knot_q <= knot_shifted;
      end
    end

    assign knot_word[s] = knot_q;
  end

  // burst order: KNOT[0..7], SET_MAP, RESEED, ATT_U[0..7], ATT_V[0..7], COMMIT
  logic burst_att;
  logic [7:0] reseed_value;

  assign burst_att = (burst_index >= 5'd10) && (burst_index <= 5'd25);
  assign att_sel = 4'(burst_index - 5'd10);
  assign reseed_value = prep_resync ? 8'hFF : reseed_req;

  assign bus_hold = (prep_state == PREP_BURST);
  assign bus_valid = bus_hold;

  always_comb begin
    bus_addr = 10'h31A;
    bus_wdata = 32'h1;
    if (burst_index <= 5'd7) begin
      bus_addr = {7'b11_0000_0, burst_index[2:0]};
      bus_wdata = {11'h0, knot_word[burst_index[2:0]]};
    end else if (burst_index == 5'd8) begin
      bus_addr = 10'h318;
      bus_wdata = {8'h0, set_map};
    end else if (burst_index == 5'd9) begin
      bus_addr = 10'h319;
      bus_wdata = {24'h0, reseed_value};
    end else if (burst_att) begin
      bus_addr = 10'h308 + {6'h0, att_sel};
      bus_wdata = att_corr;
    end
  end

  // reseed request, cleared once broadcast
  logic reseed_gclk;
  logic reseed_taken;

  assign reseed_taken = bus_grant && (burst_index == 5'd9);

  bws_clock_gate u_gate_reseed (
    .clk         (core_clk),
    .enable      (reseed_write || reseed_taken || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (reseed_gclk)
  );

  always_ff @(posedge reseed_gclk) begin
    if (!rst_n) begin
      reseed_req <= '0;
    end else if (reseed_write) begin
      reseed_req <= reg_wdata[7:0];
    end else begin
      reseed_req <= 8'h00;
    end
  end

endmodule
