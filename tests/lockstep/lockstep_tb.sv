`timescale 1ns/1ps

module lockstep_tb;
  parameter int LANES = 4;
  parameter int SLOTS = 60;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        bc_valid = 1'b0;
  logic        bc_write = 1'b0;
  logic [9:0]  bc_addr = '0;
  logic [31:0] bc_wdata = '0;
  logic        sc_start = 1'b0;

  logic        rb_valid_old, rb_valid_new;
  logic [31:0] rb_data_old, rb_data_new;
  logic        st_overrun_old, st_overrun_new;
  logic [3:0]  link_valid_old, link_valid_new;
  logic [31:0] link_data_old, link_data_new;
  logic [3:0]  scan_out_old, scan_out_new;

  old_bws_slice #(.LANES(LANES)) dut_old (
    .core_clk (clk), .rst_n (rst_n), .bc_valid (bc_valid), .bc_write (bc_write), .bc_addr (bc_addr),
    .bc_wdata (bc_wdata), .sc_start (sc_start), .rb_valid (rb_valid_old), .rb_data (rb_data_old),
    .st_overrun (st_overrun_old), .link_valid (link_valid_old), .link_data (link_data_old),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (4'b0), .scan_out (scan_out_old));

  bws_slice #(.LANES(LANES)) dut_new (
    .core_clk (clk), .rst_n (rst_n), .bc_valid (bc_valid), .bc_write (bc_write), .bc_addr (bc_addr),
    .bc_wdata (bc_wdata), .sc_start (sc_start), .rb_valid (rb_valid_new), .rb_data (rb_data_new),
    .st_overrun (st_overrun_new), .link_valid (link_valid_new), .link_data (link_data_new),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (4'b0), .scan_out (scan_out_new));

  always #0.4545 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // output comparison
  int mismatches = 0;
  int compared = 0;
  int valid_bytes = 0;
  int unknown_cycles = 0;
  always @(negedge clk) begin
    if (cycle > 6) begin
      compared++;
      if ({rb_valid_old, rb_data_old, st_overrun_old, link_valid_old, link_data_old} !==
          {rb_valid_new, rb_data_new, st_overrun_new, link_valid_new, link_data_new}) begin
        mismatches++;
        if (mismatches <= 10)
          $display("MISMATCH cycle %0d: old valid %b data %h rb %b %h ov %b, new valid %b data %h rb %b %h ov %b", cycle,
                   link_valid_old, link_data_old, rb_valid_old, rb_data_old, st_overrun_old,
                   link_valid_new, link_data_new, rb_valid_new, rb_data_new, st_overrun_new);
      end
      if ($isunknown({link_valid_new, link_data_new, rb_valid_new, rb_data_new}))
        unknown_cycles++;
      for (int k = 0; k < 4; k++)
        if (link_valid_new[k] && link_data_new[8*k +: 8] != 0) valid_bytes++;
    end
  end

  // forwards, history and position loads of the current RTL
  int fwd_count [3] = '{0, 0, 0};
  int history_loads = 0;
  int element_loads = 0;
  int window_history_loads = 0;
  int window_element_loads = 0;
  int window_start = -1000;
  always @(posedge clk) begin
    for (int k = 0; k < 3; k++)
      if (dut_new.u_sweep.forward[k] === 1'b1) fwd_count[k]++;
    if (dut_new.u_sweep.history_load === 1'b1) begin
      history_loads++;
      if (cycle >= window_start && cycle < window_start + 128) window_history_loads++;
    end
    if (dut_new.u_sweep.position_loaded === 1'b1) begin
      element_loads++;
      if (cycle >= window_start && cycle < window_start + 128) window_element_loads++;
    end
  end

  int last_request = -10;
  task automatic request(bit write, bit [9:0] addr, bit [31:0] data);
    while (cycle + 1 < last_request + 2) @(negedge clk);
    bc_valid = 1'b1; bc_write = write; bc_addr = addr; bc_wdata = data;
    last_request = cycle + 1;
    @(negedge clk);
    bc_valid = 1'b0; bc_write = 1'($urandom); bc_addr = 10'($urandom); bc_wdata = $urandom;
  endtask

  task automatic wr(bit [9:0] addr, bit [31:0] data);
    request(1'b1, addr, data);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic reset_pulse(int length);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    wait_cycles(2);
  endtask

  function automatic bit [23:0] pattern_map(int kind);
    bit [2:0] order [8];
    bit [23:0] map;
    bit [2:0] labels [8];
    foreach (labels[i]) labels[i] = 3'(i);
    labels.shuffle();
    for (int p = 0; p < 8; p++) begin
      case (kind)
        0: order[p] = 3'(p);                 // permutation
        1, 2, 3, 4, 5, 6, 7: order[p] = 3'(p % kind);   // repeats at distance kind
        8: order[p] = 3'd0;                  // one set everywhere
        9: order[p] = 3'($urandom);          // random
        10: order[p] = (p < 3) ? 3'(p) : ((p == 3 || p == 6) ? 3'd0 : 3'(p)); // distance 3 alone
        default: order[p] = 3'($urandom_range(1));
      endcase
    end
    for (int p = 0; p < 8; p++) map[3*p +: 3] = labels[order[p]];
    return map;
  endfunction

  task automatic shadow(bit [23:0] map, bit [7:0] reseed);
    for (int s = 0; s < 8; s++)
      wr(10'h300 + 10'(s), {11'($urandom), 5'($urandom), 16'($urandom)});
    for (int s = 0; s < 8; s++) begin
      wr(10'h308 + 10'(s), 32'($signed($urandom_range(1 << 24)) - (1 << 23)));
      wr(10'h310 + 10'(s), 32'($signed($urandom_range(1 << 24)) - (1 << 23)));
    end
    wr(10'h318, {8'($urandom), map});
    wr(10'h319, {24'($urandom), reseed});
    wr(10'h31A, $urandom);
  endtask

  task automatic init_tables();
    for (int n = 0; n < 512; n++) wr(10'(n), $urandom);
    for (int e = 0; e < 64; e++) begin
      wr(10'h200 + 10'(e), {11'($urandom), ($urandom_range(7) != 0), 20'($urandom)});
      wr(10'h240 + 10'(e), $urandom);
    end
  endtask

  int sweep_len;
  int extra_starts = 0;
  int windows = 0;
  int resets_mid = 0;
  int kinds_seen [12] = '{default: 0};
  int failures;

  initial begin
    int slot_start;
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    sweep_len = 512 / LANES + 8;
    wait_cycles(2);
    reset_pulse(3);
    init_tables();
    wr(10'h320, 32'd1);
    shadow(pattern_map(0), 8'hFF);
    wait_cycles(100);
    for (int slot = 0; slot < SLOTS; slot++) begin
      int kind;
      int reset_at;
      int extra_at;
      kind = (slot < 22) ? (slot % 11) : int'($urandom_range(10));
      kinds_seen[kind]++;
      slot_start = cycle + 1;
      sc_start = 1'b1;
      @(negedge clk);
      sc_start = 1'b0;
      begin
        bit [7:0] seen_sets;
        seen_sets = '0;
        for (int p = 0; p < 8; p++) seen_sets[dut_new.u_sweep.result_map[3*p +: 3]] = 1'b1;
        if (&seen_sets && dut_new.u_sweep.have_results) begin
          window_start = slot_start + 2;
          windows++;
        end
      end
      reset_at = ($urandom_range(5) == 0 && slot > 22) ? int'($urandom_range(sweep_len - 4) + 2) : -1;
      extra_at = ($urandom_range(5) == 0) ? int'($urandom_range(sweep_len + 40) + 2) : -1;

      // table and knot writes during the sweep, then the next slot's shadow registers
      while (cycle < slot_start + sweep_len - 72) begin
        if (reset_at >= 0 && cycle >= slot_start + reset_at) break;
        if (extra_at >= 0 && cycle >= slot_start + extra_at) begin
          sc_start = 1'b1; @(negedge clk); sc_start = 1'b0;
          extra_at = -1;
          extra_starts++;
        end
        case ($urandom_range(3))
          0: wr(10'h200 + 10'($urandom_range(63)), {11'($urandom), ($urandom_range(7) != 0), 20'($urandom)});
          1: wr(10'h240 + 10'($urandom_range(63)), $urandom);
          2: wr(10'($urandom_range(511)), $urandom);
          default: request(1'b0, 10'(10'h300 + $urandom_range(35)), 32'd0);
        endcase
      end
      if (reset_at >= 0) begin
        while (cycle < slot_start + reset_at) @(negedge clk);
        reset_pulse(int'($urandom_range(2) + 2));
        resets_mid++;
        wr(10'h320, 32'd1);
        shadow(pattern_map(9), 8'hFF);
        wait_cycles(100);
        continue;
      end
      shadow(pattern_map(((slot + 1) < 22) ? ((slot + 1) % 11) : 9), ($urandom_range(3) == 0) ? 8'hFF : 8'($urandom));
      wr(10'h322, 32'h0001_0000);
      while (cycle < slot_start + 319) @(negedge clk);
    end
    wait_cycles(400);
    $display("LANES %0d: %0d cycles compared, %0d mismatches, %0d cycles with unknown outputs, %0d non-zero link bytes",
             LANES, compared, mismatches, unknown_cycles, valid_bytes);
    $display("forwards one, two and three issues back: %0d %0d %0d; history loads %0d, position loads %0d",
             fwd_count[0], fwd_count[1], fwd_count[2], history_loads, element_loads);
    $display("starts during a sweep %0d, resets inside a sweep %0d", extra_starts, resets_mid);
    $display("%0d virus-like windows of 128 cycles: history loads %0d, position loads %0d",
             windows, window_history_loads, window_element_loads);

    // In a window whose map repeats no set the history gate stays shut, and at LANES = 4 the position gate
    // opens once an element group.
    failures = 0;
    if (mismatches != 0 || unknown_cycles != 0 || valid_bytes == 0) failures++;
    if (fwd_count[0] + fwd_count[1] + fwd_count[2] == 0) failures++;
    if (windows == 0 || window_history_loads != 0) failures++;
    if (LANES == 4 && window_element_loads != 16 * windows) failures++;
    if (failures == 0)
      $display("LOCKSTEP PASS");
    else
      $display("LOCKSTEP FAIL");
    $finish;
  end
endmodule
