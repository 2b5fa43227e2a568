package bws_model_pkg;

  // slice register map
  localparam bit [9:0] ADDR_TRACK    = 10'h000;
  localparam bit [9:0] ADDR_POS      = 10'h200;
  localparam bit [9:0] ADDR_CAL      = 10'h240;
  localparam bit [9:0] ADDR_KNOT     = 10'h300;
  localparam bit [9:0] ADDR_ATT_U    = 10'h308;
  localparam bit [9:0] ADDR_ATT_V    = 10'h310;
  localparam bit [9:0] ADDR_SET_MAP  = 10'h318;
  localparam bit [9:0] ADDR_RESEED   = 10'h319;
  localparam bit [9:0] ADDR_COMMIT   = 10'h31A;
  localparam bit [9:0] ADDR_CTRL     = 10'h320;
  localparam bit [9:0] ADDR_ATT_CLR  = 10'h321;
  localparam bit [9:0] ADDR_STATUS   = 10'h322;
  localparam bit [9:0] ADDR_INFO     = 10'h323;

  localparam bit [23:0] IDENTITY_SET_MAP = 24'hFAC688;
  localparam int FRAME_BYTES  = 192;
  localparam int LINK_WEIGHTS = 128;
  localparam int SLOT_CYCLES  = 320;

  typedef struct packed {
    bit [31:0] d_u;
    bit [31:0] d_v;
    bit [27:0] u_u;
    bit [27:0] u_v;
    bit [39:0] a_u;
    bit [39:0] a_v;
  } interp_t;

  // sign extension of the low width bits
  function automatic longint sext(bit [63:0] value, int width);
    return longint'(value << (64 - width)) >>> (64 - width);
  endfunction

  function automatic bit [2:0] map_set(bit [23:0] set_map, int position);
    return 3'(set_map >> (3 * position));
  endfunction

  // knot interpolation
  function automatic bit [15:0] interp16(bit [15:0] at_k, bit [15:0] at_k1, bit [15:0] frac);
    longint diff;
    longint product;
    diff    = sext(at_k1, 16) - sext(at_k, 16);
    product = diff * longint'(frac);
    return 16'(sext(at_k, 16) + (product >>> 16));
  endfunction

  function automatic interp_t interpolate_set(bit [63:0] knot_k, bit [63:0] knot_k1, bit [15:0] frac,
                                              bit [31:0] c_u, bit [31:0] c_v,
                                              bit [39:0] sum_u, bit [39:0] sum_v, bit clear);
    interp_t   result;
    bit [15:0] rate_u, rate_v, dir_u, dir_v;
    rate_u = interp16(knot_k[31:16], knot_k1[31:16], frac);
    rate_v = interp16(knot_k[15:0], knot_k1[15:0], frac);
    dir_u  = interp16(knot_k[63:48], knot_k1[63:48], frac);
    dir_v  = interp16(knot_k[47:32], knot_k1[47:32], frac);
    result.d_u = 32'(sext(rate_u, 16) + sext(c_u, 32));
    result.d_v = 32'(sext(rate_v, 16) + sext(c_v, 32));
    result.a_u = 40'((clear ? 64'sd0 : sext(sum_u, 40)) + sext(c_u, 32));
    result.a_v = 40'((clear ? 64'sd0 : sext(sum_v, 40)) + sext(c_v, 32));
    result.u_u = 28'((sext(dir_u, 16) << 12) + (sext(result.a_u, 40) >>> 10));
    result.u_v = 28'((sext(dir_v, 16) << 12) + (sext(result.a_v, 40) >>> 10));
    return result;
  endfunction

  // phase update
  function automatic bit [31:0] phase_normal(bit [31:0] acc, bit [9:0] x, bit [9:0] y,
                                             bit [31:0] d_u, bit [31:0] d_v);
    longint step_x, step_y;
    step_x = (sext(x, 10) * sext(d_u, 32)) >>> 10;
    step_y = (sext(y, 10) * sext(d_v, 32)) >>> 10;
    return 32'(longint'(acc) + step_x + step_y);
  endfunction

  function automatic bit [31:0] phase_reseed(bit [9:0] x, bit [9:0] y, bit [27:0] u_u, bit [27:0] u_v);
    return 32'(sext(x, 10) * sext(u_u, 28) + sext(y, 10) * sext(u_v, 28));
  endfunction

  // weight quantization, position word {enable, x, y}, calibration word {phase, gain, taper}
  function automatic bit [11:0] quantize(bit [31:0] acc, bit [20:0] cal, bit pos_enable, bit sweep_enable);
    bit [31:0] p;
    bit [5:0]  phase;
    bit [5:0]  gain_sum;
    bit [4:0]  gain;
    p        = acc + {cal[20:10], 21'd0};
    phase    = 6'((p + 32'h0200_0000) >> 26);
    gain_sum = {1'b0, cal[9:5]} + {1'b0, cal[4:0]};
    gain     = (gain_sum > 6'd28) ? 5'd28 : gain_sum[4:0];
    return (pos_enable && sweep_enable) ? {1'b1, gain, phase} : 12'h000;
  endfunction

  // frame byte packing of one link's 128 weights
  function automatic void pack_link(input bit [11:0] weights [LINK_WEIGHTS], output bit [7:0] bytes [FRAME_BYTES]);
    for (int j = 0; j < LINK_WEIGHTS / 2; j++) begin
      bit [11:0] a, b;
      a = weights[2 * j];
      b = weights[2 * j + 1];
      bytes[3 * j]     = a[11:4];
      bytes[3 * j + 1] = {a[3:0], b[11:8]};
      bytes[3 * j + 2] = b[7:0];
    end
  endfunction

  // top level: attitude correction, LSB 2^-37
  function automatic void att_correction(input bit [23:0] wx, input bit [23:0] wy, input bit [23:0] wz,
                                         input bit [15:0] u, input bit [15:0] v, input bit [15:0] w,
                                         output bit [31:0] c_u, output bit [31:0] c_v);
    c_u = 32'((sext(wz, 24) * sext(v, 16) - sext(wy, 24) * sext(w, 16)) >>> 18);
    c_v = 32'((sext(wx, 24) * sext(w, 16) - sext(wz, 24) * sext(u, 16)) >>> 18);
  endfunction

  // top level: knot index and fraction of slot p, q from 0 to 16
  function automatic void knot_and_fraction(input bit [31:0] p, input bit [31:0] t0, input bit [4:0] q,
                                            output bit [4:0] knot, output bit [15:0] frac);
    bit [31:0] delta;
    bit [31:0] below;
    delta = p - t0;
    below = delta & ((32'd1 << q) - 32'd1);
    knot  = 5'(delta >> q);
    frac  = 16'(below << (16 - q));
  endfunction

  // KNOT register word of a set, {knot[4:0], frac[15:0]}
  function automatic bit [20:0] knot_word(bit [4:0] knot, bit [15:0] frac);
    return {knot, frac};
  endfunction

  class bws_slice_model;
    int lanes;

    // SRAM images, never reset
    bit [63:0] track [256];
    bit [20:0] pos [64];
    bit [20:0] cal [64];

    // registers
    bit [31:0] track_low_stage;
    bit [20:0] knot_reg [8];
    bit [31:0] att_u [8];
    bit [31:0] att_v [8];
    bit [23:0] set_map;
    bit [7:0]  reseed;
    bit        committed;
    bit [7:0]  att_clear_pending;
    bit        run;
    bit        overrun;
    bit [15:0] refresh_len;

    // interpolator results held for the next sweep
    bit        results_valid;
    interp_t   result [8];
    bit [7:0]  result_reseed;
    bit [23:0] result_set_map;
    bit        result_full_reseed;
    bit [39:0] sum_u [8];
    bit [39:0] sum_v [8];
    bit        enable_memory;

    // accumulators; phase bits of an unknown one are not compared unless the element is
    // disabled, because a disabled element sends zero whatever its accumulator holds
    bit [31:0] acc [64][8];
    bit        acc_known [64][8];

    // inputs of the last sweep, kept for either-value outcomes
    bit [31:0] acc_before [64][8];
    interp_t   swept [8];
    bit [7:0]  swept_reseed;
    bit [23:0] swept_set_map;
    bit        swept_sweep_enable;
    int        swept_bank;

    // weight banks and compare masks
    bit [11:0] bank [2][4][LINK_WEIGHTS];
    bit [11:0] bank_care [2][4][LINK_WEIGHTS];
    bit        bank_valid [2];
    int        front;

    function new(int lane_count = 4);
      lanes = lane_count;
      foreach (track[i]) track[i] = '0;
      foreach (pos[i]) pos[i] = '0;
      foreach (cal[i]) cal[i] = '0;
      reset();
    endfunction

    function int refresh_cycles();
      return 512 / lanes + 8;
    endfunction

    // slice reset: every register, no SRAM
    function void reset();
      track_low_stage = '0;
      foreach (knot_reg[s]) begin
        knot_reg[s] = '0;
        att_u[s]    = '0;
        att_v[s]    = '0;
        sum_u[s]    = '0;
        sum_v[s]    = '0;
        result[s]   = '0;
      end
      set_map             = IDENTITY_SET_MAP;
      reseed              = '0;
      committed           = 1'b0;
      att_clear_pending   = '0;
      run                 = 1'b0;
      overrun             = 1'b0;
      refresh_len         = '0;
      results_valid       = 1'b0;
      result_reseed       = '0;
      result_set_map      = IDENTITY_SET_MAP;
      result_full_reseed  = 1'b0;
      enable_memory       = 1'b0;
      foreach (acc_known[e, s]) acc_known[e][s] = 1'b0;
      bank_valid[0] = 1'b0;
      bank_valid[1] = 1'b0;
      front         = 0;
    endfunction

    // broadcast write, register map of the slice
    function void write(bit [9:0] addr, bit [31:0] data);
      if (addr < 10'h200) begin
        if (addr[0] == 1'b0)
          track_low_stage = data;
        else
          track[addr[8:1]] = {data, track_low_stage};
      end else if (addr < 10'h240) begin
        pos[addr[5:0]] = data[20:0];
      end else if (addr < 10'h280) begin
        cal[addr[5:0]] = data[20:0];
      end else if (addr >= ADDR_KNOT && addr < ADDR_ATT_U) begin
        knot_reg[addr[2:0]] = data[20:0];
      end else if (addr >= ADDR_ATT_U && addr < ADDR_ATT_V) begin
        att_u[addr[2:0]] = data;
      end else if (addr >= ADDR_ATT_V && addr < ADDR_SET_MAP) begin
        att_v[addr[2:0]] = data;
      end else begin
        case (addr)
          ADDR_SET_MAP: set_map = data[23:0];
          ADDR_RESEED:  reseed = data[7:0];
          ADDR_COMMIT:  committed = 1'b1;
          ADDR_CTRL: begin
            run = data[0];
            if (!data[0]) enable_memory = 1'b0;
          end
          ADDR_ATT_CLR: att_clear_pending |= data[7:0];
          ADDR_STATUS:  if (data[16]) overrun = 1'b0;
          default: ;
        endcase
      end
    endfunction

    function bit [31:0] read(bit [9:0] addr);
      if (addr < 10'h200)
        return addr[0] ? track[addr[8:1]][63:32] : track[addr[8:1]][31:0];
      if (addr < 10'h240)
        return {11'd0, pos[addr[5:0]]};
      if (addr < 10'h280)
        return {11'd0, cal[addr[5:0]]};
      if (addr >= ADDR_KNOT && addr < ADDR_ATT_U)
        return {11'd0, knot_reg[addr[2:0]]};
      if (addr >= ADDR_ATT_U && addr < ADDR_ATT_V)
        return att_u[addr[2:0]];
      if (addr >= ADDR_ATT_V && addr < ADDR_SET_MAP)
        return att_v[addr[2:0]];
      case (addr)
        ADDR_SET_MAP: return {8'd0, set_map};
        ADDR_RESEED:  return {24'd0, reseed};
        ADDR_CTRL:    return {31'd0, run};
        ADDR_STATUS:  return {15'd0, overrun, refresh_len};
        ADDR_INFO:    return 32'(lanes);
        default:      return 32'd0;
      endcase
    endfunction

    // interpolator take; returns 0 when nothing was committed
    function bit take_next_slot();
      if (!committed)
        return 1'b0;
      for (int s = 0; s < 8; s++) begin
        bit [4:0]  knot;
        bit [15:0] frac;
        knot = knot_reg[s][20:16];
        frac = knot_reg[s][15:0];
        result[s] = interpolate_set(track[{3'(s), knot}], track[{3'(s), 5'(knot + 5'd1)}], frac,
                                    att_u[s], att_v[s], sum_u[s], sum_v[s], att_clear_pending[s]);
        sum_u[s] = result[s].a_u;
        sum_v[s] = result[s].a_v;
      end
      att_clear_pending   = '0;
      result_reseed       = reseed;
      result_set_map      = set_map;
      result_full_reseed  = (reseed == 8'hFF);
      results_valid       = 1'b1;
      committed           = 1'b0;
      reseed              = '0;
      return 1'b1;
    endfunction

    // accepted sc_start: bank swap, then a sweep if results are held; returns 1 when a sweep runs
    function bit take_start();
      front = front ^ 1;
      if (results_valid) begin
        sweep();
        results_valid = 1'b0;
        return 1'b1;
      end
      bank_valid[front ^ 1] = 1'b0;
      if (run) overrun = 1'b1;
      return 1'b0;
    endfunction

    // sc_start while a frame streams or a sweep runs
    function void ignored_start();
      overrun = 1'b1;
    endfunction

    // each set named in the map is updated once per element, and every position that names
    // it sends the updated value
    function void sweep();
      bit [7:0] present;
      swept              = result;
      swept_reseed       = result_reseed;
      swept_set_map      = result_set_map;
      swept_sweep_enable = run && (result_full_reseed || enable_memory);   // RUN as it stands at the start
      swept_bank         = front ^ 1;
      present = '0;
      for (int p = 0; p < 8; p++)
        present[map_set(result_set_map, p)] = 1'b1;
      for (int e = 0; e < 64; e++) begin
        for (int s = 0; s < 8; s++) begin
          acc_before[e][s] = acc[e][s];
          if (present[s]) begin
            acc[e][s] = update_acc(e, s, acc[e][s], pos[e]);
            if (result_reseed[s]) acc_known[e][s] = 1'b1;
          end
        end
      end
      for (int link = 0; link < 4; link++)
        for (int w = 0; w < LINK_WEIGHTS; w++)
          fill_weight(link, w);
      bank_valid[swept_bank] = 1'b1;
      refresh_len = 16'(refresh_cycles());
      if (swept_sweep_enable) enable_memory = 1'b1;
    endfunction

    function bit [31:0] update_acc(int e, int s, bit [31:0] old_acc, bit [20:0] position);
      if (swept_reseed[s])
        return phase_reseed(position[19:10], position[9:0], swept[s].u_u, swept[s].u_v);
      return phase_normal(old_acc, position[19:10], position[9:0], swept[s].d_u, swept[s].d_v);
    endfunction

    function void fill_weight(int link, int w);
      int       e;
      bit [2:0] s;
      e = 16 * link + (w >> 3);
      s = map_set(swept_set_map, w & 7);
      bank[swept_bank][link][w]      = quantize(acc[e][s], cal[e], pos[e][20], swept_sweep_enable);
      bank_care[swept_bank][link][w] = (acc_known[e][s] || !(pos[e][20] && swept_sweep_enable)) ? 12'hFFF : 12'hFC0;
    endfunction

    // POS or CAL word of element e rewritten during the last sweep: the sweep may have used
    // either word, so bits that differ between the two outcomes are no longer compared
    function void either_element(int e, bit [20:0] old_pos, bit [20:0] old_cal);
      int link;
      link = e / 16;
      for (int w = 0; w < LINK_WEIGHTS; w++) begin
        if (16 * link + (w >> 3) == e) begin
          bit [2:0]  s;
          bit [31:0] acc_old, acc_new;
          bit [11:0] weight_old, weight_new;
          s = map_set(swept_set_map, w & 7);
          acc_old    = update_acc(e, s, acc_before[e][s], old_pos);
          acc_new    = update_acc(e, s, acc_before[e][s], pos[e]);
          weight_old = quantize(acc_old, old_cal, old_pos[20], swept_sweep_enable);
          weight_new = quantize(acc_new, cal[e], pos[e][20], swept_sweep_enable);
          bank_care[swept_bank][link][w] &= ~(weight_old ^ weight_new);
          if (!acc_known[e][s] && (old_pos[20] || pos[e][20]) && swept_sweep_enable)
            bank_care[swept_bank][link][w] &= 12'hFC0;
        end
      end
      if (old_pos[19:0] != pos[e][19:0])
        for (int p = 0; p < 8; p++)
          acc_known[e][map_set(swept_set_map, p)] = 1'b0;
    endfunction

    // 192 bytes of the front bank on a link, with the mask of compared bits
    function void frame(int link, output bit [7:0] bytes [FRAME_BYTES], output bit [7:0] care [FRAME_BYTES]);
      bit [11:0] weights [LINK_WEIGHTS];
      bit [11:0] masks [LINK_WEIGHTS];
      for (int w = 0; w < LINK_WEIGHTS; w++) begin
        weights[w] = bank_valid[front] ? bank[front][link][w] : 12'd0;
        masks[w]   = bank_valid[front] ? bank_care[front][link][w] : 12'hFFF;
      end
      pack_link(weights, bytes);
      pack_link(masks, care);
    endfunction

  endclass

endpackage
