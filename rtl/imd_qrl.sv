module imd_qrl
  import imd_pkg::*;
  import imd_tables_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  settings_t settings,

  // jobs from dispatch; in_valid must already include the lossless pass's ready, so that both
  // units take the record in the same cycle, and in_ready does not depend on in_valid
  input  logic in_valid,
  output logic in_ready,
  input  stage2_t in_data,

  // tile read port "loop", never refused
  output logic loop_tile_req,
  output logic [1:0] loop_tile_plane,
  output logic [5:0] loop_tile_addr,
  input  logic loop_tile_gnt,
  input  logic loop_tile_rvalid,
  input  logic [255:0] tile_rdata,

  // levels to coefficient buffer option 0, never refused
  output logic loop_coef_we,
  output logic loop_coef_slot,
  output logic [5:0] loop_coef_addr,
  output logic [255:0] loop_coef_wdata,

  // results, in job order; of the job record only the fields that the bit estimate reads
  // are kept, and the others are zero
  output logic out_valid,
  input  logic out_ready,
  output loop_out_t out_data
);

  // beat kinds
  localparam logic [2:0] K_FWD = 3'd0;
  localparam logic [2:0] K_DCP = 3'd1;
  localparam logic [2:0] K_REP = 3'd2;
  localparam logic [2:0] K_FWD8 = 3'd3;
  localparam logic [2:0] K_REP8 = 3'd4;
  localparam logic [2:0] K_DC8 = 3'd5;
  localparam logic [2:0] K_T2 = 3'd6;
  localparam logic [2:0] K_DCQ = 3'd7;

  typedef struct packed {
    logic valid;
    logic slot;
    logic [2:0] kind;
    logic [1:0] size;
    logic [3:0] blk;
    logic [2:0] beat;
  } tag_t;

  // shared units booked by offset from the decision cycle
  typedef struct packed {
    logic [14:0] tile;
    logic [14:0] s;
    logic [14:0] fwd;
    logic [14:0] q;
    logic [14:0] ia;
    logic [14:0] ib;
  } use_t;

  // a 4x4 block: forward pass (tile read, fetch at 3, column pass at 5), row pass at 7 into
  // quantization at 8 and the inverse row pass at 11, reconstruction pass (tile read at 9, fetch
  // at 12, inverse column pass at 13); a 16x16 block of the main pass is the same
  localparam use_t USE_BLOCK = '{tile: 15'h0201, s: 15'h3018, fwd: 15'h01e0, q: 15'h0300, ia: 15'h7800, ib: 15'h0000};
  localparam use_t USE_DCP = '{tile: 15'h0001, s: 15'h0018, fwd: 15'h0000, q: 15'h0000, ia: 15'h0000, ib: 15'h0000};
  localparam use_t USE_T2_8 = '{tile: 15'h0000, s: 15'h0000, fwd: 15'h0006, q: 15'h0018, ia: 15'h00c0, ib: 15'h0180};
  localparam use_t USE_FWD8 = '{tile: 15'h0000, s: 15'h0002, fwd: 15'h0008, q: 15'h0000, ia: 15'h0000, ib: 15'h0000};
  localparam use_t USE_DC8 = '{tile: 15'h0000, s: 15'h0002, fwd: 15'h0000, q: 15'h0000, ia: 15'h0000, ib: 15'h0000};
  localparam use_t USE_REP8 = '{tile: 15'h0000, s: 15'h0002, fwd: 15'h0000, q: 15'h0000, ia: 15'h0002, ib: 15'h0004};
  localparam use_t USE_DCQ = '{tile: 15'h0000, s: 15'h0000, fwd: 15'h001e, q: 15'h0030, ia: 15'h0000, ib: 15'h0000};
  localparam use_t USE_LOAD = '{tile: 15'h0001, s: 15'h0000, fwd: 15'h0000, q: 15'h0000, ia: 15'h0000, ib: 15'h0000};

  // a 4x4 block books these steps of the 13-cycle frame, counted from its decision
  localparam logic [12:0] FRAME_TILE = 13'b0_0010_0000_0001;
  localparam logic [12:0] FRAME_S = 13'b1_0000_0001_1001;
  localparam logic [12:0] FRAME_FWD = 13'b0_0001_1110_0000;
  localparam logic [12:0] FRAME_Q = 13'b0_0011_0000_0000;
  localparam logic [12:0] FRAME_IA = 13'b1_1000_0000_0011;

  // decision step of each slot's 4x4 blocks
  localparam logic [3:0] PHASE0 = 4'd0;
  localparam logic [3:0] PHASE1 = 4'd6;

  // 16x16 and 8x8 progress
  localparam logic [2:0] P16_EDGE = 3'd0;
  localparam logic [2:0] P16_EDGE_RUN = 3'd1;
  localparam logic [2:0] P16_DCP = 3'd2;
  localparam logic [2:0] P16_MAIN = 3'd3;
  localparam logic [2:0] P8_START = 3'd0;
  localparam logic [2:0] P8_FWD = 3'd1;
  localparam logic [2:0] P8_T2 = 3'd2;
  localparam logic [2:0] P8_REP_WAIT = 3'd3;
  localparam logic [2:0] P8_REP = 3'd4;
  localparam logic [2:0] P8_END = 3'd5;

  typedef logic signed [10:0] error_t;
  typedef logic signed [15:0] level_t;
  typedef logic signed [19:0] value_t;
  typedef logic signed [21:0] wide_t;

  function automatic logic fits(input use_t need, input use_t taken);
    use_t both;
    both = need & taken;
    return both == '0;
  endfunction

  function automatic use_t advance(input use_t u);
    use_t next;
    next.tile = u.tile >> 1;
    next.s = u.s >> 1;
    next.fwd = u.fwd >> 1;
    next.q = u.q >> 1;
    next.ia = u.ia >> 1;
    next.ib = u.ib >> 1;
    return next;
  endfunction

  function automatic use_t later(input use_t u);
    use_t next;
    next.tile = u.tile << 1;
    next.s = u.s << 1;
    next.fwd = u.fwd << 1;
    next.q = u.q << 1;
    next.ia = u.ia << 1;
    next.ib = u.ib << 1;
    return next;
  endfunction

  function automatic use_t frame_use(input logic [3:0] step);
    use_t u;
    u = '0;
    for (int o = 0; o < 15; o++) begin
      int k;
      k = (int'(step) + o) % 13;
      u.tile[o] = FRAME_TILE[k];
      u.s[o] = FRAME_S[k];
      u.fwd[o] = FRAME_FWD[k];
      u.q[o] = FRAME_Q[k];
      u.ia[o] = FRAME_IA[k];
    end
    return u;
  endfunction

  function automatic logic [3:0] block_index(input logic [1:0] x, input logic [1:0] y);
    return {y[1], x[1], y[0], x[0]};
  endfunction

  function automatic logic [3:0] raster_of(input logic [3:0] blk);
    return {blk[3], blk[1], blk[2], blk[0]};
  endfunction

  // lane position in raster order of the block
  function automatic logic [5:0] position(input logic [1:0] size, input logic [2:0] beat, input int lane);
    if (size == SIZE_8X8) begin
      return {beat, 3'(lane)};
    end
    return {2'b00, beat[0], 3'(lane)};
  endfunction

  // QP' of the picture, at least 1 as in the model
  logic [5:0] qp;
  logic [3:0] qp_div;
  logic [2:0] qp_mod;

  always_ff @(posedge clk) begin
    qp <= (settings.qp == 6'd0) ? 6'd1 : settings.qp;
    qp_div <= 4'(qp / 6);
    qp_mod <= 3'(qp % 6);
  end

  // multipliers and scales by class
  logic [2:0][13:0] multiplier4;
  logic [5:0][14:0] multiplier8;
  logic [2:0][4:0] scale4;
  logic [5:0][5:0] scale8;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      multiplier4[c] <= QUANT_4X4[qp_mod][c][13:0];
      scale4[c] <= NORM_ADJUST_4X4[qp_mod][c][4:0];
    end
    for (int c = 0; c < 6; c++) begin
      multiplier8[c] <= QUANT_8X8[qp_mod][c][14:0];
      scale8[c] <= NORM_ADJUST_8X8[qp_mod][c];
    end
  end

  // 13-cycle frame
  logic [3:0] frame;

  always_ff @(posedge clk) begin
    if (reset || frame == 4'd12) begin
      frame <= 4'd0;
    end else begin
      frame <= frame + 4'd1;
    end
  end

  // job slots, used alternately
  logic in_slot;
  logic out_slot;
  logic [1:0] busy;
  logic [1:0] finished;
  logic [1:0] take;
  logic [1:0] complete;
  logic give;
  logic older;

  assign in_ready = !busy[in_slot] && !finished[in_slot];
  assign give = out_valid && out_ready;
  assign older = busy[out_slot] ? out_slot : !out_slot;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      take[s] = in_valid && in_ready && in_slot == 1'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_slot <= 1'b0;
      out_slot <= 1'b0;
      busy <= 2'b00;
      finished <= 2'b00;
    end else begin
      if (in_valid && in_ready) begin
        in_slot <= !in_slot;
      end
      if (give) begin
        out_slot <= !out_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (take[s]) begin
          busy[s] <= 1'b1;
        end else if (complete[s]) begin
          busy[s] <= 1'b0;
          finished[s] <= 1'b1;
        end else if (give && out_slot == 1'(s)) begin
          finished[s] <= 1'b0;
        end
      end
    end
  end

  // job fields kept in each slot
  job_t [1:0] job;
  logic [1:0][1:0] size;
  logic [1:0][15:0][3:0] tmodes;
  edge_t [1:0] above_info;
  edge_t [1:0] left_info;

  for (genvar s = 0; s < 2; s++) begin : g_job
    logic job_clk;

    imd_clock_gate u_job_gate (
      .clk(clk),
      .enable(take[s]),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(job_clk)
    );

    job_t job_q;
    logic [1:0] size_q;
    logic [15:0][3:0] tmodes_q;
    edge_t above_q;
    edge_t left_q;

    always_ff @(posedge job_clk) begin
      job_q <= in_data.front.in.job;
      size_q <= in_data.front.size;
      tmodes_q <= in_data.front.tmodes;
      above_q <= in_data.front.in.above;
      left_q <= in_data.left.info;
    end

    assign job[s] = job_q;
    assign size[s] = size_q;
    assign tmodes[s] = tmodes_q;
    assign above_info[s] = above_q;
    assign left_info[s] = left_q;
  end

  // neighbour registers and stage events, declared ahead of the schedule
  sample_t [1:0][23:0] rec_top;
  sample_t [1:0][15:0] rec_left;
  sample_t [1:0][3:0] corner;
  tag_t s_tag;
  tag_t p_tag;
  tag_t x_tag;
  tag_t t2_tag;
  tag_t t2_late;
  logic [1:0][15:0][15:0] dc_store;
  logic signed [15:0] dc_level;
  logic signed [19:0] dc_value;
  logic x_late;
  logic x_late_slot;
  logic [2:0] x_late_beat;
  tag_t q1_tag;
  tag_t q2_tag;
  tag_t dq_tag;
  tag_t i1_tag;
  logic ib_valid;
  logic ib_slot;
  logic ib_rep;
  logic [2:0] ib_row;
  logic [1:0] dd_slots;
  logic [1:0] d1_slots;
  logic ib_write_row;
  logic [1:0] r_last;
  logic [1:0][4:0] blocks_done;
  logic [1:0] blocks_full;

  // schedule

  logic [1:0] is4;
  logic [1:0] is8;
  logic [1:0] is16;
  logic [1:0] phased16;
  logic [1:0][4:0] next_block;
  logic [1:0][2:0] p16;
  use_t booked;
  use_t frame_mask;
  use_t [1:0] slot_frame;

  always_comb begin
    logic [3:0] step1;
    step1 = (frame >= PHASE1) ? frame - PHASE1 : frame + 4'd13 - PHASE1;
    slot_frame[0] = frame_use(frame);
    slot_frame[1] = frame_use(step1);
    frame_mask = '0;
    for (int s = 0; s < 2; s++) begin
      is4[s] = busy[s] && size[s] == SIZE_4X4;
      is8[s] = busy[s] && size[s] == SIZE_8X8;
      is16[s] = busy[s] && size[s] == SIZE_16X16;
      // a 16x16 main pass beside an older 8x8 job keeps to its slot's phase of the frame, as 4x4 blocks do, since
      // blocks booked wherever they fit would hold the older job's passes back
      phased16[s] = is16[s] && p16[s] == P16_MAIN && next_block[s] < 5'd16 && busy[1 - s] && size[1 - s] == SIZE_8X8
                    && older != 1'(s);
      if (is4[s] || phased16[s]) begin
        frame_mask = frame_mask | slot_frame[s];
      end
    end
  end

  // blocks of the 4x4 size and of a phased 16x16 main pass at the slot's phase, and of other 16x16 main passes
  // wherever they fit
  logic [1:0] block4;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic at_phase;
      at_phase = frame == ((s == 0) ? PHASE0 : PHASE1);
      block4[s] = is4[s] && !take[s] && at_phase && next_block[s] < 5'd16
                  && (next_block[s] != 5'd0 || fits(USE_BLOCK, booked))
                  || phased16[s] && !take[s] && at_phase && fits(USE_BLOCK, booked);
    end
  end

  // 16x16: edges, DC pass, DC quantization, then the main pass
  logic [1:0][4:0] dcp_next;
  logic [1:0][4:0] dcp_added;
  logic [1:0] dcq_sent;

  // 8x8: per block a forward pass, the row passes and a reconstruction pass
  logic [1:0][2:0] p8;
  logic [1:0][1:0] n8;
  logic [1:0][2:0] loads8;
  logic [1:0] dc8_sent;
  logic [1:0][3:0] beats8;
  logic [1:0][2:0] pairs8;
  logic [1:0][3:0] columns8;
  logic [1:0][3:0] rows8;

  // the second beat of a pair of 8x8 beats
  logic pair_pending;
  logic pair_slot;
  logic [2:0] pair_kind;

  // shared stores of the 8x8 size and the edge unit
  logic p8_busy;
  logic g1_busy;
  logic g2_busy;
  logic g2_owner;
  logic edge_busy;
  logic edge_start;
  logic edge_owner;
  logic edge_done;
  logic [3:0] w8_valid;

  // tile reads in flight: valid, to the 8x8 words, word
  logic [3:1] tile_valid;
  logic [3:1] tile_big;
  logic [3:1][1:0] tile_word;

  function automatic logic word_ready(input logic [3:0] landed, input logic [3:1] valid, input logic [3:1] big,
                                      input logic [3:1][1:0] word, input logic [1:0] k);
    logic soon;
    soon = valid[2] && big[2] && word[2] == k || valid[3] && big[3] && word[3] == k;
    return landed[k] || soon;
  endfunction

  // requests of the dynamic passes
  logic [1:0] want_edge;
  logic [1:0] want_dcp;
  logic [1:0] want_dcq;
  logic [1:0] want_block16;
  logic [1:0] want_load8;
  logic [1:0] want_dc8;
  logic [1:0] want_fwd8;
  logic [1:0] want_t8;
  logic [1:0] want_rep8;
  logic [1:0] want_start8;
  logic [1:0] want_rep_start8;
  logic [1:0] t1_now;
  logic [1:0] i1_now;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [1:0] half;
      logic words;
      t1_now[s] = x_late && x_late_slot == 1'(s);
      i1_now[s] = ib_write_row && ib_slot == 1'(s);
      half = {beats8[s][2], 1'b0};
      words = word_ready(w8_valid, tile_valid, tile_big, tile_word, half)
              && word_ready(w8_valid, tile_valid, tile_big, tile_word, half | 2'd1);

      want_edge[s] = is16[s] && !take[s] && p16[s] == P16_EDGE;
      want_dcp[s] = is16[s] && !take[s] && p16[s] == P16_DCP && dcp_next[s] < 5'd16;
      want_dcq[s] = is16[s] && !take[s] && p16[s] == P16_DCP && dcp_added[s] == 5'd16 && !dcq_sent[s];
      want_block16[s] = is16[s] && !take[s] && p16[s] == P16_MAIN && next_block[s] < 5'd16 && !phased16[s];

      want_start8[s] = is8[s] && !take[s] && p8[s] == P8_START && !blocks_full[s] && !p8_busy && !g1_busy;
      want_rep_start8[s] = is8[s] && !take[s] && p8[s] == P8_REP_WAIT && !p8_busy;
      want_load8[s] = is8[s] && !take[s] && (p8[s] == P8_FWD || p8[s] == P8_REP) && loads8[s] < 3'd4;
      want_dc8[s] = is8[s] && !take[s] && p8[s] == P8_FWD && !dc8_sent[s];
      want_fwd8[s] = is8[s] && !take[s] && p8[s] == P8_FWD && dc8_sent[s] && beats8[s] < 4'd8 && words
                     && !(pair_pending && pair_slot == 1'(s));
      want_t8[s] = is8[s] && !take[s] && (p8[s] == P8_T2 || p8[s] == P8_REP_WAIT) && pairs8[s] < 3'd4
                   && (columns8[s] == 4'd8 || columns8[s] == 4'd7 && t1_now[s])
                   && (g2_busy ? g2_owner == 1'(s) : pairs8[s] == 3'd0);
      want_rep8[s] = is8[s] && !take[s] && p8[s] == P8_REP && beats8[s] < 4'd8 && words
                     && !(pair_pending && pair_slot == 1'(s))
                     && (rows8[s] == 4'd8 || rows8[s] == 4'd7 && i1_now[s]);
    end
  end

  // grants: the 4x4 blocks first, then by groups that share a unit at the same offset, the
  // older job first
  logic [1:0] grant_edge;
  logic [1:0] grant_dcp;
  logic [1:0] grant_dcq;
  logic [1:0] grant_block16;
  logic [1:0] grant_load8;
  logic [1:0] grant_dc8;
  logic [1:0] grant_fwd8;
  logic [1:0] grant_t8;
  logic [1:0] grant_rep8;
  logic [1:0] grant_start8;
  logic [1:0] grant_rep_start8;
  use_t granted4;
  use_t granted;
  logic [1:0] grant_pair;

  always_comb begin
    use_t taken;
    use_t dynamic;
    logic done_t;
    logic done_s1;
    logic done_s3;
    logic done_edge;
    logic done_p8;
    logic done_g2;
    logic older_beat8;
    grant_edge = '0;
    grant_dcp = '0;
    grant_dcq = '0;
    grant_block16 = '0;
    grant_load8 = '0;
    grant_dc8 = '0;
    grant_fwd8 = '0;
    grant_t8 = '0;
    grant_rep8 = '0;
    grant_start8 = '0;
    grant_rep_start8 = '0;
    grant_pair = '0;
    granted4 = '0;
    for (int s = 0; s < 2; s++) begin
      if (block4[s]) begin
        granted4 = granted4 | USE_BLOCK;
      end
    end
    taken = booked | frame_mask | granted4;
    dynamic = '0;
    done_t = 1'b0;
    done_s1 = 1'b0;
    done_s3 = 1'b0;
    done_edge = edge_busy || edge_start;
    done_p8 = 1'b0;
    done_g2 = 1'b0;

    // a younger DC pass waits while the older job has a single 8x8 beat to send, since its beats every other
    // cycle keep the selection unit booked and would hold the 8x8 job back for the whole pass
    older_beat8 = want_fwd8[older] || want_rep8[older] || want_dc8[older];

    // row passes and DC quantization
    for (int i = 0; i < 2; i++) begin
      logic s;
      s = (i == 0) ? older : !older;
      if (!done_t && want_t8[s] && fits(USE_T2_8, taken) && !(done_g2 && pairs8[s] == 3'd0)) begin
        grant_t8[s] = 1'b1;
        done_t = 1'b1;
        taken = taken | USE_T2_8;
        dynamic = dynamic | USE_T2_8;
        done_g2 = pairs8[s] == 3'd0;
      end
      if (!done_t && want_dcq[s] && fits(USE_DCQ, taken)) begin
        grant_dcq[s] = 1'b1;
        done_t = 1'b1;
        taken = taken | USE_DCQ;
        dynamic = dynamic | USE_DCQ;
      end
    end

    // passes that read the tile; beats 2 and 3 of an 8x8 pass go as a pair with the load of its
    // last word, which replaces the first word as beat 3 reads it
    for (int i = 0; i < 2; i++) begin
      logic s;
      use_t beat;
      s = (i == 0) ? older : !older;
      beat = want_rep8[s] ? USE_REP8 : USE_FWD8;
      if (!done_s3 && want_block16[s] && fits(USE_BLOCK, taken)) begin
        grant_block16[s] = 1'b1;
        done_s3 = 1'b1;
        taken = taken | USE_BLOCK;
        dynamic = dynamic | USE_BLOCK;
      end
      if (!done_s3 && want_dcp[s] && fits(USE_DCP, taken) && !(i == 1 && older_beat8)) begin
        grant_dcp[s] = 1'b1;
        done_s3 = 1'b1;
        taken = taken | USE_DCP;
        dynamic = dynamic | USE_DCP;
      end
      if (!done_s3 && !done_s1 && want_load8[s] && loads8[s] == 3'd3 && beats8[s] == 4'd2
          && (want_rep8[s] || want_fwd8[s]) && fits(beat | later(beat) | USE_LOAD, taken)) begin
        grant_pair[s] = 1'b1;
        grant_load8[s] = 1'b1;
        grant_rep8[s] = want_rep8[s];
        grant_fwd8[s] = want_fwd8[s];
        done_s3 = 1'b1;
        done_s1 = 1'b1;
        taken = taken | beat | later(beat) | USE_LOAD;
        dynamic = dynamic | beat | later(beat) | USE_LOAD;
      end
      if (!done_s3 && want_load8[s] && (loads8[s] != 3'd3 || beats8[s][2]) && fits(USE_LOAD, taken)) begin
        grant_load8[s] = 1'b1;
        done_s3 = 1'b1;
        taken = taken | USE_LOAD;
        dynamic = dynamic | USE_LOAD;
      end
    end

    // single 8x8 beats
    for (int i = 0; i < 2; i++) begin
      logic s;
      s = (i == 0) ? older : !older;
      if (!done_s1 && want_rep8[s] && fits(USE_REP8, taken)) begin
        grant_rep8[s] = 1'b1;
        done_s1 = 1'b1;
        taken = taken | USE_REP8;
        dynamic = dynamic | USE_REP8;
      end
      if (!done_s1 && want_fwd8[s] && fits(USE_FWD8, taken)) begin
        grant_fwd8[s] = 1'b1;
        done_s1 = 1'b1;
        taken = taken | USE_FWD8;
        dynamic = dynamic | USE_FWD8;
      end
      if (!done_s1 && want_dc8[s] && fits(USE_DC8, taken)) begin
        grant_dc8[s] = 1'b1;
        done_s1 = 1'b1;
        taken = taken | USE_DC8;
        dynamic = dynamic | USE_DC8;
      end
    end

    // shared stores and the edge unit; a forward pass takes the 8x8 words ahead of a
    // reconstruction pass, so that the two jobs overlap
    for (int i = 0; i < 2; i++) begin
      logic s;
      s = (i == 0) ? older : !older;
      if (!done_edge && want_edge[s]) begin
        grant_edge[s] = 1'b1;
        done_edge = 1'b1;
      end
      if (!done_p8 && want_start8[s]) begin
        grant_start8[s] = 1'b1;
        done_p8 = 1'b1;
      end
    end
    for (int i = 0; i < 2; i++) begin
      logic s;
      s = (i == 0) ? older : !older;
      if (!done_p8 && want_rep_start8[s]) begin
        grant_rep_start8[s] = 1'b1;
        done_p8 = 1'b1;
      end
    end
    granted = granted4 | dynamic;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      booked <= '0;
    end else begin
      booked <= advance(booked | granted);
    end
  end

  // decided passes in flight: tile passes for their beats three and four cycles on, row passes
  // for one and two cycles on
  typedef struct packed {
    logic valid;
    logic slot;
    logic [2:0] kind;
    logic [1:0] size;
    logic [3:0] blk;
    logic [2:0] beat;
  } pass_t;

  pass_t tile_pass;
  pass_t row_pass;
  pass_t dcq_pass;
  tag_t beat_next;
  pass_t block_pass;
  pass_t [9:1] block_line;
  pass_t [3:1] tile_line;
  pass_t row_line;
  logic [3:1] dcq_line;
  logic [3:1] dcq_slot;
  tag_t s_next;
  tag_t t2_next;
  tag_t q1_next;

  always_comb begin
    tile_pass = '0;
    row_pass = '0;
    dcq_pass = '0;
    beat_next = '0;
    block_pass = '0;
    if (block_line[6].valid) begin
      row_pass = block_line[6];
      row_pass.kind = K_T2;
    end
    if (block_line[9].valid) begin
      tile_pass = block_line[9];
      tile_pass.kind = K_REP;
    end
    for (int s = 0; s < 2; s++) begin
      if (block4[s] || grant_block16[s]) begin
        block_pass = '{valid: 1'b1, slot: 1'(s), kind: K_FWD, size: size[s], blk: next_block[s][3:0], beat: 3'd0};
        tile_pass = block_pass;
      end
      if (grant_dcp[s]) begin
        tile_pass = '{valid: 1'b1, slot: 1'(s), kind: K_DCP, size: SIZE_16X16, blk: dcp_next[s][3:0], beat: 3'd0};
      end
      if (grant_t8[s]) begin
        row_pass = '{valid: 1'b1, slot: 1'(s), kind: K_T2, size: SIZE_8X8, blk: {2'b00, n8[s]},
                      beat: {pairs8[s][1:0], 1'b0}};
      end
      if (grant_dcq[s]) begin
        dcq_pass = '{valid: 1'b1, slot: 1'(s), kind: K_DCQ, size: SIZE_16X16, blk: 4'd0, beat: 3'd0};
      end
      if (grant_fwd8[s]) begin
        beat_next = '{valid: 1'b1, slot: 1'(s), kind: K_FWD8, size: SIZE_8X8, blk: {2'b00, n8[s]},
                      beat: beats8[s][2:0]};
      end
      if (grant_rep8[s]) begin
        beat_next = '{valid: 1'b1, slot: 1'(s), kind: K_REP8, size: SIZE_8X8, blk: {2'b00, n8[s]},
                      beat: beats8[s][2:0]};
      end
      if (grant_dc8[s]) begin
        beat_next = '{valid: 1'b1, slot: 1'(s), kind: K_DC8, size: SIZE_8X8, blk: {2'b00, n8[s]}, beat: 3'd0};
      end
    end
    if (pair_pending) begin
      beat_next = '{valid: 1'b1, slot: pair_slot, kind: pair_kind, size: SIZE_8X8, blk: {2'b00, n8[pair_slot]},
                    beat: 3'd3};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_pending <= 1'b0;
    end else begin
      pair_pending <= grant_pair != 2'b00;
    end
    pair_slot <= grant_pair[1];
    pair_kind <= (grant_rep8 & grant_pair) != 2'b00 ? K_REP8 : K_FWD8;
  end

  // beats entering selection, the row transform and quantization next cycle
  always_comb begin
    s_next = beat_next;
    if (tile_line[2].valid) begin
      s_next = '{valid: 1'b1, slot: tile_line[2].slot, kind: tile_line[2].kind, size: tile_line[2].size,
                 blk: tile_line[2].blk, beat: 3'd0};
    end
    if (tile_line[3].valid) begin
      s_next = '{valid: 1'b1, slot: tile_line[3].slot, kind: tile_line[3].kind, size: tile_line[3].size,
                 blk: tile_line[3].blk, beat: 3'd1};
    end
    t2_next = '0;
    if (row_pass.valid) begin
      t2_next = '{valid: 1'b1, slot: row_pass.slot, kind: K_T2, size: row_pass.size, blk: row_pass.blk,
                  beat: row_pass.beat};
    end
    if (row_line.valid) begin
      t2_next = '{valid: 1'b1, slot: row_line.slot, kind: K_T2, size: row_line.size, blk: row_line.blk,
                  beat: row_line.beat | 3'd1};
    end
    if (dcq_line[2]) begin
      t2_next = '{valid: 1'b1, slot: dcq_slot[2], kind: K_DCQ, size: SIZE_16X16, blk: 4'd0, beat: 3'd0};
    end
    if (dcq_line[3]) begin
      t2_next = '{valid: 1'b1, slot: dcq_slot[3], kind: K_DCQ, size: SIZE_16X16, blk: 4'd0, beat: 3'd1};
    end
    q1_next = '0;
    if (t2_tag.valid && t2_tag.size != SIZE_8X8) begin
      q1_next = t2_tag;
    end
    if (t2_late.valid) begin
      q1_next = t2_late;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_line <= '0;
      block_line <= '0;
      row_line <= '0;
      dcq_line <= '0;
      s_tag <= '0;
      t2_tag <= '0;
      q1_tag <= '0;
    end else begin
      tile_line <= {tile_line[2:1], tile_pass};
      block_line <= {block_line[8:1], block_pass};
      row_line <= row_pass;
      dcq_line <= {dcq_line[2:1], dcq_pass.valid};
      s_tag <= s_next;
      t2_tag <= t2_next;
      q1_tag <= q1_next;
    end
    dcq_slot <= {dcq_slot[2:1], dcq_pass.slot};
  end

  // progress of each slot
  logic dc_add_valid;
  logic dc_add_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      p16 <= '0;
      p8 <= '0;
      p8_busy <= 1'b0;
      g1_busy <= 1'b0;
      g2_busy <= 1'b0;
      g2_owner <= 1'b0;
      edge_owner <= 1'b0;
      edge_start <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (take[s]) begin
          next_block[s] <= '0;
          // vertical and horizontal prediction need no DC value or plane parameters
          p16[s] <= (in_data.front.tmodes[0] < 4'd2) ? P16_DCP : P16_EDGE;
          dcp_next[s] <= '0;
          dcp_added[s] <= '0;
          dcq_sent[s] <= 1'b0;
          p8[s] <= P8_START;
          n8[s] <= '0;
        end else begin
          // blocks
          if (block4[s] || grant_block16[s]) begin
            next_block[s] <= next_block[s] + 5'd1;
          end

          // 16x16
          if (grant_edge[s]) begin
            p16[s] <= P16_EDGE_RUN;
          end
          if (edge_done && edge_owner == 1'(s)) begin
            p16[s] <= P16_DCP;
          end
          if (grant_dcp[s]) begin
            dcp_next[s] <= dcp_next[s] + 5'd1;
          end
          if (dc_add_valid && dc_add_slot == 1'(s)) begin
            dcp_added[s] <= dcp_added[s] + 5'd1;
          end
          if (grant_dcq[s]) begin
            dcq_sent[s] <= 1'b1;
            p16[s] <= P16_MAIN;
          end

          // 8x8
          if (grant_start8[s]) begin
            p8[s] <= P8_FWD;
            loads8[s] <= '0;
            dc8_sent[s] <= 1'b0;
            beats8[s] <= '0;
            pairs8[s] <= '0;
            columns8[s] <= '0;
            rows8[s] <= '0;
          end
          if (grant_load8[s]) begin
            loads8[s] <= loads8[s] + 3'd1;
          end
          if (grant_dc8[s]) begin
            dc8_sent[s] <= 1'b1;
          end
          if (grant_fwd8[s] || grant_rep8[s]) begin
            beats8[s] <= (beats8[s] == 4'd7) ? 4'd0 : beats8[s] + (grant_pair[s] ? 4'd2 : 4'd1);
            if (beats8[s] == 4'd7) begin
              p8[s] <= grant_fwd8[s] ? P8_T2 : P8_END;
            end
          end
          if (grant_t8[s]) begin
            pairs8[s] <= pairs8[s] + 3'd1;
            if (pairs8[s] == 3'd3) begin
              p8[s] <= P8_REP_WAIT;
            end
          end
          if (grant_rep_start8[s]) begin
            p8[s] <= P8_REP;
            loads8[s] <= '0;
            beats8[s] <= '0;
          end
          if (t1_now[s]) begin
            columns8[s] <= columns8[s] + 4'd1;
          end
          if (i1_now[s]) begin
            rows8[s] <= rows8[s] + 4'd1;
          end
          if (p8[s] == P8_END && r_last[s]) begin
            p8[s] <= P8_START;
            n8[s] <= n8[s] + 2'd1;
          end
        end
      end

      // shared stores and the edge unit, which starts a cycle after its grant
      edge_start <= grant_edge != 2'b00;
      for (int s = 0; s < 2; s++) begin
        if (grant_start8[s]) begin
          p8_busy <= 1'b1;
          g1_busy <= 1'b1;
        end
        if (grant_rep_start8[s]) begin
          p8_busy <= 1'b1;
        end
        if ((grant_fwd8[s] || grant_rep8[s]) && beats8[s] == 4'd7) begin
          p8_busy <= 1'b0;
        end
        if (grant_t8[s] && pairs8[s] == 3'd0) begin
          g2_busy <= 1'b1;
          g2_owner <= 1'(s);
        end
        if (grant_t8[s] && pairs8[s] == 3'd3) begin
          g1_busy <= 1'b0;
        end
        if (grant_rep8[s] && beats8[s] == 4'd7) begin
          g2_busy <= 1'b0;
        end
        if (grant_edge[s]) begin
          edge_owner <= 1'(s);
        end
      end
    end
  end


  // tile reads

  logic tile_issue;
  logic tile_slot;
  logic tile_to_big;
  logic [1:0] tile_k;
  logic [3:0] tile_raster;

  always_comb begin
    tile_issue = tile_pass.valid;
    tile_slot = tile_pass.slot;
    tile_to_big = 1'b0;
    tile_k = '0;
    tile_raster = raster_of(tile_pass.blk);
    for (int s = 0; s < 2; s++) begin
      if (grant_load8[s]) begin
        // words in the order upper left, lower left, upper right, lower right
        tile_issue = 1'b1;
        tile_slot = 1'(s);
        tile_to_big = 1'b1;
        tile_k = loads8[s][1:0];
        tile_raster = {n8[s][1], loads8[s][0], n8[s][0], loads8[s][1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_tile_req <= 1'b0;
      tile_valid <= '0;
    end else begin
      loop_tile_req <= tile_issue;
      tile_valid <= {tile_valid[2:1], tile_issue};
    end
    loop_tile_plane <= job[tile_slot].plane;
    loop_tile_addr <= {job[tile_slot].tile_slot, tile_raster};
    tile_big <= {tile_big[2:1], tile_to_big};
    tile_word <= {tile_word[2:1], tile_k};
  end

  // original samples: one word for the 4x4 passes, and three for an 8x8 pass, where the lower
  // right word replaces the upper left one
  logic [15:0][9:0] word1;
  logic [2:0][15:0][9:0] word8;
  logic [15:0][9:0] tile_samples;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      tile_samples[p] = tile_rdata[16 * p +: 10];
    end
  end

  logic word1_clk;

  imd_clock_gate u_word1_gate (
    .clk(clk),
    .enable(tile_valid[3] && !tile_big[3]),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(word1_clk)
  );

  always_ff @(posedge word1_clk) begin
    word1 <= tile_samples;
  end

  for (genvar k = 0; k < 3; k++) begin : g_word8
    logic word_clk;

    imd_clock_gate u_word_gate (
      .clk(clk),
      .enable(tile_valid[3] && tile_big[3] && ((tile_word[3] == 2'd3) ? 2'd0 : tile_word[3]) == 2'(k)),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    logic [15:0][9:0] word;

    always_ff @(posedge word_clk) begin
      word <= tile_samples;
    end

    assign word8[k] = word;
  end

  always_ff @(posedge clk) begin
    if (reset || (grant_start8 | grant_rep_start8) != 2'b00) begin
      w8_valid <= '0;
    end else if (tile_valid[3] && tile_big[3]) begin
      w8_valid[tile_word[3]] <= 1'b1;
    end
  end

  // 16x16 edges

  logic [9:0] edge_dc;
  logic signed [19:0] edge_base;
  logic signed [13:0] edge_slope_x;
  logic signed [13:0] edge_slope_y;
  logic [1:0][9:0] slot_dc;
  logic signed [19:0] plane_base [2];
  logic signed [13:0] plane_bx [2];
  logic signed [13:0] plane_cy [2];
  logic edge_source;

  assign edge_source = edge_owner;

  imd_qrl_edge16 u_edge16 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .start(edge_start),
    .top(rec_top[edge_source][15:0]),
    .left(rec_left[edge_source]),
    .corner(corner[edge_source][0]),
    .avail_left(job[edge_source].avail_left),
    .avail_top(job[edge_source].avail_top),
    .busy(edge_busy),
    .done(edge_done),
    .dc(edge_dc),
    .base(edge_base),
    .slope_x(edge_slope_x),
    .slope_y(edge_slope_y)
  );

  // S: neighbour fetch and selection

  // availability of the next beat's neighbours, ITU-T Rec. H.264, clause 6.4.11.4, a cycle early
  logic s_size8;
  logic [1:0][3:0] s_select_top;
  logic [1:0][3:0] s_select_left;
  logic s_left_ok;
  logic s_top_ok;
  logic s_corner_ok;
  logic s_topright_ok;

  always_ff @(posedge clk) begin
    logic size8;
    logic [1:0] bx;
    logic [1:0] by;
    job_t next_job;
    size8 = s_next.size == SIZE_8X8;
    bx = size8 ? {s_next.blk[0], 1'b0} : {s_next.blk[2], s_next.blk[0]};
    by = size8 ? {s_next.blk[1], 1'b0} : {s_next.blk[3], s_next.blk[1]};
    next_job = job[s_next.slot];
    s_size8 <= size8;
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < 4; j++) begin
        s_select_top[s][j] <= s_next.slot == 1'(s) && bx == 2'(j);
        s_select_left[s][j] <= s_next.slot == 1'(s) && by == 2'(j);
      end
    end
    s_left_ok <= bx != 2'd0 || next_job.avail_left;
    s_top_ok <= by != 2'd0 || next_job.avail_top;
    if (bx != 2'd0 && by != 2'd0) begin
      s_corner_ok <= 1'b1;
    end else if (by != 2'd0) begin
      s_corner_ok <= next_job.avail_left;
    end else if (bx != 2'd0) begin
      s_corner_ok <= next_job.avail_top;
    end else begin
      s_corner_ok <= next_job.avail_topleft;
    end
    if (size8) begin
      s_topright_ok <= (by == 2'd0) ? ((bx == 2'd0) ? next_job.avail_top : next_job.avail_topright) : bx == 2'd0;
    end else if (by == 2'd0) begin
      s_topright_ok <= (bx != 2'd3) ? next_job.avail_top : next_job.avail_topright;
    end else if (bx == 2'd3) begin
      s_topright_ok <= 1'b0;
    end else begin
      s_topright_ok <= block_index(bx + 2'd1, by - 2'd1) < block_index(bx, by);
    end
  end

  logic [26:0][9:0] ring;
  logic ring_top_ok;
  logic ring_left_ok;
  logic [26:0][9:0] f_ring;
  logic fetch;

  assign fetch = s_tag.valid && (s_tag.beat == 3'd0 || s_tag.size == SIZE_8X8);

  imd_qrl_ring u_ring (
    .size8(s_size8),
    .rec_top(rec_top),
    .rec_left(rec_left),
    .corner(corner),
    .select_top(s_select_top),
    .select_left(s_select_left),
    .left_ok(s_left_ok),
    .top_ok(s_top_ok),
    .corner_ok(s_corner_ok),
    .topright_ok(s_topright_ok),
    .ring(f_ring)
  );

  logic ring_clk;

  imd_clock_gate u_ring_gate (
    .clk(clk),
    .enable(fetch),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring <= f_ring;
    ring_top_ok <= s_top_ok;
    ring_left_ok <= s_left_ok;
  end

  // selects and plane values
  logic [3:0] s_mode;
  logic [7:0][2:0] select_type;
  logic [7:0][4:0] select_index;
  logic [7:0][9:0] plane_lane;

  always_comb begin
    logic [1:0] bx;
    logic [1:0] by;
    logic signed [19:0] b;
    logic signed [19:0] c;
    logic signed [19:0] half_column;
    logic signed [19:0] row;
    logic signed [19:0] plane_beat;
    bx = {s_tag.blk[2], s_tag.blk[0]};
    by = {s_tag.blk[3], s_tag.blk[1]};
    case (s_tag.size)
      SIZE_4X4: s_mode = tmodes[s_tag.slot][s_tag.blk];
      SIZE_8X8: s_mode = tmodes[s_tag.slot][{2'b00, s_tag.blk[1:0]}];
      default: s_mode = tmodes[s_tag.slot][0];
    endcase

    // plane value of lane 0, and lane offsets b * (l / 4) + c * (l % 4)
    b = 20'(plane_bx[s_tag.slot]);
    c = 20'(plane_cy[s_tag.slot]);
    half_column = (bx[1] ? b <<< 3 : 20'sd0) + (bx[0] ? b <<< 2 : 20'sd0) + (s_tag.beat[0] ? b <<< 1 : 20'sd0);
    row = (by[1] ? c <<< 3 : 20'sd0) + (by[0] ? c <<< 2 : 20'sd0);
    plane_beat = plane_base[s_tag.slot] + half_column + row;
    for (int l = 0; l < 8; l++) begin
      logic signed [19:0] v;
      v = (plane_beat + ((l >= 4) ? b : 20'sd0) + 20'(l % 4) * c) >>> 5;
      plane_lane[l] = (v < 0) ? 10'd0 : (v > 20'sd1023) ? 10'd1023 : v[9:0];
    end
  end

  logic [7:0][26:0] reach_left;
  logic [7:0][26:0] reach_centre;
  logic [7:0][26:0] reach_right;

  imd_qrl_select u_select (
    .size(s_tag.size),
    .mode(s_mode),
    .beat(s_tag.beat),
    .lane_type(select_type),
    .lane_index(select_index),
    .reach_left(reach_left),
    .reach_centre(reach_centre),
    .reach_right(reach_right)
  );

  logic [7:0][2:0] s_type;
  logic [7:0][4:0] s_index;
  logic [7:0][9:0] s_plane;

  always_ff @(posedge clk) begin
    if (reset) begin
      p_tag <= '0;
    end else begin
      p_tag <= s_tag;
    end
    s_type <= select_type;
    s_index <= select_index;
    s_plane <= plane_lane;
  end

  // P: prediction and residual

  // 4x4 DC value from the raw ring
  logic [9:0] dc4;

  always_comb begin
    logic [12:0] sum_top;
    logic [12:0] sum_left;
    logic [12:0] total;
    sum_top = 13'(ring[10]) + 13'(ring[11]) + 13'(ring[12]) + 13'(ring[13]);
    sum_left = 13'(ring[5]) + 13'(ring[6]) + 13'(ring[7]) + 13'(ring[8]);
    if (ring_top_ok && ring_left_ok) begin
      total = (sum_top + sum_left + 13'd4) >> 3;
    end else if (ring_left_ok) begin
      total = (sum_left + 13'd2) >> 2;
    end else if (ring_top_ok) begin
      total = (sum_top + 13'd2) >> 2;
    end else begin
      total = 13'd512;
    end
    dc4 = total[9:0];
  end

  logic [7:0][9:0] predicted;
  logic [7:0][9:0] original;
  logic [7:0][9:0] p_pred;
  error_t [7:0] p_error;

  imd_qrl_predict u_predict (
    .ring(ring),
    .dc((p_tag.size == SIZE_4X4) ? dc4 : slot_dc[p_tag.slot]),
    .lane_type(s_type),
    .lane_index(s_index),
    .reach_left(reach_left),
    .reach_centre(reach_centre),
    .reach_right(reach_right),
    .plane(s_plane),
    .pred(predicted)
  );

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      if (p_tag.size == SIZE_8X8) begin
        if (p_tag.beat[2]) begin
          original[l] = word8[(l < 4) ? 2 : 0][4 * (l % 4) + int'(p_tag.beat[1:0])];
        end else begin
          original[l] = word8[l / 4][4 * (l % 4) + int'(p_tag.beat[1:0])];
        end
      end else begin
        original[l] = word1[4 * (l % 4) + 2 * int'(p_tag.beat[0]) + l / 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      x_tag <= '0;
    end else begin
      x_tag <= p_tag;
    end
    for (int l = 0; l < 8; l++) begin
      p_pred[l] <= predicted[l];
      p_error[l] <= $signed({1'b0, original[l]}) - $signed({1'b0, predicted[l]});
    end
  end

  // 8x8 DC value from the filtered ring
  logic [9:0] dc8;

  always_comb begin
    logic [13:0] sum_top;
    logic [13:0] sum_left;
    logic [13:0] total;
    sum_top = '0;
    sum_left = '0;
    for (int k = 0; k < 8; k++) begin
      sum_top = sum_top + 14'(ring[10 + k]);
      sum_left = sum_left + 14'(ring[1 + k]);
    end
    if (ring_top_ok && ring_left_ok) begin
      total = (sum_top + sum_left + 14'd8) >> 4;
    end else if (ring_left_ok) begin
      total = (sum_left + 14'd4) >> 3;
    end else if (ring_top_ok) begin
      total = (sum_top + 14'd4) >> 3;
    end else begin
      total = 14'd512;
    end
    dc8 = total[9:0];
  end

  // per-slot DC value and plane parameters
  for (genvar s = 0; s < 2; s++) begin : g_dc_value
    logic dc_clk;
    logic plane_clk;
    logic edge_here;
    logic dc8_here;
    logic [9:0] dc;
    logic signed [19:0] base;
    logic signed [13:0] slope_x;
    logic signed [13:0] slope_y;

    assign edge_here = edge_done && edge_owner == 1'(s);
    assign dc8_here = p_tag.valid && p_tag.kind == K_DC8 && p_tag.slot == 1'(s);

    imd_clock_gate u_dc_gate (
      .clk(clk),
      .enable(edge_here || dc8_here),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(dc_clk)
    );

    imd_clock_gate u_plane_gate (
      .clk(clk),
      .enable(edge_here),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(plane_clk)
    );

    always_ff @(posedge dc_clk) begin
      dc <= edge_here ? edge_dc : dc8;
    end

    always_ff @(posedge plane_clk) begin
      base <= edge_base;
      slope_x <= edge_slope_x;
      slope_y <= edge_slope_y;
    end

    assign slot_dc[s] = dc;
    assign plane_base[s] = base;
    assign plane_bx[s] = slope_x;
    assign plane_cy[s] = slope_y;
  end

  // forward transform, both passes; an 8x8 pass takes one cycle more, so its column reaches
  // the store and its row the quantizer a cycle after a 4x4 one

  logic t1_active;
  logic [7:0][16:0] fwd_in4;
  logic [7:0][16:0] fwd_in8;
  logic [7:0][19:0] fwd_y4;
  logic [7:0][16:0] fwd_y8;
  logic [7:0][16:0] fwd_row;
  logic fwd_size8;
  logic [15:0][16:0] small_g1;
  logic [63:0][16:0] big_g1;

  // input selects, one-hot and a cycle ahead: the column pass, a pair of rows of the 4x4
  // store, or a row of the 8x8 store, and for the 16x16 DC terms a pair of columns of a slot's
  // block sums; these take the Hadamard transform
  logic [1:0] from_small;
  logic [7:0] from_big;
  logic [3:0] from_dc;
  logic fwd_hadamard;

  always_ff @(posedge clk) begin
    if (reset) begin
      t1_active <= 1'b0;
      from_small <= '0;
      from_big <= '0;
      from_dc <= '0;
    end else begin
      t1_active <= p_tag.valid && (p_tag.kind == K_FWD || p_tag.kind == K_FWD8);
      for (int s = 0; s < 2; s++) begin
        from_dc[2 * s] <= dcq_pass.valid && dcq_pass.slot == 1'(s);
        from_dc[2 * s + 1] <= dcq_line[1] && dcq_slot[1] == 1'(s);
      end
      for (int b = 0; b < 2; b++) begin
        from_small[b] <= t2_next.valid && t2_next.size != SIZE_8X8 && t2_next.beat[0] == 1'(b);
      end
      for (int r = 0; r < 8; r++) begin
        from_big[r] <= t2_next.valid && t2_next.size == SIZE_8X8 && t2_next.beat == 3'(r);
      end
    end
    fwd_size8 <= (p_tag.valid && (p_tag.kind == K_FWD || p_tag.kind == K_FWD8)) ? p_tag.size == SIZE_8X8
                                                                                : t2_next.size == SIZE_8X8;
    fwd_hadamard <= dcq_pass.valid || dcq_line[1] || t2_next.valid && t2_next.kind == K_DCQ;
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      fwd_in4[l] = t1_active ? 17'(p_error[l]) : '0;
      fwd_in8[l] = fwd_in4[l];
      for (int b = 0; b < 2; b++) begin
        fwd_in4[l] = fwd_in4[l] | (from_small[b] ? small_g1[4 * (2 * b + l / 4) + l % 4] : '0);
      end
      for (int k = 0; k < 4; k++) begin
        fwd_in4[l] = fwd_in4[l] | (from_dc[k] ? 17'($signed(dc_store[k / 2][4 * (l % 4) + 2 * (k % 2) + l / 4])) : '0);
      end
      for (int r = 0; r < 8; r++) begin
        fwd_in8[l] = fwd_in8[l] | (from_big[r] ? big_g1[8 * r + l] : '0);
      end
    end
  end

  // second stage of the 8x8 passes; the rounding and the row select use their own copies of the
  // row flag, to spread its load
  logic round_late;
  logic row_late;

  always_ff @(posedge clk) begin
    if (reset) begin
      x_late <= 1'b0;
      t2_late <= '0;
      round_late <= 1'b0;
      row_late <= 1'b0;
    end else begin
      x_late <= t1_active && x_tag.kind == K_FWD8;
      t2_late <= (t2_tag.valid && t2_tag.size == SIZE_8X8) ? t2_tag : '0;
      round_late <= t2_tag.valid && t2_tag.size == SIZE_8X8;
      row_late <= t2_tag.valid && t2_tag.size == SIZE_8X8;
    end
    x_late_slot <= x_tag.slot;
    x_late_beat <= x_tag.beat;
  end

  imd_qrl_forward u_forward (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .hadamard(fwd_hadamard),
    .x4(fwd_in4),
    .y4(fwd_y4),
    .half_load(fwd_size8),
    .x8(fwd_in8),
    .round(round_late),
    .y8(fwd_y8)
  );

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      fwd_row[l] = row_late ? fwd_y8[l] : 17'(fwd_y4[l]);
    end
  end

  // column stores: a 4x4 block, two columns a beat, shared by the slots because a block's
  // columns live only while it holds the forward transform; an 8x8 block, a column a beat
  for (genvar p = 0; p < 2; p++) begin : g_small_g1
    logic pair_clk;
    logic [7:0][16:0] pair;

    imd_clock_gate u_pair_gate (
      .clk(clk),
      .enable(t1_active && x_tag.kind == K_FWD && x_tag.beat[0] == 1'(p) || from_dc[p] || from_dc[2 + p]),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      for (int l = 0; l < 8; l++) begin
        pair[l] <= 17'(fwd_y4[l]);
      end
    end

    for (genvar l = 0; l < 8; l++) begin : g_lane
      assign small_g1[4 * (l % 4) + 2 * p + l / 4] = pair[l];
    end
  end

  // rows 0 and 4 of the matrix are multiples of 8 and rows 2 and 6 of 4, so their low bits are
  // not kept
  for (genvar j = 0; j < 8; j++) begin : g_big_g1
    logic column_clk;

    imd_clock_gate u_column_gate (
      .clk(clk),
      .enable(x_late && x_late_beat == 3'(j)),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(column_clk)
    );

    for (genvar l = 0; l < 8; l++) begin : g_lane
      localparam int LOW = (l % 4 == 0) ? 3 : (l % 2 == 0) ? 2 : 0;
      logic [16-LOW:0] value;

      always_ff @(posedge column_clk) begin
        value <= fwd_y8[l][16:LOW];
      end

      assign big_g1[8 * l + j] = 17'(value) << LOW;
    end
  end

  // DC pass sums

  logic [13:0] dcp_sum;
  logic [13:0] dcp_first;
  logic dcp_valid;
  logic dcp_slot;
  logic [3:0] dcp_blk;
  logic dcp_second;

  always_ff @(posedge clk) begin
    logic [13:0] sum;
    if (reset) begin
      dcp_valid <= 1'b0;
    end else begin
      dcp_valid <= x_tag.valid && x_tag.kind == K_DCP;
    end
    sum = '0;
    for (int l = 0; l < 8; l++) begin
      sum = sum + 14'(p_error[l]);
    end
    dcp_sum <= sum;
    dcp_slot <= x_tag.slot;
    dcp_blk <= x_tag.blk;
    dcp_second <= x_tag.beat[0];
  end

  logic dcp_first_clk;

  imd_clock_gate u_dcp_first_gate (
    .clk(clk),
    .enable(dcp_valid && !dcp_second),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(dcp_first_clk)
  );

  always_ff @(posedge dcp_first_clk) begin
    dcp_first <= dcp_sum;
  end

  assign dc_add_valid = dcp_valid && dcp_second;
  assign dc_add_slot = dcp_slot;

  // quantization

  // Q0: operands of the next quantizer beat, from the row transform or the 16x16 DC terms
  // (H D H) >> 1, with the multiplier of each lane's position class
  logic signed [17:0] q_in [8];
  logic [7:0][14:0] q_multiplier;
  logic [3:0] q1_shift;
  logic [25:0] q1_bias_positive;
  logic [25:0] q1_bias_negative;
  logic q_in_clk;

  imd_clock_gate u_q_in_gate (
    .clk(clk),
    .enable(q1_next.valid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(q_in_clk)
  );

  // a 4x4 level is (|c| * MF + f) >> qbits with f = 2^qbits / 3, alternate ones in binary, an
  // 8x8 level and a 16x16 DC level shift one more, and the DC rounding is 2f
  always_ff @(posedge q_in_clk) begin
    logic [4:0] shift;
    shift = 5'(qp_div) + ((q1_next.size == SIZE_8X8 || q1_next.kind == K_DCQ) ? 5'd16 : 5'd15);
    q1_shift <= 4'(shift - 5'd15);
    for (int p = 0; p < 26; p++) begin
      logic rounding;
      rounding = p <= int'(shift) - 2 && p % 2 == int'(shift) % 2 && (q1_next.kind != K_DCQ || p >= 1);
      q1_bias_positive[p] <= rounding;
      q1_bias_negative[p] <= p < int'(shift) && !rounding;
    end
    for (int l = 0; l < 8; l++) begin
      logic [5:0] pos;
      pos = position(q1_next.size, q1_next.beat, l);
      if (q1_next.kind == K_DCQ) begin
        q_in[l] <= 18'($signed(fwd_y4[l]) >>> 1);
        q_multiplier[l] <= 15'(multiplier4[0]);
      end else begin
        q_in[l] <= 18'($signed(fwd_row[l]));
        if (q1_next.size == SIZE_8X8) begin
          q_multiplier[l] <= multiplier8[CLASS_8X8[pos]];
        end else begin
          q_multiplier[l] <= 15'(multiplier4[CLASS_4X4[pos[3:0]]]);
        end
      end
    end
  end

  // Q1: (c * MF + f) >> 15, the level before the shift by QP'/6, with the bias of the sign of c;
  // of the low product bits only their carry is kept
  logic signed [18:0] q1_upper [8];
  logic [3:0] q2_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      q2_tag <= '0;
    end else begin
      q2_tag <= q1_tag;
    end
    for (int l = 0; l < 8; l++) begin
      logic signed [33:0] total;
      total = 34'(q_in[l]) * $signed({19'd0, q_multiplier[l]})
              + $signed({8'd0, q_in[l][17] ? q1_bias_negative : q1_bias_positive});
      q1_upper[l] <= total[33:15];
    end
    q2_shift <= q1_shift;
  end

  // Q2: rounding, shift and clip; a 16x16 block's DC level replaces lane 0 of its first beat
  level_t [7:0] levels;
  level_t [7:0] q2_level;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic signed [18:0] level;
      level = q1_upper[l] >>> q2_shift;
      if (level[18:15] != {4{level[18]}}) begin
        levels[l] = level[18] ? -16'sh8000 : 16'sh7fff;
      end else begin
        levels[l] = level[15:0];
      end
    end
    if (q2_tag.kind == K_T2 && q2_tag.size == SIZE_16X16 && !q2_tag.beat[0]) begin
      levels[0] = dc_level;
    end
  end

  // scales of the dequantization, picked a stage early
  logic [7:0][5:0] dq_scale;
  logic dq_dc;
  logic dq_round;

  always_ff @(posedge clk) begin
    if (reset) begin
      dq_tag <= '0;
    end else begin
      dq_tag <= q2_tag;
    end
    q2_level <= levels;
    for (int l = 0; l < 8; l++) begin
      logic [5:0] pos;
      pos = position(q2_tag.size, q2_tag.beat, l);
      if (q2_tag.size == SIZE_8X8) begin
        dq_scale[l] <= scale8[CLASS_8X8[pos]];
      end else begin
        dq_scale[l] <= 6'(scale4[CLASS_4X4[pos[3:0]]]);
      end
    end
    dq_dc <= q2_tag.size == SIZE_16X16 && !q2_tag.beat[0];
    dq_round <= q2_tag.size == SIZE_8X8;
  end

  // 16x16 DC terms: a slot holds the sums of its 4x4 blocks in raster order, and after their
  // quantization the DC levels
  imd_qrl_dc16 u_dc16 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .sum_valid(dc_add_valid),
    .sum_slot(dc_add_slot),
    .sum_position(raster_of(dcp_blk)),
    .sum(16'($signed(dcp_first)) + 16'($signed(dcp_sum))),
    .level_valid(q2_tag.valid && q2_tag.kind == K_DCQ),
    .level_slot(q2_tag.slot),
    .level_beat(q2_tag.beat[0]),
    .level(levels),
    .store(dc_store)
  );

  // coefficient words: the first beat of a pair waits, the second is written with it
  logic [127:0] coef_hold;
  logic hold_clk;
  logic [1:0][15:0] nonzero_beats;
  logic [1:0][8:0] nonzero_count;

  imd_clock_gate u_hold_gate (
    .clk(clk),
    .enable(q2_tag.valid && q2_tag.kind == K_T2 && !q2_tag.beat[0]),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    coef_hold <= levels;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_coef_we <= 1'b0;
    end else begin
      loop_coef_we <= q2_tag.valid && q2_tag.kind == K_T2 && q2_tag.beat[0];
    end
    loop_coef_slot <= job[q2_tag.slot].coef_slot;
    loop_coef_addr <= {job[q2_tag.slot].plane,
                       (q2_tag.size == SIZE_8X8) ? {q2_tag.blk[1:0], q2_tag.beat[2:1]} : q2_tag.blk};
  end

  assign loop_coef_wdata = {q2_level, coef_hold};

  logic [3:0] nonzero_lanes;
  logic nonzero_any;
  logic [3:0] nonzero_beat;

  always_comb begin
    nonzero_lanes = '0;
    nonzero_any = 1'b0;
    for (int l = 0; l < 8; l++) begin
      nonzero_lanes = nonzero_lanes + 4'(q2_level[l] != 16'sd0);
      nonzero_any = nonzero_any || q2_level[l] != 16'sd0;
    end
    nonzero_beat = (dq_tag.size == SIZE_8X8) ? {dq_tag.blk[1:0], dq_tag.beat[2:1]} : dq_tag.blk;
  end

  for (genvar s = 0; s < 2; s++) begin : g_nonzero
    logic count_clk;
    logic here;
    logic [15:0] beats;
    logic [8:0] count;

    assign here = dq_tag.valid && dq_tag.kind == K_T2 && dq_tag.slot == 1'(s);

    imd_clock_gate u_count_gate (
      .clk(clk),
      .enable(take[s] || here),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (take[s]) begin
        beats <= '0;
        count <= '0;
      end else begin
        count <= count + 9'(nonzero_lanes);
        if (nonzero_any) begin
          beats[nonzero_beat] <= 1'b1;
        end
      end
    end

    assign nonzero_beats[s] = beats;
    assign nonzero_count[s] = count;
  end

  // dequantization

  // DC level and DC value of a 16x16 block, read from its slot's levels during its row pass
  logic dcy_slot;
  logic [1:0] dcy_row;

  imd_qrl_dcy u_dcy (
    .clk(clk),
    .reset(reset),
    .start(block_line[5].valid && block_line[5].size == SIZE_16X16),
    .slot(block_line[5].slot),
    .bx({block_line[5].blk[2], block_line[5].blk[0]}),
    .by({block_line[5].blk[3], block_line[5].blk[1]}),
    .read_slot(dcy_slot),
    .read_row(dcy_row),
    .row_levels(dc_store[dcy_slot][4 * dcy_row +: 4]),
    .level(dc_level),
    .value(dc_value)
  );

  // DQ: scaling of ITU-T Rec. H.264, clauses 8.5.12.1, 8.5.13.1 and 8.5.10 with flat weights
  value_t [7:0] dq_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      i1_tag <= '0;
    end else begin
      i1_tag <= (dq_tag.kind == K_T2) ? dq_tag : '0;
    end
    for (int l = 0; l < 8; l++) begin
      logic signed [19:0] operand;
      logic signed [26:0] product;
      logic signed [36:0] value;
      logic rounded;
      operand = (l == 0 && dq_dc) ? dc_value : 20'(q2_level[l]);
      rounded = dq_round || l == 0 && dq_dc;
      product = 27'(operand * $signed({1'b0, dq_scale[l]}));
      // an 8x8 level or a 16x16 DC value is scaled by 2^(QP'/6 - 2), rounded, as
      // ((x * scale << QP'/6) + 2) >> 2
      value = 37'(product) <<< qp_div;
      if (rounded) begin
        value = (value + 37'sd2) >>> 2;
      end
      dq_value[l] <= 20'(value);
    end
  end

  // inverse transform, both passes

  logic [15:0][19:0] small_g2;
  logic [63:0][19:0] big_g2;
  tag_t ia_tag;
  value_t [7:0] ia_in4;
  value_t [7:0] ia_in8;
  wide_t [7:0] ia_x4;
  wide_t [7:0] ia_half;
  value_t [7:0] ib_out;
  wide_t [7:0] reg_a;
  wide_t [7:0] reg_b;

  // input selects, one-hot and a cycle ahead: the dequantized row or a pair of columns of the 4x4
  // store for the 4x4 pass, the dequantized row or a column of the 8x8 store for the 8x8 one
  logic from_dq4;
  logic from_dq8;
  logic [1:0] from_small2;
  logic [7:0] from_big2;

  always_ff @(posedge clk) begin
    if (reset) begin
      from_dq4 <= 1'b0;
      from_dq8 <= 1'b0;
      from_small2 <= '0;
      from_big2 <= '0;
    end else begin
      from_dq4 <= dq_tag.valid && dq_tag.kind == K_T2 && dq_tag.size != SIZE_8X8;
      from_dq8 <= dq_tag.valid && dq_tag.kind == K_T2 && dq_tag.size == SIZE_8X8;
      for (int b = 0; b < 2; b++) begin
        from_small2[b] <= s_tag.valid && s_tag.kind == K_REP && s_tag.beat[0] == 1'(b);
      end
      for (int c = 0; c < 8; c++) begin
        from_big2[c] <= s_next.valid && s_next.kind == K_REP8 && s_next.beat == 3'(c);
      end
    end
  end

  always_comb begin
    ia_tag = '0;
    if (i1_tag.valid) begin
      ia_tag = i1_tag;
    end else if (p_tag.valid && p_tag.kind == K_REP) begin
      ia_tag = p_tag;
    end else if (s_tag.valid && s_tag.kind == K_REP8) begin
      ia_tag = s_tag;
    end
    for (int l = 0; l < 8; l++) begin
      ia_in4[l] = from_dq4 ? dq_value[l] : '0;
      ia_in8[l] = from_dq8 ? dq_value[l] : '0;
      for (int b = 0; b < 2; b++) begin
        ia_in4[l] = ia_in4[l] | (from_small2[b] ? small_g2[4 * (l % 4) + 2 * b + l / 4] : '0);
      end
      for (int c = 0; c < 8; c++) begin
        ia_in8[l] = ia_in8[l] | (from_big2[c] ? big_g2[8 * l + c] : '0);
      end
    end
  end

  imd_qrl_inverse #(
    .BITS(20)
  ) u_inverse (
    .d4(ia_in4),
    .x4(ia_x4),
    .d8(ia_in8),
    .half(ia_half),
    .half_in(reg_a),
    .y8(ib_out)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      ib_valid <= 1'b0;
    end else begin
      ib_valid <= ia_tag.valid && ia_tag.size == SIZE_8X8;
    end
    ib_slot <= ia_tag.slot;
    ib_rep <= ia_tag.kind == K_REP8;
    ib_row <= ia_tag.beat;
  end

  logic reg_a_clk;
  logic reg_b_clk;

  imd_clock_gate u_reg_a_gate (
    .clk(clk),
    .enable(ia_tag.valid && ia_tag.size == SIZE_8X8),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(reg_a_clk)
  );

  imd_clock_gate u_reg_b_gate (
    .clk(clk),
    .enable(ia_tag.valid && ia_tag.kind == K_REP || ib_valid && ib_rep),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(reg_b_clk)
  );

  always_ff @(posedge reg_a_clk) begin
    reg_a <= ia_half;
  end

  always_ff @(posedge reg_b_clk) begin
    for (int l = 0; l < 8; l++) begin
      reg_b[l] <= (ib_valid && ib_rep) ? 22'(ib_out[l]) : ia_x4[l];
    end
  end

  assign ib_write_row = ib_valid && !ib_rep;

  // row stores: a 4x4 block, two rows a beat, shared as the column store is; an 8x8 block, a row
  // a beat
  for (genvar p = 0; p < 2; p++) begin : g_small_g2
    logic pair_clk;
    value_t [7:0] pair;

    imd_clock_gate u_pair_gate (
      .clk(clk),
      .enable(i1_tag.valid && i1_tag.size != SIZE_8X8 && i1_tag.beat[0] == 1'(p)),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      for (int l = 0; l < 8; l++) begin
        pair[l] <= 20'(ia_x4[l]);
      end
    end

    for (genvar l = 0; l < 8; l++) begin : g_lane
      assign small_g2[4 * (2 * p + l / 4) + l % 4] = pair[l];
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_big_g2
    logic row_clk;
    value_t [7:0] row;

    imd_clock_gate u_row_gate (
      .clk(clk),
      .enable(ib_write_row && ib_row == 3'(j)),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= ib_out;
    end

    for (genvar l = 0; l < 8; l++) begin : g_lane
      assign big_g2[8 * j + l] = row[l];
    end
  end

  // R: reconstruction

  logic r_active;
  logic [7:0][9:0] reconstructed;

  assign r_active = x_tag.valid && (x_tag.kind == K_REP || x_tag.kind == K_REP8);

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic signed [25:0] total;
      logic signed [25:0] value;
      total = 26'(reg_b[l]) + 26'sd32 + $signed({10'd0, p_pred[l], 6'd0});
      value = total >>> 6;
      reconstructed[l] = (value < 0) ? 10'd0 : (value > 26'sd1023) ? 10'd1023 : value[9:0];
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      r_last[s] = r_active && x_tag.slot == 1'(s)
                  && ((x_tag.kind == K_REP) ? x_tag.beat[0] : x_tag.beat == 3'd7);
    end
  end

  // bottom row of an 8x8 block, written to the neighbour registers with its last column, so that
  // the block's own reference samples stay in place for its later beats
  logic [6:0][9:0] bottom8;

  for (genvar k = 0; k < 7; k++) begin : g_bottom8
    logic sample_clk;
    logic [9:0] sample;

    imd_clock_gate u_sample_gate (
      .clk(clk),
      .enable(r_active && x_tag.kind == K_REP8 && x_tag.beat == 3'(k)),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      sample <= reconstructed[7];
    end

    assign bottom8[k] = sample;
  end

  // neighbour registers: loaded with the job's edges, then overwritten by the reconstruction;
  // each group of samples that is written together has its own clock gate
  logic [1:0] r_bx;
  logic [1:0] r_by;
  logic r_end8;
  logic r_top4;
  logic r_left4;
  logic r_corner4;

  always_comb begin
    r_bx = {x_tag.blk[2], x_tag.blk[0]};
    r_by = {x_tag.blk[3], x_tag.blk[1]};
    r_end8 = x_tag.kind == K_REP8 && x_tag.beat == 3'd7;
    // a 16x16 block writes only the plane-macroblock's bottom row and right column, which no
    // later block of it reads
    r_top4 = x_tag.kind == K_REP && (x_tag.size == SIZE_4X4 || r_by == 2'd3);
    r_left4 = x_tag.kind == K_REP && x_tag.beat[0] && (x_tag.size == SIZE_4X4 || r_bx == 2'd3);
    r_corner4 = x_tag.kind == K_REP && x_tag.beat[0] && x_tag.size == SIZE_4X4;
  end

  for (genvar s = 0; s < 2; s++) begin : g_neighbours
    logic write;
    sample_t [23:0] top_row;
    sample_t [15:0] left_column;
    sample_t [3:0] corner_sample;

    assign write = r_active && x_tag.slot == 1'(s);

    // row above, in pairs
    for (genvar g = 0; g < 12; g++) begin : g_top
      logic pair_clk;
      sample_t [1:0] pair;

      imd_clock_gate u_pair_gate (
        .clk(clk),
        .enable(take[s] || g < 8 && write && (r_end8 && x_tag.blk[0] == 1'(g / 4)
                                              || r_top4 && {r_bx, x_tag.beat[0]} == 3'(g))),
        .reset(reset),
        .scan_en(scan_en),
        .gated_clk(pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        for (int i = 0; i < 2; i++) begin
          if (take[s]) begin
            pair[i] <= (g < 8) ? in_data.front.in.top.top[2 * g + i] : in_data.front.in.top.topright[2 * g + i - 16];
          end else if (x_tag.kind == K_REP8) begin
            pair[i] <= ((2 * g + i) % 8 == 7) ? reconstructed[7] : bottom8[(2 * g + i) % 8];
          end else begin
            pair[i] <= reconstructed[4 * i + 3];
          end
        end
      end

      assign top_row[2 * g +: 2] = pair;
    end

    // left column, in fours
    for (genvar g = 0; g < 4; g++) begin : g_left
      logic column_clk;
      sample_t [3:0] four;

      imd_clock_gate u_column_gate (
        .clk(clk),
        .enable(take[s] || write && (r_end8 && x_tag.blk[1] == 1'(g / 2) || r_left4 && r_by == 2'(g))),
        .reset(reset),
        .scan_en(scan_en),
        .gated_clk(column_clk)
      );

      always_ff @(posedge column_clk) begin
        for (int i = 0; i < 4; i++) begin
          if (take[s]) begin
            four[i] <= in_data.left.column[4 * g + i];
          end else if (x_tag.kind == K_REP8) begin
            four[i] <= reconstructed[4 * (g % 2) + i];
          end else begin
            four[i] <= reconstructed[4 + i];
          end
        end
      end

      assign left_column[4 * g +: 4] = four;
    end

    // above-left sample of each 4x4 row
    for (genvar g = 0; g < 4; g++) begin : g_corner
      logic corner_clk;
      sample_t sample;

      imd_clock_gate u_corner_gate (
        .clk(clk),
        .enable(take[s] || write && (r_end8 && g % 2 == 0 && x_tag.blk[1] == 1'(g / 2)
                                     || r_corner4 && r_by == 2'(g))),
        .reset(reset),
        .scan_en(scan_en),
        .gated_clk(corner_clk)
      );

      always_ff @(posedge corner_clk) begin
        if (take[s]) begin
          sample <= (g == 0) ? in_data.front.in.top.topleft : in_data.left.column[(4 * g + 15) % 16];
        end else if (x_tag.kind == K_REP8) begin
          sample <= top_row[{x_tag.blk[0], 3'd7}];
        end else begin
          sample <= top_row[{r_bx, 2'b11}];
        end
      end

      assign corner_sample[g] = sample;
    end

    assign rec_top[s] = top_row;
    assign rec_left[s] = left_column;
    assign corner[s] = corner_sample;
  end

  // distortion

  error_t [7:0] dd_diff;
  logic [22:0] d1_sum;
  logic [1:0][31:0] distortion;

  always_ff @(posedge clk) begin
    logic signed [23:0] sum;
    if (reset) begin
      dd_slots <= '0;
      d1_slots <= '0;
    end else begin
      dd_slots <= {r_active && x_tag.slot, r_active && !x_tag.slot};
      d1_slots <= dd_slots;
    end
    for (int l = 0; l < 8; l++) begin
      dd_diff[l] <= $signed({1'b0, p_pred[l]}) + p_error[l] - $signed({1'b0, reconstructed[l]});
    end
    sum = '0;
    for (int l = 0; l < 8; l++) begin
      sum = sum + 24'(dd_diff[l]) * 24'(dd_diff[l]);
    end
    d1_sum <= 23'(sum);
  end

  for (genvar s = 0; s < 2; s++) begin : g_distortion
    logic sum_clk;
    logic [31:0] sum;

    imd_clock_gate u_sum_gate (
      .clk(clk),
      .enable(take[s] || d1_slots[s]),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum <= take[s] ? 32'd0 : sum + 32'(d1_sum);
    end

    assign distortion[s] = sum;
  end

  // completion
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (take[s]) begin
        blocks_done[s] <= '0;
      end else if (r_last[s]) begin
        blocks_done[s] <= blocks_done[s] + 5'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic draining;
      draining = r_active && x_tag.slot == 1'(s) || dd_slots[s] || d1_slots[s];
      blocks_full[s] = blocks_done[s] == ((size[s] == SIZE_8X8) ? 5'd4 : 5'd16);
      complete[s] = busy[s] && blocks_full[s] && !draining && !take[s];
    end
  end

  // results

  assign out_valid = finished[out_slot];

  always_comb begin
    out_data = '0;
    out_data.stage2.front.in.job = job[out_slot];
    out_data.stage2.front.in.above = above_info[out_slot];
    out_data.stage2.front.size = size[out_slot];
    out_data.stage2.front.tmodes = tmodes[out_slot];
    out_data.stage2.left.info = left_info[out_slot];
    out_data.distortion = distortion[out_slot];
    out_data.right = rec_left[out_slot];
    out_data.bottom = rec_top[out_slot][15:0];
    out_data.nonzero_beats = nonzero_beats[out_slot];
    out_data.nonzero_count = nonzero_count[out_slot];
  end

  // checks

  logic [1:0][3:0] since_fetch;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      logic fetch4;
      fetch4 = s_tag.valid && s_tag.kind == K_FWD && s_tag.size == SIZE_4X4 && s_tag.beat == 3'd0
               && s_tag.slot == 1'(s);
      if (fetch4) begin
        since_fetch[s] <= 4'd1;
      end else if (since_fetch[s] != 4'd15) begin
        since_fetch[s] <= since_fetch[s] + 4'd1;
      end
      if (!reset && fetch4 && s_tag.blk != 4'd0) begin
        // a 4x4 block is fetched exactly 13 cycles after the block it depends on, whose
        // reconstruction has just reached the neighbour registers
        assert (since_fetch[s] == 4'd13 && blocks_done[s] == 5'(s_tag.blk));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      // the tile port grants the loop at once and returns its data two cycles later
      assert (!loop_tile_req || loop_tile_gnt);
      assert (!tile_valid[3] || loop_tile_rvalid);
      // the 4x4 blocks after a job's first find their units free
      assert (fits(granted4, booked));
      // one beat a cycle in selection, and one user of each transform
      assert (!(tile_line[2].valid && tile_line[3].valid) && !(tile_line[2].valid && beat_next.valid)
              && !(tile_line[3].valid && beat_next.valid));
      assert (!(t1_active && t2_tag.valid));
      assert (!(i1_tag.valid && (p_tag.valid && p_tag.kind == K_REP || s_tag.valid && s_tag.kind == K_REP8)));
      assert (!(t2_tag.valid && t2_tag.size != SIZE_8X8 && t2_late.valid));
    end
  end

endmodule
