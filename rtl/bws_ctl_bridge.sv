module bws_ctl_bridge (
  input  logic        ctl_clk,
  input  logic        core_clk,
  input  logic        ctl_rst_n,
  input  logic        core_rst_n,
  input  logic        core_rst_early_n,
  input  logic        test_mode,

  // control side
  output logic        link_up,
  input  logic        write_pending,
  input  logic [15:0] write_addr,
  input  logic [31:0] write_data,
  input  logic        write_full,
  input  logic        read_pending,
  input  logic [15:0] read_addr,
  output logic        write_take,
  output logic        read_take,
  output logic        done,
  output logic        done_write,
  output logic        done_error,
  output logic [31:0] done_rdata,
  output logic        irq,

  // core side
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_full,
  input  logic        resp_valid,
  input  logic        resp_error,
  input  logic [31:0] resp_rdata,
  input  logic        irq_level
);

  // The clocks are synchronous, so each side reads the other's synchronized
  // reset directly. The control side stops at the core reset's early stage,
  // two core_clk edges before the core registers are reset, and resumes only
  // once they have left it.
  assign link_up = core_rst_early_n && core_rst_n;

  // control side registers
  logic ctl_up;
  logic req_toggle;
  logic busy;
  logic cut;
  logic issue;
  logic answered;
  logic released;

  logic core_up;
  logic ack_toggle;
  logic resp_error_q;
  logic [31:0] resp_rdata_q;

  assign issue = link_up && !busy && (write_pending || read_pending);
  assign write_take = issue && write_pending;
  assign read_take = issue && !write_pending;

  // an answer counts only while the link is up and the core side has left reset
  assign answered = busy && !cut && link_up && core_up && (ack_toggle == req_toggle);
  assign released = busy && cut && link_up;

  assign done = answered || released;
  assign done_write = req_write;
  assign done_error = cut || resp_error_q;
  assign done_rdata = cut ? 32'h0 : resp_rdata_q;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      ctl_up     <= 1'b0;
      req_toggle <= 1'b0;
      busy       <= 1'b0;
      cut        <= 1'b0;
    end else begin
      ctl_up <= 1'b1;
      if (!link_up) begin
        cut <= busy;
        // cleared with the core's toggle, so no request stands between the two
        if (!core_rst_n)
          req_toggle <= 1'b0;
      end else if (issue) begin
        req_toggle <= !req_toggle;
        busy       <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
        cut  <= 1'b0;
      end
    end
  end

  logic req_gclk;

  bws_clock_gate u_gate_req (
    .clk         (ctl_clk),
    .enable      (issue || !ctl_rst_n),
    .test_enable (test_mode),
    .gated_clk   (req_gclk)
  );

  always_ff @(posedge req_gclk) begin
    if (!ctl_rst_n) begin
      req_write <= 1'b0;
      req_addr  <= '0;
      req_wdata <= '0;
      req_full  <= 1'b0;
    end else begin
      req_write <= write_pending;
      req_addr  <= write_pending ? write_addr : read_addr;
      req_wdata <= write_data;
      req_full  <= write_full;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_level;
    end
  end

  // core side
  logic ctl_ok;
  logic outstanding;
  logic owed;
  logic answer;

  assign ctl_ok = ctl_up;
  assign req_valid = ctl_ok && !outstanding && (req_toggle != ack_toggle);
  assign answer = resp_valid && owed && ctl_ok;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_up     <= 1'b0;
      ack_toggle  <= 1'b0;
      outstanding <= 1'b0;
      owed        <= 1'b0;
    end else begin
      core_up <= 1'b1;
      if (req_valid) begin
        outstanding <= 1'b1;
      end else if (resp_valid) begin
        outstanding <= 1'b0;
      end
      if (!ctl_ok) begin
        ack_toggle <= 1'b0;
        owed       <= 1'b0;
      end else if (req_valid) begin
        owed <= 1'b1;
      end else if (answer) begin
        ack_toggle <= !ack_toggle;
        owed       <= 1'b0;
      end
    end
  end

  logic resp_gclk;

  bws_clock_gate u_gate_resp (
    .clk         (core_clk),
    .enable      (answer || !core_rst_n),
    .test_enable (test_mode),
    .gated_clk   (resp_gclk)
  );

  always_ff @(posedge resp_gclk) begin
    if (!core_rst_n) begin
      resp_error_q <= 1'b0;
      resp_rdata_q <= '0;
    end else begin
      resp_error_q <= resp_error;
      resp_rdata_q <= resp_rdata;
    end
  end

endmodule
