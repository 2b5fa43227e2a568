package bws_top_model_pkg;

  import bws_model_pkg::*;

  localparam bit [1:0]  OKAY   = 2'b00;
  localparam bit [1:0]  SLVERR = 2'b10;
  localparam bit [15:0] TOP_STATUS = 16'h0008;

  class top_model;
    bit        seq_en;
    bit [5:0]  status;
    bit [5:0]  irq_en;
    bit [31:0] slot_now;
    bit [31:0] ho_slot;
    bit [23:0] ho_map;
    bit        armed;
    bit [23:0] set_map;
    bit [7:0]  reseed_req;
    bit [31:0] track_t0 [8];
    bit [4:0]  track_p [8];
    bit [23:0] rate [3];
    bit [31:0] dir_uv [8];
    bit [15:0] dir_w [8];
    bit        have_last;
    longint    last_edge;

    function new();
      reset();
    endfunction

    function void reset();
      seq_en     = 0;
      status     = '0;
      irq_en     = '0;
      slot_now   = '0;
      ho_slot    = '0;
      ho_map     = '0;
      armed      = 0;
      set_map    = IDENTITY_SET_MAP;
      reseed_req = '0;
      foreach (track_t0[s]) begin
        track_t0[s] = '0;
        track_p[s]  = '0;
        dir_uv[s]   = '0;
        dir_w[s]    = '0;
      end
      foreach (rate[i]) rate[i] = '0;
      have_last = 0;
      last_edge = 0;
    endfunction

    // returns 1 when the address is a mapped top register
    function bit write(bit [15:0] addr, bit [31:0] data);
      if (addr >= 16'h0040 && addr < 16'h0080) begin
        if (addr[2]) track_p[addr[5:3]] = data[4:0];
        else         track_t0[addr[5:3]] = data;
        return 1;
      end
      if (addr >= 16'h00C0 && addr < 16'h0100) begin
        if (addr[2]) dir_w[addr[5:3]] = data[15:0];
        else         dir_uv[addr[5:3]] = data;
        return 1;
      end
      case (addr)
        16'h0000: ;
        16'h0004: seq_en = data[0];
        16'h0008: status = status & ~data[5:0];
        16'h000C: irq_en = data[5:0];
        16'h0010: ;
        16'h0014: ho_slot = data;
        16'h0018: begin
          ho_map = data[23:0];
          armed  = 1;
        end
        16'h001C: ;
        16'h0020: reseed_req = data[7:0];
        16'h0080: rate[0] = data[23:0];
        16'h0084: rate[1] = data[23:0];
        16'h0088: rate[2] = data[23:0];
        default: return 0;
      endcase
      return 1;
    endfunction

    function bit read(bit [15:0] addr, output bit [31:0] data);
      data = '0;
      if (addr >= 16'h0040 && addr < 16'h0080) begin
        data = addr[2] ? {27'd0, track_p[addr[5:3]]} : track_t0[addr[5:3]];
        return 1;
      end
      if (addr >= 16'h00C0 && addr < 16'h0100) begin
        data = addr[2] ? {16'd0, dir_w[addr[5:3]]} : dir_uv[addr[5:3]];
        return 1;
      end
      case (addr)
        16'h0000: data = 32'h4257_5301;
        16'h0004: data = {31'd0, seq_en};
        16'h0008: data = {26'd0, status};
        16'h000C: data = {26'd0, irq_en};
        16'h0010: data = slot_now;
        16'h0014: data = ho_slot;
        16'h0018: data = {8'd0, ho_map};
        16'h001C: data = {armed, 7'd0, set_map};
        16'h0020: data = {24'd0, reseed_req};
        16'h0080: data = {8'd0, rate[0]};
        16'h0084: data = {8'd0, rate[1]};
        16'h0088: data = {8'd0, rate[2]};
        default: return 0;
      endcase
      return 1;
    endfunction

    // strobe sampled at the port register at edge; returns 1 when accepted
    function bit strobe(longint edge_number, bit [31:0] slot_time, output bit resync);
      resync = 0;
      if (!seq_en)
        return 0;
      if (have_last && edge_number - last_edge < SLOT_CYCLES) begin
        status[0] = 1;
        return 0;
      end
      resync = (slot_time != slot_now + 1);
      if (resync)
        status[3] = 1;
      have_last = 1;
      last_edge = edge_number;
      slot_now  = slot_time;
      return 1;
    endfunction

    // next-slot values of slot P, in broadcast order
    function void prepare(bit [31:0] slot, bit resync, output bit [20:0] knots [8],
                          output bit [23:0] map, output bit [7:0] reseed,
                          output bit [31:0] att_u [8], output bit [31:0] att_v [8]);
      if (armed) begin
        if (ho_slot == slot) begin
          set_map   = ho_map;
          status[5] = 1;
          armed     = 0;
        end else if ($signed(ho_slot - slot) < 0) begin
          status[2] = 1;
          armed     = 0;
        end
      end
      for (int s = 0; s < 8; s++) begin
        bit [4:0]  knot;
        bit [15:0] fraction;
        bit [31:0] c_u, c_v;
        knot_and_fraction(slot, track_t0[s], track_p[s], knot, fraction);
        knots[s] = knot_word(knot, fraction);
        att_correction(rate[0], rate[1], rate[2], dir_uv[s][31:16], dir_uv[s][15:0], dir_w[s], c_u, c_v);
        att_u[s] = c_u;
        att_v[s] = c_v;
      end
      map        = set_map;
      reseed     = resync ? 8'hFF : reseed_req;
      reseed_req = '0;
    endfunction
  endclass

  // the whole chip: top registers, eight slices and the frames of the last accepted slot
  class chip_model;
    top_model       top;
    bws_slice_model slices [8];
    bit [5:0]       status_free;
    bit             gap_flagged;
    bit             missing_free;
    bit [7:0]       frame_bytes [32][FRAME_BYTES];
    bit [7:0]       frame_care [32][FRAME_BYTES];
    bit             commit_race;

    function new();
      top = new();
      foreach (slices[s]) slices[s] = new(4);
      status_free  = 6'b001010;
      gap_flagged  = 0;
      missing_free = 0;
      commit_race  = 0;
    endfunction

    function void set_lanes(int count);
      foreach (slices[s]) slices[s].lanes = count;
    endfunction

    // core reset: registers of the top and the slices, not the SRAMs
    function void reset();
      top.reset();
      foreach (slices[s]) slices[s].reset();
      status_free = 6'b001010;
      gap_flagged = 0;
    endfunction

    function bit any_overrun();
      foreach (slices[s])
        if (slices[s].overrun) return 1;
      return 0;
    endfunction

    // STROBE_MISSING once the gap passes 640 cycles; 630 to 660 is not compared
    function void update_missing(longint cycle);
      if (any_overrun())
        top.status[4] = 1;
      if (!top.have_last || gap_flagged)
        return;
      if (cycle - top.last_edge >= 660) begin
        top.status[1] = 1;
        gap_flagged   = 1;
      end
    endfunction

    function bit [5:0] free_bits(longint cycle);
      longint gap;
      gap = cycle - top.last_edge;
      if (missing_free || (top.have_last && !gap_flagged && gap >= 630 && gap < 660))
        return status_free | 6'b000010;
      return status_free;
    endfunction

    function bit [1:0] expected_resp(bit [15:0] addr, bit write, bit [3:0] strobes);
      bit [31:0] unused;
      if (write && strobes != 4'hF) return SLVERR;
      if (addr[1:0] != 2'b00) return SLVERR;
      if (addr < 16'h4000) return top.read(addr, unused) ? OKAY : SLVERR;
      if (addr < 16'h5000) return OKAY;
      if (addr < 16'h8000) return SLVERR;
      return OKAY;
    endfunction

    function void write(bit [15:0] addr, bit [31:0] data, longint cycle);
      if (addr < 16'h4000) begin
        if (addr == TOP_STATUS) begin
          update_missing(cycle);
          status_free &= ~data[5:0];
        end
        void'(top.write(addr, data));
        if (addr == TOP_STATUS && any_overrun())
          top.status[4] = 1;
      end else if (addr < 16'h5000) begin
        foreach (slices[s]) slices[s].write(addr[11:2], data);
      end else if (addr >= 16'h8000) begin
        slices[addr[14:12]].write(addr[11:2], data);
      end
    endfunction

    function void read(bit [15:0] addr, longint cycle, output bit [31:0] data, output bit [31:0] care);
      care = '1;
      data = '0;
      if (addr < 16'h4000) begin
        if (addr == TOP_STATUS)
          update_missing(cycle);
        void'(top.read(addr, data));
        if (addr == TOP_STATUS)
          care[5:0] = ~free_bits(cycle);
      end else if (addr < 16'h5000) begin
        data = slices[0].read(addr[11:2]);
      end else if (addr >= 16'h8000) begin
        data = slices[addr[14:12]].read(addr[11:2]);
      end
    endfunction

    // expected irq level; known is 0 while an enabled bit is not compared
    function bit irq_level(longint cycle, output bit known);
      update_missing(cycle);
      known = (free_bits(cycle) & top.irq_en) == 0;
      return (top.status & top.irq_en) != 0;
    endfunction

    // strobe at the port register; RESYNC of the first strobe after a reset is not compared
    function bit strobe(longint edge_number, bit [31:0] slot);
      bit resync, first, accepted;
      first    = !top.have_last;
      accepted = top.strobe(edge_number, slot, resync);
      if (accepted) begin
        if (first)
          status_free[3] = 1;
        launch(slot, resync);
      end
      return accepted;
    endfunction

    // sc_start in every slice, then the preparation of slot + 2
    function void launch(bit [31:0] slot, bit resync);
      bit [20:0] knots [8];
      bit [23:0] map;
      bit [7:0]  reseed;
      bit [31:0] att_u [8];
      bit [31:0] att_v [8];
      bit [7:0]  bytes [FRAME_BYTES];
      bit [7:0]  care [FRAME_BYTES];
      foreach (slices[s]) begin
        void'(slices[s].take_start());
        for (int k = 0; k < 4; k++) begin
          slices[s].frame(k, bytes, care);
          frame_bytes[4*s + k] = bytes;
          frame_care[4*s + k]  = care;
        end
      end
      if (any_overrun())
        top.status[4] = 1;
      top.prepare(slot + 2, resync, knots, map, reseed, att_u, att_v);
      foreach (slices[s]) begin
        // two loader commits: one taken before the burst, one between ATT_U and ATT_V
        if (commit_race) begin
          slices[s].write(ADDR_COMMIT, 32'd1);
          void'(slices[s].take_next_slot());
          slices[s].write(ADDR_COMMIT, 32'd1);
        end
        for (int i = 0; i < 8; i++)
          slices[s].write(ADDR_KNOT + 10'(i), {11'd0, knots[i]});
        slices[s].write(ADDR_SET_MAP, {8'd0, map});
        slices[s].write(ADDR_RESEED, {24'd0, reseed});
        for (int i = 0; i < 8; i++)
          slices[s].write(ADDR_ATT_U + 10'(i), att_u[i]);
        if (commit_race)
          void'(slices[s].take_next_slot());
        for (int i = 0; i < 8; i++)
          slices[s].write(ADDR_ATT_V + 10'(i), att_v[i]);
        slices[s].write(ADDR_COMMIT, 32'd1);
        void'(slices[s].take_next_slot());
      end
      commit_race = 0;
      gap_flagged = 0;
    endfunction
  endclass

endpackage
