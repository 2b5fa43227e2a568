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
  int        lanes = 4;

  // bookkeeping
  string  test = "workload";
  int     seed = 1;
  bit     verbose = 1'b0;
  int     errors = 0;
  longint cycle = 0;
  longint ctl_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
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
        if (link_valid[l] === expect_valid && ((link_data[8*l +: 8] ^ expect_byte) & care) !== 8'd0)
          fail($sformatf("link %0d byte %0d is %h, expected %h (mask %h)", l, cycle - frame_first,
                         link_data[8*l +: 8], expect_byte, care));
      end
    end
    for (int l = 0; l < 32; l++) begin
      if (link_valid[l] === 1'b1) begin
        run_length[l]++;
      end else begin
        if (run_length[l] > longest_run)
          longest_run = run_length[l];
        run_length[l] = 0;
      end
    end
  end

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
  int  core_release_ctl_edges = 100;
  int  ctl_reset_ctl_edges = 0;
  bit  prev_bwait, prev_rwait;
  bit [1:0]  prev_bresp, prev_rresp;
  bit [31:0] prev_rdata;
  bit  stall_hold_free = 1'b0;

  always @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      aw_count = 0;
      w_count  = 0;
      b_count  = 0;
      ar_count = 0;
      r_count  = 0;
      prev_bwait = 1'b0;
      prev_rwait = 1'b0;
    end else begin
      // the control side sees the core reset through two flops after its release
      if ((core_reset_ctl_edges >= 3 && !core_rst_n) || (core_rst_n && core_release_ctl_edges < 2)) begin
        if ((s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_wvalid && s_axi_wready === 1'b1) ||
            (s_axi_arvalid && s_axi_arready === 1'b1) || (s_axi_bvalid === 1'b1 && s_axi_bready) ||
            (s_axi_rvalid === 1'b1 && s_axi_rready))
          fail("AXI handshake while the control side sees the core reset");
      end
      if (prev_bwait && !stall_hold_free && core_rst_n && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== prev_bresp))
        fail("bvalid or bresp changed before the handshake");
      if (prev_rwait && !stall_hold_free && core_rst_n &&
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
    core_release_ctl_edges = !core_rst_n ? 0 : core_release_ctl_edges + 1;
    core_reset_ctl_edges   = core_rst_n ? 0 : core_reset_ctl_edges + 1;
    ctl_reset_ctl_edges  = ctl_rst_n ? 0 : ctl_reset_ctl_edges + 1;
  end

  always @(negedge ctl_clk) begin
    if (!ctl_rst_n && ctl_reset_ctl_edges >= 1 &&
        {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'd0)
      fail("AXI valid or ready output high after the first ctl_clk edge of the control reset");
    if (!core_rst_n && core_reset_ctl_edges >= 3 && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'd0)
      fail("AXI ready output high after the third ctl_clk edge of the core reset");
    if (!ctl_rst_n && ctl_reset_ctl_edges >= 1 && irq !== 1'b0)
      fail("irq high after the first ctl_clk edge of the control reset");
    if (!core_rst_n && core_reset_ctl_edges >= 3 && irq !== 1'b0)
      fail("irq high after the third ctl_clk edge of the core reset");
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
    strobe_accepted = core_rst_n && chip.strobe(cycle + 1, strobe_slot);
    if (verbose)
      $display("cycle %0d: strobe slot %0d for edge %0d %s", cycle, strobe_slot, cycle + 1,
               strobe_accepted ? "accepted" : "ignored");
    if (strobe_accepted) begin
      frame_first = cycle + 1 + latency_offset;
      frame_last  = frame_first + FRAME_BYTES - 1;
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

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    if (frame_last > cycle + 3)
      frame_last = cycle + 3;
    chip.reset();
  endtask

  task automatic assert_ctl_reset();
    ctl_rst_n     = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  task automatic core_reset(int cycles = 8);
    @(negedge core_clk);
    assert_core_reset();
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic ctl_reset(int ctl_cycles = 4);
    @(negedge core_clk);
    assert_ctl_reset();
    repeat (2 * ctl_cycles) @(negedge core_clk);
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
  task automatic bring_up(int slots, bit alternating = 1'b0, bit reuse = 1'b0);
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
      else
        lanes = int'(data[3:0]);
      chip.set_lanes(lanes);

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
    wr(TOP_RESEED_REQ, 32'hFF);
    wr(all_addr(ADDR_CTRL), 32'd1);
    wr(TOP_CTRL, 32'd1);
  endtask

  // The model takes the next-slot registers at the strobe, the slices after their sweep.
  // A RUN write that lands in between is seen by the slices' take, so the model's is redone.
  task automatic write_run(bit value);
    wr(all_addr(ADDR_CTRL), {31'd0, value});
    foreach (chip.slices[s])
      if (chip.slices[s].results_valid)
        chip.slices[s].result_sweep_enable = chip.slices[s].run &&
            (chip.slices[s].result_reseed == 8'hFF || chip.slices[s].enable_memory);
  endtask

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
        0: write_run(1'b0);
        2: write_run(1'b1);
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
    lanes = int'(data[3:0]);
    chip.set_lanes(lanes);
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
              repeat (8) @(negedge core_clk);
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
      core_reset(8 + $urandom_range(5));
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
    ctl_reset(4 + $urandom_range(3));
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
          @(negedge core_clk);
          assert_core_reset();
          assert_ctl_reset();
          repeat (8) @(negedge core_clk);
          core_rst_n = 1'b1;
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
    repeat (4) @(negedge core_clk);
    xcheck_on = 1'b1;
    repeat (8) @(negedge core_clk);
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
    $display("run %s: %0d cycles, %0d writes, %0d reads, %0d frame bytes compared (%0d expected nonzero), %0d errors",
             test, cycle, writes_done, reads_done, bytes_compared, bytes_nonzero, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
