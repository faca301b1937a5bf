module imd_lossless
  import imd_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // jobs from dispatch, handed over in the same cycle as the loop takes them
  input  logic in_valid,
  output logic in_ready,
  input  stage2_t in_data,

  // tile read port, data two cycles after a grant
  output logic lossless_tile_req,
  output logic [1:0] lossless_tile_plane,
  output logic [5:0] lossless_tile_addr,
  input  logic lossless_tile_gnt,
  input  logic lossless_tile_rvalid,
  input  logic [255:0] tile_rdata,

  // coefficient buffer option 1, never refused
  output logic lossless_coef_we,
  output logic lossless_coef_slot,
  output logic [5:0] lossless_coef_addr,
  output logic [255:0] lossless_coef_wdata,

  // result to the estimator
  output logic out_valid,
  input  logic out_ready,
  output lossless_out_t out_data
);

  localparam int PHASES = (LANES <= 8) ? 2 : 1;

  // a block off the left edge takes the front's choice in one pass, and a block on it searches its candidates
  // against the final left column, then passes again with the choice to write it
  localparam logic [1:0] SINGLE = 2'd0;
  localparam logic [1:0] SEARCH = 2'd1;
  localparam logic [1:0] REPLAY = 2'd2;

  logic busy;
  logic take;
  logic finish;
  job_t job;
  logic [1:0] size;
  cand_t [3:0] edge_lists;
  logic [15:0][3:0] lmodes;
  logic decided;

  // a job that dispatch hands over while the pass is busy waits in one entry, so that dispatch waits for the pass
  // only when a second job is already waiting; the pass takes the waiting job, or else the offered one, once idle
  typedef struct packed {
    job_t job;
    logic [1:0] size;
    cand_t [3:0] edge_lists;
    logic [15:0][3:0] lmodes;
    top_t top;
    sample_t [15:0] column;
  } entry_t;

  entry_t offered;
  entry_t waiting_entry;
  entry_t start;
  logic queued;
  logic park;

  assign offered = '{job: in_data.front.in.job, size: in_data.front.size,
                     edge_lists: {in_data.front.cands[10], in_data.front.cands[8], in_data.front.cands[2],
                                  in_data.front.cands[0]},
                     lmodes: in_data.front.lmodes, top: in_data.front.in.top, column: in_data.left.column};
  assign in_ready = !queued;
  assign take = !busy && (queued || in_valid);
  assign park = busy && in_valid && !queued;
  assign start = queued ? waiting_entry : offered;

  always_ff @(posedge clk) begin
    if (reset) begin
      queued <= 1'b0;
    end else if (park) begin
      queued <= 1'b1;
    end else if (take) begin
      queued <= 1'b0;
    end
  end

  logic wait_clk;

  imd_clock_gate u_wait_gate (
    .clk(clk),
    .enable(park),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    waiting_entry <= offered;
  end

  logic job_clk;

  imd_clock_gate u_job_gate (
    .clk(clk),
    .enable(take),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    job <= start.job;
    size <= start.size;
    edge_lists <= start.edge_lists;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  // walk over the units: blocks in coding order, each in one or two passes
  typedef struct packed {
    logic [1:0] pass;
    logic [3:0] unit;
    logic done;
  } position_t;

  function automatic logic [3:0] block_of(logic [1:0] unit_size, logic [3:0] unit);
    case (unit_size)
      SIZE_4X4: return unit;
      SIZE_8X8: return {2'b00, unit[3:2]};
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic first_of_block(logic [1:0] unit_size, logic [3:0] unit);
    return unit_size == SIZE_4X4 || (unit_size == SIZE_8X8 && unit[1:0] == 2'd0) || unit == 4'd0;
  endfunction

  function automatic logic last_of_block(logic [1:0] unit_size, logic [3:0] unit);
    return unit_size == SIZE_4X4 || (unit_size == SIZE_8X8 && unit[1:0] == 2'd3) || unit == 4'd15;
  endfunction

  function automatic logic on_edge(logic [1:0] unit_size, logic [3:0] block, logic left);
    case (unit_size)
      SIZE_4X4: return left && block[2] == 1'b0 && block[0] == 1'b0;
      SIZE_8X8: return left && block[0] == 1'b0;
      default: return left;
    endcase
  endfunction

  // index of a left-edge block's list among cands 0, 2, 8 and 10
  function automatic logic [1:0] edge_slot(logic [3:0] block);
    return {block[3], block[1]};
  endfunction

  function automatic position_t first_position(logic [1:0] unit_size, logic left);
    position_t position;
    position.pass = on_edge(unit_size, 4'd0, left) ? SEARCH : SINGLE;
    position.unit = 4'd0;
    position.done = 1'b0;
    return position;
  endfunction

  function automatic position_t next_position(position_t position, logic [1:0] unit_size, logic left);
    position_t next;
    logic [3:0] first;
    next = position;
    if (!last_of_block(unit_size, position.unit)) begin
      next.unit = position.unit + 4'd1;
    end else if (position.pass == SEARCH) begin
      case (unit_size)
        SIZE_4X4: first = position.unit;
        SIZE_8X8: first = {position.unit[3:2], 2'b00};
        default: first = 4'd0;
      endcase
      next.pass = REPLAY;
      next.unit = first;
    end else begin
      next.unit = position.unit + 4'd1;
      next.pass = on_edge(unit_size, block_of(unit_size, position.unit + 4'd1), left) ? SEARCH : SINGLE;
      next.done = position.unit == 4'd15;
    end
    return next;
  endfunction

  function automatic logic [2:0] list_length(cand_t list);
    logic [2:0] length;
    length = '0;
    for (int i = 0; i < 5; i++) begin
      length = length + 3'(list.valid[i]);
    end
    return length;
  endfunction

  // word requests, spaced so that a unit's beats take its word straight from the port
  position_t request;
  logic [3:0] hold;
  logic pred_ready;
  logic waiting;
  logic [2:0] request_beats;
  logic request_filter;
  logic [1:0] pending;
  logic word_valid;

  assign request_beats = (request.pass == SEARCH) ? list_length(edge_lists[edge_slot(block_of(size, request.unit))])
                                                  : 3'd1;

  // an 8x8 block's first beat holds the predictor a cycle longer while it filters the line
  assign request_filter = size == SIZE_8X8 && request.pass != REPLAY && request.unit[1:0] == 2'd0;
  assign lossless_tile_req = busy && !request.done && hold == 4'd0 && pred_ready && !waiting;
  assign lossless_tile_plane = job.plane;
  assign lossless_tile_addr = {job.tile_slot, request.unit[3], request.unit[1], request.unit[2], request.unit[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= '{pass: SINGLE, unit: 4'd0, done: 1'b1};
      hold <= '0;
      waiting <= 1'b0;
      pending <= '0;
    end else begin
      pending <= {pending[0], lossless_tile_req && lossless_tile_gnt};
      if (take) begin
        request <= first_position(start.size, start.job.avail_left);
        hold <= '0;
        waiting <= 1'b0;
      end else if (lossless_tile_req && lossless_tile_gnt) begin
        request <= next_position(request, size, job.avail_left);
        hold <= 4'(request_beats) * 4'(PHASES) - 4'(!request_filter);
        waiting <= request.pass == SEARCH && last_of_block(size, request.unit);
      end else begin
        if (hold != 4'd0) begin
          hold <= hold - 4'd1;
        end
        if (decided) begin
          waiting <= 1'b0;
        end
      end
    end
  end

  assign word_valid = lossless_tile_rvalid && pending[1];

  // beats, the first of a unit with the word as it arrives
  position_t beat;
  logic [2:0] cand;
  logic issuing;
  logic beat_ready;
  logic beat_valid;
  logic [2:0] beat_cand;
  logic [3:0] beat_block;
  cand_t beat_list;
  logic [2:0] beat_length;
  logic beat_last_cand;
  logic [3:0] beat_mode;
  sample_t [15:0] word;

  assign beat_valid = word_valid || (issuing && beat_ready);
  assign beat_cand = word_valid ? 3'd0 : cand;
  assign beat_block = block_of(size, beat.unit);
  assign beat_list = edge_lists[edge_slot(beat_block)];
  assign beat_length = (beat.pass == SEARCH) ? list_length(beat_list) : 3'd1;
  assign beat_last_cand = beat_cand == beat_length - 3'd1;
  assign beat_mode = (beat.pass == SEARCH) ? beat_list.mode[(beat_cand > 3'd4) ? 3'd0 : beat_cand]
                                            : lmodes[beat_block];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      word[p] = tile_rdata[16 * p +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= '{pass: SINGLE, unit: 4'd0, done: 1'b1};
      issuing <= 1'b0;
    end else if (take) begin
      beat <= first_position(start.size, start.job.avail_left);
      issuing <= 1'b0;
    end else begin
      if (beat_valid) begin
        cand <= beat_cand + 3'd1;
        issuing <= !beat_last_cand;
        if (beat_last_cand) begin
          beat <= next_position(beat, size, job.avail_left);
        end
      end
    end
  end

  // a word never arrives while the unit before is still issuing or the predictor is held
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(word_valid && (issuing || !beat_ready)));
    end
  end

  // prediction from the lossless neighbours
  typedef struct packed {
    logic search;
    logic write;
    logic [3:0] mode;
    logic [3:0] unit;
    logic [2:0] cand;
    logic first_unit;
    logic last_unit;
    logic last_cand;
  } beat_tag_t;

  beat_tag_t beat_tag;
  beat_tag_t residual_tag;
  logic residual_valid;
  logic [15:0][10:0] residual;
  sample_t [15:0] right;
  sample_t [15:0] bottom;

  assign beat_tag = '{search: beat.pass == SEARCH, write: beat.pass != SEARCH, mode: beat_mode, unit: beat.unit,
                      cand: beat_cand, first_unit: first_of_block(size, beat.unit),
                      last_unit: last_of_block(size, beat.unit), last_cand: beat_last_cand};

  imd_pred #(
    .LANES(LANES),
    .TAG_BITS($bits(beat_tag_t)),
    .RESIDUAL(1'b0)
  ) u_pred (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .init(take),
    .top(start.top),
    .left_column(start.column),
    .size(size),
    .avail_left(job.avail_left),
    .avail_top(job.avail_top),
    .avail_topleft(job.avail_topleft),
    .avail_topright(job.avail_topright),
    .ready(pred_ready),
    .beat_ready(beat_ready),
    .beat_valid(beat_valid),
    .beat_capture(first_of_block(size, beat.unit) && beat_cand == 3'd0 && beat.pass != REPLAY),
    .beat_apply(beat_cand == 3'd0),
    .beat_replay(beat.pass == REPLAY),
    .beat_unit(beat.unit),
    .beat_mode(beat_mode),
    .beat_tag(beat_tag),
    .beat_samples(word),
    .out_valid(residual_valid),
    .out_tag(residual_tag),
    .out_residual(),
    .out_lossless(residual),
    .bottom(bottom),
    .right(right)
  );

  // sums of absolute residuals, |v| = (v ^ s) + s, in quarters, then per candidate over the units of a block
  logic sad_valid;
  beat_tag_t sad_tag;
  logic [3:0][11:0] sad_quarters;
  logic unit_valid;
  beat_tag_t unit_tag;
  logic [14:0] unit_sad;
  logic sum_valid;
  beat_tag_t sum_tag;
  logic [3:0][18:0] sums;
  logic [18:0] cand_sad;
  logic [18:0] best_sad;
  logic [3:0] best_mode;
  logic take_cand;

  always_ff @(posedge clk) begin
    if (reset) begin
      sad_valid <= 1'b0;
      unit_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      sad_valid <= residual_valid && residual_tag.search;
      unit_valid <= sad_valid;
      sum_valid <= unit_valid && unit_tag.last_unit;
    end
  end

  always_ff @(posedge clk) begin
    logic [18:0] sad;
    sad_tag <= residual_tag;
    for (int q = 0; q < 4; q++) begin
      sad_quarters[q] <= 12'(residual[4 * q][9:0] ^ {10{residual[4 * q][10]}})
                         + 12'(residual[4 * q + 1][9:0] ^ {10{residual[4 * q + 1][10]}})
                         + 12'(residual[4 * q + 2][9:0] ^ {10{residual[4 * q + 2][10]}})
                         + 12'(residual[4 * q + 3][9:0] ^ {10{residual[4 * q + 3][10]}})
                         + 12'(residual[4 * q][10]) + 12'(residual[4 * q + 1][10])
                         + 12'(residual[4 * q + 2][10]) + 12'(residual[4 * q + 3][10]);
    end
    unit_tag <= sad_tag;
    unit_sad <= 15'(sad_quarters[0]) + 15'(sad_quarters[1]) + 15'(sad_quarters[2]) + 15'(sad_quarters[3]);
    sad = 19'(unit_sad) + (unit_tag.first_unit ? 19'd0 : sums[unit_tag.cand[1:0]]);
    if (unit_valid) begin
      sums[unit_tag.cand[1:0]] <= sad;
      sum_tag <= unit_tag;
      cand_sad <= sad;
    end
  end

  // choice per block, ties to the earlier candidate
  assign take_cand = sum_tag.cand == 3'd0 || cand_sad < best_sad;

  always_ff @(posedge clk) begin
    if (sum_valid && take_cand) begin
      best_sad <= cand_sad;
      best_mode <= sum_tag.mode;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decided <= 1'b0;
    end else begin
      decided <= sum_valid && sum_tag.last_cand;
    end
    if (take) begin
      lmodes <= start.lmodes;
    end else if (sum_valid && sum_tag.last_cand) begin
      lmodes[block_of(size, sum_tag.unit)] <= take_cand ? sum_tag.mode : best_mode;
    end
  end

  // coefficient beats
  // an 8x8 beat holds two rows of both units of a unit row, so the left unit waits for the right one, and the
  // right one's lower rows wait a cycle in the left unit's upper rows
  logic [15:0][10:0] held;
  logic second;
  logic [3:0] second_beat;
  logic write;
  logic [3:0] write_beat;
  logic [15:0][10:0] write_values;
  logic residual_write;

  assign residual_write = residual_valid && residual_tag.write;

  always_comb begin
    write = 1'b0;
    write_beat = residual_tag.unit;
    write_values = residual;
    if (second) begin
      write = 1'b1;
      write_beat = second_beat;
      for (int y = 0; y < 2; y++) begin
        for (int x = 0; x < 4; x++) begin
          write_values[8 * y + x] = held[4 * (y + 2) + x];
          write_values[8 * y + 4 + x] = held[4 * y + x];
        end
      end
    end else if (residual_write && size != SIZE_8X8) begin
      write = 1'b1;
    end else if (residual_write && residual_tag.unit[0]) begin
      write = 1'b1;
      write_beat = {residual_tag.unit[3:2], residual_tag.unit[1], 1'b0};
      for (int y = 0; y < 2; y++) begin
        for (int x = 0; x < 4; x++) begin
          write_values[8 * y + x] = held[4 * y + x];
          write_values[8 * y + 4 + x] = residual[4 * y + x];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second <= 1'b0;
    end else begin
      second <= residual_write && size == SIZE_8X8 && residual_tag.unit[0];
    end
  end

  always_ff @(posedge clk) begin
    if (residual_write && size == SIZE_8X8) begin
      if (!residual_tag.unit[0]) begin
        held <= residual;
      end else begin
        second_beat <= {residual_tag.unit[3:2], residual_tag.unit[1], 1'b1};
        held[7:0] <= residual[15:8];
      end
    end
  end

  logic [15:0][10:0] write_data;
  logic [15:0] write_nonzero;

  always_ff @(posedge clk) begin
    if (reset) begin
      lossless_coef_we <= 1'b0;
    end else begin
      lossless_coef_we <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      lossless_coef_slot <= job.coef_slot;
      lossless_coef_addr <= {job.plane, write_beat};
      write_data <= write_values;
      for (int p = 0; p < 16; p++) begin
        write_nonzero[p] <= write_values[p] != 11'd0;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      lossless_coef_wdata[16 * p +: 16] = 16'($signed(write_data[p]));
    end
  end

  // nonzero beats and values, one cycle behind the write
  logic [15:0] nonzero_beats;
  logic [8:0] nonzero_count;
  logic [4:0] accounted;

  always_ff @(posedge clk) begin
    logic [4:0] count;
    logic any;
    count = '0;
    for (int p = 0; p < 16; p++) begin
      count = count + 5'(write_nonzero[p]);
    end
    any = write_nonzero != '0;
    if (take) begin
      nonzero_beats <= '0;
      nonzero_count <= '0;
      accounted <= '0;
    end else if (lossless_coef_we) begin
      nonzero_beats[lossless_coef_addr[3:0]] <= any;
      nonzero_count <= nonzero_count + 9'(count);
      accounted <= accounted + 5'd1;
    end
  end

  // result
  assign finish = busy && accounted[4] && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (finish) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  logic out_clk;

  imd_clock_gate u_out_gate (
    .clk(clk),
    .enable(finish),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data.job <= job;
    out_data.lmodes <= lmodes;
    out_data.nonzero_beats <= nonzero_beats;
    out_data.nonzero_count <= nonzero_count;
    out_data.right <= right;
    out_data.bottom <= bottom;
  end

endmodule
