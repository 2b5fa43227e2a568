module bws_top (
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  output logic         irq,

  input  logic         slot_strobe,
  input  logic [31:0]  slot_time,

  output logic [31:0]  link_valid,
  output logic [255:0] link_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  logic core_rst_early_n;
  logic core_rst_sync_n;
  logic ctl_rst_early_n;
  logic ctl_rst_sync_n;

  // The core registers take the reset two edges after the control side can
  // see it, so the AXI ready outputs are low before the core logic is reset.
  bws_reset_sync #(
    .STAGES (4)
  ) u_core_rst_sync (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .rst_early_n (core_rst_early_n),
    .rst_out_n   (core_rst_sync_n)
  );

  bws_reset_sync #(
    .STAGES (3)
  ) u_ctl_rst_sync (
    .clk         (ctl_clk),
    .rst_in_n    (ctl_rst_n),
    .rst_early_n (ctl_rst_early_n),
    .rst_out_n   (ctl_rst_sync_n)
  );

  // two strip registers ahead of the slices
  logic rst_pipe_first;
  logic [7:0] slice_rst_n;

  always_ff @(posedge core_clk) begin
    rst_pipe_first <= core_rst_sync_n;
    slice_rst_n    <= {8{rst_pipe_first}};
  end

  // control side
  logic link_up;
  logic write_pending;
  logic [15:0] write_addr;
  logic [31:0] write_data;
  logic write_full;
  logic read_pending;
  logic [15:0] read_addr;
  logic write_take;
  logic read_take;
  logic done;
  logic done_write;
  logic done_error;
  logic [31:0] done_rdata;

  bws_axi_slave u_axi_slave (
    .ctl_clk       (ctl_clk),
    .rst_n         (ctl_rst_sync_n),
    .rst_early_n   (ctl_rst_early_n),
    .link_up       (link_up),
    .test_mode     (test_mode),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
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
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .write_pending (write_pending),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_full    (write_full),
    .read_pending  (read_pending),
    .read_addr     (read_addr),
    .write_take    (write_take),
    .read_take     (read_take),
    .done          (done),
    .done_write    (done_write),
    .done_error    (done_error),
    .done_rdata    (done_rdata)
  );

  // clock crossing
  logic req_valid;
  logic req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic req_full;
  logic resp_valid;
  logic resp_error;
  logic [31:0] resp_rdata;
  logic irq_level;

  bws_ctl_bridge u_ctl_bridge (
    .ctl_clk        (ctl_clk),
    .core_clk       (core_clk),
    .ctl_rst_n      (ctl_rst_sync_n),
    .core_rst_n     (core_rst_sync_n),
    .core_rst_early_n (core_rst_early_n),
    .test_mode      (test_mode),
    .link_up        (link_up),
    .write_pending  (write_pending),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_full     (write_full),
    .read_pending   (read_pending),
    .read_addr      (read_addr),
    .write_take     (write_take),
    .read_take      (read_take),
    .done           (done),
    .done_write     (done_write),
    .done_error     (done_error),
    .done_rdata     (done_rdata),
    .irq            (irq),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_full       (req_full),
    .resp_valid     (resp_valid),
    .resp_error     (resp_error),
    .resp_rdata     (resp_rdata),
    .irq_level      (irq_level)
  );

  // core side access
  logic reg_valid;
  logic reg_write;
  logic [5:0] reg_word;
  logic [31:0] reg_wdata;
  logic seq_hit;
  logic [31:0] seq_rdata;
  logic att_hit;
  logic [31:0] att_rdata;
  logic load_valid;
  logic load_write;
  logic [9:0] load_addr;
  logic [31:0] load_wdata;
  logic [7:0] load_mask;
  logic load_grant;
  logic read_valid;
  logic [31:0] read_data;

  bws_table_loader u_table_loader (
    .core_clk   (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (test_mode),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_full   (req_full),
    .resp_valid (resp_valid),
    .resp_error (resp_error),
    .resp_rdata (resp_rdata),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_word   (reg_word),
    .reg_wdata  (reg_wdata),
    .seq_hit    (seq_hit),
    .seq_rdata  (seq_rdata),
    .att_hit    (att_hit),
    .att_rdata  (att_rdata),
    .bus_valid  (load_valid),
    .bus_write  (load_write),
    .bus_addr   (load_addr),
    .bus_wdata  (load_wdata),
    .bus_mask   (load_mask),
    .bus_grant  (load_grant),
    .rb_valid   (read_valid),
    .rb_data    (read_data)
  );

  // slot sequencing
  logic overrun;
  logic att_start;
  logic att_done;
  logic [3:0] att_sel;
  logic [31:0] att_corr;
  logic seq_valid;
  logic seq_hold;
  logic [9:0] seq_addr;
  logic [31:0] seq_wdata;
  logic seq_grant;
  logic sc_start;

  bws_slot_seq u_slot_seq (
    .core_clk    (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_mode   (test_mode),
    .slot_strobe (slot_strobe),
    .slot_time   (slot_time),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_word    (reg_word),
    .reg_wdata   (reg_wdata),
    .reg_hit     (seq_hit),
    .reg_rdata   (seq_rdata),
    .overrun     (overrun),
    .att_start   (att_start),
    .att_done    (att_done),
    .att_sel     (att_sel),
    .att_corr    (att_corr),
    .bus_valid   (seq_valid),
    .bus_hold    (seq_hold),
    .bus_addr    (seq_addr),
    .bus_wdata   (seq_wdata),
    .bus_grant   (seq_grant),
    .sc_start    (sc_start),
    .irq_level   (irq_level)
  );

  bws_attitude u_attitude (
    .core_clk  (core_clk),
    .rst_n     (core_rst_sync_n),
    .test_mode (test_mode),
    .reg_valid (reg_valid),
    .reg_write (reg_write),
    .reg_word  (reg_word),
    .reg_wdata (reg_wdata),
    .reg_hit   (att_hit),
    .reg_rdata (att_rdata),
    .start     (att_start),
    .done      (att_done),
    .corr_sel  (att_sel),
    .corr      (att_corr)
  );

  // broadcast launch
  logic [7:0] bc_valid;
  logic bc_write;
  logic [9:0] bc_addr;
  logic [31:0] bc_wdata;

  bws_bcast u_bcast (
    .core_clk   (core_clk),
    .rst_n      (core_rst_sync_n),
    .test_mode  (test_mode),
    .seq_valid  (seq_valid),
    .seq_hold   (seq_hold),
    .seq_addr   (seq_addr),
    .seq_wdata  (seq_wdata),
    .seq_grant  (seq_grant),
    .load_valid (load_valid),
    .load_write (load_write),
    .load_addr  (load_addr),
    .load_wdata (load_wdata),
    .load_mask  (load_mask),
    .load_grant (load_grant),
    .bc_valid   (bc_valid),
    .bc_write   (bc_write),
    .bc_addr    (bc_addr),
    .bc_wdata   (bc_wdata)
  );

  // read return
  logic [7:0] rb_valid;
  logic [255:0] rb_data;
  logic [7:0] st_overrun;

  bws_rb_collect u_rb_collect (
    .core_clk   (core_clk),
    .rst_n      (core_rst_sync_n),
    .rb_valid   (rb_valid),
    .rb_data    (rb_data),
    .st_overrun (st_overrun),
    .read_valid (read_valid),
    .read_data  (read_data),
    .overrun    (overrun)
  );

  // slices, chain s runs through slice s
  logic [31:0] slice_scan_out;

  bws_slice u_slice_0 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[0]),
    .bc_valid   (bc_valid[0]),
    .bc_write   (bc_write),
    .bc_addr    (bc_addr),
    .bc_wdata   (bc_wdata),
    .sc_start   (sc_start),
    .rb_valid   (rb_valid[0]),
    .rb_data    (rb_data[31:0]),
    .st_overrun (st_overrun[0]),
    .link_valid (link_valid[3:0]),
    .link_data  (link_data[31:0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({slice_scan_out[2:0], scan_in[0]}),
    .scan_out   (slice_scan_out[3:0])
  );

  bws_slice u_slice_1 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[1]),
    .bc_valid   (bc_valid[1]),
    .bc_write   (bc_write),
    .bc_addr    (bc_addr),
    .bc_wdata   (bc_wdata),
    .sc_start   (sc_start),
    .rb_valid   (rb_valid[1]),
    .rb_data    (rb_data[63:32]),
    .st_overrun (st_overrun[1]),
    .link_valid (link_valid[7:4]),
    .link_data  (link_data[63:32]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({slice_scan_out[6:4], scan_in[1]}),
    .scan_out   (slice_scan_out[7:4])
  );

  bws_slice u_slice_2 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[2]),
    .bc_valid   (bc_valid[2]),
    .bc_write   (bc_write),
    .bc_addr    (bc_addr),
    .bc_wdata   (bc_wdata),
    .sc_start   (sc_start),
    .rb_valid   (rb_valid[2]),
    .rb_data    (rb_data[95:64]),
    .st_overrun (st_overrun[2]),
    .link_valid (link_valid[11:8]),
    .link_data  (link_data[95:64]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({slice_scan_out[10:8], scan_in[2]}),
    .scan_out   (slice_scan_out[11:8])
  );

  bws_slice u_slice_3 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[3]),
    .bc_valid   (bc_valid[3]),
    .bc_write   (bc_write),
    .bc_addr    (bc_addr),
    .bc_wdata   (bc_wdata),
    .sc_start   (sc_start),
    .rb_valid   (rb_valid[3]),
    .rb_data    (rb_data[127:96]),
    .st_overrun (st_overrun[3]),
    .link_valid (link_valid[15:12]),
    .link_data  (link_data[127:96]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({slice_scan_out[14:12], scan_in[3]}),
    .scan_out   (slice_scan_out[15:12])
  );

  bws_slice u_slice_4 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[4]),
    .bc_valid   (bc_valid[4]),
    .bc_write   (bc_write),
    .bc_addr    (bc_addr),
    .bc_wdata   (bc_wdata),
    .sc_start   (sc_start),
    .rb_valid   (rb_valid[4]),
    .rb_data    (rb_data[159:128]),
    .st_overrun (st_overrun[4]),
    .link_valid (link_valid[19:16]),
    .link_data  (link_data[159:128]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({slice_scan_out[18:16], scan_in[4]}),
    .scan_out   (slice_scan_out[19:16])
  );

  bws_slice u_slice_5 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[5]),
    .bc_valid   (bc_valid[5]),
    .bc_write   (bc_write),
    .bc_addr    (bc_addr),
    .bc_wdata   (bc_wdata),
    .sc_start   (sc_start),
    .rb_valid   (rb_valid[5]),
    .rb_data    (rb_data[191:160]),
    .st_overrun (st_overrun[5]),
    .link_valid (link_valid[23:20]),
    .link_data  (link_data[191:160]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({slice_scan_out[22:20], scan_in[5]}),
    .scan_out   (slice_scan_out[23:20])
  );

  bws_slice u_slice_6 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[6]),
    .bc_valid   (bc_valid[6]),
    .bc_write   (bc_write),
    .bc_addr    (bc_addr),
    .bc_wdata   (bc_wdata),
    .sc_start   (sc_start),
    .rb_valid   (rb_valid[6]),
    .rb_data    (rb_data[223:192]),
    .st_overrun (st_overrun[6]),
    .link_valid (link_valid[27:24]),
    .link_data  (link_data[223:192]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({slice_scan_out[26:24], scan_in[6]}),
    .scan_out   (slice_scan_out[27:24])
  );

  bws_slice u_slice_7 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[7]),
    .bc_valid   (bc_valid[7]),
    .bc_write   (bc_write),
    .bc_addr    (bc_addr),
    .bc_wdata   (bc_wdata),
    .sc_start   (sc_start),
    .rb_valid   (rb_valid[7]),
    .rb_data    (rb_data[255:224]),
    .st_overrun (st_overrun[7]),
    .link_valid (link_valid[31:28]),
    .link_data  (link_data[255:224]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ({slice_scan_out[30:28], scan_in[7]}),
    .scan_out   (slice_scan_out[31:28])
  );

  // chain 8 is stitched at scan insertion
  for (genvar c = 0; c < 8; c++) begin : g_scan
    assign scan_out[c] = slice_scan_out[4*c+3];
  end
  assign scan_out[8] = 1'b0;

endmodule
