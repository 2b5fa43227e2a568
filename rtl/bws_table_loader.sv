module bws_table_loader (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // access from the bridge
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic        req_full,
  output logic        resp_valid,
  output logic        resp_error,
  output logic [31:0] resp_rdata,

  // top register bus
  output logic        reg_valid,
  output logic        reg_write,
  output logic [5:0]  reg_word,
  output logic [31:0] reg_wdata,
  input  logic        seq_hit,
  input  logic [31:0] seq_rdata,
  input  logic        att_hit,
  input  logic [31:0] att_rdata,

  // broadcast request
  output logic        bus_valid,
  output logic        bus_write,
  output logic [9:0]  bus_addr,
  output logic [31:0] bus_wdata,
  output logic [7:0]  bus_mask,
  input  logic        bus_grant,
  input  logic        rb_valid,
  input  logic [31:0] rb_data
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    REGS,
    SEND,
    SETTLE,
    RETURN
  } state_t;

  state_t state;
  logic [1:0] settle_count;

  logic op_write;
  logic [15:0] op_addr;
  logic [31:0] op_wdata;
  logic op_full;

  // window decode
  logic top_window;
  logic all_window;
  logic slice_window;
  logic refused;

  assign top_window = (op_addr[15:8] == 8'h00) && (op_addr[1:0] == 2'b00);
  assign all_window = (op_addr[15:12] == 4'h4);
  assign slice_window = op_addr[15];
  assign refused = (op_write && !op_full) || !(top_window || all_window || slice_window);

  assign reg_valid = (state == REGS);
  assign reg_write = op_write;
  assign reg_word = op_addr[7:2];
  assign reg_wdata = op_wdata;

  assign bus_valid = (state == SEND);
  assign bus_write = op_write;
  assign bus_addr = op_addr[11:2];
  assign bus_wdata = op_wdata;

  // reads of all slices return slice 0
  always_comb begin
    if (all_window) begin
      bus_mask = op_write ? 8'hFF : 8'h01;
    end else begin
      bus_mask = 8'h01 << op_addr[14:12];
    end
  end

  // request capture
  logic op_gclk;

  bws_clock_gate u_gate_op (
    .clk         (core_clk),
    .enable      ((state == IDLE && req_valid) || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (op_gclk)
  );

  always_ff @(posedge op_gclk) begin
    if (!rst_n) begin
      op_write <= 1'b0;
      op_addr  <= '0;
      op_wdata <= '0;
      op_full  <= 1'b0;
    end else begin
      op_write <= req_write;
      op_addr  <= req_addr;
      op_wdata <= req_wdata;
      op_full  <= req_full;
    end
  end

  // access sequence
  logic finish;
  logic finish_error;
  logic [31:0] finish_rdata;

  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_rdata = 32'h0;
    case (state)
      DECODE: begin
        finish = refused;
        finish_error = 1'b1;
      end
      REGS: begin
        finish = 1'b1;
        finish_error = !(seq_hit || att_hit);
        finish_rdata = op_write ? 32'h0 : (seq_rdata | att_rdata);
      end
      SETTLE: begin
        finish = (settle_count == 2'd3);
      end
      RETURN: begin
        finish = rb_valid;
        finish_rdata = rb_data;
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      settle_count <= 2'd0;
      resp_valid   <= 1'b0;
    end else begin
      resp_valid <= finish;
      case (state)
        IDLE: begin
          if (req_valid) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (refused) begin
            state <= IDLE;
          end else if (top_window) begin
            state <= REGS;
          end else begin
            state <= SEND;
          end
        end
        REGS: begin
          state <= IDLE;
        end
        SEND: begin
          settle_count <= 2'd0;
          if (bus_grant) begin
            state <= op_write ? SETTLE : RETURN;
          end
        end
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (finish) begin
            state <= IDLE;
          end
        end
        RETURN: begin
          if (finish) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // response data
  logic resp_gclk;

  bws_clock_gate u_gate_resp (
    .clk         (core_clk),
    .enable      (finish || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (resp_gclk)
  );

  always_ff @(posedge resp_gclk) begin
    if (!rst_n) begin
      resp_error <= 1'b0;
      resp_rdata <= '0;
    end else begin
      resp_error <= finish_error;
      resp_rdata <= finish_rdata;
    end
  end

endmodule
