`timescale 1ns/1ps

module bws_slice_tb;
  import bws_model_pkg::*;

  localparam int WATCHDOG_CYCLES = 30000;
  localparam int NO_OFFSET       = -1000;
  localparam int FAR             = 1 << 30;

  real         period_ns;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        bc_valid = 1'b0;
  logic        bc_write = 1'b0;
  logic [9:0]  bc_addr = '0;
  logic [31:0] bc_wdata = '0;
  logic        sc_start = 1'b0;
  logic        rb_valid;
  logic [31:0] rb_data;
  logic        st_overrun;
  logic [3:0]  link_valid;
  logic [31:0] link_data;
  logic [3:0]  scan_out;

  bws_slice dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .bc_valid   (bc_valid),
    .bc_write   (bc_write),
    .bc_addr    (bc_addr),
    .bc_wdata   (bc_wdata),
    .sc_start   (sc_start),
    .rb_valid   (rb_valid),
    .rb_data    (rb_data),
    .st_overrun (st_overrun),
    .link_valid (link_valid),
    .link_data  (link_data),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'b0),
    .scan_out   (scan_out)
  );

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // edge count and watchdog
  int cycle = 0;
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES)
      $fatal(1, "watchdog: run still going after %0d cycles", cycle);
  end

  typedef enum {CHECK_OFF, CHECK_LOOSE, CHECK_FULL} check_mode_t;

  check_mode_t    mode = CHECK_OFF;
  bws_slice_model model;
  int             lanes = 4;

  // lane count of the build under test
`ifdef BWS_LANES
  localparam int BUILD_LANES = `BWS_LANES;
`else
  localparam int BUILD_LANES = 4;
`endif
  int             sweep_len = 136;
  int             errors = 0;

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, what);
    $error("%s", what);
  endfunction

  // expected link stream
  int       stream_start = -FAR;
  int       stream_cut = FAR;
  bit [7:0] exp_bytes [4][FRAME_BYTES];
  bit [7:0] exp_care [4][FRAME_BYTES];
  int       run_length [4] = '{0, 0, 0, 0};
  int       run_max = 0;
  int       frames = 0;
  int       frames_cut = 0;

  // weights of disabled elements by cause, and of those whose gain or phase code is compared non-zero
  localparam bit [1:0] ON = 2'd0, OFF_POSITION = 2'd1, OFF_SWEEP = 2'd2;
  bit [1:0] bank_disabled [2][4][LINK_WEIGHTS];
  bit       bank_coded [2][4][LINK_WEIGHTS];
  bit       frame_swept = 1'b0;
  bit [1:0] frame_disabled [4][LINK_WEIGHTS];
  bit       frame_coded [4][LINK_WEIGHTS];
  int       weights_compared = 0;
  int       weights_disabled = 0;
  int       weights_off_position = 0;
  int       weights_off_sweep = 0;
  int       weights_coded = 0;

  // gain sums of the calibration words behind the compared weights; 63 stands for two words
  // that may both be sent and both sum above 28, and -1 for any other rewritten element
  int       bank_gain_sum [2][4][LINK_WEIGHTS];
  int       frame_gain_sum [4][LINK_WEIGHTS];
  int       enabled_gain_sums [64] = '{default: 0};
  int       disabled_over_ceiling = 0;

  // weights streamed in the virus window
  int       window_from = -1;
  int       window_compared = 0;
  int       window_disabled = 0;
  int       window_over_ceiling = 0;

  // start conditions of each bank's last sweep, for the frame checks of run_edges
  bit       judge_frames = 1'b0;
  int       bank_sweep_edge [2];
  bit       bank_sweep_run [2];
  bit       bank_sweep_full [2];
  bit       bank_sweep_memory [2];
  bit [7:0] bank_sweep_reseed [2];
  int       bank_enabled_elements [2];
  int       judged_bank = -1;
  int       judged_enabled_weights = 0;
  int       judged_off_run = 0;
  int       judged_off_memory = 0;
  int       judged_on = 0;

  // read return
  bit        read_pending = 1'b0;
  bit        read_done = 1'b0;
  int        read_edge = 0;
  bit [31:0] read_data = '0;
  int        reads = 0;

  int overrun_free_until = 0;

  // output checks, every cycle
  always @(negedge core_clk) begin
    if (mode != CHECK_OFF) begin
      check_links();
      check_read_return();
      if (mode == CHECK_FULL && cycle > overrun_free_until && st_overrun !== model.overrun)
        fail($sformatf("st_overrun %b, expected %b", st_overrun, model.overrun));
    end
  end

  function automatic void check_links();
    int index;
    bit expect_valid;
    if ($isunknown(link_valid) || $isunknown(link_data)) begin
      fail("link outputs unknown");
      return;
    end
    index = cycle - stream_start;
    expect_valid = index >= 0 && index < FRAME_BYTES && cycle < stream_cut;
    for (int k = 0; k < 4; k++) begin
      bit [7:0] data;
      data = link_data[8 * k +: 8];
      if (!link_valid[k] && data != 8'd0)
        fail($sformatf("link %0d data %02h while link_valid is low", k, data));
      if (link_valid[k] && mode == CHECK_FULL) begin
        run_length[k]++;
      end else begin
        if (run_length[k] > run_max) run_max = run_length[k];
        run_length[k] = 0;
      end
      if (mode == CHECK_FULL) begin
        if (link_valid[k] != expect_valid)
          fail($sformatf("link %0d link_valid %b, expected %b (byte %0d of the frame)", k, link_valid[k],
                         expect_valid, index));
        else if (expect_valid && ((data ^ exp_bytes[k][index]) & exp_care[k][index]) != 8'd0)
          fail($sformatf("link %0d byte %0d: %02h, expected %02h (mask %02h)", k, index, data,
                         exp_bytes[k][index], exp_care[k][index]));
        if (expect_valid && link_valid[k])
          count_weight(k, index);
        if (expect_valid && link_valid[k] && judged_bank >= 0)
          judged_enabled_weights += int'(index % 3 == 0 && data[7]) + int'(index % 3 == 1 && data[3]);
      end
    end
    if (mode == CHECK_FULL && judged_bank >= 0 && expect_valid && index == FRAME_BYTES - 1)
      judge_frame();
  endfunction

  // the whole frame of one sweep is enabled or all zero
  function automatic void judge_frame();
    int  bank;
    int  expected;
    bit  enabled;
    bank     = judged_bank;
    expected = 8 * bank_enabled_elements[bank];
    enabled  = bank_sweep_run[bank] && (bank_sweep_full[bank] || bank_sweep_memory[bank]);
    judged_bank = -1;
    if (!enabled && !bank_sweep_run[bank]) begin
      judged_off_run++;
      if (judged_enabled_weights != 0)
        fail($sformatf("sweep started at edge %0d sent %0d enabled weights with RUN 0 after that edge, expected none",
                       bank_sweep_edge[bank], judged_enabled_weights));
    end else if (!enabled) begin
      judged_off_memory++;
      if (judged_enabled_weights != 0)
        fail($sformatf("sweep started at edge %0d sent %0d enabled weights with RUN 1, reseed %02h and no enable memory, expected none",
                       bank_sweep_edge[bank], judged_enabled_weights, bank_sweep_reseed[bank]));
    end else begin
      judged_on++;
      if (judged_enabled_weights != expected)
        fail($sformatf("sweep started at edge %0d sent %0d enabled weights with RUN 1 after that edge and %s, expected %0d",
                       bank_sweep_edge[bank], judged_enabled_weights,
                       bank_sweep_full[bank] ? "a full reseed" : "the enable memory set", expected));
    end
  endfunction

  // a weight is counted with the byte that completes it
  function automatic void count_weight(int link, int index);
    int w;
    if (!frame_swept || index % 3 == 0)
      return;
    w = 2 * (index / 3) + index % 3 - 1;
    weights_compared++;
    if (frame_disabled[link][w] != ON) begin
      weights_disabled++;
      if (frame_disabled[link][w] == OFF_POSITION)
        weights_off_position++;
      else
        weights_off_sweep++;
      if (frame_coded[link][w])
        weights_coded++;
    end
    if (frame_gain_sum[link][w] >= 0) begin
      if (frame_disabled[link][w] == ON)
        enabled_gain_sums[frame_gain_sum[link][w]]++;
      else if (frame_gain_sum[link][w] > 28)
        disabled_over_ceiling++;
    end
    if (window_from >= 0 && cycle >= window_from && cycle < window_from + 128) begin
      window_compared++;
      if (frame_disabled[link][w] != ON)
        window_disabled++;
      else if (frame_gain_sum[link][w] > 28)
        window_over_ceiling++;
    end
  endfunction

  function automatic int enabled_with_sum(int low, int high);
    int count;
    count = 0;
    for (int g = low; g <= high; g++)
      count += enabled_gain_sums[g];
    return count;
  endfunction

  // disabled elements of the swept bank, and their codes under the bank's mask; phase bits
  // of an unknown accumulator are masked, because the model does not know them
  function automatic void note_sweep();
    int bank;
    bank = model.swept_bank;
    for (int link = 0; link < 4; link++) begin
      for (int w = 0; w < LINK_WEIGHTS; w++) begin
        int        e;
        bit [2:0]  s;
        bit [11:0] codes;
        e     = 16 * link + (w >> 3);
        s     = map_set(model.swept_set_map, w & 7);
        codes = quantize(model.acc[e][s], model.cal[e], 1'b1, 1'b1) & model.bank_care[bank][link][w] &
                (model.acc_known[e][s] ? 12'hFFF : 12'hFC0);
        bank_disabled[bank][link][w] = !model.pos[e][20] ? OFF_POSITION : !model.swept_sweep_enable ? OFF_SWEEP : ON;
        bank_coded[bank][link][w]    = codes[10:0] != 11'd0;
        bank_gain_sum[bank][link][w] = int'(model.cal[e][9:5]) + int'(model.cal[e][4:0]);
      end
    end
  endfunction

  // an element rewritten during the sweep may send either word's weight, so it is not counted
  // as disabled, and its gain sum only where both words enable it and agree on the sent gain
  function automatic void forget_element(int e, bit [20:0] old_pos, bit [20:0] old_cal);
    int old_sum, new_sum, known_sum;
    old_sum   = int'(old_cal[9:5]) + int'(old_cal[4:0]);
    new_sum   = int'(model.cal[e][9:5]) + int'(model.cal[e][4:0]);
    known_sum = -1;
    if (old_pos[20] && model.pos[e][20] && model.swept_sweep_enable)
      known_sum = (old_sum == new_sum) ? new_sum : (old_sum > 28 && new_sum > 28) ? 63 : -1;
    for (int w = 8 * (e % 16); w < 8 * (e % 16) + 8; w++) begin
      bank_disabled[model.swept_bank][e / 16][w] = ON;
      bank_gain_sum[model.swept_bank][e / 16][w] = known_sum;
    end
  endfunction

  function automatic void check_read_return();
    if ($isunknown(rb_valid) || (mode == CHECK_FULL && $isunknown(st_overrun))) begin
      fail("rb_valid or st_overrun unknown");
      return;
    end
    if (rb_valid) begin
      if (mode == CHECK_FULL) begin
        if (!read_pending)
          fail($sformatf("rb_valid with no read outstanding, rb_data %08h", rb_data));
        else if (cycle < read_edge + 2)
          fail($sformatf("read return %0d cycles after the request", cycle - read_edge));
        else begin
          read_data    = rb_data;
          read_pending = 1'b0;
          read_done    = 1'b1;
        end
      end
    end else begin
      if (rb_data !== 32'd0)
        fail($sformatf("rb_data %08h while rb_valid is low", rb_data));
      if (mode == CHECK_FULL && read_pending && cycle >= read_edge + 5) begin
        fail($sformatf("no read return within 5 cycles of the request at cycle %0d", read_edge));
        read_data    = '0;
        read_pending = 1'b0;
        read_done    = 1'b1;
      end
    end
  endfunction

  // slot starts
  int start_plan [$];
  bit random_starts = 1'b0;
  int last_start = -FAR;
  int sweep_until = -FAR;
  bit slot_swept = 1'b0;
  int starts_ignored = 0;

  initial begin
    forever begin
      @(negedge core_clk);
      if (start_plan.size() != 0 && start_plan[0] <= cycle + 1) begin
        if (start_plan[0] < cycle + 1)
          fail("bench schedule: sc_start planned in the past");
        void'(start_plan.pop_front());
        sc_start = 1'b1;
        if (mode == CHECK_FULL)
          start_event(cycle + 1);
      end else begin
        sc_start = random_starts && $urandom_range(149) == 0;
      end
    end
  end

  // an sc_start loaded at edge s
  function automatic void start_event(int s);
    bit [7:0] bytes [FRAME_BYTES];
    bit [7:0] care [FRAME_BYTES];
    bit       memory_before;
    overrun_free_until = s + 4;
    if (s <= last_start + FRAME_BYTES + 1 || s <= sweep_until) begin
      model.ignored_start();
      starts_ignored++;
      return;
    end
    memory_before = model.enable_memory;
    slot_swept    = model.take_start();
    sweep_until   = slot_swept ? s + sweep_len : s;
    if (slot_swept) begin
      note_sweep();
      bank_sweep_edge[model.swept_bank]       = s;
      bank_sweep_run[model.swept_bank]        = model.run;
      bank_sweep_full[model.swept_bank]       = model.swept_reseed == 8'hFF;
      bank_sweep_memory[model.swept_bank]     = memory_before;
      bank_sweep_reseed[model.swept_bank]     = model.swept_reseed;
      bank_enabled_elements[model.swept_bank] = 0;
      foreach (model.pos[e])
        bank_enabled_elements[model.swept_bank] += int'(model.pos[e][20]);
    end
    last_start   = s;
    stream_start = s + 2;
    stream_cut   = FAR;
    frames++;
    frame_swept = model.bank_valid[model.front];
    judged_bank = (judge_frames && frame_swept) ? model.front : -1;
    judged_enabled_weights = 0;
    for (int k = 0; k < 4; k++) begin
      model.frame(k, bytes, care);
      for (int i = 0; i < FRAME_BYTES; i++) begin
        exp_bytes[k][i] = bytes[i];
        exp_care[k][i]  = care[i];
      end
      for (int w = 0; w < LINK_WEIGHTS; w++) begin
        frame_disabled[k][w] = bank_disabled[model.front][k][w];
        frame_coded[k][w]    = bank_coded[model.front][k][w];
        frame_gain_sum[k][w] = bank_gain_sum[model.front][k][w];
      end
    end
  endfunction

  // broadcast bus; the main thread always runs just after a falling edge
  int last_request = -FAR;

  task automatic request(bit write, bit [9:0] addr, bit [31:0] data);
    while (cycle + 1 < last_request + 2)
      @(negedge core_clk);
    bc_valid     = 1'b1;
    bc_write     = write;
    bc_addr      = addr;
    bc_wdata     = data;
    last_request = cycle + 1;
    @(negedge core_clk);
    bc_valid = 1'b0;
    bc_write = 1'($urandom);
    bc_addr  = 10'($urandom);
    bc_wdata = $urandom;
  endtask

  task automatic wr(bit [9:0] addr, bit [31:0] data);
    request(1'b1, addr, data);
    if (mode == CHECK_FULL) begin
      model.write(addr, data);
      if (addr == ADDR_STATUS)
        overrun_free_until = cycle + 4;
    end
  endtask

  task automatic rd(bit [9:0] addr, output bit [31:0] data);
    while (read_pending)
      @(negedge core_clk);
    read_done = 1'b0;
    request(1'b0, addr, 32'd0);
    read_edge    = last_request;
    read_pending = 1'b1;
    while (!read_done)
      @(negedge core_clk);
    reads++;
    data = read_data;
  endtask

  task automatic rd_check(bit [9:0] addr);
    bit [31:0] expected, got;
    expected = model.read(addr);
    rd(addr, got);
    if (got !== expected)
      fail($sformatf("read of %03h returned %08h, expected %08h", addr, got, expected));
  endtask

  task automatic wait_until(int target);
    if (cycle > target)
      fail($sformatf("bench schedule slipped to cycle %0d past %0d", cycle, target));
    while (cycle < target)
      @(negedge core_clk);
  endtask

  // slot engine
  typedef struct {
    bit       commit;
    bit       second_commit;
    bit       random_shadow;
    int       reseed;
    bit [7:0] att_clear;
    int       run_before;
    int       run_after;
    int       start_run;
    int       start_run_edge;
    bit       take_probe;
    int       pos_enable;
    int       track_knots;
    int       pos_cal_writes;
    int       checks;
    int       sweep_reads;
    bit       clear_overrun;
    bit       virus;
    int       extra_start;
    int       late_reseed;
    int       late_clear;
    int       reset_at;
    int       length;
    bit       phase_writes;
    bit       large_att;
    bit       fixed_map;
    bit [23:0] map;
  } slot_t;

  int next_start;
  int refresh_max = 0;
  int late_seen_old = 0;
  int late_seen_new = 0;
  int clear_seen_old = 0;
  int clear_seen_new = 0;
  bit write_before_take [int];
  int status_reads = 0;
  real virus_from_ns = -1.0;
  real virus_to_ns = -1.0;

  // operations, queued by the run builders and the slot engine, issued by one executor
  typedef enum {OP_WRITE, OP_CHECK, OP_EITHER_POS, OP_EITHER_CAL, OP_STATUS, OP_TAKE, OP_START_AFTER,
                OP_SLOT, OP_RESET, OP_GARBAGE, OP_WAKE, OP_WAIT} op_kind_t;

  typedef struct {
    op_kind_t  kind;
    bit [9:0]  addr;
    bit [31:0] data;
    int        count;
    slot_t     cfg;
  } op_t;

  op_t steps [$];

  // stimulus and operation lists
  class run_builder;
    int  lanes;
    op_t items [$];
    int  phase_elements [$];
    int  phase_count;

    function new(int lane_count);
      lanes = lane_count;
    endfunction

    // stimulus values
    function int pick(int low, int high);
      return low + int'($urandom_range(high - low));
    endfunction

    function bit [31:0] random_att();
      case ($urandom_range(3))
        0, 1: return 32'(pick(-16384, 16383));
        2:    return 32'(pick(-(1 << 24), (1 << 24) - 1));
        default: return $urandom;
      endcase
    endfunction

    function bit [23:0] random_map();
      bit [2:0]  order [8];
      bit [23:0] map;
      foreach (order[i]) order[i] = 3'(i);
      for (int i = 7; i > 0; i--) begin
        int j;
        bit [2:0] swap;
        j        = pick(0, i);
        swap     = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      foreach (order[i]) map[3 * i +: 3] = order[i];
      return map;
    endfunction

    function bit [63:0] random_knot(int index, bit alternating);
      bit [15:0] rate_u, rate_v;
      if (!alternating)
        return {$urandom, $urandom};
      rate_u = 16'(pick(12000, 32767));
      rate_v = 16'(pick(12000, 32767));
      if ((index[0] ^ index[5]) == 1'b1) rate_u = -rate_u;
      if ((index[0] ^ index[6]) == 1'b0) rate_v = -rate_v;
      return {16'($urandom), 16'($urandom), rate_u, rate_v};
    endfunction

    function bit [31:0] random_pos();
      return {$urandom_range(7) != 0, 20'($urandom)} | (32'($urandom) & 32'hFFE0_0000);
    endfunction

    function slot_t plain_slot();
      slot_t cfg;
      cfg.commit         = 1'b1;
      cfg.second_commit  = 1'b0;
      cfg.random_shadow  = 1'b1;
      cfg.reseed         = 0;
      cfg.att_clear      = '0;
      cfg.run_before     = -1;
      cfg.run_after      = -1;
      cfg.start_run      = -1;
      cfg.start_run_edge = 0;
      cfg.take_probe     = 1'b0;
      cfg.pos_enable     = -1;
      cfg.track_knots    = 2;
      cfg.pos_cal_writes = 6;
      cfg.checks         = 2;
      cfg.sweep_reads    = 0;
      cfg.clear_overrun  = 1'b0;
      cfg.virus          = 1'b0;
      cfg.extra_start    = NO_OFFSET;
      cfg.late_reseed    = NO_OFFSET;
      cfg.late_clear     = NO_OFFSET;
      cfg.reset_at       = NO_OFFSET;
      cfg.length         = SLOT_CYCLES;
      cfg.phase_writes   = 1'b0;
      cfg.large_att      = 1'b0;
      cfg.fixed_map      = 1'b0;
      cfg.map            = IDENTITY_SET_MAP;
      return cfg;
    endfunction

    function slot_t idle_slot();
      slot_t cfg;
      cfg = plain_slot();
      cfg.commit         = 1'b0;
      cfg.random_shadow  = 1'b0;
      cfg.reseed         = -1;
      cfg.track_knots    = 0;
      cfg.pos_cal_writes = 0;
      cfg.checks         = 0;
      return cfg;
    endfunction

    function slot_t full_reseed();
      slot_t cfg;
      cfg = plain_slot();
      cfg.reseed = 8'hFF;
      return cfg;
    endfunction

    function void put(op_kind_t kind, bit [9:0] addr = '0, bit [31:0] data = '0, int count = 0);
      op_t op;
      op.kind  = kind;
      op.addr  = addr;
      op.data  = data;
      op.count = count;
      op.cfg   = idle_slot();
      items.push_back(op);
    endfunction

    function void put_slot(slot_t cfg);
      op_t op;
      op.kind = OP_SLOT;
      op.cfg  = cfg;
      items.push_back(op);
    endfunction

    function void put_write(bit [9:0] addr, bit [31:0] data);
      put(OP_WRITE, addr, data);
    endfunction

    function void put_check(bit [9:0] addr);
      put(OP_CHECK, addr);
    endfunction

    function void write_knot(int index, bit [63:0] value);
      put_write(10'(2 * index), value[31:0]);
      put_write(10'(2 * index + 1), value[63:32]);
    endfunction

    function void init_memories(bit alternating);
      for (int n = 0; n < 256; n++)
        write_knot(n, random_knot(n, alternating));
      for (int e = 0; e < 64; e++) begin
        put_write(10'(ADDR_POS + e), random_pos());
        put_write(10'(ADDR_CAL + e), $urandom);
      end
    endfunction

    function void shadow_and_commit(slot_t cfg);
      if (cfg.random_shadow) begin
        for (int s = 0; s < 8; s++)
          put_write(10'(ADDR_KNOT + s), {(($urandom_range(3) == 0) ? 5'd31 : 5'($urandom)), 16'($urandom)} |
                                        (32'($urandom) & 32'hFFE0_0000));
        for (int s = 0; s < 8; s++) begin
          bit [31:0] c_u, c_v;
          c_u = random_att();
          c_v = random_att();
          if (cfg.virus || cfg.large_att) begin
            c_u = 32'(pick(1 << 20, 1 << 28));
            c_v = s[0] ? 32'(pick(1 << 20, 1 << 28)) : -32'(pick(1 << 20, 1 << 28));
            if (s[0]) c_u = -c_u;
          end
          put_write(10'(ADDR_ATT_U + s), c_u);
          put_write(10'(ADDR_ATT_V + s), c_v);
        end
        put_write(ADDR_SET_MAP, {8'($urandom), cfg.fixed_map ? cfg.map :
                                 ($urandom_range(2) == 0) ? IDENTITY_SET_MAP : random_map()});
      end else if (cfg.fixed_map) begin
        put_write(ADDR_SET_MAP, {8'($urandom), cfg.map});
      end
      if (cfg.att_clear != 0)
        put_write(ADDR_ATT_CLR, {24'($urandom), cfg.att_clear});
      if (cfg.reseed >= 0)
        put_write(ADDR_RESEED, {24'($urandom), 8'(cfg.reseed)});
      put_write(ADDR_COMMIT, $urandom);
      if (cfg.second_commit)
        put_write(ADDR_COMMIT, $urandom);
    endfunction

    // commit before the first slot; no sweep runs, so the take follows at once
    function void prime(slot_t cfg);
      shadow_and_commit(cfg);
      put(OP_TAKE);
      put(OP_START_AFTER, '0, '0, 100);
    endfunction

    function void random_check();
      bit [9:0] addr;
      case ($urandom_range(4))
        0: addr = 10'(ADDR_POS + $urandom_range(63));
        1: addr = 10'(ADDR_CAL + $urandom_range(63));
        2: addr = 10'($urandom_range(511));
        3: addr = 10'(ADDR_KNOT + $urandom_range(7));
        default: addr = 10'(ADDR_ATT_U + $urandom_range(15));
      endcase
      put_check(addr);
    endfunction

    function void read_all_tables();
      for (int e = 0; e < 64; e++) begin
        put_check(10'(ADDR_POS + e));
        put_check(10'(ADDR_CAL + e));
      end
    endfunction

    // Writes three cycles apart meet every phase of the eight-cycle prefetch pattern, and the
    // kind changes every eight writes. Each element is written once a sweep.
    function void start_phase_writes();
      phase_elements.delete();
      for (int e = 0; e < 64; e++) phase_elements.push_back(e);
      phase_elements.shuffle();
      phase_count = 0;
    endfunction

    function void phase_write();
      bit cal;
      cal = ((phase_count / 8) % 2) == 1;
      put(cal ? OP_EITHER_CAL : OP_EITHER_POS, '0, '0, phase_elements[phase_count % 64]);
      put(OP_WAIT, '0, '0, 2);
      phase_count++;
    endfunction

    // writes from the first cycle after a reset, across the prefetch of element group 0;
    // the write at the first low edge is dropped
    function void reset_phase_writes();
      for (int cal = 0; cal < 2; cal++) begin
        for (int delay = 0; delay < 3; delay++) begin
          bit [9:0] base;
          base = cal ? ADDR_CAL : ADDR_POS;
          put(OP_RESET, 10'(base + pick(0, 63)), 32'd1, 2);
          put(OP_WAIT, '0, '0, delay);
          for (int i = 0; i < 4; i++) begin
            put_write(10'(base + pick(0, 63)), cal ? $urandom : random_pos());
            put(OP_WAIT, '0, '0, 2);
          end
        end
      end
      read_all_tables();
    endfunction

    // One element per link sits at x = 256, y = 0 with calibration phase 0. A reseed from
    // u = 1 leaves 2^20 in its accumulators, and one update by D_u = 0x07BFE000 brings them
    // to 0x1FFF800, 2^11 below a rounding edge of the phase, so a lost carry from the low
    // bits of the stored accumulator shows in the weight.
    function void build_rounding_edge();
      slot_t cfg;
      for (int s = 0; s < 8; s++) begin
        write_knot(32 * s + 3, 64'h0001_0000_0000_0000);
        write_knot(32 * s + 4, 64'h0001_0000_0000_0000);
        put_write(10'(ADDR_KNOT + s), {11'($urandom), 5'd3, 16'd0});
        put_write(10'(ADDR_ATT_U + s), 32'd0);
        put_write(10'(ADDR_ATT_V + s), 32'd0);
      end
      put_write(ADDR_SET_MAP, IDENTITY_SET_MAP);
      for (int link = 0; link < 4; link++) begin
        int e;
        e = 16 * link + pick(0, 15);
        put_write(10'(ADDR_POS + e), {11'($urandom), 1'b1, 10'd256, 10'd0});
        put_write(10'(ADDR_CAL + e), {11'($urandom), 11'd0, 10'($urandom)});
      end
      put_write(ADDR_CTRL, 32'd1);
      cfg = full_reseed();
      cfg.random_shadow = 1'b0;
      cfg.att_clear     = 8'hFF;
      prime(cfg);
      put(OP_WAIT, '0, '0, 40);
      for (int s = 0; s < 8; s++)
        put_write(10'(ADDR_ATT_U + s), 32'h07BF_E000);
      cfg = plain_slot();
      cfg.random_shadow  = 1'b0;
      cfg.track_knots    = 0;
      cfg.pos_cal_writes = 0;
      cfg.checks         = 0;
      put_slot(cfg);
      put_slot(cfg);
      put_slot(idle_slot());
    endfunction

    // Calibration words around the gain ceiling of 28 in every link, the last two on disabled
    // elements. The sums are 27 to 32 and 62, with each field alone at 28, 29 and 31.
    function void build_gain_ceiling();
      bit [10:0] cases [12] = '{{1'b1, 5'd20, 5'd7}, {1'b1, 5'd14, 5'd14}, {1'b1, 5'd0, 5'd28},
                                {1'b1, 5'd15, 5'd14}, {1'b1, 5'd29, 5'd0}, {1'b1, 5'd1, 5'd29},
                                {1'b1, 5'd0, 5'd31}, {1'b1, 5'd16, 5'd15}, {1'b1, 5'd16, 5'd16},
                                {1'b1, 5'd31, 5'd31}, {1'b0, 5'd31, 5'd31}, {1'b0, 5'd13, 5'd17}};
      slot_t     cfg;
      for (int link = 0; link < 4; link++) begin
        foreach (cases[i]) begin
          int e;
          e = 16 * link + i;
          put_write(10'(ADDR_POS + e), {11'($urandom), cases[i][10], 20'($urandom)});
          put_write(10'(ADDR_CAL + e), {11'($urandom), 11'($urandom), cases[i][9:0]});
        end
      end
      put_write(ADDR_CTRL, 32'd1);
      cfg = full_reseed();
      cfg.pos_cal_writes = 0;
      prime(cfg);
      cfg = plain_slot();
      cfg.pos_cal_writes = 0;
      put_slot(cfg);
      put_slot(cfg);
      put_slot(idle_slot());
    endfunction

    function void read_all_registers();
      for (int a = 'h300; a <= 'h327; a++)
        put_check(10'(a));
      put_check(10'h280);
      put_check(10'h2C5);
      put_check(10'h2FF);
      put_check(10'h340);
      put_check(10'h383);
      put_check(10'h3FF);
    endfunction

    function void build_workload();
      slot_t cfg;
      init_memories(1'b0);
      put_write(ADDR_CTRL, 32'd1);
      prime(full_reseed());
      for (int i = 0; i < 8; i++) begin
        cfg = plain_slot();
        cfg.reseed         = ($urandom_range(2) == 0) ? int'($urandom_range(255)) : 0;
        cfg.att_clear      = ($urandom_range(2) == 0) ? 8'($urandom) : 8'd0;
        cfg.track_knots    = 4;
        cfg.pos_cal_writes = (lanes == 4) ? 16 : 6;
        cfg.checks         = (lanes == 4) ? 6 : 2;
        if (i == 4) cfg.reseed = 8'hFF;
        put_slot(cfg);
      end
      put_slot(idle_slot());
    endfunction

    function void build_virus();
      slot_t cfg;
      init_memories(1'b1);
      put_write(ADDR_CTRL, 32'd1);
      cfg = full_reseed();
      cfg.virus = 1'b1;
      prime(cfg);
      for (int i = 0; i < 6; i++) begin
        cfg = plain_slot();
        cfg.virus = 1'b1;
        put_slot(cfg);
      end
      put_slot(idle_slot());
    endfunction

    function void build_sram();
      bit [63:0] knot;
      slot_t     cfg;
      int        n, m, e;
      n = pick(0, 255);
      m = (n + pick(1, 254)) % 256;
      e = pick(0, 63);

      // overwrite all ones with words that clear bits
      write_knot(n, '1);
      put_check(10'(2 * n));
      put_check(10'(2 * n + 1));
      knot = {$urandom, $urandom} & 64'h5A5A_0F0F_3C3C_00FF;
      write_knot(n, knot);
      put_check(10'(2 * n));
      put_check(10'(2 * n + 1));
      for (int cal_word = 0; cal_word < 2; cal_word++) begin
        bit [9:0] addr;
        addr = 10'((cal_word ? ADDR_CAL : ADDR_POS) + e);
        put_write(addr, 32'hFFFF_FFFF);
        put_check(addr);
        put_write(addr, 32'hFFE0_0000 | ($urandom & 32'h0015_5AA5));
        put_check(addr);
        put_write(addr, 32'd0);
        put_check(addr);
      end

      // track staging: a low half alone leaves the SRAM word untouched
      write_knot(m, {$urandom, $urandom});
      put_write(10'(2 * n), $urandom);
      put_check(10'(2 * n));
      put_check(10'(2 * n + 1));
      put_write(10'(2 * m + 1), $urandom);
      put_check(10'(2 * m));
      put_check(10'(2 * m + 1));
      put_check(10'(2 * n));

      // every word
      init_memories(1'b0);
      for (int a = 0; a < 'h280; a++)
        put_check(10'(a));

      // table writes against the prefetch after a reset
      reset_phase_writes();

      // reads while the sweep and the interpolator use the SRAMs
      put_write(ADDR_CTRL, 32'd1);
      prime(full_reseed());
      for (int i = 0; i < 3; i++) begin
        cfg = plain_slot();
        cfg.random_shadow  = 1'b0;
        cfg.track_knots    = 0;
        cfg.sweep_reads    = (lanes == 4) ? 10 : 24;
        cfg.pos_cal_writes = 0;
        cfg.checks         = (lanes == 4) ? 20 : 5;
        put_slot(cfg);
      end

      // table writes in every phase of the sweep's prefetch, then a sweep that uses them
      for (int i = 0; i < 2; i++) begin
        cfg = plain_slot();
        cfg.random_shadow  = 1'b0;
        cfg.track_knots    = 0;
        cfg.pos_cal_writes = 0;
        cfg.checks         = 0;
        cfg.phase_writes   = 1'b1;
        put_slot(cfg);
      end
      cfg = full_reseed();
      cfg.random_shadow  = 1'b0;
      cfg.pos_cal_writes = 0;
      put_slot(cfg);
      put_slot(idle_slot());
      read_all_tables();

      // accumulator carry at a rounding edge
      build_rounding_edge();

      // gain ceiling
      build_gain_ceiling();
    endfunction

    function void build_regs();
      slot_t    cfg;
      bit [9:0] registers [$];

      // reset values, then every register
      read_all_registers();
      init_memories(1'b0);
      for (int a = 'h300; a <= 'h319; a++) registers.push_back(10'(a));
      registers.push_back(ADDR_CTRL);
      registers.shuffle();
      foreach (registers[i]) put_write(registers[i], $urandom);
      read_all_registers();
      put_write(ADDR_CTRL, 32'hFFFF_FFFE);
      put_check(ADDR_CTRL);
      put_write(ADDR_CTRL, 32'hFFFF_FFFF);
      put_check(ADDR_CTRL);

      // unused and read-only addresses ignore writes
      foreach (registers[i]) put_write(registers[i], $urandom);
      for (int a = 'h280; a < 'h300; a += 9) put_write(10'(a), $urandom);
      for (int a = 'h31B; a <= 'h31F; a++) put_write(10'(a), $urandom);
      for (int a = 'h323; a <= 'h3FF; a += 5) put_write(10'(a), 32'hFFFF_FFFF);
      put_write(ADDR_STATUS, 32'hFFFE_FFFF);
      put_write(ADDR_CTRL, 32'd1);
      read_all_registers();
      read_all_tables();

      // OVERRUN from a start with no results, kept by a write of 0, cleared by a write of 1
      put_write(ADDR_SET_MAP, IDENTITY_SET_MAP);
      put(OP_START_AFTER, '0, '0, 20);
      put_slot(idle_slot());
      put_write(ADDR_STATUS, 32'hFFFE_FFFF);
      put_check(ADDR_STATUS);
      put_write(ADDR_STATUS, 32'h0001_0000);
      put_check(ADDR_STATUS);

      // a full reseed, then a second COMMIT that must not add a take
      cfg = full_reseed();
      cfg.att_clear = 8'hFF;
      put_slot(cfg);
      cfg = plain_slot();
      cfg.second_commit = 1'b1;
      put_slot(cfg);
      put_slot(idle_slot());
      cfg = idle_slot();
      cfg.clear_overrun = 1'b1;
      put_slot(cfg);

      // attitude sums grow, then a clear of some sets and a full reseed shows them
      put_slot(full_reseed());
      for (int i = 0; i < 2; i++) begin
        cfg = plain_slot();
        cfg.reseed = 8'h0F;
        put_slot(cfg);
      end
      cfg = full_reseed();
      cfg.att_clear = 8'h5A;
      put_slot(cfg);

      // RESEED written around the take: old value taken and new one kept, or new value taken
      for (int offset = -3; offset <= 4; offset++) begin
        cfg = plain_slot();
        cfg.reseed        = -1;
        cfg.late_reseed   = offset;
        cfg.track_knots   = 0;
        cfg.random_shadow = ($urandom_range(1) == 1);
        put_slot(cfg);
      end
      cfg = plain_slot();
      cfg.reseed = -1;
      put_slot(cfg);
      put_slot(idle_slot());

      // ATT_CLR around the take, with corrections large enough that every reseed shows the sums
      cfg = full_reseed();
      cfg.large_att = 1'b1;
      put_slot(cfg);
      for (int offset = -3; offset <= 4; offset++) begin
        cfg = full_reseed();
        cfg.large_att   = 1'b1;
        cfg.att_clear   = (offset % 2 == 0) ? 8'h0F : 8'h00;
        cfg.late_clear  = offset;
        cfg.track_knots = 0;
        put_slot(cfg);
      end
      cfg = full_reseed();
      cfg.large_att = 1'b1;
      put_slot(cfg);
      put_slot(idle_slot());
    endfunction

    // Repeated sets in the map. The later positions send the value that the first position
    // updated, so the lanes forward sums from one to five issues back, and six or seven back
    // read the accumulator file. Each map is swept once with a reseed and once without.
    function void build_maps();
      slot_t     cfg;
      bit [23:0] map;
      bit [23:0] labels;
      bit [2:0]  patterns [10][8] = '{
        '{0, 0, 1, 1, 2, 2, 3, 3},
        '{0, 1, 0, 1, 2, 3, 2, 3},
        '{0, 1, 2, 0, 1, 2, 3, 4},
        '{0, 1, 2, 3, 0, 1, 2, 3},
        '{0, 1, 2, 3, 4, 0, 1, 2},
        '{0, 1, 2, 3, 4, 5, 0, 1},
        '{0, 1, 2, 3, 4, 5, 6, 0},
        '{0, 1, 0, 2, 0, 3, 3, 1},
        '{5, 5, 5, 5, 5, 5, 5, 5},
        '{0, 1, 2, 3, 4, 5, 6, 7}
      };
      init_memories(1'b0);
      put_write(ADDR_CTRL, 32'd1);
      cfg = full_reseed();
      cfg.large_att = 1'b1;
      prime(cfg);
      foreach (patterns[i]) begin
        labels = random_map();
        foreach (patterns[i][p])
          map[3 * p +: 3] = map_set(labels, patterns[i][p]);
        for (int k = 0; k < 2; k++) begin
          cfg = (k == 0) ? full_reseed() : plain_slot();
          cfg.large_att   = 1'b1;
          cfg.fixed_map   = 1'b1;
          cfg.map         = map;
          cfg.track_knots = 0;
          put_slot(cfg);
        end
      end

      // random maps, repeats likely
      for (int i = 0; i < 4; i++) begin
        for (int p = 0; p < 8; p++)
          map[3 * p +: 3] = 3'($urandom);
        cfg = plain_slot();
        cfg.reseed    = (i == 2) ? 8'hFF : 0;
        cfg.large_att = 1'b1;
        cfg.fixed_map = 1'b1;
        cfg.map       = map;
        put_slot(cfg);
      end
      put_slot(idle_slot());
    endfunction

    function void build_overrun();
      slot_t cfg;
      init_memories(1'b0);
      put_write(ADDR_CTRL, 32'd1);
      prime(full_reseed());

      // streaming and sweeping
      cfg = plain_slot();
      cfg.extra_start   = 100;
      cfg.clear_overrun = 1'b1;
      put_slot(cfg);

      // only one of the two busy
      cfg = plain_slot();
      cfg.extra_start   = (lanes == 4) ? 170 : 230;
      cfg.clear_overrun = 1'b1;
      put_slot(cfg);

      // no commit: the next start swaps with no sweep and sets OVERRUN
      put_slot(idle_slot());
      cfg = plain_slot();
      cfg.clear_overrun = 1'b1;
      cfg.length        = 200;
      put_slot(cfg);
      cfg = plain_slot();
      cfg.commit = 1'b0;
      put_slot(cfg);
      cfg = idle_slot();
      cfg.run_after     = 0;
      cfg.clear_overrun = 1'b1;
      put_slot(cfg);

      // with RUN at 0 a start with no results leaves OVERRUN clear
      put_slot(idle_slot());
      cfg = full_reseed();
      cfg.run_before = 1;
      put_slot(cfg);
      put_slot(idle_slot());
    endfunction

    function void build_startup();
      slot_t cfg;
      init_memories(1'b0);
      prime(full_reseed());
      put_slot(plain_slot());
      cfg = idle_slot();
      cfg.run_after = 1;
      put_slot(cfg);
      cfg = plain_slot();
      cfg.reseed        = 8'h7F;
      cfg.clear_overrun = 1'b1;
      put_slot(cfg);
      put_slot(full_reseed());
      put_slot(plain_slot());
      cfg = idle_slot();
      cfg.run_after = 0;
      put_slot(cfg);
      cfg = plain_slot();
      cfg.run_before = 1;
      put_slot(cfg);
      put_slot(full_reseed());
      put_slot(plain_slot());
      put_slot(idle_slot());
    endfunction

    // CTRL.RUN is taken as the sweep starts. Each part starts from a state that RUN taken at the
    // interpolator's take would also reach, so a fault of the timing shows in the part that it breaks.
    function void build_run_edges();
      slot_t cfg;
      int    long_slot;
      long_slot = (512 / lanes + 8 + 170 > SLOT_CYCLES) ? 512 / lanes + 8 + 170 : SLOT_CYCLES;
      init_memories(1'b0);
      put_write(ADDR_CTRL, 32'd1);
      prime(full_reseed());
      put_slot(plain_slot());

      // stop after the take: the sweep of the next start sends zeros
      cfg = plain_slot();
      cfg.reseed     = pick(1, 254);
      cfg.run_after  = 0;
      cfg.take_probe = 1'b1;
      put_slot(cfg);
      put_slot(plain_slot());

      // Restart. A stop after the take while every position is disabled leaves only the enable memory to
      // tell the two timings apart. RUN is then set during a sweep, and the frames stay zero until a full
      // reseed.
      cfg = full_reseed();
      cfg.run_before = 1;
      put_slot(cfg);
      cfg = plain_slot();
      cfg.reseed         = pick(1, 254);
      cfg.run_after      = 0;
      cfg.take_probe     = 1'b1;
      cfg.pos_enable     = 0;
      cfg.pos_cal_writes = 0;
      cfg.length         = long_slot;
      put_slot(cfg);
      cfg = plain_slot();
      cfg.pos_enable     = 1;
      cfg.pos_cal_writes = 0;
      cfg.length         = long_slot;
      put_slot(cfg);
      cfg = plain_slot();
      cfg.run_before = 1;
      cfg.reseed     = 8'h7F;
      put_slot(cfg);
      cfg = plain_slot();
      cfg.reseed = pick(0, 254);
      put_slot(cfg);
      put_slot(full_reseed());
      put_slot(plain_slot());
      put_slot(plain_slot());

      // bring-up with sc_start running: RUN set after the take of a full reseed
      cfg = idle_slot();
      cfg.reset_at = pick(2, FRAME_BYTES);
      put_slot(cfg);
      put(OP_RESET, ADDR_CTRL, 32'd1, 2);
      put_check(ADDR_CTRL);
      cfg = full_reseed();
      cfg.run_after  = 1;
      cfg.take_probe = 1'b1;
      cfg.checks     = 0;
      put_slot(cfg);
      put_slot(full_reseed());
      put_slot(plain_slot());

      // boundary: a write at the pins at S-1 governs the sweep of S, one at S the next sweep
      cfg = full_reseed();
      cfg.start_run      = 0;
      cfg.start_run_edge = -1;
      put_slot(cfg);
      cfg = plain_slot();
      cfg.start_run      = 1;
      cfg.start_run_edge = -1;
      put_slot(cfg);
      cfg = full_reseed();
      cfg.start_run      = 0;
      cfg.start_run_edge = 0;
      put_slot(cfg);
      cfg = plain_slot();
      cfg.start_run      = 1;
      cfg.start_run_edge = 0;
      put_slot(cfg);
      put_slot(full_reseed());
      put_slot(plain_slot());
      put_slot(idle_slot());
    endfunction

    function void build_reset_mid();
      slot_t cfg;
      init_memories(1'b0);
      for (int round = 0; round < 2; round++) begin
        put_write(ADDR_CTRL, 32'd1);
        prime(full_reseed());
        put_slot(plain_slot());
        put_slot(plain_slot());

        // reset inside a frame; the request at the first low edge is dropped
        cfg = idle_slot();
        cfg.reset_at = pick(2, FRAME_BYTES);
        put_slot(cfg);
        if (round == 0) begin
          put(OP_RESET, ADDR_SET_MAP, 32'd1, 2);
          put_check(ADDR_SET_MAP);
        end else begin
          put(OP_RESET, ADDR_INFO, 32'd0, 2);
          put_check(ADDR_INFO);
        end
        read_all_registers();
      end
      put_write(ADDR_CTRL, 32'd1);
      prime(full_reseed());
      put_slot(plain_slot());
      put_slot(idle_slot());
    endfunction

    function void build_reset_random();
      put(OP_GARBAGE, '0, '0, 1500);
      put(OP_RESET, 10'(ADDR_KNOT + $urandom_range(7)), 32'd1, pick(2, 5));
      put(OP_WAKE);
      read_all_registers();
      init_memories(1'b0);
      put_write(ADDR_CTRL, 32'd1);
      prime(full_reseed());
      put_slot(plain_slot());
      put_slot(plain_slot());
      put_slot(idle_slot());
    endfunction

  endclass

  run_builder gen;

  task automatic do_op(op_t op);
    case (op.kind)
      OP_WRITE: wr(op.addr, op.data);
      OP_CHECK: rd_check(op.addr);
      OP_EITHER_POS, OP_EITHER_CAL: begin
        bit [20:0] old_pos, old_cal;
        bit [31:0] data;
        old_pos = model.pos[op.count];
        old_cal = model.cal[op.count];
        data = (op.kind == OP_EITHER_POS) ? {11'($urandom), ~old_pos[20], old_pos[19:0]} : $urandom;
        wr(10'(((op.kind == OP_EITHER_POS) ? ADDR_POS : ADDR_CAL) + op.count), data);
        if (slot_swept) begin
          model.either_element(op.count, old_pos, old_cal);
          forget_element(op.count, old_pos, old_cal);
        end
      end
      OP_STATUS: begin
        bit [31:0] expected, got;
        expected = model.read(ADDR_STATUS);
        rd(ADDR_STATUS, got);
        status_reads++;
        if (got !== expected)
          fail($sformatf("STATUS %08h, expected %08h", got, expected));
        if (int'(got[15:0]) > refresh_max)
          refresh_max = int'(got[15:0]);
      end
      OP_TAKE: void'(model.take_next_slot());
      OP_START_AFTER: next_start = cycle + op.count;
      OP_WAIT: repeat (op.count) @(negedge core_clk);
      default: fail("bench: operation out of place");
    endcase
  endtask

  task automatic flush();
    while (gen.items.size() != 0)
      do_op(gen.items.pop_front());
  endtask

  // A CTRL write that reaches the pins at the given edge. The start thread takes the model's sweep at the
  // falling edge before the start, so the model sees the write on the same side of it as the slice.
  task automatic run_at(int pin_edge, bit value, int start);
    wait_until(pin_edge - 1);
    if (pin_edge < start)
      model.write(ADDR_CTRL, {31'd0, value});
    request(1'b1, ADDR_CTRL, {31'($urandom), value});
    if (last_request != pin_edge)
      fail($sformatf("bench schedule: CTRL write reached the pins at %0d, planned for %0d", last_request, pin_edge));
    if (pin_edge >= start)
      model.write(ADDR_CTRL, {31'd0, value});
  endtask

  task automatic run_slot(slot_t cfg);
    int s, sweep_end;
    s         = next_start;
    sweep_end = s + sweep_len;
    start_plan.push_back(s);
    if (cfg.extra_start != NO_OFFSET)
      start_plan.push_back(s + cfg.extra_start);
    next_start = s + cfg.length;
    if (cfg.start_run >= 0)
      run_at(s + cfg.start_run_edge, cfg.start_run[0], s);
    wait_until(s + 2);

    if (cfg.reset_at != NO_OFFSET) begin
      wait_until(s + cfg.reset_at);
      return;
    end

    if (cfg.virus && virus_from_ns < 0.0 && frames >= 4) begin
      virus_from_ns = $realtime;
      virus_to_ns   = virus_from_ns + 128.0 * period_ns;
      window_from   = cycle;
    end

    // before the take: tracks, RUN, shadow registers
    if (cfg.run_before >= 0)
      gen.put_write(ADDR_CTRL, 32'(cfg.run_before));
    if (cfg.virus) begin
      int elements [$];
      int used;
      for (int i = 0; i < 64; i++) elements.push_back(i);
      elements.shuffle();
      used = 0;
      while (cycle < sweep_end - 72) begin
        int n;
        n = gen.pick(0, 255);
        if ($urandom_range(3) == 0 || used == 64)
          gen.write_knot(n, gen.random_knot(n, 1'b1));
        else begin
          gen.put(($urandom_range(1) == 1) ? OP_EITHER_POS : OP_EITHER_CAL, '0, '0, elements[used]);
          used++;
        end
        flush();
      end
    end else begin
      for (int i = 0; i < cfg.track_knots; i++) begin
        int n;
        n = gen.pick(0, 255);
        gen.write_knot(n, gen.random_knot(n, 1'b0));
      end
      for (int i = 0; i < cfg.sweep_reads; i++)
        gen.put_check(10'((($urandom_range(1) == 1) ? ADDR_POS : ADDR_CAL) + $urandom_range(63)));
    end
    if (cfg.commit)
      gen.shadow_and_commit(cfg);
    flush();
    if (!slot_swept)
      sweep_end = cycle - 4;
    else if (last_request > sweep_end - 6)
      fail("bench schedule: shadow writes reach the end of the sweep");
    if (cfg.phase_writes) begin
      gen.start_phase_writes();
      while (cycle + 1 <= sweep_end - 4 && gen.phase_count < 64) begin
        gen.phase_write();
        flush();
      end
    end

    // take
    if (cfg.late_reseed != NO_OFFSET) begin
      bit [7:0]  value;
      bit [31:0] got;
      value = 8'($urandom_range(254) + 1);
      wait_until(sweep_end + cfg.late_reseed - 1);
      request(1'b1, ADDR_RESEED, {24'd0, value});
      wait_until(sweep_end + 16);
      rd(ADDR_RESEED, got);
      if (got == {24'd0, value}) begin
        late_seen_old++;
        write_before_take[cfg.late_reseed] = 1'b0;
        void'(model.take_next_slot());
        model.write(ADDR_RESEED, {24'd0, value});
      end else if (got == 32'd0) begin
        late_seen_new++;
        write_before_take[cfg.late_reseed] = 1'b1;
        model.write(ADDR_RESEED, {24'd0, value});
        void'(model.take_next_slot());
      end else begin
        fail($sformatf("RESEED %08h after a write of %02h around the take", got, value));
      end
    end else if (cfg.late_clear != NO_OFFSET) begin
      // ATT_CLR reads 0, so the order at each offset comes from the RESEED probe at that
      // offset, because both registers are decoded in the same cycle. The late write clears
      // only sets 4 to 7 and the early ones only sets 0 to 3, so a clear taken at the wrong
      // take moves the attitude sums, which the next reseed shows in the weights.
      bit [31:0] value;
      value = {24'($urandom), 4'($urandom_range(14) + 1), 4'd0};
      wait_until(sweep_end + cfg.late_clear - 1);
      request(1'b1, ADDR_ATT_CLR, value);
      wait_until(sweep_end + 4);
      if (!write_before_take.exists(cfg.late_clear)) begin
        fail($sformatf("bench: no RESEED probe at take offset %0d", cfg.late_clear));
        void'(model.take_next_slot());
      end else if (write_before_take[cfg.late_clear]) begin
        clear_seen_new++;
        model.write(ADDR_ATT_CLR, value);
        void'(model.take_next_slot());
      end else begin
        clear_seen_old++;
        void'(model.take_next_slot());
        model.write(ADDR_ATT_CLR, value);
      end
    end else begin
      wait_until(sweep_end + 4);
      void'(model.take_next_slot());
    end

    // after the sweep: status, positions and calibration, reads
    if (cycle < sweep_end + 6)
      wait_until(sweep_end + 6);
    gen.put(OP_STATUS);
    if (cfg.clear_overrun)
      gen.put_write(ADDR_STATUS, 32'h0001_0000 | (32'($urandom) & 32'hFFFE_FFFF));

    // RESEED reads 0 once the take has cleared it
    if (cfg.take_probe)
      gen.put_check(ADDR_RESEED);
    if (cfg.run_after >= 0)
      gen.put_write(ADDR_CTRL, 32'(cfg.run_after));
    if (cfg.pos_enable >= 0)
      for (int e = 0; e < 64; e++)
        gen.put_write(10'(ADDR_POS + e), {11'($urandom), cfg.pos_enable[0], model.pos[e][19:0]});
    if (!cfg.virus) begin
      for (int i = 0; i < cfg.pos_cal_writes; i++) begin
        int e;
        e = gen.pick(0, 63);
        gen.put_write(10'((($urandom_range(1) == 1) ? ADDR_POS : ADDR_CAL) + e), ($urandom_range(1) == 1) ? gen.random_pos() : $urandom);
      end
      for (int i = 0; i < cfg.checks; i++)
        gen.random_check();
    end
    flush();
    while (cfg.virus && cycle < s + cfg.length - 8) begin
      int e;
      e = gen.pick(0, 63);
      gen.put_write(10'((($urandom_range(1) == 1) ? ADDR_POS : ADDR_CAL) + e), ($urandom_range(1) == 1) ? gen.random_pos() : $urandom);
      flush();
    end
    if (last_request > s + cfg.length - 5)
      fail("bench schedule: writes reach the next slot start");
  endtask

  // reset pulse of the given length at the next edge, with one request that the reset drops
  task automatic reset_pulse(int length, bit drop_write, bit [9:0] drop_addr);
    int first_edge;
    rst_n        = 1'b0;
    first_edge   = cycle + 1;
    bc_valid     = 1'b1;
    bc_write     = drop_write;
    bc_addr      = drop_addr;
    bc_wdata     = $urandom;
    last_request = first_edge;
    if (mode == CHECK_FULL) begin
      if (read_pending)
        fail("bench schedule: reset with a read outstanding");
      model.reset();
      stream_cut         = first_edge + 1;
      if (cycle >= stream_start && cycle < stream_start + FRAME_BYTES)
        frames_cut++;
      overrun_free_until = first_edge;
    end
    last_start  = -FAR;
    sweep_until = -FAR;
    @(negedge core_clk);
    bc_valid = 1'b0;
    repeat (length - 1) @(negedge core_clk);
    rst_n = 1'b1;
  endtask

  // random traffic with random starts and resets, judged only by the zero rules
  task automatic garbage(int requests);
    mode          = CHECK_LOOSE;
    random_starts = 1'b1;
    repeat (requests) begin
      bit       write;
      bit [9:0] addr;
      write = 1'b1;
      case ($urandom_range(15))
        0: begin
          reset_pulse(gen.pick(2, 4), 1'($urandom), 10'($urandom));
          continue;
        end
        1: addr = ADDR_COMMIT;
        2: addr = ADDR_CTRL;
        3: addr = 10'(ADDR_KNOT + $urandom_range(26));
        4, 5: begin
          write = 1'b0;
          addr  = 10'($urandom);
        end
        default: addr = 10'($urandom);
      endcase
      request(write, addr, $urandom);
      repeat ($urandom_range(2)) @(negedge core_clk);
    end
    random_starts = 1'b0;
    @(negedge core_clk);
  endtask

  // exact checking again once a reset has acted
  function automatic void wake();
    model.reset();
    stream_start       = -FAR;
    stream_cut         = FAR;
    overrun_free_until = cycle;
    mode               = CHECK_FULL;
  endfunction

  task automatic run_steps();
    steps = gen.items;
    gen.items.delete();
    while (steps.size() != 0) begin
      op_t op;
      op = steps.pop_front();
      case (op.kind)
        OP_SLOT:    run_slot(op.cfg);
        OP_RESET:   reset_pulse(op.count, op.data[0], op.addr);
        OP_GARBAGE: garbage(op.count);
        OP_WAKE:    wake();
        default:    do_op(op);
      endcase
    end
  endtask

  task automatic start_lanes();
    bit [31:0] info;
    rd(ADDR_INFO, info);
    if (info != 32'd2 && info != 32'd4) begin
      fail($sformatf("INFO reads %08h, expected LANES 2 or 4", info));
      info = 32'd4;
    end
    if (info != 32'(BUILD_LANES))
      fail($sformatf("INFO reads %08h, built for LANES %0d", info, BUILD_LANES));
    lanes       = int'(info);
    model.lanes = lanes;
    sweep_len   = model.refresh_cycles();
  endtask

  task automatic power_on();
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    rst_n = 1'b1;
    model.reset();
    mode = CHECK_FULL;
    start_lanes();
  endtask

  // main
  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    model = new(4);
    power_on();
    gen = new(lanes);
    judge_frames = (test == "run_edges");
    case (test)
      "workload":     gen.build_workload();
      "virus":        gen.build_virus();
      "sram":         gen.build_sram();
      "regs":         gen.build_regs();
      "maps":         gen.build_maps();
      "overrun":      gen.build_overrun();
      "startup":      gen.build_startup();
      "run_edges":    gen.build_run_edges();
      "reset_mid":    gen.build_reset_mid();
      "reset_random": gen.build_reset_random();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    run_steps();

    // let the last frame finish
    while (cycle < stream_start + FRAME_BYTES + 8)
      @(negedge core_clk);
    for (int k = 0; k < 4; k++)
      if (run_length[k] > run_max) run_max = run_length[k];
    if (frames == 0)
      fail("no frame was checked");
    $display("link weights compared: %0d, of disabled elements %0d, with a non-zero gain or phase code %0d",
             weights_compared, weights_disabled, weights_coded);
    $display("disabled weights by cause: position enable low %0d, sweep enable low %0d", weights_off_position,
             weights_off_sweep);
    if (weights_coded == 0)
      fail("no compared weight of a disabled element had a non-zero gain or phase code");
    $display("enabled weights compared by gain sum: 27 %0d, 28 %0d, 29 %0d, 30 %0d, 31 %0d, above 31 %0d",
             enabled_gain_sums[27], enabled_gain_sums[28], enabled_gain_sums[29], enabled_gain_sums[30],
             enabled_gain_sums[31], enabled_with_sum(32, 62));
    $display("weights of rewritten elements whose two calibration words both sum above 28: %0d",
             enabled_gain_sums[63]);
    $display("disabled weights with a gain sum above 28: %0d", disabled_over_ceiling);
    if (enabled_with_sum(29, 63) == 0)
      fail("no compared weight of an enabled element had a gain sum above 28");
    if (test == "sram" && (enabled_gain_sums[27] == 0 || enabled_gain_sums[28] == 0 || enabled_gain_sums[29] == 0 ||
                           enabled_gain_sums[30] == 0 || enabled_gain_sums[31] == 0 ||
                           enabled_with_sum(32, 62) == 0 || disabled_over_ceiling == 0))
      fail("a gain sum of the ceiling cases was not compared on the links");
    if (run_max != FRAME_BYTES)
      fail($sformatf("longest link_valid run %0d cycles, expected %0d", run_max, FRAME_BYTES));
    if (status_reads != 0 && refresh_max != sweep_len)
      fail($sformatf("largest REFRESH_LEN %0d, expected %0d", refresh_max, sweep_len));
    if (test == "run_edges") begin
      $display("frames judged by their sweep's start: RUN 0 %0d, RUN 1 without full reseed or memory %0d, enabled %0d",
               judged_off_run, judged_off_memory, judged_on);
      if (judged_off_run == 0 || judged_off_memory == 0 || judged_on == 0)
        fail("a sweep enable case of run_edges was not judged on the links");
    end
    if (test == "overrun" && starts_ignored != 2)
      fail($sformatf("%0d sc_start pulses ignored, expected 2", starts_ignored));
    if (test == "regs") begin
      $display("RESEED around the take: %0d slots took the old value, %0d the new one", late_seen_old,
               late_seen_new);
      $display("ATT_CLR around the take: %0d slots kept the clear for the next take, %0d took it", clear_seen_old,
               clear_seen_new);
      if (clear_seen_old == 0 || clear_seen_new == 0)
        fail("ATT_CLR around the take did not meet both sides of the take");
    end
    $display("test %s: LANES %0d, %0d frames, %0d reads, %0d cycles", test, lanes, frames, reads, cycle);
    if (test == "workload") begin
      $display("FIGURE link_cycles %0d", run_max);
      $display("FIGURE refresh_cycles %0d", refresh_max);
    end
    if (test == "virus") begin
      if (virus_from_ns < 0.0)
        fail("no virus window was marked");
      $display("virus window: link weights compared %0d, of disabled elements %0d", window_compared, window_disabled);
      $display("virus window: weights of enabled elements with a gain sum above 28 %0d", window_over_ceiling);
      if (window_compared == 0)
        fail("the virus window streamed no weight");
      if (window_over_ceiling == 0)
        fail("no weight in the virus window had a gain sum above 28");
      $display("FIGURE virus_from_ns %0d", $rtoi(virus_from_ns));
      $display("FIGURE virus_to_ns %0d", $rtoi(virus_to_ns));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
