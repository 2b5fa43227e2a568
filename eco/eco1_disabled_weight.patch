--- a/rtl/bws_phase_lane.sv
+++ b/rtl/bws_phase_lane.sv
@@ -149,13 +149,19 @@
   logic [6:0]  phase_sum;
   logic [6:0]  phase_6;
   logic [5:0]  enable_gain_7;
+  logic        element_enable;
 
-  assign phase_sum     = 7'((sum[31:21] + phase[11*link_5 +: 11]) >> 4);
-  assign enable_gain_7 = enable_gain[6*link_6 +: 6];
+  assign phase_sum      = 7'((sum[31:21] + phase[11*link_5 +: 11]) >> 4);
+  assign enable_gain_7  = enable_gain[6*link_6 +: 6];
+  assign element_enable = enable_gain_7[5] & sweep_enable;
 
+  // a disabled element is sent as the all-zero weight
   always_ff @(posedge clk) begin
     phase_6 <= phase_sum;
-    weight  <= {enable_gain_7[5] & sweep_enable, enable_gain_7[4:0], phase_6[6:1] + {5'd0, phase_6[0]}};
+    if (element_enable)
+      weight <= {1'b1, enable_gain_7[4:0], phase_6[6:1] + {5'd0, phase_6[0]}};
+    else
+      weight <= '0;
   end
 
   // the first half of a word waits for the second
--- a/model/bws_model_pkg.sv
+++ b/model/bws_model_pkg.sv
@@ -88,7 +88,7 @@
     phase    = 6'((p + 32'h0200_0000) >> 26);
     gain_sum = {1'b0, cal[9:5]} + {1'b0, cal[4:0]};
     gain     = (gain_sum > 6'd31) ? 5'd31 : gain_sum[4:0];
-    return {pos_enable & sweep_enable, gain, phase};
+    return (pos_enable && sweep_enable) ? {1'b1, gain, phase} : 12'h000;
   endfunction
 
   // frame byte packing of one link's 128 weights
@@ -158,7 +158,8 @@
     bit [39:0] sum_v [8];
     bit        enable_memory;
 
-    // accumulators; phase bits of an unknown one are not compared
+    // accumulators; phase bits of an unknown one are not compared unless the element is
+    // disabled, because a disabled element sends zero whatever its accumulator holds
     bit [31:0] acc [64][8];
     bit        acc_known [64][8];
 
@@ -356,7 +357,7 @@
       e = 16 * link + (w >> 3);
       s = map_set(swept_set_map, w & 7);
       bank[swept_bank][link][w]      = quantize(acc[e][s], cal[e], pos[e][20], swept_sweep_enable);
-      bank_care[swept_bank][link][w] = acc_known[e][s] ? 12'hFFF : 12'hFC0;
+      bank_care[swept_bank][link][w] = (acc_known[e][s] || !(pos[e][20] && swept_sweep_enable)) ? 12'hFFF : 12'hFC0;
     endfunction
 
     // POS or CAL word of element e rewritten during the last sweep: the sweep may have used
@@ -375,6 +376,8 @@
           weight_old = quantize(acc_old, old_cal, old_pos[20], swept_sweep_enable);
           weight_new = quantize(acc_new, cal[e], pos[e][20], swept_sweep_enable);
           bank_care[swept_bank][link][w] &= ~(weight_old ^ weight_new);
+          if (!acc_known[e][s] && (old_pos[20] || pos[e][20]) && swept_sweep_enable)
+            bank_care[swept_bank][link][w] &= 12'hFC0;
         end
       end
       if (old_pos[19:0] != pos[e][19:0])
--- a/tb/bws_slice_tb.sv
+++ b/tb/bws_slice_tb.sv
@@ -80,6 +80,24 @@
   int       frames = 0;
   int       frames_cut = 0;
 
+  // weights of disabled elements by cause, and of those whose gain or phase code is compared non-zero
+  localparam bit [1:0] ON = 2'd0, OFF_POSITION = 2'd1, OFF_SWEEP = 2'd2;
+  bit [1:0] bank_disabled [2][4][LINK_WEIGHTS];
+  bit       bank_coded [2][4][LINK_WEIGHTS];
+  bit       frame_swept = 1'b0;
+  bit [1:0] frame_disabled [4][LINK_WEIGHTS];
+  bit       frame_coded [4][LINK_WEIGHTS];
+  int       weights_compared = 0;
+  int       weights_disabled = 0;
+  int       weights_off_position = 0;
+  int       weights_off_sweep = 0;
+  int       weights_coded = 0;
+
+  // weights streamed in the virus window
+  int       window_from = -1;
+  int       window_compared = 0;
+  int       window_disabled = 0;
+
   // read return
   bit        read_pending = 1'b0;
   bit        read_done = 1'b0;
@@ -126,10 +144,61 @@
         else if (expect_valid && ((data ^ exp_bytes[k][index]) & exp_care[k][index]) != 8'd0)
           fail($sformatf("link %0d byte %0d: %02h, expected %02h (mask %02h)", k, index, data,
                          exp_bytes[k][index], exp_care[k][index]));
+        if (expect_valid && link_valid[k])
+          count_weight(k, index);
       end
     end
   endfunction
 
+  // a weight is counted with the byte that completes it
+  function automatic void count_weight(int link, int index);
+    int w;
+    if (!frame_swept || index % 3 == 0)
+      return;
+    w = 2 * (index / 3) + index % 3 - 1;
+    weights_compared++;
+    if (frame_disabled[link][w] != ON) begin
+      weights_disabled++;
+      if (frame_disabled[link][w] == OFF_POSITION)
+        weights_off_position++;
+      else
+        weights_off_sweep++;
+      if (frame_coded[link][w])
+        weights_coded++;
+    end
+    if (window_from >= 0 && cycle >= window_from && cycle < window_from + 128) begin
+      window_compared++;
+      if (frame_disabled[link][w] != ON)
+        window_disabled++;
+    end
+  endfunction
+
+  // disabled elements of the swept bank, and their codes under the bank's mask; phase bits
+  // of an unknown accumulator are masked, because the model does not know them
+  function automatic void note_sweep();
+    int bank;
+    bank = model.swept_bank;
+    for (int link = 0; link < 4; link++) begin
+      for (int w = 0; w < LINK_WEIGHTS; w++) begin
+        int        e;
+        bit [2:0]  s;
+        bit [11:0] codes;
+        e     = 16 * link + (w >> 3);
+        s     = map_set(model.swept_set_map, w & 7);
+        codes = quantize(model.acc[e][s], model.cal[e], 1'b1, 1'b1) & model.bank_care[bank][link][w] &
+                (model.acc_known[e][s] ? 12'hFFF : 12'hFC0);
+        bank_disabled[bank][link][w] = !model.pos[e][20] ? OFF_POSITION : !model.swept_sweep_enable ? OFF_SWEEP : ON;
+        bank_coded[bank][link][w]    = codes[10:0] != 11'd0;
+      end
+    end
+  endfunction
+
+  // an element rewritten during the sweep may send either word's weight, so it is not counted
+  function automatic void forget_element(int e);
+    for (int w = 8 * (e % 16); w < 8 * (e % 16) + 8; w++)
+      bank_disabled[model.swept_bank][e / 16][w] = ON;
+  endfunction
+
   function automatic void check_read_return();
     if ($isunknown(rb_valid) || (mode == CHECK_FULL && $isunknown(st_overrun))) begin
       fail("rb_valid or st_overrun unknown");
@@ -195,16 +264,23 @@
     end
     slot_swept   = model.take_start();
     sweep_until  = slot_swept ? s + sweep_len : s;
+    if (slot_swept)
+      note_sweep();
     last_start   = s;
     stream_start = s + 2;
     stream_cut   = FAR;
     frames++;
+    frame_swept = model.bank_valid[model.front];
     for (int k = 0; k < 4; k++) begin
       model.frame(k, bytes, care);
       for (int i = 0; i < FRAME_BYTES; i++) begin
         exp_bytes[k][i] = bytes[i];
         exp_care[k][i]  = care[i];
       end
+      for (int w = 0; w < LINK_WEIGHTS; w++) begin
+        frame_disabled[k][w] = bank_disabled[model.front][k][w];
+        frame_coded[k][w]    = bank_coded[model.front][k][w];
+      end
     end
   endfunction
 
@@ -971,8 +1047,10 @@
         old_cal = model.cal[op.count];
         data = (op.kind == OP_EITHER_POS) ? {11'($urandom), ~old_pos[20], old_pos[19:0]} : $urandom;
         wr(10'(((op.kind == OP_EITHER_POS) ? ADDR_POS : ADDR_CAL) + op.count), data);
-        if (slot_swept)
+        if (slot_swept) begin
           model.either_element(op.count, old_pos, old_cal);
+          forget_element(op.count);
+        end
       end
       OP_STATUS: begin
         bit [31:0] expected, got;
@@ -1014,6 +1092,7 @@
     if (cfg.virus && virus_from_ns < 0.0 && frames >= 4) begin
       virus_from_ns = $realtime;
       virus_to_ns   = virus_from_ns + 128.0 * period_ns;
+      window_from   = cycle;
     end
 
     // before the take: tracks, RUN, shadow registers
@@ -1272,6 +1351,12 @@
       if (run_length[k] > run_max) run_max = run_length[k];
     if (frames == 0)
       fail("no frame was checked");
+    $display("link weights compared: %0d, of disabled elements %0d, with a non-zero gain or phase code %0d",
+             weights_compared, weights_disabled, weights_coded);
+    $display("disabled weights by cause: position enable low %0d, sweep enable low %0d", weights_off_position,
+             weights_off_sweep);
+    if (weights_coded == 0)
+      fail("no compared weight of a disabled element had a non-zero gain or phase code");
     if (run_max != FRAME_BYTES)
       fail($sformatf("longest link_valid run %0d cycles, expected %0d", run_max, FRAME_BYTES));
     if (status_reads != 0 && refresh_max != sweep_len)
@@ -1294,6 +1379,9 @@
     if (test == "virus") begin
       if (virus_from_ns < 0.0)
         fail("no virus window was marked");
+      $display("virus window: link weights compared %0d, of disabled elements %0d", window_compared, window_disabled);
+      if (window_compared == 0)
+        fail("the virus window streamed no weight");
       $display("FIGURE virus_from_ns %0d", $rtoi(virus_from_ns));
       $display("FIGURE virus_to_ns %0d", $rtoi(virus_to_ns));
     end
--- a/tb/bws_top_tb.sv
+++ b/tb/bws_top_tb.sv
@@ -143,6 +143,24 @@
   int       writes_done = 0;
   int       reads_done = 0;
 
+  // weights of disabled elements by cause, and of those whose gain or phase code is compared non-zero
+  localparam bit [1:0] ON = 2'd0, OFF_POSITION = 2'd1, OFF_SWEEP = 2'd2;
+  bit [1:0] bank_disabled [8][2][4][LINK_WEIGHTS];
+  bit       bank_coded [8][2][4][LINK_WEIGHTS];
+  bit       frame_swept [32];
+  bit [1:0] frame_disabled [32][LINK_WEIGHTS];
+  bit       frame_coded [32][LINK_WEIGHTS];
+  longint   weights_compared = 0;
+  longint   weights_disabled = 0;
+  longint   weights_off_position = 0;
+  longint   weights_off_sweep = 0;
+  longint   weights_coded = 0;
+
+  // weights streamed in the virus window
+  longint   window_from = -1;
+  longint   window_compared = 0;
+  longint   window_disabled = 0;
+
   always @(negedge core_clk) begin
     if (slot_latency < 0 && first_strobe_edge >= 0) begin
       if (link_valid[0] === 1'b1) begin
@@ -172,6 +190,8 @@
           bytes_compared++;
         if (expect_valid && expect_byte != 8'd0)
           bytes_nonzero++;
+        if (expect_valid && link_valid[l] === 1'b1)
+          count_weight(l, int'(cycle - frame_first));
         if (link_valid[l] === expect_valid && ((link_data[8*l +: 8] ^ expect_byte) & care) !== 8'd0)
           fail($sformatf("link %0d byte %0d is %h, expected %h (mask %h)", l, cycle - frame_first,
                          link_data[8*l +: 8], expect_byte, care));
@@ -188,6 +208,62 @@
     end
   end
 
+  // a weight is counted with the byte that completes it
+  function automatic void count_weight(int link, int index);
+    int w;
+    if (!frame_swept[link] || index % 3 == 0)
+      return;
+    w = 2 * (index / 3) + index % 3 - 1;
+    weights_compared++;
+    if (frame_disabled[link][w] != ON) begin
+      weights_disabled++;
+      if (frame_disabled[link][w] == OFF_POSITION)
+        weights_off_position++;
+      else
+        weights_off_sweep++;
+      if (frame_coded[link][w])
+        weights_coded++;
+    end
+    if (window_from >= 0 && cycle >= window_from && cycle < window_from + 128) begin
+      window_compared++;
+      if (frame_disabled[link][w] != ON)
+        window_disabled++;
+    end
+  endfunction
+
+  // disabled elements of the banks swept at this start, then the banks that the new frames stream;
+  // a take that swept nothing has cleared the back bank, and phase bits of an unknown
+  // accumulator are masked, because the model does not know them
+  function automatic void note_launch();
+    foreach (chip.slices[s]) begin
+      bws_slice_model slice;
+      int             back;
+      slice = chip.slices[s];
+      back  = slice.front ^ 1;
+      if (slice.bank_valid[back]) begin
+        for (int k = 0; k < 4; k++) begin
+          for (int w = 0; w < LINK_WEIGHTS; w++) begin
+            int        e;
+            bit [2:0]  set;
+            bit [11:0] codes;
+            e     = 16 * k + (w >> 3);
+            set   = map_set(slice.swept_set_map, w & 7);
+            codes = quantize(slice.acc[e][set], slice.cal[e], 1'b1, 1'b1) & slice.bank_care[back][k][w] &
+                    (slice.acc_known[e][set] ? 12'hFFF : 12'hFC0);
+            bank_disabled[s][back][k][w] = !slice.pos[e][20] ? OFF_POSITION :
+                                           !slice.swept_sweep_enable ? OFF_SWEEP : ON;
+            bank_coded[s][back][k][w]    = codes[10:0] != 11'd0;
+          end
+        end
+      end
+      for (int k = 0; k < 4; k++) begin
+        frame_swept[4*s + k]    = slice.bank_valid[slice.front];
+        frame_disabled[4*s + k] = bank_disabled[s][slice.front][k];
+        frame_coded[4*s + k]    = bank_coded[s][slice.front][k];
+      end
+    end
+  endfunction
+
   // unknown outputs after reset
   always @(negedge core_clk) begin
     if (xcheck_on) begin
@@ -515,6 +591,7 @@
       $display("cycle %0d: strobe slot %0d for edge %0d %s", cycle, strobe_slot, cycle + 1,
                strobe_accepted ? "accepted" : "ignored");
     if (strobe_accepted) begin
+      note_launch();
       frame_first = cycle + 1 + latency_offset;
       frame_last  = frame_first + FRAME_BYTES - 1;
       if (first_strobe_edge < 0)
@@ -745,6 +822,7 @@
         for (int n = 0; n < slots; n++) begin
           strobe_expect(start + SLOT_CYCLES * n, first_slot + 32'(n), 1'b1);
           if (n == 6) begin
+            window_from = start + SLOT_CYCLES * n + 4;
             $display("FIGURE virus_from_ns %0d", longint'((start + SLOT_CYCLES * n + 4) * period_ns));
             $display("FIGURE virus_to_ns %0d", longint'((start + SLOT_CYCLES * n + 4 + 128) * period_ns));
           end
@@ -1579,6 +1657,18 @@
         longest_run = run_length[l];
     if (longest_run > 0)
       $display("FIGURE link_cycles %0d", longest_run);
+    $display("link weights compared: %0d, of disabled elements %0d, with a non-zero gain or phase code %0d",
+             weights_compared, weights_disabled, weights_coded);
+    $display("disabled weights by cause: position enable low %0d, sweep enable low %0d", weights_off_position,
+             weights_off_sweep);
+    if (weights_compared != 0 && weights_coded == 0)
+      fail("no compared weight of a disabled element had a non-zero gain or phase code");
+    if (test == "virus") begin
+      $display("virus window: link weights compared %0d, of disabled elements %0d", window_compared,
+               window_disabled);
+      if (window_compared == 0)
+        fail("the virus window streamed no weight");
+    end
     $display("run %s: %0d cycles, %0d writes, %0d reads, %0d frame bytes compared (%0d expected nonzero), %0d errors",
              test, cycle, writes_done, reads_done, bytes_compared, bytes_nonzero, errors);
     if (errors == 0)
