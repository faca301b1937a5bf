module imd_out
  import imd_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic hold,
  input  logic scan_en,
  input  settings_t settings,

  // both options with their rates
  input  logic cost_valid,
  output logic cost_ready,
  input  cost_out_t cost_out,

  // coefficient writes, never refused
  input  logic loop_coef_we,
  input  logic loop_coef_slot,
  input  logic [5:0] loop_coef_addr,
  input  logic [255:0] loop_coef_wdata,
  input  logic lossless_coef_we,
  input  logic lossless_coef_slot,
  input  logic [5:0] lossless_coef_addr,
  input  logic [255:0] lossless_coef_wdata,

  // estimator reads, granted in the request cycle, data two cycles after a grant
  input  logic bits_coef_req,
  input  logic bits_coef_option,
  input  logic bits_coef_slot,
  input  logic [5:0] bits_coef_addr,
  output logic bits_coef_gnt,
  output logic bits_coef_rvalid,
  output logic [255:0] bits_coef_rdata,

  // chosen option to the estimator, and the end of its commit reads
  output logic commit_valid,
  input  logic commit_ready,
  output commit_t commit,
  input  logic [2:0] commit_read_done,
  input  logic [2:0] commit_read_slot,
  input  logic bits_commit_idle,
  output logic commit_idle,

  // final result, taken by every receiver in its cycle
  output logic final_valid,
  output final_t final_result,

  // a plane's part of a coefficient slot sent and committed
  output logic [2:0] coef_release,

  // coefficient stream
  output logic [255:0] coef_data,
  output logic coef_valid,
  input  logic coef_ready,
  output logic coef_first,
  output logic coef_last,

  // side stream
  output logic [63:0] side_data,
  output logic side_valid,
  input  logic side_ready,
  output logic side_first,

  output logic [31:0] mb_count,
  output logic busy
);

  // the estimator holds the record until the emit takes it
  typedef enum logic [2:0] {
    IDLE,
    TRANSFORM_LOW,
    TRANSFORM_HIGH,
    LOSSLESS_LOW,
    LOSSLESS_HIGH,
    LOSSLESS_SUM,
    DECIDE,
    EMIT
  } state_t;

  state_t state;
  job_t job;
  logic [1:0] size;
  logic [15:0][3:0] tmodes;
  logic [15:0][3:0] lmodes;

  assign job = cost_out.transform.stage2.front.in.job;
  assign size = cost_out.transform.stage2.front.size;
  assign tmodes = cost_out.transform.stage2.front.tmodes;
  assign lmodes = cost_out.lossless.lmodes;

  // J = D + ((LAMBDA * R) >> 8), one 16x12 product a cycle from a factor chosen a cycle ahead
  logic [11:0] factor;
  logic [27:0] product;
  logic [39:0] weighted;
  logic [32:0] transform_cost;
  logic lossless;

  always_ff @(posedge clk) begin
    case (state)
      IDLE: factor <= cost_out.rate_transform[11:0];
      TRANSFORM_LOW: factor <= cost_out.rate_transform[23:12];
      TRANSFORM_HIGH: factor <= cost_out.rate_lossless[11:0];
      default: factor <= cost_out.rate_lossless[23:12];
    endcase
    product <= settings.lambda * factor;
    case (state)
      TRANSFORM_HIGH, LOSSLESS_HIGH: begin
        weighted <= {12'd0, product};
      end
      LOSSLESS_LOW, LOSSLESS_SUM: begin
        weighted <= weighted + {product, 12'd0};
      end
      default: begin
      end
    endcase
    if (state == LOSSLESS_HIGH) begin
      transform_cost <= {1'b0, cost_out.transform.distortion} + {1'b0, weighted[39:8]};
    end
    if (state == DECIDE) begin
      lossless <= settings.lossless_en && {1'b0, weighted[39:8]} < transform_cost;
    end
  end

  // side beats of the chosen option, the zero fields left out of the buffer
  localparam int SIDE_PAIRS = 6;
  localparam int JOBS = 8;

  typedef struct packed {
    logic [15:0][3:0] modes;
    logic [8:0] count;
    logic [15:0] beats;
    logic entropy;
    logic first_mb;
    logic [7:0] mb_y;
    logic [7:0] mb_x;
    logic [1:0] plane;
    logic [1:0] size;
    logic lossless;
    logic [5:0] qp;
  } side_t;

  side_t side_entry;
  logic [15:0][3:0] modes;

  assign modes = lossless ? lmodes : tmodes;

  always_comb begin
    side_entry.qp = lossless ? 6'd0 : settings.qp;
    side_entry.lossless = lossless;
    side_entry.size = size;
    side_entry.plane = job.plane;
    side_entry.mb_x = job.mb_x;
    side_entry.mb_y = job.mb_y;
    side_entry.first_mb = job.first_mb;
    side_entry.entropy = settings.entropy;
    side_entry.beats = lossless ? cost_out.lossless.nonzero_beats : cost_out.transform.nonzero_beats;
    side_entry.count = lossless ? cost_out.lossless.nonzero_count : cost_out.transform.nonzero_count;
    for (int k = 0; k < 16; k++) begin
      side_entry.modes[k] = size == SIZE_4X4 || size == SIZE_8X8 && k < 4 || k == 0 ? modes[k] : 4'd0;
    end
  end

  // the emit waits for the plane's commit engine, which takes the request in the same cycle
  logic room;
  logic emit;
  logic [2:0] side_used;
  logic [3:0] jobs_used;

  assign room = state == EMIT && side_used != 3'(SIDE_PAIRS) && jobs_used != 4'(JOBS);
  assign emit = room && commit_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (cost_valid) begin
            state <= TRANSFORM_LOW;
          end
        end
        TRANSFORM_LOW: begin
          state <= TRANSFORM_HIGH;
        end
        TRANSFORM_HIGH: begin
          state <= LOSSLESS_LOW;
        end
        LOSSLESS_LOW: begin
          state <= LOSSLESS_HIGH;
        end
        LOSSLESS_HIGH: begin
          state <= LOSSLESS_SUM;
        end
        LOSSLESS_SUM: begin
          state <= DECIDE;
        end
        DECIDE: begin
          state <= EMIT;
        end
        default: begin
          if (emit) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // the estimator lets the record go with the emit, so the final result is taken in that cycle
  assign cost_ready = emit;
  assign final_valid = emit;
  assign commit_valid = room;

  always_comb begin
    final_result.job = job;
    final_result.lossless = lossless;
    final_result.size = size;
    final_result.modes = modes;
    final_result.right = lossless ? cost_out.lossless.right : cost_out.transform.right;
    final_result.bottom = lossless ? cost_out.lossless.bottom : cost_out.transform.bottom;
    commit.job = job;
    commit.lossless = lossless;
    commit.size = size;
    commit.modes = modes;
    commit.above = cost_out.transform.stage2.front.in.above;
    commit.left = cost_out.transform.stage2.left.info;
  end

  // side buffer of beat pairs, a clock gate per pair, then the output register
  side_t side_buffer [SIDE_PAIRS];
  logic [2:0] side_read;
  logic [2:0] side_write;
  logic side_out_valid;
  logic side_out_second;
  logic side_take;
  logic side_load;
  logic side_half;
  logic side_counted;
  side_t side_head;
  logic [63:0] side_next;
  logic side_clk;

  for (genvar pair = 0; pair < SIDE_PAIRS; pair++) begin : g_side
    logic gated_clk;
    side_t entry;

    imd_clock_gate u_gate (
      .clk(clk),
      .enable(emit && side_write == 3'(pair)),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= side_entry;
    end

    assign side_buffer[pair] = entry;
  end

  // the output register reloads only when empty, so the late ready input reaches the valid flag alone
  assign side_take = side_valid && side_ready;
  assign side_load = side_used != 3'd0 && !side_out_valid;
  assign side_head = side_buffer[side_read];
  assign side_next = side_half ? side_head.modes : {7'd0, side_head.count, side_head.beats, 3'd0, side_head.entropy,
                                                    side_head.first_mb, side_head.mb_y, side_head.mb_x, side_head.plane,
                                                    side_head.size, side_head.lossless, side_head.qp};

  always_ff @(posedge clk) begin
    if (reset) begin
      side_read <= 3'd0;
      side_write <= 3'd0;
      side_used <= 3'd0;
      side_half <= 1'b0;
      side_out_valid <= 1'b0;
      side_out_second <= 1'b0;
      side_counted <= 1'b0;
      mb_count <= 32'd0;
    end else begin
      if (emit) begin
        side_write <= side_write == 3'(SIDE_PAIRS - 1) ? 3'd0 : side_write + 3'd1;
      end
      if (side_load) begin
        side_half <= ~side_half;
        if (side_half) begin
          side_read <= side_read == 3'(SIDE_PAIRS - 1) ? 3'd0 : side_read + 3'd1;
        end
      end
      side_used <= side_used + 3'(emit) - 3'(side_load && side_half);
      if (side_load) begin
        side_out_valid <= 1'b1;
      end else if (side_take) begin
        side_out_valid <= 1'b0;
      end
      if (side_load) begin
        side_out_second <= side_half;
      end
      side_counted <= side_take && side_out_second;
      if (side_counted) begin
        mb_count <= mb_count + 32'd1;
      end
    end
  end

  imd_clock_gate u_side_gate (
    .clk(clk),
    .enable(side_load),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_data <= side_next;
    side_first <= !side_half;
  end

  assign side_valid = side_out_valid && !hold;

  // plane-macroblocks waiting to stream, option, slot and plane
  logic [3:0] job_queue [JOBS];
  logic [2:0] job_read;
  logic [2:0] job_write;
  logic [3:0] head;
  logic [3:0] beat;
  logic stream_req;
  logic stream_gnt;
  logic [1:0] stream_pending;
  logic [1:0] read_lane [2];
  logic [1:0] read_plane [2];
  logic [1:0] stream_first;
  logic [1:0] stream_end;
  logic out_valid;
  logic out_slot;
  logic [1:0] out_plane;
  logic out_clk;
  logic stream_take;
  logic [3:0][255:0] read_data;
  logic [255:0] stream_data;

  assign head = job_queue[job_read];

  always_ff @(posedge clk) begin
    if (emit) begin
      job_queue[job_write] <= {lossless, job.coef_slot, job.plane};
    end
  end

  // one beat in flight and none waiting, so a returning beat always finds the output register free
  assign stream_take = coef_valid && coef_ready;
  assign stream_req = jobs_used != 4'd0 && !out_valid && stream_pending == 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_read <= 3'd0;
      job_write <= 3'd0;
      jobs_used <= 4'd0;
      beat <= 4'd0;
      stream_pending <= 2'b00;
    end else begin
      if (emit) begin
        job_write <= job_write + 3'd1;
      end
      if (stream_gnt) begin
        beat <= beat + 4'd1;
        if (beat == 4'd15) begin
          job_read <= job_read + 3'd1;
        end
      end
      jobs_used <= jobs_used + 4'(emit) - 4'(stream_gnt && beat == 4'd15);
      stream_pending <= {stream_pending[0], stream_gnt};
    end
  end

  always_ff @(posedge clk) begin
    stream_first[0] <= beat == 4'd0;
    stream_first[1] <= stream_first[0];
    stream_end[0] <= beat == 4'd15;
    stream_end[1] <= stream_end[0];
  end

  assign stream_data = read_data[read_lane[1]];

  // output register, cleared by the registered reset
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (stream_pending[1]) begin
      out_valid <= 1'b1;
    end else if (stream_take) begin
      out_valid <= 1'b0;
    end
  end

  imd_clock_gate u_out_gate (
    .clk(clk),
    .enable(stream_pending[1]),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    coef_data <= stream_data;
    coef_first <= stream_first[1];
    coef_last <= stream_end[1];
    out_slot <= read_lane[1][0];
    out_plane <= read_plane[1];
  end

  assign coef_valid = out_valid && !hold;

  // coefficient buffers, writes first, then the estimator, then the stream
  logic [3:0] macro_write;
  logic [3:0] macro_bits;
  logic [3:0] macro_stream;
  logic [1:0] bits_pending;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_write[m] = m < 2 ? loop_coef_we && loop_coef_slot == m[0] : lossless_coef_we && lossless_coef_slot == m[0];
      macro_bits[m] = bits_coef_req && {bits_coef_option, bits_coef_slot} == 2'(m);
      macro_stream[m] = stream_gnt && head[3:2] == 2'(m);
    end
  end

  // one read a cycle over the four macros, so both readers share one data multiplexer
  assign bits_coef_gnt = bits_coef_req && !macro_write[{bits_coef_option, bits_coef_slot}];
  assign stream_gnt = stream_req && !bits_coef_req && !macro_write[head[3:2]];

  logic [3:0] macro_enable;
  logic [3:0][5:0] macro_address;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_enable[m] = macro_write[m] || macro_bits[m] || macro_stream[m];
      if (macro_write[m]) begin
        macro_address[m] = m < 2 ? loop_coef_addr : lossless_coef_addr;
      end else if (macro_bits[m]) begin
        macro_address[m] = bits_coef_addr;
      end else begin
        macro_address[m] = {head[1:0], beat};
      end
    end
  end

  imd_sram_64x256 u_coef_0_0 (
    .clk(clk),
    .enable(macro_enable[0]),
    .write(macro_write[0]),
    .address(macro_address[0]),
    .write_data(loop_coef_wdata),
    .read_data(read_data[0])
  );

  imd_sram_64x256 u_coef_0_1 (
    .clk(clk),
    .enable(macro_enable[1]),
    .write(macro_write[1]),
    .address(macro_address[1]),
    .write_data(loop_coef_wdata),
    .read_data(read_data[1])
  );

  imd_sram_64x256 u_coef_1_0 (
    .clk(clk),
    .enable(macro_enable[2]),
    .write(macro_write[2]),
    .address(macro_address[2]),
    .write_data(lossless_coef_wdata),
    .read_data(read_data[2])
  );

  imd_sram_64x256 u_coef_1_1 (
    .clk(clk),
    .enable(macro_enable[3]),
    .write(macro_write[3]),
    .address(macro_address[3]),
    .write_data(lossless_coef_wdata),
    .read_data(read_data[3])
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      bits_pending <= 2'b00;
    end else begin
      bits_pending <= {bits_pending[0], bits_coef_gnt};
    end
    read_lane[0] <= bits_coef_req ? {bits_coef_option, bits_coef_slot} : head[3:2];
    read_lane[1] <= read_lane[0];
    read_plane[0] <= head[1:0];
    read_plane[1] <= read_plane[0];
  end

  assign bits_coef_rvalid = bits_pending[1];
  assign bits_coef_rdata = read_data[read_lane[1]];

  // release of each plane's part of a slot once it is sent and its commit reads are done
  logic [1:0][2:0] sent;
  logic [1:0][2:0] committed;
  logic [1:0][2:0] part_done;
  logic [2:0] release_slot;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      part_done[s] = sent[s] & committed[s];
    end
    for (int p = 0; p < 3; p++) begin
      release_slot[p] = !part_done[0][p];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sent <= '0;
      committed <= '0;
      coef_release <= 3'd0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        coef_release[p] <= part_done[0][p] || part_done[1][p];
        for (int s = 0; s < 2; s++) begin
          if ((part_done[0][p] || part_done[1][p]) && release_slot[p] == s[0]) begin
            sent[s][p] <= 1'b0;
            committed[s][p] <= 1'b0;
          end else begin
            if (stream_take && coef_last && out_slot == s[0] && out_plane == 2'(p)) begin
              sent[s][p] <= 1'b1;
            end
            if (commit_read_done[p] && commit_read_slot[p] == s[0]) begin
              committed[s][p] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // checks

  logic [3:0] coef_sent;
  logic side_sent;

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_sent <= 4'd0;
      side_sent <= 1'b0;
    end else begin
      coef_sent <= coef_sent + 4'(stream_take);
      side_sent <= side_sent ^ side_take;
    end
    if (!reset) begin
      // beats are counted at the ports from the reset, so a plane-macroblock resumed after a reset fails here
      assert (!coef_valid || coef_first == (coef_sent == 4'd0) && coef_last == (coef_sent == 4'd15));
      assert (!side_valid || side_first == !side_sent);
    end
  end

  assign commit_idle = bits_commit_idle && state == IDLE && !cost_valid;
  assign busy = state != IDLE || side_used != 3'd0 || side_out_valid || jobs_used != 4'd0 || stream_pending != 2'b00 ||
                out_valid || sent != '0 || committed != '0;

endmodule
