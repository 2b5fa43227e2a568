diff --git a/model/bws_model_pkg.sv b/model/bws_model_pkg.sv
index 4ac855a..ed91c75 100644
--- a/model/bws_model_pkg.sv
+++ b/model/bws_model_pkg.sv
@@ -87,7 +87,7 @@ package bws_model_pkg;
     p        = acc + {cal[20:10], 21'd0};
     phase    = 6'((p + 32'h0200_0000) >> 26);
     gain_sum = {1'b0, cal[9:5]} + {1'b0, cal[4:0]};
-    gain     = (gain_sum > 6'd31) ? 5'd31 : gain_sum[4:0];
+    gain     = (gain_sum > 6'd28) ? 5'd28 : gain_sum[4:0];
     return (pos_enable && sweep_enable) ? {1'b1, gain, phase} : 12'h000;
   endfunction
 
diff --git a/rtl/bws_sweep_ctrl.sv b/rtl/bws_sweep_ctrl.sv
index 105e762..a4d49ac 100644
--- a/rtl/bws_sweep_ctrl.sv
+++ b/rtl/bws_sweep_ctrl.sv
@@ -375,9 +375,10 @@ module bws_sweep_ctrl #(
       phase_group[k] <= cal_phase_current[k];
   end
 
+  // gain codes 29 to 31 are the beamformer ICs' own test settings, so they are never sent
   always_ff @(posedge gain_clk) begin
     for (int k = 0; k < 4; k++)
-      enable_gain_group[k] <= {pos_current[k][20], gain_current[k]};
+      enable_gain_group[k] <= {pos_current[k][20], (gain_current[k] > 5'd28) ? 5'd28 : gain_current[k]};
   end
 
   for (genvar k = 0; k < 4; k++) begin : g_link
diff --git a/tb/bws_slice_tb.sv b/tb/bws_slice_tb.sv
index 52c67e6..a7418f3 100644
--- a/tb/bws_slice_tb.sv
+++ b/tb/bws_slice_tb.sv
@@ -93,10 +93,18 @@ module bws_slice_tb;
   int       weights_off_sweep = 0;
   int       weights_coded = 0;
 
+  // gain sums of the calibration words behind the compared weights; 63 stands for two words
+  // that may both be sent and both sum above 28, and -1 for any other rewritten element
+  int       bank_gain_sum [2][4][LINK_WEIGHTS];
+  int       frame_gain_sum [4][LINK_WEIGHTS];
+  int       enabled_gain_sums [64] = '{default: 0};
+  int       disabled_over_ceiling = 0;
+
   // weights streamed in the virus window
   int       window_from = -1;
   int       window_compared = 0;
   int       window_disabled = 0;
+  int       window_over_ceiling = 0;
 
   // read return
   bit        read_pending = 1'b0;
@@ -166,13 +174,29 @@ module bws_slice_tb;
       if (frame_coded[link][w])
         weights_coded++;
     end
+    if (frame_gain_sum[link][w] >= 0) begin
+      if (frame_disabled[link][w] == ON)
+        enabled_gain_sums[frame_gain_sum[link][w]]++;
+      else if (frame_gain_sum[link][w] > 28)
+        disabled_over_ceiling++;
+    end
     if (window_from >= 0 && cycle >= window_from && cycle < window_from + 128) begin
       window_compared++;
       if (frame_disabled[link][w] != ON)
         window_disabled++;
+      else if (frame_gain_sum[link][w] > 28)
+        window_over_ceiling++;
     end
   endfunction
 
+  function automatic int enabled_with_sum(int low, int high);
+    int count;
+    count = 0;
+    for (int g = low; g <= high; g++)
+      count += enabled_gain_sums[g];
+    return count;
+  endfunction
+
   // disabled elements of the swept bank, and their codes under the bank's mask; phase bits
   // of an unknown accumulator are masked, because the model does not know them
   function automatic void note_sweep();
@@ -189,14 +213,24 @@ module bws_slice_tb;
                 (model.acc_known[e][s] ? 12'hFFF : 12'hFC0);
         bank_disabled[bank][link][w] = !model.pos[e][20] ? OFF_POSITION : !model.swept_sweep_enable ? OFF_SWEEP : ON;
         bank_coded[bank][link][w]    = codes[10:0] != 11'd0;
+        bank_gain_sum[bank][link][w] = int'(model.cal[e][9:5]) + int'(model.cal[e][4:0]);
       end
     end
   endfunction
 
   // an element rewritten during the sweep may send either word's weight, so it is not counted
-  function automatic void forget_element(int e);
-    for (int w = 8 * (e % 16); w < 8 * (e % 16) + 8; w++)
+  // as disabled, and its gain sum only where both words enable it and agree on the sent gain
+  function automatic void forget_element(int e, bit [20:0] old_pos, bit [20:0] old_cal);
+    int old_sum, new_sum, known_sum;
+    old_sum   = int'(old_cal[9:5]) + int'(old_cal[4:0]);
+    new_sum   = int'(model.cal[e][9:5]) + int'(model.cal[e][4:0]);
+    known_sum = -1;
+    if (old_pos[20] && model.pos[e][20] && model.swept_sweep_enable)
+      known_sum = (old_sum == new_sum) ? new_sum : (old_sum > 28 && new_sum > 28) ? 63 : -1;
+    for (int w = 8 * (e % 16); w < 8 * (e % 16) + 8; w++) begin
       bank_disabled[model.swept_bank][e / 16][w] = ON;
+      bank_gain_sum[model.swept_bank][e / 16][w] = known_sum;
+    end
   endfunction
 
   function automatic void check_read_return();
@@ -280,6 +314,7 @@ module bws_slice_tb;
       for (int w = 0; w < LINK_WEIGHTS; w++) begin
         frame_disabled[k][w] = bank_disabled[model.front][k][w];
         frame_coded[k][w]    = bank_coded[model.front][k][w];
+        frame_gain_sum[k][w] = bank_gain_sum[model.front][k][w];
       end
     end
   endfunction
@@ -660,6 +695,33 @@ module bws_slice_tb;
       put_slot(idle_slot());
     endfunction
 
+    // Calibration words around the gain ceiling of 28 in every link, the last two on disabled
+    // elements. The sums are 27 to 32 and 62, with each field alone at 28, 29 and 31.
+    function void build_gain_ceiling();
+      bit [10:0] cases [12] = '{{1'b1, 5'd20, 5'd7}, {1'b1, 5'd14, 5'd14}, {1'b1, 5'd0, 5'd28},
+                                {1'b1, 5'd15, 5'd14}, {1'b1, 5'd29, 5'd0}, {1'b1, 5'd1, 5'd29},
+                                {1'b1, 5'd0, 5'd31}, {1'b1, 5'd16, 5'd15}, {1'b1, 5'd16, 5'd16},
+                                {1'b1, 5'd31, 5'd31}, {1'b0, 5'd31, 5'd31}, {1'b0, 5'd13, 5'd17}};
+      slot_t     cfg;
+      for (int link = 0; link < 4; link++) begin
+        foreach (cases[i]) begin
+          int e;
+          e = 16 * link + i;
+          put_write(10'(ADDR_POS + e), {11'($urandom), cases[i][10], 20'($urandom)});
+          put_write(10'(ADDR_CAL + e), {11'($urandom), 11'($urandom), cases[i][9:0]});
+        end
+      end
+      put_write(ADDR_CTRL, 32'd1);
+      cfg = full_reseed();
+      cfg.pos_cal_writes = 0;
+      prime(cfg);
+      cfg = plain_slot();
+      cfg.pos_cal_writes = 0;
+      put_slot(cfg);
+      put_slot(cfg);
+      put_slot(idle_slot());
+    endfunction
+
     function void read_all_registers();
       for (int a = 'h300; a <= 'h327; a++)
         put_check(10'(a));
@@ -781,6 +843,9 @@ module bws_slice_tb;
 
       // accumulator carry at a rounding edge
       build_rounding_edge();
+
+      // gain ceiling
+      build_gain_ceiling();
     endfunction
 
     function void build_regs();
@@ -1049,7 +1114,7 @@ module bws_slice_tb;
         wr(10'(((op.kind == OP_EITHER_POS) ? ADDR_POS : ADDR_CAL) + op.count), data);
         if (slot_swept) begin
           model.either_element(op.count, old_pos, old_cal);
-          forget_element(op.count);
+          forget_element(op.count, old_pos, old_cal);
         end
       end
       OP_STATUS: begin
@@ -1357,6 +1422,18 @@ module bws_slice_tb;
              weights_off_sweep);
     if (weights_coded == 0)
       fail("no compared weight of a disabled element had a non-zero gain or phase code");
+    $display("enabled weights compared by gain sum: 27 %0d, 28 %0d, 29 %0d, 30 %0d, 31 %0d, above 31 %0d",
+             enabled_gain_sums[27], enabled_gain_sums[28], enabled_gain_sums[29], enabled_gain_sums[30],
+             enabled_gain_sums[31], enabled_with_sum(32, 62));
+    $display("weights of rewritten elements whose two calibration words both sum above 28: %0d",
+             enabled_gain_sums[63]);
+    $display("disabled weights with a gain sum above 28: %0d", disabled_over_ceiling);
+    if (enabled_with_sum(29, 63) == 0)
+      fail("no compared weight of an enabled element had a gain sum above 28");
+    if (test == "sram" && (enabled_gain_sums[27] == 0 || enabled_gain_sums[28] == 0 || enabled_gain_sums[29] == 0 ||
+                           enabled_gain_sums[30] == 0 || enabled_gain_sums[31] == 0 ||
+                           enabled_with_sum(32, 62) == 0 || disabled_over_ceiling == 0))
+      fail("a gain sum of the ceiling cases was not compared on the links");
     if (run_max != FRAME_BYTES)
       fail($sformatf("longest link_valid run %0d cycles, expected %0d", run_max, FRAME_BYTES));
     if (status_reads != 0 && refresh_max != sweep_len)
@@ -1380,8 +1457,11 @@ module bws_slice_tb;
       if (virus_from_ns < 0.0)
         fail("no virus window was marked");
       $display("virus window: link weights compared %0d, of disabled elements %0d", window_compared, window_disabled);
+      $display("virus window: weights of enabled elements with a gain sum above 28 %0d", window_over_ceiling);
       if (window_compared == 0)
         fail("the virus window streamed no weight");
+      if (window_over_ceiling == 0)
+        fail("no weight in the virus window had a gain sum above 28");
       $display("FIGURE virus_from_ns %0d", $rtoi(virus_from_ns));
       $display("FIGURE virus_to_ns %0d", $rtoi(virus_to_ns));
     end
diff --git a/tb/bws_top_tb.sv b/tb/bws_top_tb.sv
index acbf0aa..e9022f6 100644
--- a/tb/bws_top_tb.sv
+++ b/tb/bws_top_tb.sv
@@ -156,10 +156,17 @@ module bws_top_tb;
   longint   weights_off_sweep = 0;
   longint   weights_coded = 0;
 
+  // gain sums of the calibration words behind the compared weights
+  int       bank_gain_sum [8][2][4][LINK_WEIGHTS];
+  int       frame_gain_sum [32][LINK_WEIGHTS];
+  longint   enabled_gain_sums [63] = '{default: 0};
+  longint   disabled_over_ceiling = 0;
+
   // weights streamed in the virus window
   longint   window_from = -1;
   longint   window_compared = 0;
   longint   window_disabled = 0;
+  longint   window_over_ceiling = 0;
 
   always @(negedge core_clk) begin
     if (slot_latency < 0 && first_strobe_edge >= 0) begin
@@ -224,13 +231,27 @@ module bws_top_tb;
       if (frame_coded[link][w])
         weights_coded++;
     end
+    if (frame_disabled[link][w] == ON)
+      enabled_gain_sums[frame_gain_sum[link][w]]++;
+    else if (frame_gain_sum[link][w] > 28)
+      disabled_over_ceiling++;
     if (window_from >= 0 && cycle >= window_from && cycle < window_from + 128) begin
       window_compared++;
       if (frame_disabled[link][w] != ON)
         window_disabled++;
+      else if (frame_gain_sum[link][w] > 28)
+        window_over_ceiling++;
     end
   endfunction
 
+  function automatic longint enabled_with_sum(int low, int high);
+    longint count;
+    count = 0;
+    for (int g = low; g <= high; g++)
+      count += enabled_gain_sums[g];
+    return count;
+  endfunction
+
   // disabled elements of the banks swept at this start, then the banks that the new frames stream;
   // a take that swept nothing has cleared the back bank, and phase bits of an unknown
   // accumulator are masked, because the model does not know them
@@ -253,6 +274,7 @@ module bws_top_tb;
             bank_disabled[s][back][k][w] = !slice.pos[e][20] ? OFF_POSITION :
                                            !slice.swept_sweep_enable ? OFF_SWEEP : ON;
             bank_coded[s][back][k][w]    = codes[10:0] != 11'd0;
+            bank_gain_sum[s][back][k][w] = int'(slice.cal[e][9:5]) + int'(slice.cal[e][4:0]);
           end
         end
       end
@@ -260,6 +282,7 @@ module bws_top_tb;
         frame_swept[4*s + k]    = slice.bank_valid[slice.front];
         frame_disabled[4*s + k] = bank_disabled[s][slice.front][k];
         frame_coded[4*s + k]    = bank_coded[s][slice.front][k];
+        frame_gain_sum[4*s + k] = bank_gain_sum[s][slice.front][k];
       end
     end
   endfunction
@@ -858,6 +881,21 @@ module bws_top_tb;
     wait_cycle(cycle + 100);
   endtask
 
+  // Calibration words around the gain ceiling of 28 in every link of every slice, the last two
+  // on disabled elements. The sums are 27 to 32 and 62, with each field alone at 28, 29 and 31.
+  task automatic write_gain_ceiling();
+    bit [10:0] cases [12] = '{{1'b1, 5'd20, 5'd7}, {1'b1, 5'd14, 5'd14}, {1'b1, 5'd0, 5'd28},
+                              {1'b1, 5'd15, 5'd14}, {1'b1, 5'd29, 5'd0}, {1'b1, 5'd1, 5'd29},
+                              {1'b1, 5'd0, 5'd31}, {1'b1, 5'd16, 5'd15}, {1'b1, 5'd16, 5'd16},
+                              {1'b1, 5'd31, 5'd31}, {1'b0, 5'd31, 5'd31}, {1'b0, 5'd13, 5'd17}};
+    for (int k = 0; k < 4; k++) begin
+      foreach (cases[i]) begin
+        wr(all_addr(ADDR_POS + 10'(16 * k + i)), {11'd0, cases[i][10], 20'($urandom)});
+        wr(all_addr(ADDR_CAL + 10'(16 * k + i)), {11'd0, 11'($urandom), cases[i][9:0]});
+      end
+    end
+  endtask
+
   task automatic test_handover();
     longint start;
     bit [31:0] data;
@@ -872,6 +910,7 @@ module bws_top_tb;
     bit [23:0] map_near  = 24'h9BDD64;
     bit [23:0] map_wide  = 24'h7D6B1A;
     bring_up(slots);
+    write_gain_ceiling();
     start = cycle + 20;
     for (int n = 0; n < slots; n++) begin
       strobe_expect(start + SLOT_CYCLES * n, first_slot + 32'(n), 1'b1);
@@ -1663,11 +1702,25 @@ module bws_top_tb;
              weights_off_sweep);
     if (weights_compared != 0 && weights_coded == 0)
       fail("no compared weight of a disabled element had a non-zero gain or phase code");
+    $display("enabled weights compared by gain sum: 27 %0d, 28 %0d, 29 %0d, 30 %0d, 31 %0d, above 31 %0d",
+             enabled_gain_sums[27], enabled_gain_sums[28], enabled_gain_sums[29], enabled_gain_sums[30],
+             enabled_gain_sums[31], enabled_with_sum(32, 62));
+    $display("disabled weights with a gain sum above 28: %0d", disabled_over_ceiling);
+    if (weights_compared != 0 && enabled_with_sum(29, 62) == 0)
+      fail("no compared weight of an enabled element had a gain sum above 28");
+    if (test == "handover" && (enabled_gain_sums[27] == 0 || enabled_gain_sums[28] == 0 ||
+                               enabled_gain_sums[29] == 0 || enabled_gain_sums[30] == 0 ||
+                               enabled_gain_sums[31] == 0 || enabled_with_sum(32, 62) == 0 ||
+                               disabled_over_ceiling == 0))
+      fail("a gain sum of the ceiling cases was not compared on the links");
     if (test == "virus") begin
       $display("virus window: link weights compared %0d, of disabled elements %0d", window_compared,
                window_disabled);
+      $display("virus window: weights of enabled elements with a gain sum above 28 %0d", window_over_ceiling);
       if (window_compared == 0)
         fail("the virus window streamed no weight");
+      if (window_over_ceiling == 0)
+        fail("no weight in the virus window had a gain sum above 28");
     end
     $display("run %s: %0d cycles, %0d writes, %0d reads, %0d frame bytes compared (%0d expected nonzero), %0d errors",
              test, cycle, writes_done, reads_done, bytes_compared, bytes_nonzero, errors);
