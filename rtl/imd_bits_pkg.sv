package imd_bits_pkg;

  import imd_pkg::*;
  import imd_tables_pkg::*;

  // context byte {1'b0, mps, state} without its spare bit
  typedef logic [6:0] context_t;

  // mode bins of one block: the most-probable-mode flag, then the remaining mode
  typedef struct packed {
    logic flag;
    logic [2:0] remaining;
  } mode_code_t;

  // store layout: category c fills words 5c to 5c + 5 from byte c, the header words 20 and 21
  localparam int WINDOW_WORDS = 6;
  localparam int HEADER_WORD = CTX_MB_TYPE / 8;
  localparam int HEADER_COUNT = CONTEXT_COUNT - CTX_MB_TYPE;
  localparam int CATEGORY_COUNT = CATEGORY_STRIDE;

  function automatic logic [1:0] category_of(input logic [1:0] size, input logic dc_pass);
    return size == SIZE_16X16 ? (dc_pass ? 2'(CATEGORY_DC) : 2'(CATEGORY_AC)) : size;
  endfunction

  function automatic logic [4:0] window_word(input logic [1:0] category, input logic [2:0] word);
    return 5'(5 * int'(category)) + 5'(word);
  endfunction

  // one bin, ITU-T Rec. H.264, clause 9.3.3.2.1
  function automatic context_t context_step(input context_t current, input logic value);
    logic [5:0] state;
    logic mps;
    state = current[5:0];
    mps = current[6];
    if (value == mps) begin
      return {mps, state == 6'd62 ? state : state + 6'd1};
    end
    return {state == 6'd0 ? ~mps : mps, TRANS_IDX_LPS[state]};
  endfunction

  // a run of ones from a state whose mps is 0 walks down the LPS transitions until state 0 flips the mps
  typedef logic [13:0][63:0][5:0] run_table_t;
  typedef logic [63:0][3:0] flip_table_t;

  function automatic run_table_t run_state_table();
    run_table_t table_out;
    context_t current;
    for (int ones = 0; ones < 14; ones++) begin
      for (int state = 0; state < 64; state++) begin
        current = {1'b0, 6'(state)};
        for (int step = 0; step < ones; step++) begin
          current = context_step(current, 1'b1);
        end
        table_out[ones][state] = current[5:0];
      end
    end
    return table_out;
  endfunction

  // ones taken before the flip, at most 14
  function automatic flip_table_t flip_table();
    flip_table_t table_out;
    context_t current;
    int depth;
    for (int state = 0; state < 64; state++) begin
      current = {1'b0, 6'(state)};
      depth = 0;
      while (depth < 14 && current[5:0] != 6'd0) begin
        current = context_step(current, 1'b1);
        depth++;
      end
      table_out[state] = 4'(depth);
    end
    return table_out;
  endfunction

  localparam run_table_t RUN_STATE = run_state_table();
  localparam flip_table_t RUN_FLIP = flip_table();

  // the bins of a level prefix after its first: ones, then a zero when the prefix ends
  function automatic context_t level_run(input context_t current, input logic [3:0] ones, input logic zero);
    logic [6:0] state;
    context_t after;
    if (current[6]) begin
      state = {1'b0, current[5:0]} + {3'b000, ones};
      after = {1'b1, state > 7'd62 ? 6'd62 : state[5:0]};
    end else if (ones <= RUN_FLIP[current[5:0]]) begin
      after = {1'b0, RUN_STATE[ones][current[5:0]]};
    end else begin
      after = {1'b1, 2'b00, ones - RUN_FLIP[current[5:0]] - 4'd1};
    end
    return zero ? context_step(after, 1'b0) : after;
  endfunction

  // block position of a 4x4 blkIdx
  function automatic logic [1:0] block_x(input logic [3:0] block);
    return {block[2], block[0]};
  endfunction

  function automatic logic [1:0] block_y(input logic [3:0] block);
    return {block[3], block[1]};
  endfunction

  function automatic logic [3:0] block_at(input logic [1:0] x, input logic [1:0] y);
    return {y[1], x[1], y[0], x[0]};
  endfunction

  function automatic logic [3:0] edge_mode(input edge_t info, input logic [1:0] position);
    return info.size == SIZE_16X16 ? 4'd2 : info.modes[position];
  endfunction

  // a block's mode and those that its most probable mode is taken from, ITU-T Rec. H.264, clauses 8.3.1.1
  // and 8.3.2.1; an unavailable neighbour makes it mode 2
  typedef struct packed {
    logic [3:0] mode;
    logic [3:0] left;
    logic [3:0] above;
    logic unavailable;
  } mode_neighbours_t;

  function automatic mode_neighbours_t mode_neighbours(input logic [1:0] size, input logic [3:0] block,
      input logic [15:0][3:0] modes, input edge_t left, input edge_t above, input logic avail_left,
      input logic avail_top);
    mode_neighbours_t found;
    logic [1:0] x;
    logic [1:0] y;
    if (size == SIZE_4X4) begin
      x = block_x(block);
      y = block_y(block);
      found.left = x != 2'd0 ? modes[block_at(x - 2'd1, y)] : edge_mode(left, y);
      found.above = y != 2'd0 ? modes[block_at(x, y - 2'd1)] : edge_mode(above, x);
    end else begin
      x = {1'b0, block[0]};
      y = {1'b0, block[1]};
      found.left = x != 2'd0 ? modes[block - 4'd1] : edge_mode(left, {y[0], 1'b0});
      found.above = y != 2'd0 ? modes[block - 4'd2] : edge_mode(above, {x[0], 1'b0});
    end
    found.mode = modes[block];
    found.unavailable = x == 2'd0 && !avail_left || y == 2'd0 && !avail_top;
    return found;
  endfunction

  function automatic mode_code_t mode_code(input mode_neighbours_t found);
    mode_code_t code;
    logic [3:0] mode;
    logic [3:0] mpm;
    logic [3:0] remaining;
    mode = found.mode;
    mpm = found.unavailable ? 4'd2 : found.left < found.above ? found.left : found.above;
    remaining = mode < mpm ? mode : mode - 4'd1;
    code.flag = mode == mpm;
    code.remaining = remaining[2:0];
    return code;
  endfunction

  function automatic logic [4:0] floor_log2(input logic [16:0] value);
    logic [4:0] result;
    result = 5'd0;
    for (int i = 0; i < 17; i++) begin
      if (value[i]) begin
        result = 5'(i);
      end
    end
    return result;
  endfunction

  // magnitude of the lossless option's mb_qp_delta, -QP' taken into -32..31 modulo 64 (ITU-T Rec. H.264,
  // clause 7.4.5): QP' up to 32 gives -QP', and QP' above 32 gives 64 - QP'
  function automatic logic [5:0] lossless_delta_magnitude(input logic [5:0] qp);
    return qp > 6'd32 ? 6'd0 - qp : qp;
  endfunction

  // bins of mb_qp_delta after bin 0 for the lossless option, whose QP' is 0: 2 floor(log2(m + 1)) + 1 with
  // m = 2|d| - (d > 0), which for |d| of 1 or more is the CAVLC count below
  function automatic logic [4:0] qp_delta_bypass(input logic [5:0] qp);
    logic [5:0] magnitude;
    magnitude = lossless_delta_magnitude(qp);
    return 5'(2 * floor_log2({10'd0, magnitude, qp <= 6'd32}) + 1);
  endfunction

  // CAVLC bits of the lossless option's mb_qp_delta, se(v) of the difference
  function automatic logic [4:0] qp_delta_bits(input logic [5:0] qp);
    logic [5:0] magnitude;
    magnitude = lossless_delta_magnitude(qp);
    return qp == 6'd0 ? 5'd1 : 5'(2 * floor_log2({10'd0, magnitude, 1'b0}) + 1);
  endfunction

  // code min(|level|, 15) of a coefficient, from the ones' complement of a negative level, |v| - 1
  function automatic logic [3:0] level_code(input logic [15:0] value);
    logic [15:0] folded;
    folded = value[15] ? ~value : value;
    if (value[15]) begin
      return folded[14:4] != 11'd0 || folded[3:0] >= 4'd14 ? 4'd15 : folded[3:0] + 4'd1;
    end
    return folded[14:4] != 11'd0 || folded[3:0] == 4'd15 ? 4'd15 : folded[3:0];
  endfunction

endpackage
