`timescale 1ns/1ps

`ifndef POWER_BENCH
`define POWER_BENCH bws_slice_tb
`endif

module power_window;
  localparam int WINDOW_CYCLES = 128;

  string file;
  real   from_ns;

  initial begin
    if (!$value$plusargs("power_vcd=%s", file))
      $fatal(1, "power window: no +power_vcd file named");
`ifdef POWER_WINDOW_FROM_PLUSARG
    if (!$value$plusargs("power_from_ns=%f", from_ns))
      $fatal(1, "power window: no +power_from_ns given");
    #(from_ns - $realtime);
`else
    wait (`POWER_BENCH.virus_from_ns >= 0.0);
`endif
    $dumpfile(file);
    $dumpvars(0, `POWER_BENCH.dut);
    $display("power window: dump from %0.3f ns", $realtime);
    repeat (WINDOW_CYCLES) @(negedge `POWER_BENCH.core_clk);
    // The dump stops 1 ps after the last edge, because the simulator writes no change of the time step in
    // which $dumpoff runs, and the window would lose its closing clock edge.
    #0.001;
    $dumpoff;
    $display("power window: dump to %0.3f ns, %0d cycles", $realtime, WINDOW_CYCLES);
  end
endmodule
