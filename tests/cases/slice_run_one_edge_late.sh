#!/usr/bin/env bash
# CTRL.RUN taken one edge late, as it stands after S+1, so that a write at the pins at S counts for the sweep
# of S. The patch is held in this script. run_edges must fail on it at both lane counts on the stop and the
# start written at S, while startup, whose writes lie far from the starts, passes.
set -u
work=build/cases/slice_run_one_edge_late
rm -rf "$work"
mkdir -p "$work"
patch=$work/run_one_edge_late.patch
cat > "$patch" <<'PATCH'
--- a/rtl/bws_sweep_ctrl.sv
+++ b/rtl/bws_sweep_ctrl.sv
@@ -79,7 +79,9 @@
   logic start_enable;
 
   assign start_enable = run & (result_full_reseed | enable_memory);
-  assign enable_set   = run_sweep & start_enable;
+  logic run_sweep_late;
+  always_ff @(posedge clk) run_sweep_late <= run_sweep;
+  assign enable_set   = run_sweep_late & start_enable;
 
   // issue register
   logic                  issuing;
@@ -220,7 +222,7 @@
       sweep_enable  <= 1'b0;
       refresh_count <= '0;
     end else begin
-      if (run_sweep)
+      if (run_sweep_late)
         sweep_enable <= start_enable;
 
       if (run_sweep)
PATCH
status=0
for design in bws_slice bws_slice_2lane; do
  SIM_RTL_PATCH=$patch SIM_WORK=$work/$design tools/sim.sh "$design" +test=run_edges +test=startup \
    > "$work/$design.log" 2>&1
  log=$work/$design/test-run_edges.log
  sweep="^BENCH FAIL: cycle [0-9]*: sweep started at edge [0-9]* sent [0-9]* enabled weights with"
  kept=$(grep -c "$sweep RUN 1 after that edge and the enable memory set, expected" "$log" 2>/dev/null)
  stop=$(grep -c "$sweep RUN 0 after that edge, expected none" "$log" 2>/dev/null)
  memory=$(grep -c "$sweep RUN 1, reseed [0-9a-f]* and no enable memory, expected none" "$log" 2>/dev/null)
  startup=$(grep -c "^PASS $design +test=startup" "$work/$design.log")
  echo "$design: run_edges failed on sweeps stopped by a RUN 0 write at S ($kept), started by a RUN 1 write at S" \
       "($stop) and enabled without a full reseed after that ($memory); startup passed $startup of 1"
  [ "$kept" -gt 0 ] && [ "$stop" -gt 0 ] && [ "$memory" -gt 0 ] && [ "$startup" -eq 1 ] || status=1
done
if [ "$status" -eq 0 ]; then
  echo "PASS: run_edges failed on RUN taken one edge late at both lane counts"
else
  echo "FAIL: run_edges did not fail on RUN taken one edge late, or startup did not pass"
fi
exit $status
