`timescale 1ns/1ps

module scan_shift_check #(
  parameter string LEVEL  = "bws_slice",
  parameter int    CHAINS = 4
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS  = 10.0;
  localparam int  MIN_MATCH  = 64;

  int          length [CHAINS];
  int          inversion [CHAINS];
  int          cycles;
  int          extra;
  int          seed;
  bit          in_bits [CHAINS][];
  logic        out_bits [CHAINS][];
  bit [31:0]   pattern [CHAINS];

  function automatic bit next_bit(int chain);
    bit [31:0] value = pattern[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    pattern[chain] = value;
    return value[31];
  endfunction

  // first lag, source chain and polarity that explain a scan output, or -1
  function automatic int follows(int chain, output int source, output int polarity);
    for (int lag = 0; lag <= cycles - MIN_MATCH; lag++)
      for (int from = 0; from < CHAINS; from++)
        for (int invert = 0; invert < 2; invert++) begin
          bit same = 1'b1;
          for (int cycle = lag; cycle < cycles && same; cycle++)
            same = out_bits[chain][cycle] === (in_bits[from][cycle - lag] ^ invert[0]);
          if (same) begin
            source = from;
            polarity = invert;
            return lag;
          end
        end
    return -1;
  endfunction

  function automatic string diagnosis(int chain);
    int source, polarity, lag;
    int zeros = 0, ones = 0, unknown = 0;
    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      if (out_bits[chain][cycle] === 1'b0) zeros++;
      else if (out_bits[chain][cycle] === 1'b1) ones++;
      else unknown++;
    end
    if (unknown == cycles - length[chain])
      return "scan_out is X or Z in every compared cycle, so the chain is broken or undriven";
    if (zeros == cycles - length[chain])
      return "scan_out stays at 0, so the chain is broken";
    if (ones == cycles - length[chain])
      return "scan_out stays at 1, so the chain is broken";
    lag = follows(chain, source, polarity);
    if (lag < 0)
      return $sformatf("scan_out follows no scan input delayed by 0 to %0d cycles", cycles - MIN_MATCH);
    if (source != chain)
      return $sformatf("scan_out follows scan_in[%0d] delayed by %0d%s, so the chain crosses to another port",
                       source, lag, polarity ? " and inverted" : "");
    if (lag != length[chain])
      return $sformatf("scan_out follows scan_in delayed by %0d%s, so the chain is %0d %s than listed",
                       lag, polarity ? " and inverted" : "", lag > length[chain] ? lag - length[chain]
                       : length[chain] - lag, lag > length[chain] ? "longer" : "shorter");
    return $sformatf("scan_out follows scan_in delayed by %0d with inversion %0d, listed %0d",
                     lag, polarity, inversion[chain]);
  endfunction

  initial begin
    automatic int longest = 0;
    automatic int failed = 0;
    int chains_given;
    clock = 1'b0;
    scan_in = '0;

    // chain listing
    if (!$value$plusargs("chains=%d", chains_given) || chains_given != CHAINS) begin
      $display("SCAN FAIL %s: the listing gives %0d chains, the level has %0d", LEVEL, chains_given, CHAINS);
      $fatal(1, "chain count");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inversion_%0d=%%d", chain), inversion[chain])
          || length[chain] < 1 || !(inversion[chain] inside {0, 1})) begin
        $display("SCAN FAIL %s: no usable length and inversion for chain %0d", LEVEL, chain);
        $fatal(1, "chain listing");
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (!$value$plusargs("extra=%d", extra))
      extra = 256;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    cycles = longest + extra;

    // an independent pattern for every chain, so that a crossing is seen
    for (int chain = 0; chain < CHAINS; chain++) begin
      in_bits[chain] = new[cycles];
      out_bits[chain] = new[cycles];
      pattern[chain] = 32'h9e37_79b9 * (chain + 1) + 32'h85eb_ca6b * seed;
      repeat (8) void'(next_bit(chain));
    end

    // shift: inputs change mid-cycle, both ports are sampled just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        in_bits[chain][cycle] = next_bit(chain);
        scan_in[chain] = in_bits[chain][cycle];
      end
      #(PERIOD_NS * 0.4);
      for (int chain = 0; chain < CHAINS; chain++)
        out_bits[chain][cycle] = scan_out[chain];
      #(PERIOD_NS * 0.1) clock = 1'b1;
      #(PERIOD_NS * 0.5) clock = 1'b0;
    end

    // compare every bit after the chain is filled
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int differ = 0, unknown = 0, first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        automatic logic expected = in_bits[chain][cycle - length[chain]] ^ inversion[chain][0];
        if (out_bits[chain][cycle] !== expected) begin
          differ++;
          if ($isunknown(out_bits[chain][cycle]))
            unknown++;
          if (first < 0)
            first = cycle;
        end
      end
      if (differ == 0)
        $display("chain %0d: PASS length %0d inversion %0d, %0d bits compared",
                 chain, length[chain], inversion[chain], cycles - length[chain]);
      else begin
        failed++;
        $display("chain %0d: FAIL length %0d inversion %0d, %0d of %0d bits differ (%0d X or Z), first at shift cycle %0d; %s",
                 chain, length[chain], inversion[chain], differ, cycles - length[chain], unknown, first,
                 diagnosis(chain));
      end
    end

    if (failed == 0)
      $display("SCAN PASS %s: %0d chains, %0d shift cycles", LEVEL, CHAINS, cycles);
    else begin
      $display("SCAN FAIL %s: %0d of %0d chains", LEVEL, failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule

module scan_shift_slice_tb;
  logic       clock;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  bws_slice dut (
    .core_clk   (clock),
    .rst_n      (1'b1),
    .bc_valid   (1'b0),
    .bc_write   (1'b0),
    .bc_addr    (10'b0),
    .bc_wdata   (32'b0),
    .sc_start   (1'b0),
    .rb_valid   (),
    .rb_data    (),
    .st_overrun (),
    .link_valid (),
    .link_data  (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_check #(.LEVEL("bws_slice"), .CHAINS(4)) check (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
endmodule

module scan_shift_top_tb;
  logic       clock;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  // In shift both clock ports take the same 10 ns waveform, so chain 8 on ctl_clk shifts once
  // for every shift of the core chains.
  bws_top dut (
    .core_clk      (clock),
    .ctl_clk       (clock),
    .core_rst_n    (1'b1),
    .ctl_rst_n     (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (16'b0),
    .s_axi_awprot  (3'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (16'b0),
    .s_axi_arprot  (3'b0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .irq           (),
    .slot_strobe   (1'b0),
    .slot_time     (32'b0),
    .link_valid    (),
    .link_data     (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(.LEVEL("bws_top"), .CHAINS(9)) check (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
endmodule
