`timescale 1ns/1ps

// counts the cycles in which a group of outputs holds X or Z
module xcheck_watch #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input logic             sample,
  input logic             active,
  input logic [WIDTH-1:0] value
);

  int cycles = 0;
  int unknown = 0;
  int first = -1;
  logic [WIDTH-1:0] seen = '0;

  always @(posedge sample)
    if (active) begin
      if ($isunknown(value)) begin
        unknown++;
        if (first < 0)
          first = cycles;
        for (int bit_index = 0; bit_index < WIDTH; bit_index++)
          if ($isunknown(value[bit_index]))
            seen[bit_index] = 1'b1;
      end
      cycles++;
    end

  function automatic string report();
    if (unknown == 0)
      return $sformatf("%s: known in all %0d cycles", NAME, cycles);
    return $sformatf("%s: X or Z in %0d of %0d cycles, first in cycle %0d, %0d of %0d bits",
                     NAME, unknown, cycles, first, $countones(seen), WIDTH);
  endfunction

endmodule

module reset_xcheck_slice_tb;
  localparam real PERIOD_NS = 1.0;
  // the slice's rst_n is registered at the pin and must stay low for 2 cycles
  localparam int  RESET_CYCLES = 2;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        sample = 1'b0;
  logic        active = 1'b0;
  int          cycles;
  logic        rb_valid;
  logic [31:0] rb_data;
  logic        st_overrun;
  logic [3:0]  link_valid;
  logic [31:0] link_data;
  logic [3:0]  scan_out;

  bws_slice dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .bc_valid   (1'b0),
    .bc_write   (1'b0),
    .bc_addr    (10'b0),
    .bc_wdata   (32'b0),
    .sc_start   (1'b0),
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

  // control outputs
  xcheck_watch #(.NAME("link_valid"), .WIDTH(4)) watch_link_valid (sample, active, link_valid);
  xcheck_watch #(.NAME("rb_valid")) watch_rb_valid (sample, active, rb_valid);
  xcheck_watch #(.NAME("st_overrun")) watch_st_overrun (sample, active, st_overrun);

  // data outputs, reported only
  xcheck_watch #(.NAME("link_data"), .WIDTH(32)) watch_link_data (sample, active, link_data);
  xcheck_watch #(.NAME("rb_data"), .WIDTH(32)) watch_rb_data (sample, active, rb_data);

  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  // outputs are sampled a quarter period before each rising edge
  always @(posedge core_clk) begin
    #(PERIOD_NS * 0.75) sample = 1'b1;
    #(PERIOD_NS * 0.1) sample = 1'b0;
  end

  initial begin
    automatic int failed = 0;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 200;

    // every register starts at X with the clock running
    repeat (4) @(posedge core_clk);
    #(PERIOD_NS * 0.2) rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(PERIOD_NS * 0.2) rst_n = 1'b1;
    active = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #(PERIOD_NS * 0.2) active = 1'b0;

    $display("%s", watch_link_valid.report());
    $display("%s", watch_rb_valid.report());
    $display("%s", watch_st_overrun.report());
    $display("note: %s", watch_link_data.report());
    $display("note: %s", watch_rb_data.report());
    failed = (watch_link_valid.unknown > 0) + (watch_rb_valid.unknown > 0) + (watch_st_overrun.unknown > 0);
    if (watch_st_overrun.cycles != cycles) begin
      $display("XCHECK FAIL bws_slice: %0d cycles sampled, %0d expected", watch_st_overrun.cycles, cycles);
      $fatal(1, "sampling");
    end
    if (failed == 0)
      $display("XCHECK PASS bws_slice: control outputs known in the %0d cycles after reset", cycles);
    else begin
      $display("XCHECK FAIL bws_slice: %0d of 3 control outputs unknown after reset", failed);
      $error("reset X check failed");
    end
    $finish;
  end

endmodule

module reset_xcheck_top_tb;
  localparam real CORE_PERIOD_NS = 1.0;
  // minimum reset lengths: 8 core_clk cycles and 5 ctl_clk cycles
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  CTL_RESET_CYCLES = 5;

  logic         core_clk = 1'b0;
  logic         ctl_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ctl_rst_n = 1'b1;
  logic         sample = 1'b0;
  logic         active = 1'b0;
  int           cycles;
  logic         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq;
  logic [1:0]   s_axi_bresp, s_axi_rresp;
  logic [31:0]  s_axi_rdata;
  logic [31:0]  link_valid;
  logic [255:0] link_data;
  logic [8:0]   scan_out;

  bws_top dut (
    .core_clk      (core_clk),
    .ctl_clk       (ctl_clk),
    .core_rst_n    (core_rst_n),
    .ctl_rst_n     (ctl_rst_n),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'b0),
    .s_axi_awprot  (3'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'b0),
    .s_axi_arprot  (3'b0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .slot_strobe   (1'b0),
    .slot_time     (32'b0),
    .link_valid    (link_valid),
    .link_data     (link_data),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'b0),
    .scan_out      (scan_out)
  );

  // control outputs
  xcheck_watch #(.NAME("link_valid"), .WIDTH(32)) watch_link_valid (sample, active, link_valid);
  xcheck_watch #(.NAME("s_axi_awready")) watch_awready (sample, active, s_axi_awready);
  xcheck_watch #(.NAME("s_axi_wready")) watch_wready (sample, active, s_axi_wready);
  xcheck_watch #(.NAME("s_axi_bvalid")) watch_bvalid (sample, active, s_axi_bvalid);
  xcheck_watch #(.NAME("s_axi_arready")) watch_arready (sample, active, s_axi_arready);
  xcheck_watch #(.NAME("s_axi_rvalid")) watch_rvalid (sample, active, s_axi_rvalid);
  xcheck_watch #(.NAME("irq")) watch_irq (sample, active, irq);

  // data outputs, reported only
  xcheck_watch #(.NAME("link_data"), .WIDTH(256)) watch_link_data (sample, active, link_data);
  xcheck_watch #(.NAME("s_axi_rdata"), .WIDTH(32)) watch_rdata (sample, active, s_axi_rdata);
  xcheck_watch #(.NAME("s_axi_bresp, s_axi_rresp"), .WIDTH(4)) watch_resp (sample, active,
                                                                            {s_axi_bresp, s_axi_rresp});

  // ctl_clk is divided by two with its rising edges on every other core_clk rising edge
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always @(posedge core_clk) ctl_clk = ~ctl_clk;
  always @(posedge core_clk) begin
    #(CORE_PERIOD_NS * 0.75) sample = 1'b1;
    #(CORE_PERIOD_NS * 0.1) sample = 1'b0;
  end

  initial begin
    automatic int failed = 0;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 200;

    // every register starts at X with both clocks running; both resets assert and release
    // away from a clock edge, each held for its minimum length
    repeat (4) @(posedge ctl_clk);
    #(CORE_PERIOD_NS * 0.3);
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD_NS * 0.3) core_rst_n = 1'b1;
      end
      begin
        repeat (CTL_RESET_CYCLES) @(posedge ctl_clk);
        #(CORE_PERIOD_NS * 0.3) ctl_rst_n = 1'b1;
      end
    join
    active = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #(CORE_PERIOD_NS * 0.2) active = 1'b0;

    $display("%s", watch_link_valid.report());
    $display("%s", watch_awready.report());
    $display("%s", watch_wready.report());
    $display("%s", watch_bvalid.report());
    $display("%s", watch_arready.report());
    $display("%s", watch_rvalid.report());
    $display("%s", watch_irq.report());
    $display("note: %s", watch_link_data.report());
    $display("note: %s", watch_rdata.report());
    $display("note: %s", watch_resp.report());
    failed = (watch_link_valid.unknown > 0) + (watch_awready.unknown > 0) + (watch_wready.unknown > 0)
           + (watch_bvalid.unknown > 0) + (watch_arready.unknown > 0) + (watch_rvalid.unknown > 0)
           + (watch_irq.unknown > 0);
    if (watch_irq.cycles != cycles) begin
      $display("XCHECK FAIL bws_top: %0d cycles sampled, %0d expected", watch_irq.cycles, cycles);
      $fatal(1, "sampling");
    end
    if (failed == 0)
      $display("XCHECK PASS bws_top: control outputs known in the %0d cycles after reset", cycles);
    else begin
      $display("XCHECK FAIL bws_top: %0d of 7 control outputs unknown after reset", failed);
      $error("reset X check failed");
    end
    $finish;
  end

endmodule
