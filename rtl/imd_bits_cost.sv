module imd_bits_cost
  import imd_pkg::*;
  import imd_tables_pkg::*;
  import imd_bits_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  settings_t settings,

  // both options of a plane-macroblock, taken together
  input  logic loop_valid,
  output logic loop_ready,
  input  loop_out_t loop_data,
  input  logic lossless_valid,
  output logic lossless_ready,
  input  lossless_out_t lossless_data,

  // both rates
  output logic cost_valid,
  input  logic cost_ready,
  output cost_out_t cost_data,

  // coefficient buffer reads, data in the cycle coef_rvalid is high and its codes min(|level|, 15) a cycle later
  output logic coef_req,
  output logic coef_option,
  output logic coef_slot,
  output logic [5:0] coef_addr,
  input  logic coef_gnt,
  input  logic coef_rvalid,
  input  logic [255:0] coef_rdata,
  input  logic [15:0][3:0] coef_codes,

  // context store reads, data two cycles after a granted cycle
  output logic store_req,
  output logic [1:0] store_plane,
  output logic [4:0] store_addr,
  input  logic store_gnt,
  input  logic [63:0] store_rdata,
  input  logic [2:0] snapshot_allowed,
  output logic [2:0] snapshot_taken,
  output logic [2:0] snapshot_partial,

  // mode bins of both options, read by the commit when it takes the job
  output mode_code_t [1:0][15:0] mode_codes,

  output logic busy
);

  typedef enum logic [2:0] {
    IDLE,
    SNAPSHOT,
    BEATS,
    RELOAD,
    DC_GROUPS,
    HEADER,
    TOTAL,
    OFFER
  } state_t;

  localparam logic [1:0] KIND_4X4 = 2'd0;
  localparam logic [1:0] KIND_8X8 = 2'd1;
  localparam logic [1:0] KIND_DC = 2'd2;
  localparam logic [1:0] KIND_AC = 2'd3;

  state_t state;
  logic start;
  logic pipeline_empty;
  logic beats_done;
  logic cabac;

  assign start = state == IDLE && loop_valid && lossless_valid;
  assign loop_ready = start;
  assign lossless_ready = start;

  always_ff @(posedge clk) begin
    if (start) begin
      cabac <= settings.entropy;
    end
  end

  // the fields that the costing and the compare read, copied at the start so that both senders can go on
  typedef struct packed {
    job_t job;
    logic [1:0] size;
    logic [15:0][3:0] tmodes;
    edge_t above;
    edge_t left;
    logic [31:0] distortion;
    sample_t [15:0] right;
    sample_t [15:0] bottom;
    logic [15:0] nonzero_beats;
    logic [8:0] nonzero_count;
  } transform_t;

  typedef struct packed {
    logic [15:0][3:0] lmodes;
    sample_t [15:0] right;
    sample_t [15:0] bottom;
    logic [15:0] nonzero_beats;
    logic [8:0] nonzero_count;
  } lossless_t;

  transform_t transform;
  lossless_t lossless;
  logic record_clk;
  job_t job;
  logic [1:0] size;
  logic [1:0] plane;

  imd_clock_gate u_record_gate (
    .clk(clk),
    .enable(start),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    transform.job <= loop_data.stage2.front.in.job;
    transform.size <= loop_data.stage2.front.size;
    transform.tmodes <= loop_data.stage2.front.tmodes;
    transform.above <= loop_data.stage2.front.in.above;
    transform.left <= loop_data.stage2.left.info;
    transform.distortion <= loop_data.distortion;
    transform.right <= loop_data.right;
    transform.bottom <= loop_data.bottom;
    transform.nonzero_beats <= loop_data.nonzero_beats;
    transform.nonzero_count <= loop_data.nonzero_count;
    lossless.lmodes <= lossless_data.lmodes;
    lossless.right <= lossless_data.right;
    lossless.bottom <= lossless_data.bottom;
    lossless.nonzero_beats <= lossless_data.nonzero_beats;
    lossless.nonzero_count <= lossless_data.nonzero_count;
  end

  assign job = transform.job;
  assign size = transform.size;
  assign plane = job.plane;

  // snapshot reads: six window words and the two header words, four contexts a read
  logic [3:0] read_index;
  logic reads_issued;
  logic reload;
  logic [1:0] category;
  logic [1:0] pending;
  logic [1:0][3:0] pending_index;
  logic [1:0] pending_last;
  logic [1:0][2:0] pending_shift;
  logic store_pending;
  logic [3:0] arrival_index;
  logic snapshot_done;
  logic partial_done;

  assign category = category_of(size, reload);
  assign store_plane = plane;
  assign store_addr = read_index < 4'd12 ? window_word(category, read_index[3:1])
                                         : 5'(HEADER_WORD) + 5'(read_index[0]);
  assign store_req = !reads_issued && (state == SNAPSHOT && snapshot_allowed[plane] || state == RELOAD);

  // byte of the word for lane 0: the half, then the rotation, 4 for the header words
  logic [2:0] read_shift;

  assign read_shift = read_index < 4'd12 ? {read_index[0], 2'b00} + {1'b0, category}
                                         : read_index == 4'd13 ? 3'd0 : 3'd4;
  assign store_pending = pending[1];
  assign arrival_index = pending_index[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 2'b00;
      snapshot_done <= 1'b0;
      partial_done <= 1'b0;
    end else begin
      pending <= {pending[0], store_req && store_gnt};
      snapshot_done <= store_pending && pending_last[1] && (size != SIZE_16X16 || reload);
      if (store_pending && pending_last[1] && size == SIZE_16X16 && !reload) begin
        partial_done <= 1'b1;
      end else if (snapshot_done) begin
        partial_done <= 1'b0;
      end
    end
    if (start || state == BEATS) begin
      read_index <= 4'd0;
      reads_issued <= 1'b0;
    end else if (store_req && store_gnt) begin
      read_index <= read_index + 4'd1;
      reads_issued <= read_index == (reload ? 4'd11 : 4'd13);
    end
    pending_index <= {pending_index[0], read_index};
    pending_last <= {pending_last[0], read_index == (reload ? 4'd11 : 4'd13)};
    pending_shift <= {pending_shift[0], read_shift};
    if (start) begin
      reload <= 1'b0;
    end else if (state == BEATS && beats_done) begin
      reload <= 1'b1;
    end
  end

  always_comb begin
    snapshot_taken = 3'd0;
    snapshot_taken[plane] = snapshot_done;
    snapshot_partial = 3'd0;
    snapshot_partial[plane] = partial_done;
  end

  // rates of four bytes of the word, rotated so that context i of the category lands on lane i % 8
  typedef struct packed {
    logic mps;
    logic [4:0] mps_rate;
    logic [6:0] lps_rate;
  } rate_pair_t;

  function automatic rate_pair_t rate_pair(input context_t current);
    rate_pair_t pair;
    pair.mps = current[6];
    pair.mps_rate = RATE_MPS[current[5:0]][4:0];
    pair.lps_rate = RATE_LPS[current[5:0]];
    return pair;
  endfunction

  function automatic logic [6:0] bin_rate(input rate_pair_t pair, input logic value);
    return value == pair.mps ? {2'b00, pair.mps_rate} : pair.lps_rate;
  endfunction

  rate_pair_t [3:0] converted;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [2:0] byte_index;
      byte_index = 3'(lane) + pending_shift[1];
      converted[lane] = rate_pair(store_rdata[8 * byte_index +: 7]);
    end
  end

  // the snapshot, a clock gate per entry
  rate_pair_t snap_category [CATEGORY_COUNT];
  rate_pair_t snap_header [HEADER_COUNT];

  for (genvar entry = 0; entry < CATEGORY_COUNT; entry++) begin : g_category
    logic load;
    logic gated_clk;
    rate_pair_t value;

    assign load = store_pending && arrival_index < 4'd12 && arrival_index[0] == 1'((entry >> 2) & 1) &&
                  3'((int'(category) + entry) >> 3) == arrival_index[3:1];

    imd_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= converted[entry % 4];
    end

    assign snap_category[entry] = value;
  end

  for (genvar entry = 0; entry < HEADER_COUNT; entry++) begin : g_header
    logic load;
    logic gated_clk;
    rate_pair_t value;

    assign load = store_pending && arrival_index == (entry < 4 ? 4'd12 : 4'd13);

    imd_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= converted[entry % 4];
    end

    assign snap_header[entry] = value;
  end

  function automatic logic [6:0] header_rate(input int index, input logic value);
    return bin_rate(snap_header[index - CTX_MB_TYPE], value);
  endfunction

  // coefficient reads, option 0 then option 1, into a fifo of eight beats, so that the four beats of the next 8x8
  // group are read while the group before is costed
  logic [5:0] issued;
  logic [5:0] landed;
  logic [5:0] filled;
  logic [5:0] consumed;
  logic [2:0] in_flight;
  logic [3:0] fifo_used;
  logic codes_valid;
  logic read_gap;
  logic [7:0][15:0][3:0] fifo;

  // reads go at most every other cycle, as the value stage takes half a beat a cycle
  assign fifo_used = 4'(filled - consumed);
  assign coef_req = (state == SNAPSHOT || state == BEATS) && !issued[5] && !read_gap &&
                    4'(in_flight) + 4'(landed - consumed) < 4'd8;
  assign coef_option = issued[4];
  assign coef_slot = job.coef_slot;
  assign coef_addr = {plane, issued[3:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 3'd0;
    end else begin
      in_flight <= in_flight + 3'(coef_req && coef_gnt) - 3'(coef_rvalid);
    end
    if (reset) begin
      codes_valid <= 1'b0;
      read_gap <= 1'b0;
    end else begin
      codes_valid <= coef_rvalid;
      read_gap <= coef_req && coef_gnt;
    end
    if (start) begin
      issued <= 6'd0;
      landed <= 6'd0;
      filled <= 6'd0;
    end else begin
      issued <= issued + 6'(coef_req && coef_gnt);
      landed <= landed + 6'(coef_rvalid);
      filled <= filled + 6'(codes_valid);
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_fifo
    logic gated_clk;
    logic [15:0][3:0] codes;

    imd_clock_gate u_gate (
      .clk(clk),
      .enable(codes_valid && filled[2:0] == 3'(slot)),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      codes <= coef_codes;
    end

    assign fifo[slot] = codes;
  end

  // bits of each value, half a beat a cycle: bypass bins under CABAC, CAVLC level bits otherwise
  logic upper_pending;
  logic upper_clk;
  logic [7:0][15:0] upper_values;
  logic half_valid;
  logic half_upper;
  logic half_option;
  logic [3:0] half_index;
  logic [1:0][6:0] half_quads;
  logic [3:0] half_count;
  logic [4:0] half_dc_bits;
  logic half_dc_nonzero;

  imd_clock_gate u_upper_gate (
    .clk(clk),
    .enable(coef_rvalid),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_values <= coef_rdata[255:128];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      upper_pending <= 1'b0;
      half_valid <= 1'b0;
    end else begin
      upper_pending <= coef_rvalid;
      half_valid <= coef_rvalid || upper_pending;
    end
    half_upper <= upper_pending;
    if (coef_rvalid) begin
      half_option <= landed[4];
      half_index <= landed[3:0];
    end
  end

  always_ff @(posedge clk) begin
    logic [7:0][4:0] bits;
    logic [3:0] count;
    count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      logic [15:0] value;
      logic negative;
      logic [16:0] measured;
      logic [4:0] exponent;
      // |v| under CAVLC and |v| - 14 under CABAC, from one adder on the ones' complement
      value = upper_pending ? upper_values[lane] : coef_rdata[16 * lane +: 16];
      negative = value[15];
      measured = {1'b0, negative ? ~value : value} + (cabac ? (negative ? -17'd13 : -17'd14) : 17'(negative));
      exponent = floor_log2({1'b0, measured[15:0]});
      if (value == 16'd0) begin
        bits[lane] = 5'd0;
      end else if (!cabac) begin
        bits[lane] = 5'(2 * exponent + 1);
      end else if (!measured[16] && measured != 17'd0) begin
        bits[lane] = 5'(2 * exponent + 2);
      end else begin
        bits[lane] = 5'd1;
      end
      count = count + 4'(value != 16'd0);
    end
    for (int quad = 0; quad < 2; quad++) begin
      half_quads[quad] <= 7'(bits[4 * quad]) + 7'(bits[4 * quad + 1]) + 7'(bits[4 * quad + 2]) +
                          7'(bits[4 * quad + 3]);
    end
    half_count <= count;
    half_dc_bits <= bits[0];
    half_dc_nonzero <= coef_rdata[15:0] != 16'd0;
  end

  // CAVLC groups and bypass bins by beat, and the flags of the header
  logic [1:0][15:0] cavlc_bits;
  logic [1:0][12:0] bypass_bins;
  logic [1:0][15:0] beat_nonzero;
  logic [1:0] ac_nonzero;
  logic [7:0] lower_bits;
  logic [3:0] lower_count;
  logic [4:0] lower_dc_bits;
  logic lower_dc_nonzero;
  logic [6:0] group_count;
  logic [10:0] group_bits;
  logic [4:0] dc_count;
  logic [8:0] dc_bits;

  function automatic logic [11:0] group_cavlc(input logic [6:0] count, input logic [10:0] bits);
    return count == 7'd0 ? 12'd1 : 12'd2 + 12'(count) + 12'(bits);
  endfunction

  always_ff @(posedge clk) begin
    logic [7:0] half_bits;
    logic [8:0] bits;
    logic [4:0] count;
    logic [6:0] count_group;
    logic [10:0] bits_group;
    logic closing;
    logic [11:0] group_cost;
    logic [11:0] dc_cost;
    half_bits = 8'(half_quads[0]) + 8'(half_quads[1]);
    bits = 9'(lower_bits) + 9'(half_bits);
    count = 5'(lower_count) + 5'(half_count);
    case (size)
      SIZE_8X8: begin
        count_group = group_count + 7'(count);
        bits_group = group_bits + 11'(bits);
      end
      SIZE_16X16: begin
        count_group = 7'(count) - 7'(lower_dc_nonzero);
        bits_group = 11'(bits) - 11'(lower_dc_bits);
      end
      default: begin
        count_group = 7'(count);
        bits_group = 11'(bits);
      end
    endcase
    closing = size != SIZE_8X8 || half_index[1:0] == 2'd3;
    group_cost = closing ? group_cavlc(count_group, bits_group) : 12'd0;
    dc_cost = size == SIZE_16X16 && half_index == 4'd15 ?
              group_cavlc(7'(dc_count) + 7'(lower_dc_nonzero), 11'(dc_bits) + 11'(lower_dc_bits)) : 12'd0;
    if (half_valid && !half_upper) begin
      lower_bits <= half_bits;
      lower_count <= half_count;
      lower_dc_bits <= half_dc_bits;
      lower_dc_nonzero <= half_dc_nonzero;
    end
    if (start) begin
      cavlc_bits <= '0;
      bypass_bins <= '0;
      beat_nonzero <= '0;
      ac_nonzero <= 2'b00;
      group_count <= 7'd0;
      group_bits <= 11'd0;
      dc_count <= 5'd0;
      dc_bits <= 9'd0;
    end else if (half_valid && half_upper) begin
      bypass_bins[half_option] <= bypass_bins[half_option] + 13'(bits);
      beat_nonzero[half_option][half_index] <= count != 5'd0;
      cavlc_bits[half_option] <= cavlc_bits[half_option] + 16'(group_cost) + 16'(dc_cost);
      group_count <= closing ? 7'd0 : count_group;
      group_bits <= closing ? 11'd0 : bits_group;
      dc_count <= half_index == 4'd15 ? 5'd0 : dc_count + 5'(lower_dc_nonzero);
      dc_bits <= half_index == 4'd15 ? 9'd0 : dc_bits + 9'(lower_dc_bits);
      if (size == SIZE_16X16 && count_group != 7'd0) begin
        ac_nonzero[half_option] <= 1'b1;
      end
    end
  end

  // groups in scan order: one beat at 4x4 and 16x16, four at 8x8, and the DC levels of 16x16 last
  logic [63:0][3:0] group;
  logic [1:0] dc_done;
  logic group_active;
  logic [1:0] group_kind;
  logic group_option;
  logic group_any;
  logic [5:0] group_last;
  logic [2:0] chunk;
  logic [1:0] carry_equal;
  logic [2:0] carry_greater;
  logic chunk_final;
  logic group_take;
  logic [1:0] next_kind;
  logic next_option;
  logic [63:0][3:0] next_group;
  logic [63:0] next_nonzero;
  logic [15:0][3:0] head;
  logic dc_pass;

  assign head = fifo[consumed[2:0]];
  assign chunk_final = group_active && chunk == 3'd0;
  assign dc_pass = state == DC_GROUPS;

  always_comb begin
    next_kind = dc_pass ? KIND_DC : size == SIZE_8X8 ? KIND_8X8 : size == SIZE_16X16 ? KIND_AC : KIND_4X4;
    next_option = dc_pass ? dc_done[0] : consumed[4];
    if (dc_pass) begin
      group_take = !dc_done[1];
    end else if (cabac && state == BEATS) begin
      group_take = size == SIZE_8X8 ? fifo_used >= 4'd4 : fifo_used != 4'd0;
    end else begin
      group_take = 1'b0;
    end
    group_take = group_take && (!group_active || chunk_final);
    next_group = group;
    for (int z = 0; z < 64; z++) begin
      logic [5:0] raster;
      raster = ZIGZAG_8X8[z];
      case (next_kind)
        KIND_8X8: begin
          next_group[z] = fifo[{consumed[2], raster[5:4]}][raster[3:0]];
        end
        KIND_4X4: begin
          next_group[z] = z < 16 ? head[ZIGZAG_4X4[z % 16]] : 4'd0;
        end
        KIND_AC: begin
          next_group[z] = z < 15 ? head[ZIGZAG_4X4[(z + 1) % 16]] : 4'd0;
        end
        default: begin
          next_group[z] = z < 16 ? group[16 + 16 * int'(next_option) + int'(BLOCK_OF_RASTER[ZIGZAG_4X4[z % 16]])]
                                 : 4'd0;
        end
      endcase
      next_nonzero[z] = next_group[z] != 4'd0;
    end
  end

  // the group register in three gated parts: the first sixteen entries take every group, the rest 8x8 groups, and
  // at 16x16 entries 16 to 47 shift in the DC level of every beat, so option o's beat k lands in entry 16 + 16o + k
  logic [2:0] group_clk;
  logic [15:0][3:0] group_low;
  logic [31:0][3:0] group_middle;
  logic [15:0][3:0] group_high;

  imd_clock_gate u_group_gate_0 (
    .clk(clk),
    .enable(group_take),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(group_clk[0])
  );

  imd_clock_gate u_group_gate_1 (
    .clk(clk),
    .enable(group_take && (next_kind == KIND_8X8 || next_kind == KIND_AC)),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(group_clk[1])
  );

  imd_clock_gate u_group_gate_2 (
    .clk(clk),
    .enable(group_take && next_kind == KIND_8X8),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(group_clk[2])
  );

  always_ff @(posedge group_clk[0]) begin
    group_low <= next_group[15:0];
  end

  always_ff @(posedge group_clk[1]) begin
    group_middle <= next_kind == KIND_8X8 ? next_group[47:16] : {head[0], group_middle[31:1]};
  end

  always_ff @(posedge group_clk[2]) begin
    group_high <= next_group[63:48];
  end

  assign group = {group_high, group_middle, group_low};

  always_ff @(posedge clk) begin
    if (reset) begin
      group_active <= 1'b0;
    end else if (group_take) begin
      group_active <= 1'b1;
    end else if (chunk_final) begin
      group_active <= 1'b0;
    end
    if (start) begin
      consumed <= 6'd0;
      dc_done <= 2'b00;
    end else if (!cabac) begin
      consumed <= filled;
    end else if (group_take && !dc_pass) begin
      consumed <= consumed + (size == SIZE_8X8 ? 6'd4 : 6'd1);
    end else if (group_take) begin
      dc_done <= {dc_done[0], 1'b1};
    end
    if (group_take) begin
      logic [5:0] last;
      last = 6'd0;
      for (int z = 0; z < 64; z++) begin
        if (next_nonzero[z]) begin
          last = 6'(z);
        end
      end
      group_kind <= next_kind;
      group_option <= next_option;
      group_any <= |next_nonzero;
      group_last <= last;
      chunk <= last[5:3];
    end else if (group_active) begin
      chunk <= chunk - 3'd1;
    end
  end

  // lane stage: eight scan positions a chunk, last chunk first, so the level counts carry downwards
  localparam int LANES = 8;

  logic lane_valid;
  logic lane_option;
  logic lane_wide;
  logic lane_coded;
  logic lane_any;
  logic [2:0] lane_chunk;
  logic [LANES-1:0][3:0] lane_code;
  logic [LANES-1:0] lane_significant;
  logic [LANES-1:0] lane_last;
  logic [LANES-1:0] lane_last_value;
  logic [LANES-1:0][4:0] lane_first;
  logic [LANES-1:0][4:0] lane_rest;

  function automatic logic [1:0] add_equal(input logic [1:0] count, input logic one);
    return count == 2'd3 ? 2'd3 : count + 2'(one);
  endfunction

  function automatic logic [2:0] add_greater(input logic [2:0] count, input logic one);
    return count == 3'd4 ? 3'd4 : count + 3'(one);
  endfunction

  always_ff @(posedge clk) begin
    logic [1:0] equal;
    logic [2:0] greater;
    logic [5:0] limit;
    if (reset) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= group_active;
    end
    limit = group_kind == KIND_8X8 ? 6'd62 : group_kind == KIND_AC ? 6'd13 : 6'd14;
    equal = chunk == group_last[5:3] ? 2'd0 : carry_equal;
    greater = chunk == group_last[5:3] ? 3'd0 : carry_greater;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      logic [5:0] position;
      logic [3:0] code;
      position = {chunk, 3'(lane)};
      code = group[position];
      lane_code[lane] <= code;
      lane_significant[lane] <= group_any && position <= group_last && position <= limit;
      lane_last[lane] <= code != 4'd0 && position <= limit;
      lane_last_value[lane] <= position == group_last;
      // level contexts one-hot, so that the rate lookups need no decoding
      lane_first[lane] <= greater != 3'd0 ? 5'b00001 : 5'b00010 << equal;
      lane_rest[lane] <= 5'b00001 << greater;
      equal = add_equal(equal, code == 4'd1);
      greater = add_greater(greater, code > 4'd1);
    end
    if (group_active) begin
      carry_equal <= equal;
      carry_greater <= greater;
    end
    lane_option <= group_option;
    lane_wide <= group_kind == KIND_8X8;
    lane_coded <= chunk == group_last[5:3];
    lane_any <= group_any;
    lane_chunk <= chunk;
  end

  // bin costs from the snapshot
  logic terms_valid;
  logic terms_option;
  logic [6:0] terms_coded;
  logic [LANES-1:0][11:0] terms;

  function automatic int clip14(input int index);
    return index > 14 ? 14 : index;
  endfunction

  always_ff @(posedge clk) begin
    rate_pair_t [1:0] significant_wide;
    rate_pair_t [1:0] last_wide;
    rate_pair_t coded;
    if (reset) begin
      terms_valid <= 1'b0;
    end else begin
      terms_valid <= lane_valid;
    end
    for (int half = 0; half < 2; half++) begin
      significant_wide[half] = snap_category[CTX_SIGNIFICANT];
      last_wide[half] = snap_category[CTX_LAST];
      for (int index = 1; index < 15; index++) begin
        if (clip14(2 * int'(lane_chunk) + half) == index) begin
          significant_wide[half] = snap_category[CTX_SIGNIFICANT + index];
          last_wide[half] = snap_category[CTX_LAST + index];
        end
      end
    end
    coded = snap_category[CTX_CODED_BLOCK];
    terms_option <= lane_option;
    terms_coded <= !lane_coded ? 7'd0 : bin_rate(coded, lane_any);
    for (int lane = 0; lane < LANES; lane++) begin
      rate_pair_t significant;
      rate_pair_t last;
      rate_pair_t first;
      rate_pair_t rest;
      logic [3:0] code;
      logic [6:0] map_cost;
      logic [6:0] last_cost;
      logic [6:0] first_cost;
      logic [10:0] rest_cost;
      code = lane_code[lane];
      if (lane_wide) begin
        significant = significant_wide[lane / 4];
        last = last_wide[lane / 4];
      end else if (lane_chunk[0]) begin
        significant = snap_category[CTX_SIGNIFICANT + clip14(8 + lane)];
        last = snap_category[CTX_LAST + clip14(8 + lane)];
      end else begin
        significant = snap_category[CTX_SIGNIFICANT + lane];
        last = snap_category[CTX_LAST + lane];
      end
      first = '0;
      rest = '0;
      for (int index = 0; index < 5; index++) begin
        first = first | (lane_first[lane][index] ? snap_category[CTX_LEVEL + index] : '0);
        rest = rest | (lane_rest[lane][index] ? snap_category[CTX_LEVEL + 5 + index] : '0);
      end
      map_cost = !lane_significant[lane] ? 7'd0 : bin_rate(significant, code != 4'd0);
      last_cost = !lane_last[lane] ? 7'd0 : bin_rate(last, lane_last_value[lane]);
      first_cost = code == 4'd0 ? 7'd0 : bin_rate(first, code > 4'd1);
      rest_cost = code < 4'd2 ? 11'd0 : 11'(bin_rate(rest, 1'b1)) * 11'(code - 4'd2) +
                                         (code == 4'd15 ? 11'd0 : 11'(bin_rate(rest, 1'b0)));
      terms[lane] <= 12'(map_cost) + 12'(last_cost) + 12'(first_cost) + 12'(rest_cost);
    end
  end

  // chunk sums by option
  logic [1:0][19:0] coef_cost;

  always_ff @(posedge clk) begin
    logic [14:0] sum;
    sum = 15'(terms_coded);
    for (int lane = 0; lane < LANES; lane++) begin
      sum = sum + 15'(terms[lane]);
    end
    if (start) begin
      coef_cost <= '0;
    end else if (terms_valid) begin
      coef_cost[terms_option] <= coef_cost[terms_option] + 20'(sum);
    end
  end

  // mode bins of each block, one option after the other: neighbours, then codes, then costs
  logic [5:0] mode_block;
  logic [4:0] block_total;
  logic mode_step;
  logic fetch_valid;
  logic fetch_option;
  logic fetch_costed;
  logic mode_valid;
  logic mode_option;
  mode_neighbours_t fetched;
  logic [1:0][14:0] mode_cost;
  logic [1:0][6:0] mode_bits;
  logic modes_done;
  logic [1:0] mode_clk;

  // every block passes, so that the codes shift into place; only the size's blocks are costed
  assign block_total = size == SIZE_4X4 ? 5'd16 : size == SIZE_8X8 ? 5'd4 : 5'd0;
  assign mode_step = state == BEATS && size != SIZE_16X16 && !mode_block[5];
  assign modes_done = (size == SIZE_16X16 || mode_block[5]) && !fetch_valid && !mode_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      mode_valid <= 1'b0;
    end else begin
      fetch_valid <= mode_step;
      mode_valid <= fetch_valid && fetch_costed;
    end
    fetch_option <= mode_block[4];
    fetch_costed <= 5'(mode_block[3:0]) < block_total;
    mode_option <= fetch_option;
    if (start) begin
      mode_block <= 6'd0;
    end else if (mode_step) begin
      mode_block <= mode_block + 6'd1;
    end
    fetched <= mode_neighbours(size, mode_block[3:0], mode_block[4] ? lossless.lmodes : transform.tmodes,
                               transform.left, transform.above, job.avail_left, job.avail_top);
  end

  for (genvar option = 0; option < 2; option++) begin : g_mode
    logic [15:0][3:0] codes;

    imd_clock_gate u_gate (
      .clk(clk),
      .enable(fetch_valid && fetch_option == 1'(option)),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(mode_clk[option])
    );

    always_ff @(posedge mode_clk[option]) begin
      codes <= {mode_code(fetched), codes[15:1]};
    end

    assign mode_codes[option] = codes;
  end

  always_ff @(posedge clk) begin
    rate_pair_t flag;
    rate_pair_t remaining;
    mode_code_t newest;
    logic [8:0] cost;
    flag = snap_header[CTX_MPM_FLAG - CTX_MB_TYPE];
    remaining = snap_header[CTX_REMAINING_MODE - CTX_MB_TYPE];
    newest = mode_codes[mode_option][15];
    cost = 9'(bin_rate(flag, newest.flag));
    if (!newest.flag) begin
      for (int bin = 0; bin < 3; bin++) begin
        cost = cost + 9'(bin_rate(remaining, newest.remaining[bin]));
      end
    end
    if (start) begin
      mode_cost <= '0;
      mode_bits <= '0;
    end else if (mode_valid) begin
      mode_bits[mode_option] <= mode_bits[mode_option] + (newest.flag ? 7'd1 : 7'd4);
      mode_cost[mode_option] <= mode_cost[mode_option] + 15'(cost);
    end
  end

  // header bins that need every beat, then the rates, an option at a time
  logic total_option;
  logic [10:0] header_fixed;
  logic [23:0] rate_transform;
  logic [23:0] rate_lossless;

  assign pipeline_empty = !group_active && !lane_valid && !terms_valid && !half_valid;
  assign beats_done = filled == 6'd32 && (!cabac || consumed == 6'd32) && pipeline_empty && modes_done;

  always_ff @(posedge clk) begin
    logic [10:0] cost;
    logic qp_delta;
    if (start) begin
      total_option <= 1'b0;
    end else if (state == TOTAL) begin
      total_option <= 1'b1;
    end
    qp_delta = total_option && settings.qp != 6'd0;
    cost = 11'(header_rate(CTX_MB_TYPE, size == SIZE_16X16));
    if (size == SIZE_16X16) begin
      cost = cost + 11'd32 + 11'(header_rate(CTX_AC_FLAG, ac_nonzero[total_option]));
    end else begin
      cost = cost + 11'(header_rate(CTX_TRANSFORM_SIZE, size == SIZE_8X8));
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        cost = cost + 11'(header_rate(CTX_CODED_BLOCK_PATTERN, |beat_nonzero[total_option][4 * quadrant +: 4]));
      end
    end
    cost = cost + 11'(header_rate(CTX_QP_DELTA, qp_delta)) + (qp_delta ? {2'd0, qp_delta_bypass(settings.qp), 4'd0}
                                                                    : 11'd0);
    if (state == HEADER) begin
      header_fixed <= cost;
    end
  end

  always_ff @(posedge clk) begin
    logic [23:0] rate;
    logic [15:0] header_bits;
    header_bits = (size == SIZE_16X16 ? 16'd5 : 16'd6) + (total_option ? 16'(qp_delta_bits(settings.qp)) : 16'd1);
    if (cabac) begin
      rate = 24'(coef_cost[total_option]) + 24'(mode_cost[total_option]) + 24'(header_fixed) +
             {7'd0, bypass_bins[total_option], 4'd0};
    end else begin
      rate = {4'd0, 16'(cavlc_bits[total_option] + 16'(mode_bits[total_option]) + header_bits), 4'd0};
    end
    if (state == TOTAL && !total_option) begin
      rate_transform <= rate;
    end
    if (state == TOTAL && total_option) begin
      rate_lossless <= rate;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= settings.entropy ? SNAPSHOT : BEATS;
          end
        end
        SNAPSHOT: begin
          if (reads_issued && pending == 2'b00 && (snapshot_done || partial_done)) begin
            state <= BEATS;
          end
        end
        BEATS: begin
          if (beats_done) begin
            state <= cabac && size == SIZE_16X16 ? RELOAD : HEADER;
          end
        end
        RELOAD: begin
          if (snapshot_done) begin
            state <= DC_GROUPS;
          end
        end
        DC_GROUPS: begin
          if (dc_done[1] && pipeline_empty) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          state <= TOTAL;
        end
        TOTAL: begin
          state <= total_option ? OFFER : HEADER;
        end
        default: begin
          if (cost_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign cost_valid = state == OFFER;
  assign busy = state != IDLE;

  // only the fields that the compare reads are driven
  always_comb begin
    cost_data = '0;
    cost_data.transform.stage2.front.in.job = transform.job;
    cost_data.transform.stage2.front.in.above = transform.above;
    cost_data.transform.stage2.front.size = transform.size;
    cost_data.transform.stage2.front.tmodes = transform.tmodes;
    cost_data.transform.stage2.left.info = transform.left;
    cost_data.transform.distortion = transform.distortion;
    cost_data.transform.right = transform.right;
    cost_data.transform.bottom = transform.bottom;
    cost_data.transform.nonzero_beats = transform.nonzero_beats;
    cost_data.transform.nonzero_count = transform.nonzero_count;
    cost_data.lossless.lmodes = lossless.lmodes;
    cost_data.lossless.right = lossless.right;
    cost_data.lossless.bottom = lossless.bottom;
    cost_data.lossless.nonzero_beats = lossless.nonzero_beats;
    cost_data.lossless.nonzero_count = lossless.nonzero_count;
    cost_data.rate_transform = rate_transform;
    cost_data.rate_lossless = rate_lossless;
  end

endmodule
