module bws_axi_slave (
  input  logic        ctl_clk,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        link_up,
  input  logic        test_mode,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        write_pending,
  output logic [15:0] write_addr,
  output logic [31:0] write_data,
  output logic        write_full,
  output logic        read_pending,
  output logic [15:0] read_addr,
  input  logic        write_take,
  input  logic        read_take,
  input  logic        done,
  input  logic        done_write,
  input  logic        done_error,
  input  logic [31:0] done_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic aw_held;
  logic w_held;
  logic ar_held;
  logic write_issued;
  logic read_issued;
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_done;
  logic r_done;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic write_done;
  logic read_done;
  logic write_cut;
  logic read_cut;
  logic write_refuse;
  logic read_refuse;

  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign b_done = s_axi_bvalid && s_axi_bready;
  assign r_done = s_axi_rvalid && s_axi_rready;
  assign write_done = (done && done_write) || write_refuse;
  assign read_done = (done && !done_write) || read_refuse;

  // the ready outputs fall one edge ahead of this side's own reset
  logic accepting;

  assign accepting = link_up && rst_early_n;

  // channel holding state
  assign aw_held_next = aw_held ? !b_done : aw_take;
  assign w_held_next = w_held ? !b_done : w_take;
  assign ar_held_next = ar_held ? !r_done : ar_take;

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      ar_held       <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      aw_held       <= aw_held_next;
      w_held        <= w_held_next;
      ar_held       <= ar_held_next;
      s_axi_awready <= accepting && !aw_held_next;
      s_axi_wready  <= accepting && !w_held_next;
      s_axi_arready <= accepting && !ar_held_next;
    end
  end

  // an access that is held here while the core reset is seen never reaches
  // the bridge; it is answered SLVERR once the reset has gone
  assign write_refuse = write_cut && aw_held && w_held && !write_issued && link_up;
  assign read_refuse = read_cut && ar_held && !read_issued && link_up;

  // request to the bridge
  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      write_issued <= 1'b0;
      read_issued  <= 1'b0;
      write_cut    <= 1'b0;
      read_cut     <= 1'b0;
    end else begin
      if (write_take || write_refuse) begin
        write_issued <= 1'b1;
      end else if (b_done) begin
        write_issued <= 1'b0;
      end
      if (read_take || read_refuse) begin
        read_issued <= 1'b1;
      end else if (r_done) begin
        read_issued <= 1'b0;
      end
      if (!link_up && (aw_held || w_held) && !write_issued) begin
        write_cut <= 1'b1;
      end else if (b_done) begin
        write_cut <= 1'b0;
      end
      if (!link_up && ar_held && !read_issued) begin
        read_cut <= 1'b1;
      end else if (r_done) begin
        read_cut <= 1'b0;
      end
    end
  end

  assign write_pending = aw_held && w_held && !write_issued && !write_cut;
  assign read_pending = ar_held && !read_issued && !read_cut;

  // address and data capture
  logic aw_gclk;
  logic w_gclk;
  logic ar_gclk;

  bws_clock_gate u_gate_aw (
    .clk         (ctl_clk),
    .enable      (aw_take || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (aw_gclk)
  );

  bws_clock_gate u_gate_w (
    .clk         (ctl_clk),
    .enable      (w_take || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (w_gclk)
  );

  bws_clock_gate u_gate_ar (
    .clk         (ctl_clk),
    .enable      (ar_take || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (ar_gclk)
  );

  always_ff @(posedge aw_gclk) begin
    if (!rst_n) begin
      write_addr <= '0;
    end else begin
      write_addr <= s_axi_awaddr;
    end
  end

  always_ff @(posedge w_gclk) begin
    if (!rst_n) begin
      write_data <= '0;
      write_full <= 1'b0;
    end else begin
      write_data <= s_axi_wdata;
      write_full <= &s_axi_wstrb;
    end
  end

  always_ff @(posedge ar_gclk) begin
    if (!rst_n) begin
      read_addr <= '0;
    end else begin
      read_addr <= s_axi_araddr;
    end
  end

  // write response
  logic b_gclk;

  bws_clock_gate u_gate_b (
    .clk         (ctl_clk),
    .enable      (write_done || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (b_gclk)
  );

  always_ff @(posedge b_gclk) begin
    if (!rst_n) begin
      s_axi_bresp <= RESP_OKAY;
    end else begin
      s_axi_bresp <= (done_error || write_refuse) ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_done) begin
      s_axi_bvalid <= 1'b1;
    end else if (b_done) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // read response
  logic r_gclk;

  bws_clock_gate u_gate_r (
    .clk         (ctl_clk),
    .enable      (read_done || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (r_gclk)
  );

  always_ff @(posedge r_gclk) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      s_axi_rdata <= read_refuse ? 32'h0 : done_rdata;
      s_axi_rresp <= (done_error || read_refuse) ? RESP_SLVERR : RESP_OKAY;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_done) begin
      s_axi_rvalid <= 1'b1;
    end else if (r_done) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
