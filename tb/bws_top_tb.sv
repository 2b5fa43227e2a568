`timescale 1ns/1ps

module bws_top_tb;

  import bws_model_pkg::*;
  import bws_top_model_pkg::*;

  localparam int AXI_TIMEOUT = 3000;

  // clocks and resets
  realtime period_ns = 1.0;
  logic    core_clk  = 1'b0;
  logic    ctl_clk   = 1'b0;
  bit      ctl_phase = 1'b0;
  realtime ctl_fall_time = -1.0;
  logic    core_rst_n = 1'b1;
  logic    ctl_rst_n  = 1'b1;

  // ports
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [15:0] s_axi_awaddr  = '0;
  logic [2:0]  s_axi_awprot  = '0;
  logic        s_axi_wvalid  = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready  = 1'b1;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [15:0] s_axi_araddr  = '0;
  logic [2:0]  s_axi_arprot  = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready  = 1'b1;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         irq;
  logic        slot_strobe   = 1'b0;
  logic [31:0] slot_time     = '0;
  wire  [31:0] link_valid;
  wire  [255:0] link_data;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [8:0]  scan_in       = '0;
  wire  [8:0]  scan_out;

  bws_top dut (
    .core_clk      (core_clk),
    .ctl_clk       (ctl_clk),
    .core_rst_n    (core_rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .slot_strobe   (slot_strobe),
    .slot_time     (slot_time),
    .link_valid    (link_valid),
    .link_data     (link_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // models
  chip_model chip = new();

  // lane count of the build under test, never taken from INFO
`ifdef BWS_LANES
  localparam int BUILD_LANES = `BWS_LANES;
`else
  localparam int BUILD_LANES = 4;
`endif
  int        lanes = BUILD_LANES;

  // bookkeeping
  string  test = "workload";
  int     seed = 1;
  bit     verbose = 1'b0;
  int     errors = 0;
  longint cycle = 0;
  longint ctl_cycle = 0;

  // a frame rule is shown past the limit, because the byte compares of the same frame come first
  function automatic void fail(string message, bit past_limit = 1'b0);
    errors++;
    if (errors <= 40 || past_limit)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // one source for both clocks: ctl_clk rises on every other core_clk rising edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk  = 1'b1;
      ctl_clk   = !ctl_phase;
      ctl_phase = !ctl_phase;
      if (!ctl_clk)
        ctl_fall_time = $realtime;
      #(period_ns / 2.0);
      core_clk  = 1'b0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ctl_clk) ctl_cycle <= ctl_cycle + 1;

  // core_clk edge n is a ctl_clk edge when n is odd; the period as simulated, after rounding to the precision
  realtime core_period = 0.0;
  initial begin
    realtime first_rise;
    @(posedge core_clk);
    first_rise = $realtime;
    @(posedge core_clk);
    core_period = $realtime - first_rise;
  end

  // clock relation
  longint last_ctl_rise = -1;
  always @(posedge ctl_clk) begin
    if (core_clk !== 1'b1)
      fail("ctl_clk rises without a core_clk rising edge");
    if (last_ctl_rise >= 0 && cycle - last_ctl_rise != 2)
      fail($sformatf("ctl_clk rising edges %0d core edges apart", cycle - last_ctl_rise));
    last_ctl_rise = cycle;
  end

  // link monitor: values seen at a falling edge are those after edge 'cycle'

  longint   frame_first = -10;
  longint   frame_last  = -20;
  longint   latency_offset = 5;
  longint   first_strobe_edge = -1;
  int       slot_latency = -1;
  int       run_length [32];
  int       longest_run = 0;
  bit       link_check_on = 1'b0;
  bit       xcheck_on = 1'b0;
  longint   bytes_compared = 0;
  longint   bytes_nonzero = 0;
  int       writes_done = 0;
  int       reads_done = 0;

  // non-zero bytes of each slice's links in the frame of the last accepted strobe
  int       frames_started = 0;
  int       slice_bytes_set [8] = '{default: 0};

  // weights of disabled elements by cause, and of those whose gain or phase code is compared non-zero
  localparam bit [1:0] ON = 2'd0, OFF_POSITION = 2'd1, OFF_SWEEP = 2'd2;
  bit [1:0] bank_disabled [8][2][4][LINK_WEIGHTS];
  bit       bank_coded [8][2][4][LINK_WEIGHTS];
  bit       frame_swept [32];
  bit [1:0] frame_disabled [32][LINK_WEIGHTS];
  bit       frame_coded [32][LINK_WEIGHTS];
  longint   weights_compared = 0;
  longint   weights_disabled = 0;
  longint   weights_off_position = 0;
  longint   weights_off_sweep = 0;
  longint   weights_coded = 0;

  // gain sums of the calibration words behind the compared weights
  int       bank_gain_sum [8][2][4][LINK_WEIGHTS];
  int       frame_gain_sum [32][LINK_WEIGHTS];
  longint   enabled_gain_sums [63] = '{default: 0};
  longint   disabled_over_ceiling = 0;

  // weights streamed in the virus window
  longint   window_from = -1;
  longint   window_compared = 0;
  longint   window_disabled = 0;
  longint   window_over_ceiling = 0;

  always @(negedge core_clk) begin
    if (slot_latency < 0 && first_strobe_edge >= 0) begin
      if (link_valid[0] === 1'b1) begin
        slot_latency = int'(cycle + 1 - first_strobe_edge);
        if (slot_latency != 6) begin
          fail($sformatf("slot latency %0d cycles, the slot timeline gives 6", slot_latency));
          frame_first += longint'(slot_latency) - 1 - latency_offset;
          frame_last  += longint'(slot_latency) - 1 - latency_offset;
          latency_offset = longint'(slot_latency) - 1;
        end
      end else if (cycle + 1 - first_strobe_edge > 12) begin
        fail("no frame within 12 cycles of the first accepted strobe");
        slot_latency = 0;
      end
    end
    if (link_check_on && !(slot_latency < 0 && first_strobe_edge >= 0)) begin
      for (int l = 0; l < 32; l++) begin
        bit       expect_valid;
        bit [7:0] expect_byte, care;
        expect_valid = cycle >= frame_first && cycle <= frame_last;
        expect_byte  = expect_valid ? chip.frame_bytes[l][cycle - frame_first] : 8'd0;
        care         = expect_valid ? chip.frame_care[l][cycle - frame_first] : 8'hFF;
        if (link_valid[l] !== expect_valid)
          fail($sformatf("link %0d valid %b, expected %b (frame byte %0d)", l, link_valid[l], expect_valid,
                         cycle - frame_first));
        else if (expect_valid)
          bytes_compared++;
        if (expect_valid && expect_byte != 8'd0)
          bytes_nonzero++;
        if (expect_valid && link_valid[l] === 1'b1)
          count_weight(l, int'(cycle - frame_first));
        if (link_valid[l] === expect_valid && ((link_data[8*l +: 8] ^ expect_byte) & care) !== 8'd0)
          fail($sformatf("link %0d byte %0d is %h, expected %h (mask %h)", l, cycle - frame_first,
                         link_data[8*l +: 8], expect_byte, care));
      end
    end
    for (int l = 0; l < 32; l++) begin
      if (link_valid[l] === 1'b1 && link_data[8*l +: 8] !== 8'd0)
        slice_bytes_set[l / 4]++;
      if (link_valid[l] === 1'b1) begin
        run_length[l]++;
      end else begin
        if (run_length[l] > longest_run)
          longest_run = run_length[l];
        run_length[l] = 0;
      end
    end
  end

  // a weight is counted with the byte that completes it
  function automatic void count_weight(int link, int index);
    int w;
    if (!frame_swept[link] || index % 3 == 0)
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
    if (frame_disabled[link][w] == ON)
      enabled_gain_sums[frame_gain_sum[link][w]]++;
    else if (frame_gain_sum[link][w] > 28)
      disabled_over_ceiling++;
    if (window_from >= 0 && cycle >= window_from && cycle < window_from + 128) begin
      window_compared++;
      if (frame_disabled[link][w] != ON)
        window_disabled++;
      else if (frame_gain_sum[link][w] > 28)
        window_over_ceiling++;
    end
  endfunction

  function automatic longint enabled_with_sum(int low, int high);
    longint count;
    count = 0;
    for (int g = low; g <= high; g++)
      count += enabled_gain_sums[g];
    return count;
  endfunction

  // disabled elements of the banks swept at this start, then the banks that the new frames stream;
  // a take that swept nothing has cleared the back bank, and phase bits of an unknown
  // accumulator are masked, because the model does not know them
  function automatic void note_launch();
    foreach (chip.slices[s]) begin
      bws_slice_model slice;
      int             back;
      slice = chip.slices[s];
      back  = slice.front ^ 1;
      if (slice.bank_valid[back]) begin
        for (int k = 0; k < 4; k++) begin
          for (int w = 0; w < LINK_WEIGHTS; w++) begin
            int        e;
            bit [2:0]  set;
            bit [11:0] codes;
            e     = 16 * k + (w >> 3);
            set   = map_set(slice.swept_set_map, w & 7);
            codes = quantize(slice.acc[e][set], slice.cal[e], 1'b1, 1'b1) & slice.bank_care[back][k][w] &
                    (slice.acc_known[e][set] ? 12'hFFF : 12'hFC0);
            bank_disabled[s][back][k][w] = !slice.pos[e][20] ? OFF_POSITION :
                                           !slice.swept_sweep_enable ? OFF_SWEEP : ON;
            bank_coded[s][back][k][w]    = codes[10:0] != 11'd0;
            bank_gain_sum[s][back][k][w] = int'(slice.cal[e][9:5]) + int'(slice.cal[e][4:0]);
          end
        end
      end
      for (int k = 0; k < 4; k++) begin
        frame_swept[4*s + k]    = slice.bank_valid[slice.front];
        frame_disabled[4*s + k] = bank_disabled[s][slice.front][k];
        frame_coded[4*s + k]    = bank_coded[s][slice.front][k];
        frame_gain_sum[4*s + k] = bank_gain_sum[s][slice.front][k];
      end
    end
  endfunction

  // unknown outputs after reset
  always @(negedge core_clk) begin
    if (xcheck_on) begin
      if ($isunknown({link_valid, link_data, irq, s_axi_awready, s_axi_wready, s_axi_arready,
                      s_axi_bvalid, s_axi_rvalid, scan_out}))
        fail("unknown value on a control or link output");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail("unknown bresp");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))
        fail($sformatf("unknown rresp or rdata reading %h", s_axi_araddr));
    end
  end

  // AXI protocol and reset outcomes

  int  aw_count, w_count, b_count, ar_count, r_count;
  int  core_reset_ctl_edges = 0;
  int  ctl_reset_ctl_edges = 0;
  int  ctl_release_ctl_edges = 100;
  longint last_ctl_edge = 0;
  bit  prev_bwait, prev_rwait;
  bit [1:0]  prev_bresp, prev_rresp;
  bit [31:0] prev_rdata;
  bit  stall_hold_free = 1'b0;

  // Edges of a core reset are core_clk numbers, edge 1 being the first after core_rst_n moves. The
  // model takes the reset at its release, because strobes sampled before the 4th edge still launch
  // a frame from the state before it, and no access is answered from the 2nd ctl_clk edge on.
  longint core_fall_edge = -100;
  longint core_rise_edge = -100;

  always @(posedge core_rst_n) begin
    core_rise_edge = cycle + 1;
    if (xcheck_on)
      chip.reset();
  end

  // first ctl_clk edge after the control reset is released
  longint ctl_rise_edge = -100;

  always @(posedge ctl_rst_n) ctl_rise_edge = next_ctl_edge(cycle + 1);

  // the protocol is judged from the power-up reset on, since the state before it is arbitrary
  always @(posedge ctl_clk) begin
    longint edge_number;
    bit     request_handshake, response_handshake;
    edge_number = cycle + 1;
    request_handshake  = (s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_wvalid && s_axi_wready === 1'b1) ||
                         (s_axi_arvalid && s_axi_arready === 1'b1);
    response_handshake = (s_axi_bvalid === 1'b1 && s_axi_bready) || (s_axi_rvalid === 1'b1 && s_axi_rready);

    // a response still valid at the 4th edge of a control reset completes at that edge
    if (xcheck_on) begin
      if ((request_handshake || response_handshake) &&
          ((!core_rst_n && core_reset_ctl_edges >= 2) || (core_rst_n && edge_number <= core_rise_edge + 4)))
        fail("core reset: AXI handshake at ctl_clk edge 3 or later, before the core registers are out of it");
      if (request_handshake && ((!ctl_rst_n && ctl_reset_ctl_edges >= 3) || (ctl_rst_n && ctl_release_ctl_edges < 4)))
        fail("control reset: AW, W or AR handshake at ctl_clk edge 4 or later, before its registers are out of it");
    end
    if (!ctl_rst_n || !xcheck_on) begin
      aw_count = 0;
      w_count  = 0;
      b_count  = 0;
      ar_count = 0;
      r_count  = 0;
      prev_bwait = 1'b0;
      prev_rwait = 1'b0;
    end else begin
      if (prev_bwait && !stall_hold_free && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== prev_bresp))
        fail("bvalid or bresp changed before the handshake");
      if (prev_rwait && !stall_hold_free &&
          (s_axi_rvalid !== 1'b1 || s_axi_rresp !== prev_rresp || s_axi_rdata !== prev_rdata))
        fail("rvalid, rresp or rdata changed before the handshake");
      if (s_axi_awvalid && s_axi_awready === 1'b1) aw_count++;
      if (s_axi_wvalid && s_axi_wready === 1'b1) w_count++;
      if (s_axi_arvalid && s_axi_arready === 1'b1) ar_count++;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if (b_count >= aw_count || b_count >= w_count)
          fail("write response without a write");
        b_count++;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        if (r_count >= ar_count)
          fail("read response without a read");
        r_count++;
      end
      prev_bwait = s_axi_bvalid === 1'b1 && !s_axi_bready;
      prev_rwait = s_axi_rvalid === 1'b1 && !s_axi_rready;
      prev_bresp = s_axi_bresp;
      prev_rresp = s_axi_rresp;
      prev_rdata = s_axi_rdata;
    end
    core_reset_ctl_edges  = core_rst_n ? 0 : core_reset_ctl_edges + 1;
    ctl_reset_ctl_edges   = ctl_rst_n ? 0 : ctl_reset_ctl_edges + 1;
    ctl_release_ctl_edges = !ctl_rst_n ? 0 : (ctl_release_ctl_edges < 100) ? ctl_release_ctl_edges + 1 : 100;
    last_ctl_edge         = edge_number;
  end

  // ready, valid and irq outputs after the edges of the Resets tables
  always @(negedge ctl_clk) begin
    if (xcheck_on) begin
      if (((!core_rst_n && core_reset_ctl_edges >= 2) || (core_rst_n && last_ctl_edge < core_rise_edge + 4)) &&
          {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'd0)
        fail("core reset: AXI ready output high after ctl_clk edge 2, before the core registers are out of it");
      if (!core_rst_n && core_reset_ctl_edges >= 4 && irq !== 1'b0)
        fail("core reset: irq high after ctl_clk edge 4");
      if (((!ctl_rst_n && ctl_reset_ctl_edges >= 3) || (ctl_rst_n && ctl_release_ctl_edges < 4)) &&
          {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'd0)
        fail("control reset: AXI ready output high after ctl_clk edge 3, before its registers are out of it");
      if (((!ctl_rst_n && ctl_reset_ctl_edges >= 4) || (ctl_rst_n && ctl_release_ctl_edges < 4)) &&
          {s_axi_bvalid, s_axi_rvalid, irq} !== 3'd0)
        fail("control reset: AXI valid output or irq high after ctl_clk edge 4, before its registers are out of it");
    end
  end

  // AXI master on the falling edges of ctl_clk

  // One write server and one read server drive the bus, so that the protocol code is
  // elaborated once. A request posted in the time step of a ctl_clk falling edge starts at
  // that edge, which makes a sequence of writes back to back.

  bit        ready_stalls = 1'b0;
  bit        write_request = 1'b0;
  bit [15:0] write_addr;
  bit [31:0] write_data;
  bit [3:0]  write_strobes;
  int        write_aw_delay, write_w_delay;
  bit [1:0]  write_resp;
  bit        write_dropped;
  bit        read_request = 1'b0;
  bit [15:0] read_addr;
  bit [31:0] read_data;
  bit [1:0]  read_resp;
  bit        read_dropped;

  initial forever begin
    bit aw_done, w_done, b_done, aw_hs, w_hs, b_hs;
    int n;
    wait (write_request);
    if ($realtime != ctl_fall_time)
      @(negedge ctl_clk);
    aw_done       = 1'b0;
    w_done        = 1'b0;
    b_done        = 1'b0;
    n             = 0;
    write_resp    = 2'b11;
    write_dropped = 1'b0;
    while (!b_done) begin
      if (!ctl_rst_n) begin
        write_dropped = 1'b1;
        break;
      end
      if (!aw_done) begin
        s_axi_awvalid = n >= write_aw_delay;
        s_axi_awaddr  = write_addr;
      end
      if (!w_done) begin
        s_axi_wvalid = n >= write_w_delay;
        s_axi_wdata  = write_data;
        s_axi_wstrb  = write_strobes;
      end
      s_axi_bready = !ready_stalls || ($urandom_range(3) != 0);
      aw_hs = s_axi_awvalid && s_axi_awready === 1'b1;
      w_hs  = s_axi_wvalid && s_axi_wready === 1'b1;
      b_hs  = s_axi_bvalid === 1'b1 && s_axi_bready && (aw_done || aw_hs) && (w_done || w_hs);
      if (b_hs)
        write_resp = s_axi_bresp;
      @(negedge ctl_clk);
      if (aw_hs) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_hs) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (b_hs)
        b_done = 1'b1;
      if (!ctl_rst_n) begin
        write_dropped = 1'b1;
        break;
      end
      if (++n > AXI_TIMEOUT) begin
        fail($sformatf("write to %h hangs", write_addr));
        write_resp = 2'b11;
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    write_request = 1'b0;
  end

  initial forever begin
    bit ar_done, r_done, ar_hs, r_hs;
    int n;
    wait (read_request);
    if ($realtime != ctl_fall_time)
      @(negedge ctl_clk);
    ar_done      = 1'b0;
    r_done       = 1'b0;
    n            = 0;
    read_resp    = 2'b11;
    read_data    = '0;
    read_dropped = 1'b0;
    while (!r_done) begin
      if (!ctl_rst_n) begin
        read_dropped = 1'b1;
        break;
      end
      if (!ar_done) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = read_addr;
      end
      s_axi_rready = !ready_stalls || ($urandom_range(3) != 0);
      ar_hs = s_axi_arvalid && s_axi_arready === 1'b1;
      r_hs  = s_axi_rvalid === 1'b1 && s_axi_rready && (ar_done || ar_hs);
      if (r_hs) begin
        read_data = s_axi_rdata;
        read_resp = s_axi_rresp;
      end
      @(negedge ctl_clk);
      if (ar_hs) begin
        ar_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (r_hs)
        r_done = 1'b1;
      if (!ctl_rst_n) begin
        read_dropped = 1'b1;
        break;
      end
      if (++n > AXI_TIMEOUT) begin
        fail($sformatf("read of %h hangs", read_addr));
        read_resp = 2'b11;
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    read_request  = 1'b0;
  end

  task automatic axi_write(input bit [15:0] addr, input bit [31:0] data, output bit [1:0] resp,
                           input bit [3:0] strobes = 4'hF, input int aw_delay = 0, input int w_delay = 0);
    write_addr     = addr;
    write_data     = data;
    write_strobes  = strobes;
    write_aw_delay = aw_delay;
    write_w_delay  = w_delay;
    write_request  = 1'b1;
    wait (!write_request);
    resp = write_resp;
    writes_done++;
  endtask

  task automatic axi_read(input bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp);
    read_addr    = addr;
    read_request = 1'b1;
    wait (!read_request);
    reads_done++;
    data = read_data;
    resp = read_resp;
  endtask

  // register map and model updates

  localparam bit [15:0] TOP_ID = 16'h0000, TOP_CTRL = 16'h0004, TOP_IRQ_EN = 16'h000C,
                        TOP_SLOT_NOW = 16'h0010, TOP_HO_SLOT = 16'h0014, TOP_HO_MAP = 16'h0018,
                        TOP_SET_MAP = 16'h001C, TOP_RESEED_REQ = 16'h0020, TOP_RATE_X = 16'h0080;

  bit [15:0] top_rw_registers [5] = '{TOP_CTRL, TOP_IRQ_EN, TOP_HO_SLOT, TOP_HO_MAP, TOP_RESEED_REQ};

  function automatic bit [15:0] slice_addr(int s, bit [9:0] word);
    return 16'h8000 + 16'(s) * 16'h1000 + {4'd0, word, 2'b00};
  endfunction

  function automatic bit [15:0] all_addr(bit [9:0] word);
    return 16'h4000 + {4'd0, word, 2'b00};
  endfunction

  task automatic wr(bit [15:0] addr, bit [31:0] data);
    bit [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== chip.expected_resp(addr, 1'b1, 4'hF))
      fail($sformatf("write %h to %h answered %b", data, addr, resp));
    if (resp === OKAY)
      chip.write(addr, data, cycle);
  endtask

  task automatic rd(bit [15:0] addr, output bit [31:0] data);
    bit [1:0]  resp;
    bit [31:0] expected, care;
    axi_read(addr, data, resp);
    chip.read(addr, cycle, expected, care);
    if (resp !== chip.expected_resp(addr, 1'b0, 4'hF))
      fail($sformatf("read of %h answered %b", addr, resp));
    else if (((data ^ expected) & care) !== 32'd0)
      fail($sformatf("read of %h returned %h, expected %h (mask %h)", addr, data, expected, care));
  endtask

  task automatic rd_check(bit [15:0] addr);
    bit [31:0] data;
    rd(addr, data);
  endtask

  task automatic check_irq();
    bit level, known;
    repeat (8) @(negedge ctl_clk);
    level = chip.irq_level(cycle, known);
    if (known && irq !== level)
      fail($sformatf("irq %b, STATUS %b and IRQ_EN %b", irq, chip.top.status, chip.top.irq_en));
  endtask

  task automatic clear_status();
    wr(all_addr(ADDR_STATUS), 32'h0001_0000);
    wr(TOP_STATUS, 32'h3F);
  endtask

  // irq level once the expected value has been steady for 16 cycles
  longint irq_steady_since = 0;
  bit     irq_expected = 1'b0;
  longint last_strobe_cycle = -100;

  always @(negedge ctl_clk) begin
    bit level, known;
    level = chip.irq_level(cycle, known);
    if (!known || !core_rst_n || !ctl_rst_n || level != irq_expected ||
        (write_request && (write_addr == TOP_STATUS || write_addr == TOP_IRQ_EN || write_addr == TOP_CTRL ||
                           write_addr >= 16'h4000)) ||
        cycle - last_strobe_cycle < 16)
      irq_steady_since = cycle;
    irq_expected = level;
    if (link_check_on && cycle - irq_steady_since >= 16 && irq !== level)
      fail($sformatf("irq %b, STATUS %b and IRQ_EN %b", irq, chip.top.status, chip.top.irq_en));
  end

  // strobe server: the port register samples the strobe at strobe_edge

  bit        strobe_request = 1'b0;
  longint    strobe_edge;
  bit [31:0] strobe_slot;
  int        strobe_high;
  bit        strobe_accepted;

  initial forever begin
    wait (strobe_request);
    do @(negedge core_clk); while (cycle + 1 < strobe_edge);
    if (cycle + 1 != strobe_edge)
      fail($sformatf("strobe for edge %0d driven late", strobe_edge));
    slot_strobe = 1'b1;
    slot_time   = strobe_slot;
    last_strobe_cycle = cycle;
    strobe_accepted = !strobe_cut(cycle + 1) && chip.strobe(cycle + 1, strobe_slot);
    if (verbose)
      $display("cycle %0d: strobe slot %0d for edge %0d %s", cycle, strobe_slot, cycle + 1,
               strobe_accepted ? "accepted" : "ignored");
    if (strobe_accepted) begin
      note_launch();
      frame_first = cycle + 1 + latency_offset;
      frame_last  = frame_first + FRAME_BYTES - 1;
      if (!core_rst_n && frame_last > core_fall_edge + 6)
        frame_last = core_fall_edge + 6;
      frames_started++;
      foreach (slice_bytes_set[s]) slice_bytes_set[s] = 0;
      if (first_strobe_edge < 0)
        first_strobe_edge = cycle + 1;
    end
    @(negedge core_clk);
    slot_time = $urandom;
    repeat (strobe_high - 1) @(negedge core_clk);
    slot_strobe    = 1'b0;
    strobe_request = 1'b0;
  end

  task automatic strobe_at(longint edge0, bit [31:0] slot, int high_cycles, output bit accepted);
    strobe_edge    = edge0;
    strobe_slot    = slot;
    strobe_high    = high_cycles;
    strobe_request = 1'b1;
    wait (!strobe_request);
    accepted = strobe_accepted;
  endtask

  task automatic strobe_expect(longint edge0, bit [31:0] slot, bit expect_accept);
    bit accepted;
    strobe_at(edge0, slot, 1, accepted);
    if (accepted != expect_accept)
      fail($sformatf("bench schedule: strobe at %0d %s", edge0, accepted ? "accepted" : "ignored"));
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target) @(negedge core_clk);
  endtask

  // resets

  // link_valid is low after the 8th edge, at which the slice registers take the reset
  task automatic assert_core_reset();
    core_rst_n     = 1'b0;
    core_fall_edge = cycle + 1;
    if (frame_last > core_fall_edge + 6)
      frame_last = core_fall_edge + 6;
  endtask

  // strobes sampled from the 4th edge of a core reset to the 4th edge after its release are ignored; a
  // release edge older than the fall is one not noted yet in this time step
  function automatic bit strobe_cut(longint edge_number);
    return edge_number >= core_fall_edge + 3 &&
           (!core_rst_n || core_rise_edge < core_fall_edge || edge_number <= core_rise_edge + 3);
  endfunction

  task automatic assert_ctl_reset();
    ctl_rst_n     = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  // Phases of a reset input after a ctl_clk edge, which is an odd core_clk edge: just after it, between
  // edges, just before and just after the core_clk edge between, and just before the next ctl_clk edge
  localparam int RESET_PHASES = 6;

  function automatic realtime phase_offset(int phase);
    case (phase)
      0:       return 0.001;
      1:       return core_period / 2.0;
      2:       return core_period - 0.001;
      3:       return core_period + 0.001;
      4:       return core_period * 1.5;
      default: return 2.0 * core_period - 0.001;
    endcase
  endfunction

  function automatic longint next_ctl_edge(longint from);
    return from[0] ? from : from + 1;
  endfunction

  task automatic wait_phase(longint ctl_edge, int phase);
    if (cycle >= ctl_edge)
      fail($sformatf("bench schedule: ctl_clk edge %0d has passed", ctl_edge));
    while (cycle < ctl_edge - 1) @(negedge core_clk);
    @(posedge ctl_clk);
    #(phase_offset(phase));
  endtask

  // without a phase the reset is asserted at a falling edge of core_clk
  task automatic core_reset(int cycles = 8, int phase = -1);
    if (phase < 0)
      @(negedge core_clk);
    else
      wait_phase(next_ctl_edge(cycle + 1), phase);
    assert_core_reset();
    #(cycles * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic ctl_reset(int ctl_cycles = 5, int phase = -1);
    if (phase < 0)
      @(negedge core_clk);
    else
      wait_phase(next_ctl_edge(cycle + 1), phase);
    assert_ctl_reset();
    #(2 * ctl_cycles * core_period);
    ctl_rst_n = 1'b1;
  endtask

  // software bring-up

  bit [31:0] first_slot;
  bit [23:0] rates [3];

  function automatic bit [15:0] large_rate(bit negative);
    bit [15:0] magnitude;
    magnitude = 16'h4000 + 16'($urandom_range(16'h3FFF));
    return negative ? -magnitude : magnitude;
  endfunction

  bit [31:0] t0 [8];
  bit [4:0]  spacing [8] = '{5'd0, 5'd1, 5'd2, 5'd3, 5'd16, 5'd4, 5'd1, 5'd2};

  // a repeated bring-up keeps the memories and the track timing of the first
  task automatic bring_up(int slots, bit alternating = 1'b0, bit reuse = 1'b0, bit tables_only = 1'b0);
    bit        needed [256];
    bit [31:0] data;
    bit [63:0] knot;

    // track timing, set 0 wraps past knot 31
    if (!reuse) begin
      t0[0] = first_slot + 2 - 29;
      for (int s = 1; s < 8; s++)
        t0[s] = first_slot + 2 - 32'($urandom_range(1 << (spacing[s] < 5 ? spacing[s] + 4 : 15)));
    end
    foreach (needed[i]) needed[i] = 1'b0;
    for (int p = 0; p <= slots + 2; p++) begin
      for (int s = 0; s < 8; s++) begin
        bit [4:0]  k;
        bit [15:0] f;
        knot_and_fraction(first_slot + 2 + 32'(p), t0[s], spacing[s], k, f);
        needed[{3'(s), k}] = 1'b1;
        needed[{3'(s), 5'(k + 1)}] = 1'b1;
      end
    end

    if (!reuse) begin
      rd(slice_addr(0, ADDR_INFO), data);
      if (data[3:0] != 4'd2 && data[3:0] != 4'd4)
        fail($sformatf("INFO.LANES is %0d", data[3:0]));

      // tracks for every slice, then per-slice knots of set s in slice s
      for (int i = 0; i < 256; i++) begin
        if (needed[i]) begin
          knot[63:48] = 16'($urandom);
          knot[47:32] = 16'($urandom);
          knot[31:16] = alternating ? large_rate(i[0]) : 16'($urandom);
          knot[15:0]  = alternating ? large_rate(!i[0]) : 16'($urandom);
          wr(all_addr({1'b0, 8'(i), 1'b0}), knot[31:0]);
          wr(all_addr({1'b0, 8'(i), 1'b1}), knot[63:32]);
        end
      end
      for (int s = 0; s < 8; s++) begin
        for (int k = 0; k < 32; k++) begin
          if (needed[{3'(s), 5'(k)}] && $urandom_range(1) != 0) begin
            knot = {$urandom, $urandom};
            wr(slice_addr(s, {1'b0, 3'(s), 5'(k), 1'b0}), knot[31:0]);
            wr(slice_addr(s, {1'b0, 3'(s), 5'(k), 1'b1}), knot[63:32]);
          end
        end
      end

      // positions and calibration
      for (int e = 0; e < 64; e++) begin
        wr(all_addr(ADDR_POS + 10'(e)), {11'd0, ($urandom_range(7) != 0), 20'($urandom)});
        wr(all_addr(ADDR_CAL + 10'(e)), {11'd0, 21'($urandom)});
      end
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 8; i++)
          wr(slice_addr(s, ADDR_POS + 10'($urandom_range(63))), {11'd0, 1'b1, 20'($urandom)});
        for (int i = 0; i < 4; i++)
          wr(slice_addr(s, ADDR_CAL + 10'($urandom_range(63))), {11'd0, 21'($urandom)});
      end
    end

    // top registers
    for (int s = 0; s < 8; s++) begin
      wr(16'h0040 + 16'(8 * s), t0[s]);
      wr(16'h0044 + 16'(8 * s), {27'd0, spacing[s]});
      wr(16'h00C0 + 16'(8 * s), $urandom);
      wr(16'h00C4 + 16'(8 * s), {16'd0, 16'($urandom)});
    end
    for (int i = 0; i < 3; i++)
      wr(TOP_RATE_X + 16'(4 * i), {8'd0, 24'($urandom)});
    if (tables_only)
      return;
    wr(TOP_RESEED_REQ, 32'hFF);
    wr(all_addr(ADDR_CTRL), 32'd1);
    wr(TOP_CTRL, 32'd1);
  endtask

  // The slices take the next-slot registers once the sweep has ended, 512/LANES + 9 edges after their
  // sc_start input register, which loads 3 edges after the strobe's port register.
  function automatic longint take_edge();
    return longint'(3 + 512 / lanes + 9);
  endfunction

  // regular slots from edge start, one every SLOT_CYCLES
  task automatic run_slots(longint start, int first, int count);
    for (int n = first; n < first + count; n++)
      strobe_expect(start + SLOT_CYCLES * n, first_slot + 32'(n), 1'b1);
  endtask

  // runs

  int refresh_worst = 0;

  task automatic test_workload();
    longint start;
    bit [31:0] data;
    int slots = 14;
    bring_up(slots);
    start = cycle + 20;
    for (int n = 0; n < slots; n++) begin
      strobe_expect(start + SLOT_CYCLES * n, first_slot + 32'(n), 1'b1);
      wait_cycle(start + SLOT_CYCLES * n + 150);
      case (n)
        2: clear_status();
        3: begin
          rd_check(TOP_STATUS);
          rd_check(TOP_SLOT_NOW);
          rd_check(TOP_SET_MAP);
        end
        4, 5, 6, 7, 8, 9, 10, 11: begin
          rd(slice_addr(n - 4, ADDR_STATUS), data);
          if (int'(data[15:0]) > refresh_worst)
            refresh_worst = int'(data[15:0]);
          if (data[15:0] != 16'(512 / lanes + 8))
            fail($sformatf("slice %0d REFRESH_LEN %0d", n - 4, data[15:0]));
          rd_check(slice_addr(n - 4, ADDR_SET_MAP));
          rd_check(slice_addr(n - 4, ADDR_RESEED));
          rd_check(slice_addr(n - 4, ADDR_KNOT + 10'(n - 4)));
          rd_check(slice_addr(n - 4, ADDR_ATT_U + 10'(n - 4)));
          rd_check(slice_addr(n - 4, ADDR_ATT_V + 10'(11 - n)));
        end

        // shadow registers as the last preparation left them
        12: for (int i = 0; i < 8; i++) rd_check(slice_addr(6, ADDR_ATT_U + 10'(i)));
        13: for (int i = 0; i < 8; i++) rd_check(slice_addr(6, ADDR_ATT_V + 10'(i)));
        default: rd_check(TOP_STATUS);
      endcase
    end
    wait_cycle(start + SLOT_CYCLES * slots + 100);
    rd_check(TOP_STATUS);
    check_irq();
    $display("FIGURE slot_latency_cycles %0d", slot_latency);
    $display("FIGURE refresh_cycles %0d", refresh_worst);
  endtask

  bit virus_done;

  task automatic test_virus();
    longint start;
    int slots = 10;
    bring_up(slots, 1'b1);
    start = cycle + 20;
    virus_done = 1'b0;
    fork
      begin
        for (int n = 0; n < slots; n++) begin
          strobe_expect(start + SLOT_CYCLES * n, first_slot + 32'(n), 1'b1);
          if (n == 6) begin
            window_from = start + SLOT_CYCLES * n + 4;
            $display("FIGURE virus_from_ns %0d", longint'((start + SLOT_CYCLES * n + 4) * period_ns));
            $display("FIGURE virus_to_ns %0d", longint'((start + SLOT_CYCLES * n + 4 + 128) * period_ns));
          end
        end
        wait_cycle(start + SLOT_CYCLES * slots);
        virus_done = 1'b1;
      end
      begin
        int item = 0;
        while (!virus_done) begin
          int s, e;
          bit [9:0] word;
          s = item % 8;
          e = (item / 8) % 64;
          case ((item / 512) % 3)
            0: word = ADDR_POS + 10'(e);
            1: word = ADDR_CAL + 10'(e);
            default: word = {1'b0, 3'(s), 5'(e % 32), 1'(e / 32)};
          endcase
          // each rewrite stores the word the slice already holds
          if (word < 10'h200 && word[0])
            wr(slice_addr(s, word), chip.slices[s].track[word[8:1]][63:32]);
          else if (word < 10'h200)
            wr(slice_addr(s, word), chip.slices[s].track[word[8:1]][31:0]);
          else
            wr(slice_addr(s, word), chip.slices[s].read(word));
          if (word < 10'h200 && !word[0])
            wr(slice_addr(s, word + 10'd1), chip.slices[s].track[word[8:1]][63:32]);
          item++;
        end
      end
    join
    wait_cycle(cycle + 100);
  endtask

  // Calibration words around the gain ceiling of 28 in every link of every slice, the last two
  // on disabled elements. The sums are 27 to 32 and 62, with each field alone at 28, 29 and 31.
  task automatic write_gain_ceiling();
    bit [10:0] cases [12] = '{{1'b1, 5'd20, 5'd7}, {1'b1, 5'd14, 5'd14}, {1'b1, 5'd0, 5'd28},
                              {1'b1, 5'd15, 5'd14}, {1'b1, 5'd29, 5'd0}, {1'b1, 5'd1, 5'd29},
                              {1'b1, 5'd0, 5'd31}, {1'b1, 5'd16, 5'd15}, {1'b1, 5'd16, 5'd16},
                              {1'b1, 5'd31, 5'd31}, {1'b0, 5'd31, 5'd31}, {1'b0, 5'd13, 5'd17}};
    for (int k = 0; k < 4; k++) begin
      foreach (cases[i]) begin
        wr(all_addr(ADDR_POS + 10'(16 * k + i)), {11'd0, cases[i][10], 20'($urandom)});
        wr(all_addr(ADDR_CAL + 10'(16 * k + i)), {11'd0, 11'($urandom), cases[i][9:0]});
      end
    end
  endtask

  task automatic test_handover();
    longint start;
    bit [31:0] data;
    int slots = 22;
    bit [23:0] map_swap = 24'h688FAC;
    bit [23:0] map_late = 24'hB9833A;
    bit [23:0] map_far  = 24'h8755C3;

    // repeated sets: each later position sends the value its first position updated, so the
    // lanes forward sums one to five issues back (distance 4, then 1, 2 and 3, then 5 and 6)
    bit [23:0] map_pairs = 24'h688688;
    bit [23:0] map_near  = 24'h9BDD64;
    bit [23:0] map_wide  = 24'h7D6B1A;
    bring_up(slots);
    write_gain_ceiling();
    start = cycle + 20;
    for (int n = 0; n < slots; n++) begin
      strobe_expect(start + SLOT_CYCLES * n, first_slot + 32'(n), 1'b1);
      if (n == 13) begin
        // A loader write to the shadow SET_MAP that reaches the bus during the preparation
        // burst must wait for it, so it replaces the broadcast map for the next sweep. The
        // write is timed to the burst of this design, which runs from edge 39 to edge 92.
        wait_cycle(start + SLOT_CYCLES * n + 44);
        wr(all_addr(ADDR_SET_MAP), {8'd0, map_late});
        foreach (chip.slices[s])
          chip.slices[s].result_set_map = map_late;
      end
      wait_cycle(start + SLOT_CYCLES * n + 150);
      case (n)
        2: clear_status();
        3: begin
          wr(TOP_HO_SLOT, first_slot + 3 + 3);
          wr(TOP_HO_MAP, {8'hA5, map_swap});
          rd_check(TOP_SET_MAP);
          rd_check(TOP_HO_SLOT);
          rd_check(TOP_HO_MAP);
        end
        4: begin
          rd_check(TOP_SET_MAP);
          rd_check(TOP_STATUS);
          rd_check(slice_addr(5, ADDR_SET_MAP));
        end
        5: begin
          check_irq();
          wr(TOP_IRQ_EN, 32'h20);
          check_irq();
          wr(TOP_STATUS, 32'h20);
          check_irq();
        end
        6: begin
          wr(TOP_HO_SLOT, first_slot + 6 + 2);
          wr(TOP_HO_MAP, {8'd0, map_late});
          wr(TOP_IRQ_EN, 32'h04);
        end
        7: begin
          rd_check(TOP_STATUS);
          rd_check(TOP_SET_MAP);
          check_irq();
          wr(TOP_STATUS, 32'h04);
          wr(TOP_HO_SLOT, first_slot + 12);
          wr(TOP_HO_MAP, {8'd0, map_far});
        end
        8: rd_check(TOP_SET_MAP);
        9: begin
          rd_check(TOP_SET_MAP);
          rd_check(TOP_STATUS);
        end
        10: begin
          rd_check(TOP_SET_MAP);
          rd_check(TOP_STATUS);
        end
        11: begin
          rd_check(TOP_SET_MAP);
          rd_check(TOP_STATUS);
          wr(TOP_HO_SLOT, first_slot + 32'h4000_0100);
          wr(TOP_HO_MAP, {8'd0, map_late});
        end
        12: begin
          rd_check(TOP_SET_MAP);
          rd_check(TOP_STATUS);
          wr(TOP_HO_SLOT, first_slot + 32'h8000_0010);
        end
        13: begin
          rd_check(TOP_SET_MAP);
          rd_check(TOP_STATUS);
        end
        14: begin
          wr(TOP_HO_SLOT, first_slot + 17);
          wr(TOP_HO_MAP, {8'd0, map_pairs});
        end
        // attitude clears land after this slot's take and restart the sums at the next one
        15: begin
          wait_cycle(start + SLOT_CYCLES * n + take_edge() + 10);
          wr(all_addr(ADDR_ATT_CLR), 32'h0000_00A5);
          wr(slice_addr(4, ADDR_ATT_CLR), 32'hFFFF_FF18);
        end
        16: begin
          rd_check(TOP_SET_MAP);
          rd_check(TOP_STATUS);
          wr(TOP_HO_SLOT, first_slot + 19);
          wr(TOP_HO_MAP, {8'd0, map_near});
        end
        17: wr(TOP_RESEED_REQ, 32'hFF);
        18: begin
          rd_check(TOP_SET_MAP);
          wr(TOP_HO_SLOT, first_slot + 21);
          wr(TOP_HO_MAP, {8'd0, map_wide});
        end
        20: begin
          rd_check(TOP_SET_MAP);
          for (int i = 0; i < 8; i++)
            rd_check(slice_addr(i, ADDR_SET_MAP));
        end
        default: ;
      endcase
    end
    wait_cycle(start + SLOT_CYCLES * slots + 100);
    rd_check(TOP_STATUS);
  endtask

  // Slice SRAM reads and rewrites of the words the model holds, from the strobe at edge0 to
  // past the end of the interpolation. The core side reaches the slices in one parity of
  // core_clk, so a slot of each parity meets both phases of the prefetch and track reads.
  task automatic sram_traffic(longint edge0);
    for (int item = 0; cycle < edge0 + 200; item++) begin
      int       s;
      bit [9:0] word;
      s = item % 8;
      case (item % 3)
        0: word = ADDR_POS + 10'((7 * item) % 64);
        1: word = ADDR_CAL + 10'((5 * item) % 64);
        default: word = {1'b0, 8'(37 * item), 1'b0};
      endcase
      if (word < ADDR_POS) begin
        wr(slice_addr(s, word), chip.slices[s].track[word[8:1]][31:0]);
        wr(slice_addr(s, word + 10'd1), chip.slices[s].track[word[8:1]][63:32]);
        rd_check(slice_addr(s, word + 10'd1));
      end else begin
        rd_check(slice_addr(s, word));
        wr(slice_addr(s, word), chip.slices[s].read(word));
      end
    end
  endtask

  task automatic test_strobes();
    longint last;
    bit accepted;
    bring_up(23);
    last = cycle + 20;
    strobe_expect(last, first_slot, 1'b1);
    strobe_expect(last + 320, first_slot + 1, 1'b1);
    last += 320;
    wait_cycle(last + 150);
    clear_status();
    wr(TOP_IRQ_EN, 32'h3F);

    // early by one cycle, then accepted two cycles later
    strobe_expect(last + 319, first_slot + 2, 1'b0);
    strobe_expect(last + 321, first_slot + 2, 1'b1);
    last += 321;
    wait_cycle(last + 150);
    rd_check(TOP_STATUS);
    check_irq();
    wr(TOP_STATUS, 32'h01);
    check_irq();

    // exactly on time, then late, then a long pulse; SRAM traffic in both slots of odd spacing
    strobe_expect(last + 320, first_slot + 3, 1'b1);
    last += 320;
    sram_traffic(last);
    strobe_expect(last + 333, first_slot + 4, 1'b1);
    last += 333;
    sram_traffic(last);
    strobe_at(last + 320, first_slot + 5, 6, accepted);
    last += 320;
    strobe_expect(last + 100, first_slot + 6, 1'b0);
    strobe_expect(last + 200, first_slot + 6, 1'b0);
    wait_cycle(last + 250);
    rd_check(TOP_STATUS);
    wr(TOP_STATUS, 32'h01);
    check_irq();

    // missing strobe: flagged once for the gap
    wait_cycle(last + 600);
    rd_check(TOP_STATUS);
    wait_cycle(last + 652);
    rd_check(TOP_STATUS);
    check_irq();
    wr(TOP_STATUS, 32'h02);
    check_irq();
    wait_cycle(last + 1500);
    rd_check(TOP_STATUS);
    strobe_expect(last + 1600, first_slot + 6, 1'b1);
    last += 1600;
    wait_cycle(last + 150);
    rd_check(TOP_STATUS);

    // slot_time jump: resynchronization, every set reseeded
    strobe_expect(last + 320, first_slot + 10, 1'b1);
    last += 320;
    wait_cycle(last + 150);
    rd_check(TOP_STATUS);
    rd_check(TOP_SLOT_NOW);
    check_irq();
    wr(TOP_STATUS, 32'h08);
    for (int n = 1; n < 4; n++) begin
      strobe_expect(last + 320, first_slot + 10 + 32'(n), 1'b1);
      last += 320;
    end
    wait_cycle(last + 150);
    rd_check(TOP_STATUS);

    // sequencer off: strobes ignored without a flag
    wr(TOP_CTRL, 32'd0);
    chip.missing_free = 1'b1;
    strobe_expect(last + 320, first_slot + 14, 1'b0);
    strobe_expect(last + 400, first_slot + 14, 1'b0);
    strobe_expect(last + 640, first_slot + 14, 1'b0);
    wait_cycle(last + 700);
    rd_check(TOP_STATUS);
    rd_check(TOP_SLOT_NOW);
    wr(TOP_CTRL, 32'd1);
    strobe_expect(last + 1000, first_slot + 14, 1'b1);
    last += 1000;
    for (int n = 1; n < 3; n++) begin
      strobe_expect(last + 320, first_slot + 14 + 32'(n), 1'b1);
      last += 320;
    end
    wait_cycle(last + 150);
    wr(TOP_STATUS, 32'h02);
    chip.missing_free = 1'b0;
    rd_check(TOP_STATUS);

    // RUN cleared: enables drop, and stay low after RUN until every set is reseeded
    for (int n = 0; n < 6; n++) begin
      strobe_expect(last + 320, first_slot + 17 + 32'(n), 1'b1);
      last += 320;
      wait_cycle(last + 20);
      case (n)
        0: wr(all_addr(ADDR_CTRL), 32'd0);
        2: wr(all_addr(ADDR_CTRL), 32'd1);
        3: begin
          wait_cycle(last + 200);
          wr(TOP_RESEED_REQ, 32'hFF);
        end
        default: ;
      endcase
    end
    strobe_expect(last + 320, first_slot + 23, 1'b1);
    wait_cycle(last + 550);
  endtask

  // Frame checks of one slice, once the frame of the last accepted strobe has streamed. Frames are
  // numbered from 1 by the strobes accepted in the run.
  task automatic expect_frame(int s, bit weights_on, string rule);
    if (cycle <= frame_last)
      fail($sformatf("bench schedule: frame %0d checked before its end", frames_started));
    if (weights_on && slice_bytes_set[s] == 0)
      fail($sformatf("frame %0d of slice %0d is all zero, but %s", frames_started, s, rule), 1'b1);
    if (!weights_on && slice_bytes_set[s] != 0)
      fail($sformatf("frame %0d of slice %0d has %0d non-zero bytes, but %s", frames_started, s,
                     slice_bytes_set[s], rule), 1'b1);
  endtask

  // a CTRL write issued after the take of the slot at edge0 must return before the next strobe
  task automatic write_after_take(longint edge0, bit [15:0] addr, bit [31:0] data);
    wait_cycle(edge0 + take_edge() + 10);
    wr(addr, data);
    if (cycle + 1 >= edge0 + SLOT_CYCLES)
      fail($sformatf("bench schedule: the write to %h after the take returned at %0d, past the next strobe", addr,
                     cycle));
  endtask

  // position words of one slice with their enables cleared, or back as they were
  task automatic write_positions(int s, bit [20:0] words [64]);
    for (int e = 0; e < 64; e++)
      wr(slice_addr(s, ADDR_POS + 10'(e)), {11'd0, words[e]});
  endtask

  // a stop that lands after the take: the sweep that follows starts with RUN 0
  task automatic test_run_stop();
    longint start;
    int slots = 6;
    bring_up(slots);
    start = cycle + 20;
    for (int n = 0; n < slots; n++) begin
      strobe_expect(start + SLOT_CYCLES * n, first_slot + 32'(n), 1'b1);
      if (n == 2)
        write_after_take(start + SLOT_CYCLES * n, slice_addr(5, ADDR_CTRL), 32'd0);
      wait_cycle(start + SLOT_CYCLES * n + 250);
      case (frames_started)
        3: expect_frame(5, 1'b1, "its sweep reseeded all eight sets with CTRL.RUN 1");
        4: expect_frame(5, 1'b1, "CTRL.RUN was cleared only after its sweep had started");
        5, 6: expect_frame(5, 1'b0, "CTRL.RUN was 0 when its sweep started");
        default: ;
      endcase
    end
  endtask

  // A restart after a stop that lands after the take. The positions of slice 5 are disabled for the
  // sweep that the stop follows, so its frames are zero whatever that sweep's enable, and only the
  // enable memory decides what the slice sends once RUN is set again.
  task automatic test_run_restart();
    longint    last;
    bit [20:0] saved [64];
    bit [20:0] disabled [64];
    int        slots = 11;
    bring_up(slots);
    foreach (saved[e]) begin
      saved[e]    = chip.slices[5].pos[e];
      disabled[e] = {1'b0, saved[e][19:0]};
    end
    last = cycle + 20;
    for (int n = 0; n < slots; n++) begin
      strobe_expect(last, first_slot + 32'(n), 1'b1);
      case (n)
        3: write_after_take(last, slice_addr(5, ADDR_CTRL), 32'd0);
        5: begin
          wait_cycle(last + 40);
          wr(slice_addr(5, ADDR_CTRL), 32'd1);
        end
        7: begin
          wait_cycle(last + 150);
          wr(TOP_RESEED_REQ, 32'hFF);
        end
        default: ;
      endcase
      wait_cycle(last + 250);
      case (frames_started)
        3: expect_frame(5, 1'b1, "its sweep reseeded all eight sets with CTRL.RUN 1");
        4: expect_frame(5, 1'b1, "its sweep ran with CTRL.RUN 1 and the enable memory set");
        5, 6, 7: expect_frame(5, 1'b0, "slice 5 had its positions disabled or CTRL.RUN 0 for the sweep");
        8, 9, 10: expect_frame(5, 1'b0, "no sweep has reseeded all eight sets since CTRL.RUN was cleared");
        11: expect_frame(5, 1'b1, "its sweep reseeded all eight sets with CTRL.RUN 1");
        default: ;
      endcase

      // no strobe while the positions are rewritten, so that no sweep reads them meanwhile
      if (n == 2)
        write_positions(5, disabled);
      else if (n == 4)
        write_positions(5, saved);
      last = (cycle + 20 > last + SLOT_CYCLES) ? cycle + 20 : last + SLOT_CYCLES;
    end
  endtask

  // Bring-up while the strobes run: the tables are written under ignored strobes, SEQ_EN and a full
  // reseed are set, and RUN reaches the slices after the first accepted strobe's take.
  task automatic test_run_bring_up();
    longint last;
    bit     tables_done, accepted;
    int     slots = 6;
    tables_done = 1'b0;
    last = cycle + 20;
    fork
      begin
        bring_up(slots, 1'b0, 1'b0, 1'b1);
        tables_done = 1'b1;
      end
      while (!tables_done) begin
        strobe_at(last, first_slot - 32'd100, 1, accepted);
        if (accepted)
          fail("bench schedule: strobe accepted with SEQ_EN 0");
        last += SLOT_CYCLES;
      end
    join
    wait_cycle(last - SLOT_CYCLES + 20);
    wr(TOP_RESEED_REQ, 32'hFF);
    wr(TOP_CTRL, 32'd1);
    if (cycle + 1 >= last)
      fail("bench schedule: SEQ_EN set after the strobe meant to be the first accepted");
    for (int n = 0; n < slots; n++) begin
      strobe_expect(last, first_slot + 32'(n), 1'b1);
      if (n == 0) begin
        wait_cycle(last + 150);
        wr(all_addr(ADDR_CTRL), 32'd1);
        if (cycle + 1 >= last + SLOT_CYCLES)
          fail("bench schedule: RUN set after the second strobe");
      end
      wait_cycle(last + 250);
      for (int s = 0; s < 8; s++) begin
        if (frames_started <= 2)
          expect_frame(s, 1'b0, "no sweep had run since the reset");
        else
          expect_frame(s, 1'b1, "CTRL.RUN was 1 when the sweep that reseeded all eight sets started");
      end
      last += SLOT_CYCLES;
    end
  endtask

  task automatic test_axi();
    bit [31:0] data, data2, value;
    bit [1:0]  resp, resp2;
    bit [15:0] unmapped [8] = '{16'h0024, 16'h003C, 16'h008C, 16'h00BC, 16'h0100, 16'h3FFC, 16'h5000, 16'h7FFC};

    // reset values
    rd_check(TOP_ID);
    rd_check(TOP_SET_MAP);
    rd_check(TOP_CTRL);
    rd_check(TOP_SLOT_NOW);
    rd_check(slice_addr(3, ADDR_SET_MAP));
    rd_check(slice_addr(6, ADDR_STATUS));
    rd_check(slice_addr(1, ADDR_CTRL));
    rd(slice_addr(0, ADDR_INFO), data);
    if (data[3:0] != 4'd2 && data[3:0] != 4'd4)
      fail($sformatf("INFO.LANES is %0d", data[3:0]));
    rd_check(slice_addr(7, ADDR_INFO));

    // read-write registers keep only their fields
    for (int i = 0; i < 2; i++) begin
      bit [15:0] rw [] = '{TOP_CTRL, TOP_IRQ_EN, TOP_HO_SLOT, TOP_RESEED_REQ, 16'h0080, 16'h0084, 16'h0088,
                           16'h0040, 16'h0044, 16'h0078, 16'h007C, 16'h00C0, 16'h00C4, 16'h00F8, 16'h00FC};
      foreach (rw[j]) wr(rw[j], (i != 0) ? 32'h0 : 32'hFFFF_FFFF);
      foreach (rw[j]) rd_check(rw[j]);
      foreach (rw[j]) wr(rw[j], $urandom);
      foreach (rw[j]) rd_check(rw[j]);
    end
    wr(TOP_CTRL, 32'd0);
    wr(TOP_HO_MAP, 32'hFF12_3456);
    rd_check(TOP_HO_MAP);
    rd_check(TOP_SET_MAP);

    // AW before W and W before AW
    for (int d = 1; d <= 4; d++) begin
      value = $urandom;
      axi_write(TOP_HO_SLOT, value, resp, 4'hF, 0, d);
      if (resp !== OKAY) fail("AW-first write not OKAY");
      else chip.write(TOP_HO_SLOT, value, cycle);
      rd_check(TOP_HO_SLOT);
      value = $urandom;
      axi_write(slice_addr(d, ADDR_POS + 10'(d)), value, resp, 4'hF, d, 0);
      if (resp !== OKAY) fail("W-first write not OKAY");
      else chip.write(slice_addr(d, ADDR_POS + 10'(d)), value, cycle);
      rd_check(slice_addr(d, ADDR_POS + 10'(d)));
    end

    // write and read of one address in the same cycle: the read sees the new value
    for (int i = 0; i < 3; i++) begin
      bit [15:0] addr;
      addr = (i == 0) ? TOP_HO_SLOT : (i == 1) ? slice_addr(5, ADDR_CAL + 10'd9) : all_addr(ADDR_POS + 10'd2);
      value = $urandom;
      fork
        axi_write(addr, value, resp);
        axi_read(addr, data, resp2);
      join
      if (resp !== OKAY || resp2 !== OKAY) fail("write and read in one cycle not OKAY");
      chip.write(addr, value, cycle);
      chip.read(addr, cycle, data2, value);
      if (data !== data2)
        fail($sformatf("read in the cycle of the write to %h returned %h, expected %h", addr, data, data2));
    end

    // back-pressure on BREADY and RREADY
    ready_stalls = 1'b1;
    for (int i = 0; i < 24; i++) begin
      bit [15:0] addr;
      addr = (i % 3 == 0) ? TOP_HO_SLOT : (i % 3 == 1) ? slice_addr(i % 8, ADDR_POS + 10'(i)) : 16'h0048;
      wr(addr, $urandom);
      rd_check(addr);
    end
    ready_stalls = 1'b0;
    fork
      axi_write(TOP_IRQ_EN, 32'h15, resp);
      begin
        @(negedge ctl_clk);
        s_axi_bready = 1'b0;
        repeat (30) @(negedge ctl_clk);
        s_axi_bready = 1'b1;
      end
    join
    if (resp !== OKAY) fail("held write not OKAY");
    chip.write(TOP_IRQ_EN, 32'h15, cycle);
    rd_check(TOP_IRQ_EN);

    // SLVERR: unmapped addresses and partial strobes perform nothing
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, resp);
      if (resp !== SLVERR || data !== 32'd0)
        fail($sformatf("read of unmapped %h answered %b with %h", unmapped[i], resp, data));
      axi_write(unmapped[i], 32'hFFFF_FFFF, resp);
      if (resp !== SLVERR)
        fail($sformatf("write to unmapped %h answered %b", unmapped[i], resp));
    end
    wr(slice_addr(2, ADDR_POS + 10'd7), 32'h0015_5AA5);
    for (int i = 0; i < 15; i++) begin
      axi_write(TOP_HO_SLOT, $urandom, resp, 4'(i));
      if (resp !== SLVERR) fail($sformatf("write with wstrb %b answered %b", 4'(i), resp));
      axi_write(slice_addr(2, ADDR_POS + 10'd7), $urandom, resp, 4'(i));
      if (resp !== SLVERR) fail($sformatf("slice write with wstrb %b answered %b", 4'(i), resp));
    end
    rd_check(TOP_HO_SLOT);
    rd_check(slice_addr(2, ADDR_POS + 10'd7));
    rd_check(TOP_ID);

    // slice windows: all-slices read returns slice 0, other words read 0
    for (int s = 0; s < 8; s++)
      wr(slice_addr(s, ADDR_POS + 10'd20), {11'd0, 21'($urandom)});
    rd_check(all_addr(ADDR_POS + 10'd20));
    rd_check(slice_addr(4, ADDR_POS + 10'd20));
    rd_check(slice_addr(3, 10'h2A0));
    rd_check(slice_addr(3, ADDR_COMMIT));
    rd_check(slice_addr(3, ADDR_ATT_CLR));
    rd_check(slice_addr(3, 10'h3FF));
    wr(slice_addr(3, 10'h2A0), 32'hFFFF_FFFF);
    rd_check(slice_addr(3, 10'h2A0));
    for (int i = 0; i < 8; i++) begin
      wr(slice_addr(i, ADDR_KNOT + 10'(i)), $urandom);
      wr(slice_addr(i, ADDR_ATT_U + 10'(i)), $urandom);
      wr(slice_addr(i, ADDR_ATT_V + 10'(7 - i)), $urandom);
      wr(slice_addr(i, ADDR_SET_MAP), $urandom);
      wr(slice_addr(i, ADDR_RESEED), $urandom);
    end
    for (int i = 0; i < 8; i++) begin
      rd_check(slice_addr(i, ADDR_KNOT + 10'(i)));
      rd_check(slice_addr(i, ADDR_ATT_U + 10'(i)));
      rd_check(slice_addr(i, ADDR_ATT_V + 10'(7 - i)));
      rd_check(slice_addr(i, ADDR_SET_MAP));
      rd_check(slice_addr(i, ADDR_RESEED));
      rd_check(slice_addr(i, ADDR_KNOT + 10'((i + 1) % 8)));
    end

    // SRAM read-back with bit-clearing overwrites
    for (int s = 0; s < 8; s += 3) begin
      bit [9:0] knot_word_addr;
      knot_word_addr = {1'b0, 3'(s), 5'(7 * s + 3), 1'b0};
      wr(slice_addr(s, knot_word_addr), 32'hFFFF_FFFF);
      wr(slice_addr(s, knot_word_addr + 10'd1), 32'hFFFF_FFFF);
      wr(slice_addr(s, ADDR_POS + 10'(s)), 32'hFFFF_FFFF);
      wr(slice_addr(s, ADDR_CAL + 10'(s)), 32'hFFFF_FFFF);
      rd_check(slice_addr(s, knot_word_addr));
      rd_check(slice_addr(s, knot_word_addr + 10'd1));
      rd_check(slice_addr(s, ADDR_POS + 10'(s)));
      rd_check(slice_addr(s, ADDR_CAL + 10'(s)));
      wr(slice_addr(s, knot_word_addr), 32'h5A0F_0F5A);
      wr(slice_addr(s, knot_word_addr + 10'd1), 32'h00C3_3C00);
      wr(slice_addr(s, ADDR_POS + 10'(s)), 32'h0005_A0A5);
      wr(slice_addr(s, ADDR_CAL + 10'(s)), 32'h0012_3456);
      rd_check(slice_addr(s, knot_word_addr));
      rd_check(slice_addr(s, knot_word_addr + 10'd1));
      rd_check(slice_addr(s, ADDR_POS + 10'(s)));
      rd_check(slice_addr(s, ADDR_CAL + 10'(s)));
      wr(all_addr(knot_word_addr + 10'd64), 32'h1357_9BDF);
      wr(all_addr(knot_word_addr + 10'd65), 32'h2468_ACE0);
      rd_check(slice_addr(7 - s, knot_word_addr + 10'd64));
      rd_check(slice_addr(7 - s, knot_word_addr + 10'd65));
      rd_check(slice_addr(s, knot_word_addr));
    end

    // track words of every slice, every bit of both halves through 0 and 1
    for (int s = 0; s < 8; s++) begin
      bit [9:0] word;
      word = {1'b0, 3'(7 - s), 5'(3 * s + 1), 1'b0};
      for (int i = 0; i < 2; i++) begin
        wr(slice_addr(s, word), (i != 0) ? 32'hAAAA_AAAA : 32'h5555_5555);
        wr(slice_addr(s, word + 10'd1), (i != 0) ? 32'h5555_5555 : 32'hAAAA_AAAA);
        rd_check(slice_addr(s, word));
        rd_check(slice_addr(s, word + 10'd1));
      end

      // a low half alone is only staged, the high half writes the pair
      wr(slice_addr(s, word), $urandom);
      rd_check(slice_addr(s, word));
      rd_check(slice_addr(s, word + 10'd1));
      wr(slice_addr(s, word + 10'd1), $urandom);
      rd_check(slice_addr(s, word));
      rd_check(slice_addr(s, word + 10'd1));
    end

    // reads of POS and CAL leave the words alone
    for (int s = 0; s < 8; s++) begin
      bit [9:0] element;
      element = 10'(40 + 3 * s);
      wr(slice_addr(s, ADDR_POS + element), {11'd0, 21'($urandom)});
      wr(slice_addr(s, ADDR_CAL + element), {11'd0, 21'($urandom)});
      // the write data register now holds another value, which a read must not store
      wr(TOP_HO_SLOT, $urandom);
      repeat (2) begin
        rd_check(slice_addr(s, ADDR_POS + element));
        rd_check(slice_addr(s, ADDR_CAL + element));
      end
    end

    // irq follows STATUS and IRQ_EN
    wr(TOP_IRQ_EN, 32'h00);
    clear_status();
    rd_check(TOP_STATUS);
    wr(TOP_CTRL, 32'd1);
    begin
      longint edge0;
      edge0 = cycle + 10;
      strobe_expect(edge0, 32'h100, 1'b1);
      strobe_expect(edge0 + 5, 32'h101, 1'b0);
      wait_cycle(edge0 + 200);
      wr(TOP_STATUS, 32'h08);
      rd_check(TOP_STATUS);
      strobe_expect(edge0 + 400, 32'h200, 1'b1);
      wait_cycle(edge0 + 600);
    end
    rd_check(TOP_STATUS);
    check_irq();
    for (int b = 0; b < 6; b++) begin
      wr(TOP_IRQ_EN, 32'(1 << b));
      check_irq();
    end
    wr(TOP_IRQ_EN, 32'h3F);
    check_irq();
    wr(TOP_STATUS, 32'h01);
    check_irq();
    rd_check(TOP_STATUS);
    wr(TOP_STATUS, 32'h08);
    check_irq();
    rd_check(TOP_STATUS);
    rd_check(TOP_SLOT_NOW);
    wr(TOP_CTRL, 32'd0);
  endtask

  // one reset asserted at every cycle of a write and of a read
  task automatic test_reset_axi();
    bit [15:0] addr;
    bit [31:0] data, old_value, new_value;
    bit [1:0]  resp;
    longint    begin_cycle;
    int        span;

    addr = slice_addr(3, ADDR_POS + 10'd5);
    wr(addr, 32'h0001_2345);
    @(negedge ctl_clk);
    begin_cycle = cycle;
    wr(addr, 32'h000A_BCDE);
    span = int'(cycle - begin_cycle) + 4;
    rd_check(addr);
    begin_cycle = cycle;
    rd_check(addr);
    if (int'(cycle - begin_cycle) + 4 > span)
      span = int'(cycle - begin_cycle) + 4;
    $display("reset sweep over %0d core cycles", span);

    for (int kind = 0; kind < 2; kind++) begin
      for (int op = 0; op < 2; op++) begin
        for (int d = 0; d < span; d++) begin
          bit        dropped;
          bit [1:0]  access_resp;
          bit [31:0] access_data;
          old_value = {11'd0, chip.slices[3].pos[5]};
          new_value = {11'd0, 21'($urandom)};
          @(negedge ctl_clk);
          fork
            begin
              if (op == 0) begin
                axi_write(addr, new_value, access_resp);
                dropped = write_dropped;
              end else begin
                axi_read(addr, access_data, access_resp);
                dropped = read_dropped;
              end
            end
            begin
              @(negedge core_clk);
              repeat (d) @(negedge core_clk);
              if (kind == 0)
                assert_core_reset();
              else
                assert_ctl_reset();
              repeat ((kind == 0) ? 8 : 10) @(negedge core_clk);
              core_rst_n = 1'b1;
              ctl_rst_n  = 1'b1;

              // an access in the first cycle after the reset, on the channel left free
              if (op == 0) begin
                axi_read(addr, data, resp);
                if (resp !== OKAY || (data !== old_value && data !== new_value))
                  fail($sformatf("reset at %0d: read after the reset answered %b with %h", d, resp, data));
              end else begin
                axi_write(TOP_HO_SLOT, new_value, resp);
                if (resp !== OKAY)
                  fail($sformatf("reset at %0d: write after the reset answered %b", d, resp));
                else
                  chip.write(TOP_HO_SLOT, new_value, cycle);
              end
            end
          join
          if (kind == 0 && dropped)
            fail($sformatf("core reset at %0d: access dropped", d));
          if (kind == 1 && !dropped && access_resp !== OKAY)
            fail($sformatf("control reset at %0d: access answered %b", d, access_resp));
          if (!dropped && access_resp !== OKAY && access_resp !== SLVERR)
            fail($sformatf("reset at %0d: access answered %b", d, access_resp));
          if (op == 1 && !dropped && access_resp === OKAY && access_data !== old_value)
            fail($sformatf("reset at %0d: read answered OKAY with %h, word holds %h", d, access_data, old_value));

          axi_read(addr, data, resp);
          if (resp !== OKAY)
            fail($sformatf("reset at %0d: read back answered %b", d, resp));
          if (op == 0) begin
            if (!dropped && access_resp === OKAY && data !== new_value)
              fail($sformatf("reset at %0d: write answered OKAY, word holds %h, not %h", d, data, new_value));
            if (data !== old_value && data !== new_value)
              fail($sformatf("reset at %0d: word %h after a cut write of %h over %h", d, data, new_value, old_value));
            chip.slices[3].pos[5] = data[20:0];
          end else begin
            if (data !== old_value)
              fail($sformatf("reset at %0d: word changed to %h by a read", d, data));
            rd_check(TOP_HO_SLOT);
          end
          repeat (10) @(negedge ctl_clk);
        end
      end
    end

    // Core reset just after the handshake of an address beat alone, a data beat alone, and a
    // write with a read that waits behind it in the bridge. None reaches the core side, so
    // each is answered SLVERR once the reset has gone. The read data of a cut read is not
    // specified and is not compared.
    begin
      bit [15:0] write_word, read_word;
      string     held_case [3] = '{"an address beat alone", "a data beat alone", "a write and a read"};
      write_word = slice_addr(2, ADDR_CAL + 10'd11);
      read_word  = slice_addr(6, ADDR_POS + 10'd1);
      wr(write_word, {11'd0, 21'($urandom)});
      wr(read_word, {11'd0, 21'($urandom)});
      for (int held = 0; held < 3; held++) begin
        bit [1:0]  held_resp, read_resp_seen;
        bit [31:0] read_value;
        @(negedge ctl_clk);
        fork
          axi_write(write_word, {11'd0, 21'($urandom)}, held_resp, 4'hF, (held == 1) ? 40 : 0,
                    (held == 0) ? 40 : 0);
          if (held == 2)
            axi_read(read_word, read_value, read_resp_seen);
          begin
            @(posedge ctl_clk);
            @(negedge core_clk);
            assert_core_reset();
            repeat (8) @(negedge core_clk);
            core_rst_n = 1'b1;
          end
        join
        if (held_resp !== SLVERR)
          fail($sformatf("core reset after %s: write answered %b", held_case[held], held_resp));
        if (held == 2 && read_resp_seen !== SLVERR)
          fail($sformatf("core reset after %s: read answered %b", held_case[held], read_resp_seen));
        rd_check(write_word);
        rd_check(read_word);
        repeat (10) @(negedge ctl_clk);
      end
    end
  endtask

  // Reset outcomes at the ports, one reset alone at every phase against ctl_clk. The ctl_clk edges
  // of a reset are counted from the first after its assertion (edge 1), and a request presented
  // after edge 'present' meets its first possible handshake at the next.

  string reset_name [2] = '{"core reset", "control reset"};

  task automatic assert_reset(bit control);
    if (control)
      ctl_rst_n = 1'b0;
    else
      assert_core_reset();
  endtask

  // the release edge is noted here as well, so that no caller depends on the order of the processes
  task automatic release_reset(bit control, int cycles);
    #(cycles * core_period);
    if (control) begin
      ctl_rst_n     = 1'b1;
      ctl_rise_edge = next_ctl_edge(cycle + 1);
    end else begin
      core_rst_n     = 1'b1;
      core_rise_edge = cycle + 1;
    end
  endtask

  // A write and a read presented together from ctl_clk edge 'present' of the reset. Once the ready
  // outputs are low the request is held, and it must be performed normally after the reset.
  task automatic reset_access_trial(bit control, int phase, int cycles, int present);
    bit [15:0] write_word, read_word;
    bit [31:0] value, old_value, expected, read_value, back;
    bit [1:0]  write_resp, read_resp, resp;
    bit        write_answered, read_answered, held, lost;
    longint    ctl_edge, first_edge, aw_edge, w_edge, ar_edge;
    int        element;
    string     trial;

    element    = (7 * present + 11 * phase + cycles) % 64;
    write_word = slice_addr(2, ADDR_POS + 10'(element));
    read_word  = slice_addr(6, ADDR_CAL + 10'(element));
    old_value  = {11'd0, chip.slices[2].pos[element]};
    value      = {11'd0, 21'($urandom)};
    expected   = {11'd0, chip.slices[6].cal[element]};
    held       = present >= (control ? 3 : 2);
    trial      = $sformatf("%s at phase %0d for %0d cycles, request from ctl_clk edge %0d", reset_name[control],
                           phase, cycles, present);
    write_answered = 1'b0;
    read_answered  = 1'b0;
    lost           = 1'b0;
    aw_edge        = -1;
    w_edge         = -1;
    ar_edge        = -1;

    // port idle
    repeat (3) @(negedge ctl_clk);
    if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111)
      fail($sformatf("bench schedule: %s: a ready output is low before the reset", trial));
    ctl_edge = next_ctl_edge(cycle + 2);
    wait_phase(ctl_edge, phase);
    assert_reset(control);
    first_edge = ctl_edge + 2;
    fork
      release_reset(control, cycles);

      // ready outputs still high before the edge of the table
      begin
        wait_cycle(first_edge);
        if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111)
          fail($sformatf("%s: AXI ready output low after ctl_clk edge 1, the Resets table drops it after edge %0d",
                         trial, control ? 3 : 2));
        if (control && present >= 2) begin
          wait_cycle(first_edge + 2);
          if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111)
            fail($sformatf("%s: AXI ready output low after ctl_clk edge 2, the Resets table drops it after edge 3",
                           trial));
        end
      end

      // master
      begin
        wait_cycle(first_edge + 2 * (present - 1));
        s_axi_awaddr  = write_word;
        s_axi_wdata   = value;
        s_axi_wstrb   = 4'hF;
        s_axi_araddr  = read_word;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
        s_axi_arvalid = 1'b1;
        s_axi_bready  = 1'b1;
        s_axi_rready  = 1'b1;
        for (int n = 0; !(write_answered && read_answered) && !lost; n++) begin
          @(posedge ctl_clk);
          if (s_axi_awvalid && s_axi_awready === 1'b1) aw_edge = cycle + 1;
          if (s_axi_wvalid && s_axi_wready === 1'b1) w_edge = cycle + 1;
          if (s_axi_arvalid && s_axi_arready === 1'b1) ar_edge = cycle + 1;
          if (s_axi_bvalid === 1'b1 && !write_answered && aw_edge >= 0 && w_edge >= 0) begin
            write_answered = 1'b1;
            write_resp     = s_axi_bresp;
          end
          if (s_axi_rvalid === 1'b1 && !read_answered && ar_edge >= 0) begin
            read_answered = 1'b1;
            read_resp     = s_axi_rresp;
            read_value    = s_axi_rdata;
          end
          @(negedge core_clk);
          if (aw_edge >= 0) s_axi_awvalid = 1'b0;
          if (w_edge >= 0) s_axi_wvalid = 1'b0;
          if (ar_edge >= 0) s_axi_arvalid = 1'b0;

          // taken before the 4th edge of a control reset, the access goes with the control registers
          if (control && aw_edge >= 0 && aw_edge <= first_edge + 4 && ctl_rst_n && ctl_release_ctl_edges > 30)
            lost = 1'b1;
          if (n > AXI_TIMEOUT) begin
            fail($sformatf("%s: the access hangs", trial));
            break;
          end
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_arvalid = 1'b0;
      end
    join

    // held requests are taken once the registers behind the port have left the reset, and are
    // performed normally; earlier ones may be cut
    if (held) begin
      longint left_edge, taken_edge;
      left_edge  = control ? ctl_rise_edge + 6 : core_rise_edge + 4;
      taken_edge = aw_edge;
      if (w_edge >= 0 && (taken_edge < 0 || w_edge < taken_edge)) taken_edge = w_edge;
      if (ar_edge >= 0 && (taken_edge < 0 || ar_edge < taken_edge)) taken_edge = ar_edge;
      if (taken_edge >= 0 && taken_edge <= left_edge)
        fail($sformatf("%s: a held request was taken at core_clk edge %0d, before the %s registers left the reset",
                       trial, taken_edge, control ? "control" : "core"), 1'b1);
    end
    if (held && (!write_answered || !read_answered || write_resp !== OKAY || read_resp !== OKAY))
      fail($sformatf("%s: the held write and read answered %b and %b, but a held request is performed normally",
                     trial, write_answered ? write_resp : 2'bxx, read_answered ? read_resp : 2'bxx));
    if (!held && !lost && ((write_answered && write_resp !== OKAY && write_resp !== SLVERR) ||
                           (read_answered && read_resp !== OKAY && read_resp !== SLVERR)))
      fail($sformatf("%s: the write and read answered %b and %b", trial, write_resp, read_resp));
    if (read_answered && read_resp === OKAY && read_value !== expected)
      fail($sformatf("%s: the read answered OKAY with %h, the word holds %h", trial, read_value, expected));
    axi_read(write_word, back, resp);
    if (resp !== OKAY)
      fail($sformatf("%s: the read-back answered %b", trial, resp));
    if (write_answered && write_resp === OKAY && back !== value)
      fail($sformatf("%s: the write answered OKAY, but the word holds %h, not %h", trial, back, value));
    if (back !== value && back !== old_value)
      fail($sformatf("%s: the word holds %h after a write of %h over %h", trial, back, value, old_value));
    chip.slices[2].pos[element] = back[20:0];
  endtask

  // A write and a read answered but not taken by the master when the reset is asserted, with irq high
  task automatic reset_response_trial(bit control, int phase, int cycles);
    bit [15:0] write_word, read_word;
    bit [31:0] value, expected, read_value;
    bit [1:0]  write_resp, read_resp;
    longint    ctl_edge, first_edge, edge0;
    int        element;
    string     trial;

    // STROBE_EARLY raises irq, again after each core reset
    if (irq !== 1'b1) begin
      wr(TOP_CTRL, 32'd1);
      edge0 = cycle + 10;
      strobe_expect(edge0, 32'h40, 1'b1);
      strobe_expect(edge0 + 8, 32'h41, 1'b0);
      wr(TOP_IRQ_EN, 32'h01);
      repeat (8) @(negedge ctl_clk);
    end
    element    = (5 * phase + cycles) % 64;
    write_word = slice_addr(2, ADDR_POS + 10'(element));
    read_word  = slice_addr(6, ADDR_CAL + 10'(element));
    value      = {11'd0, 21'($urandom)};
    expected   = {11'd0, chip.slices[6].cal[element]};
    trial      = $sformatf("%s at phase %0d for %0d cycles, with BVALID and RVALID waiting", reset_name[control],
                           phase, cycles);

    @(negedge ctl_clk);
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
    s_axi_awaddr  = write_word;
    s_axi_wdata   = value;
    s_axi_wstrb   = 4'hF;
    s_axi_araddr  = read_word;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_arvalid = 1'b1;
    @(posedge ctl_clk);
    @(negedge ctl_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    for (int n = 0; s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1; n++) begin
      @(negedge ctl_clk);
      if (n > AXI_TIMEOUT) begin
        fail($sformatf("%s: no response", trial), 1'b1);
        break;
      end
    end
    chip.write(write_word, value, cycle);
    if (irq !== 1'b1)
      fail($sformatf("bench schedule: %s: irq low before the reset", trial));

    ctl_edge = next_ctl_edge(cycle + 2);
    wait_phase(ctl_edge, phase);
    assert_reset(control);
    first_edge = ctl_edge + 2;
    fork
      release_reset(control, cycles);
      for (int i = 1; i <= 5; i++) begin
        longint edge_number;
        edge_number = first_edge + 2 * (i - 1);
        wait_cycle(edge_number);
        if (control && i <= 3 && {s_axi_bvalid, s_axi_rvalid, irq} !== 3'b111)
          fail($sformatf("%s: AXI valid output or irq low after ctl_clk edge %0d, before edge 4 resets them",
                         trial, i), 1'b1);
        if (!control && {s_axi_bvalid, s_axi_rvalid} !== 2'b11)
          fail($sformatf("%s: BVALID or RVALID low after ctl_clk edge %0d, before its handshake", trial, i), 1'b1);
        if (!control && edge_number <= core_fall_edge + 4 && irq !== 1'b1)
          fail($sformatf("%s: irq low after ctl_clk edge %0d, before the 5th core_clk edge resets the top registers",
                         trial, i), 1'b1);
        if (!control && edge_number >= core_fall_edge + 5 && irq !== 1'b0)
          fail($sformatf("%s: irq high after ctl_clk edge %0d, after the 5th core_clk edge reset the top registers",
                         trial, i), 1'b1);
      end
    join

    // the responses are taken once the core logic has left the reset, or are gone with the control registers
    wait_cycle(core_rise_edge + 8);
    @(negedge ctl_clk);
    if (!control) begin
      if (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1)
        fail($sformatf("%s: a response was dropped by the core reset", trial), 1'b1);
      write_resp = s_axi_bresp;
      read_resp  = s_axi_rresp;
      read_value = s_axi_rdata;
      if (write_resp !== OKAY || read_resp !== OKAY || read_value !== expected)
        fail($sformatf("%s: answered %b and %b with %h, the word holds %h", trial, write_resp, read_resp, read_value,
                       expected), 1'b1);
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    repeat (2) @(negedge ctl_clk);
    rd_check(write_word);
  endtask

  // link_valid and strobes at a core reset: 'strobe_at_edge' 0 asserts the reset in mid-frame,
  // otherwise a strobe is sampled at that core_clk edge of the reset
  task automatic reset_frame_trial(int phase, int cycles, int strobe_at_edge);
    longint ctl_edge, edge0, fall_edge;
    string  trial;
    trial = $sformatf("core reset at phase %0d for %0d cycles", phase, cycles);
    wr(TOP_CTRL, 32'd1);
    if (strobe_at_edge == 0) begin
      edge0 = cycle + 10;
      strobe_expect(edge0, 32'h80, 1'b1);
      ctl_edge = next_ctl_edge(edge0 + 5 + $urandom_range(10, 170));
      wait_phase(ctl_edge, phase);
      assert_core_reset();
      fall_edge = core_fall_edge;
      fork
        release_reset(1'b0, cycles);
        begin
          wait_cycle(fall_edge + 6);
          if (link_valid !== '1)
            fail($sformatf("%s in mid-frame: link_valid low after core_clk edge 7, before the slices take the reset",
                           trial), 1'b1);
          wait_cycle(fall_edge + 7);
          if (link_valid !== '0)
            fail($sformatf("%s in mid-frame: link_valid high after core_clk edge 8", trial), 1'b1);
        end
      join
    end else begin
      ctl_edge  = next_ctl_edge(cycle + 4);
      fall_edge = ctl_edge + ((phase < 3) ? 1 : 2);
      edge0     = fall_edge + strobe_at_edge - 1;
      fork
        strobe_expect(edge0, 32'h80, strobe_at_edge <= 3);
        begin
          wait_phase(ctl_edge, phase);
          assert_core_reset();
          if (core_fall_edge != fall_edge)
            fail($sformatf("bench schedule: %s took edge %0d, not %0d", trial, core_fall_edge, fall_edge));
          release_reset(1'b0, cycles);
        end
        begin
          wait_cycle(fall_edge + 6);
          if (strobe_at_edge <= 2 && link_valid !== '1)
            fail($sformatf("%s: no frame from a strobe sampled at core_clk edge %0d, strobes are ignored from edge 4",
                           trial, strobe_at_edge), 1'b1);
          if (strobe_at_edge >= 3 && link_valid !== '0)
            fail($sformatf("%s: link_valid high after core_clk edge 7 from a strobe sampled at edge %0d", trial,
                           strobe_at_edge), 1'b1);
          wait_cycle(fall_edge + 7);
          if (link_valid !== '0)
            fail($sformatf("%s: link_valid high after core_clk edge 8", trial), 1'b1);
        end
      join
    end
    repeat (4) @(negedge ctl_clk);
  endtask

  // lengths in core_clk cycles: the minimum of each reset and a longer one
  task automatic test_reset_ports();
    int lengths [2][2] = '{'{8, 13}, '{10, 14}};
    int trials = 0;
    for (int e = 0; e < 64; e++) begin
      wr(all_addr(ADDR_POS + 10'(e)), {11'd0, 21'($urandom)});
      wr(all_addr(ADDR_CAL + 10'(e)), {11'd0, 21'($urandom)});
    end
    for (int control = 0; control < 2; control++)
      for (int phase = 0; phase < RESET_PHASES; phase++)
        for (int l = 0; l < 2; l++)
          for (int present = 1; present <= lengths[control][l] / 2 + 3; present++) begin
            reset_access_trial(control, phase, lengths[control][l], present);
            trials++;
          end
    for (int control = 0; control < 2; control++)
      for (int phase = 0; phase < RESET_PHASES; phase++) begin
        reset_response_trial(control, phase, lengths[control][phase % 2]);
        trials++;
      end

    // every frame trial starts after a core reset, so its first strobe is accepted
    core_reset();
    for (int phase = 0; phase < RESET_PHASES; phase++)
      for (int strobe_at_edge = 0; strobe_at_edge <= 5; strobe_at_edge++) begin
        reset_frame_trial(phase, (strobe_at_edge % 2 == 0) ? 8 : 13, strobe_at_edge);
        trials++;
      end
    $display("reset trials: %0d, core_clk period as simulated %0.3f ns", trials, core_period);
  endtask

  // The first strobe after a core reset runs no sweep, so two loader commits that follow it
  // are taken one after the other: the first at once, the second when the interpolator is
  // free again, which falls in the preparation burst between its ATT_U and ATT_V writes.
  // ATT_U is preloaded with the values that the burst writes and ATT_V with values 2^30 away,
  // so the second take sees the preloaded ATT_V only while the burst keeps its order. The
  // attitude sums carry the difference to the next reseed. The offset is timed to this design:
  // at 12 the second take comes before the first ATT_V edge of a reordered burst, and at 16 the
  // second commit waits behind the burst, which the frames report.
  localparam int RACE_OFFSET = 14;

  task automatic preload_attitude();
    bit [31:0] c_u, c_v;
    for (int s = 0; s < 8; s++) begin
      att_correction(chip.top.rate[0], chip.top.rate[1], chip.top.rate[2], chip.top.dir_uv[s][31:16],
                     chip.top.dir_uv[s][15:0], chip.top.dir_w[s], c_u, c_v);
      wr(all_addr(ADDR_ATT_U + 10'(s)), c_u);
      wr(all_addr(ADDR_ATT_V + 10'(s)), c_v ^ 32'h4000_0000);
    end
  endtask

  task automatic commit_race(longint edge0);
    bit [1:0] resp;
    chip.commit_race = 1'b1;
    strobe_expect(edge0, first_slot, 1'b1);
    wait_cycle(edge0 + RACE_OFFSET);
    for (int i = 0; i < 2; i++) begin
      axi_write(all_addr(ADDR_COMMIT), 32'd1, resp);
      if (resp !== OKAY)
        fail($sformatf("commit %0d of the race answered %b", i, resp));
    end
  endtask

  task automatic test_resets();
    longint start;
    bit [31:0] data;
    bit [1:0]  resp;
    int slots = 8;

    // core reset in mid-frame, with a handover armed far ahead
    bring_up(slots);
    wr(TOP_HO_SLOT, first_slot + 32'h1000);
    wr(TOP_HO_MAP, 32'h0082_D6B1);
    wr(TOP_IRQ_EN, 32'h20);
    start = cycle + 20;
    run_slots(start, 0, 5);
    wait_cycle(start + SLOT_CYCLES * 4 + 60);
    fork
      core_reset(8 + $urandom_range(5), $urandom_range(RESET_PHASES - 1));
      strobe_expect(cycle + 3, first_slot + 5, 1'b0);
    join
    axi_read(TOP_ID, data, resp);
    if (resp !== OKAY || data !== 32'h4257_5301)
      fail("first read after the core reset");
    rd_check(TOP_CTRL);
    rd_check(TOP_STATUS);
    rd_check(slice_addr(2, ADDR_CTRL));
    rd_check(slice_addr(2, ADDR_STATUS));
    rd_check(TOP_SET_MAP);

    // every register written by the bring-up is back at its reset value
    for (int s = 0; s < 8; s++) begin
      rd_check(16'h0040 + 16'(8 * s));
      rd_check(16'h0044 + 16'(8 * s));
      rd_check(16'h00C0 + 16'(8 * s));
      rd_check(16'h00C4 + 16'(8 * s));
    end
    for (int i = 0; i < 3; i++)
      rd_check(TOP_RATE_X + 16'(4 * i));
    foreach (top_rw_registers[i])
      rd_check(top_rw_registers[i]);
    for (int s = 0; s < 8; s++) begin
      rd_check(slice_addr(s, ADDR_KNOT + 10'(s)));
      rd_check(slice_addr(s, ADDR_ATT_U + 10'(s)));
      rd_check(slice_addr(s, ADDR_ATT_V + 10'(7 - s)));
      rd_check(slice_addr(s, ADDR_SET_MAP));
      rd_check(slice_addr(s, ADDR_RESEED));
      rd_check(slice_addr(s, ADDR_CTRL));
    end
    bring_up(slots, 1'b0, 1'b1);
    start = cycle + 20;
    run_slots(start, 0, 4);

    // control reset in mid-frame: the links do not notice
    wait_cycle(start + SLOT_CYCLES * 3 + 50);
    ctl_reset(5 + $urandom_range(3), $urandom_range(RESET_PHASES - 1));
    wr(TOP_HO_SLOT, 32'h1234);
    rd_check(TOP_SLOT_NOW);
    rd_check(TOP_HO_SLOT);
    run_slots(start, 4, 3);
    start += SLOT_CYCLES * 6;

    // both resets at their minimum lengths from a random point of a slot
    for (int trial = 0; trial < 3; trial++) begin
      longint    hit;
      bit [15:0] cut_addr;
      hit = start + 10 + $urandom_range(300);
      fork
        begin
          for (int i = 0; cycle < hit; i++) begin
            bit [31:0] value;
            cut_addr = slice_addr(i % 8, ADDR_CAL + 10'(i % 64));
            value    = $urandom & 32'h1F_FFFF;
            axi_write(cut_addr, value, resp);
            if (!write_dropped && resp === OKAY)
              chip.write(cut_addr, value, cycle);
          end
        end
        begin
          wait_cycle(hit);
          wait_phase(next_ctl_edge(cycle + 1), 2 * trial + 1);
          assert_core_reset();
          assert_ctl_reset();
          #(8 * core_period);
          core_rst_n = 1'b1;
          #(2 * core_period);
          ctl_rst_n  = 1'b1;
        end
      join
      axi_read(TOP_STATUS, data, resp);
      if (resp !== OKAY || data !== 32'd0)
        fail($sformatf("first read after both resets answered %b with %h", resp, data));

      // the cut write may or may not have landed
      axi_read(cut_addr, data, resp);
      chip.slices[cut_addr[14:12]].cal[cut_addr[7:2]] = data[20:0];
      rd_check(slice_addr(trial, ADDR_CTRL));
      bring_up(slots, 1'b0, 1'b1);
      if (trial < 2) begin
        start = cycle + 20;
        run_slots(start, 0, 4);
      end else begin
        preload_attitude();
        start = cycle + 20;
        commit_race(start);
        wait_cycle(start + 150);
        wr(TOP_RESEED_REQ, 32'hFF);
        run_slots(start, 1, 3);
      end
      start += SLOT_CYCLES * 3;
    end
    wait_cycle(start + 250);
  endtask


  initial begin
    int timeout_cycles;
    timeout_cycles = 60000;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    first_slot = $urandom_range(32'h7FFF_0000);
    if (BUILD_LANES != 2 && BUILD_LANES != 4)
      fail($sformatf("built for %0d lanes", BUILD_LANES));
    chip.set_lanes(lanes);

    fork
      begin
        #(timeout_cycles * period_ns);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    // power-up reset, both domains, from an asserting edge
    @(negedge core_clk);
    assert_core_reset();
    assert_ctl_reset();
    repeat (8) @(negedge core_clk);
    xcheck_on = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    ctl_rst_n  = 1'b1;
    link_check_on = 1'b1;
    repeat (6) @(negedge core_clk);

    case (test)
      "workload":  test_workload();
      "virus":     test_virus();
      "handover":  test_handover();
      "axi":       test_axi();
      "strobes":   test_strobes();
      "resets":    test_resets();
      "reset_axi": test_reset_axi();
      "run_stop":  test_run_stop();
      "run_restart": test_run_restart();
      "run_bring_up": test_run_bring_up();
      "reset_ports": test_reset_ports();
      default:     fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  task automatic finish_run();
    for (int l = 0; l < 32; l++)
      if (run_length[l] > longest_run)
        longest_run = run_length[l];
    if (longest_run > 0)
      $display("FIGURE link_cycles %0d", longest_run);
    $display("link weights compared: %0d, of disabled elements %0d, with a non-zero gain or phase code %0d",
             weights_compared, weights_disabled, weights_coded);
    $display("disabled weights by cause: position enable low %0d, sweep enable low %0d", weights_off_position,
             weights_off_sweep);
    if (weights_compared != 0 && weights_coded == 0)
      fail("no compared weight of a disabled element had a non-zero gain or phase code");
    $display("enabled weights compared by gain sum: 27 %0d, 28 %0d, 29 %0d, 30 %0d, 31 %0d, above 31 %0d",
             enabled_gain_sums[27], enabled_gain_sums[28], enabled_gain_sums[29], enabled_gain_sums[30],
             enabled_gain_sums[31], enabled_with_sum(32, 62));
    $display("disabled weights with a gain sum above 28: %0d", disabled_over_ceiling);
    if (weights_compared != 0 && enabled_with_sum(29, 62) == 0)
      fail("no compared weight of an enabled element had a gain sum above 28");
    if (test == "handover" && (enabled_gain_sums[27] == 0 || enabled_gain_sums[28] == 0 ||
                               enabled_gain_sums[29] == 0 || enabled_gain_sums[30] == 0 ||
                               enabled_gain_sums[31] == 0 || enabled_with_sum(32, 62) == 0 ||
                               disabled_over_ceiling == 0))
      fail("a gain sum of the ceiling cases was not compared on the links");
    if (test == "virus") begin
      $display("virus window: link weights compared %0d, of disabled elements %0d", window_compared,
               window_disabled);
      $display("virus window: weights of enabled elements with a gain sum above 28 %0d", window_over_ceiling);
      if (window_compared == 0)
        fail("the virus window streamed no weight");
      if (window_over_ceiling == 0)
        fail("no weight in the virus window had a gain sum above 28");
    end
    $display("run %s: %0d cycles, %0d writes, %0d reads, %0d frame bytes compared (%0d expected nonzero), %0d errors",
             test, cycle, writes_done, reads_done, bytes_compared, bytes_nonzero, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
