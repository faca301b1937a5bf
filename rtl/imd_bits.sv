module imd_bits
  import imd_pkg::*;
  import imd_tables_pkg::*;
  import imd_bits_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  settings_t settings,

  // context initialization at picture start, settings already loaded
  input  logic cabac_init,
  output logic cabac_init_done,

  // both options of a plane-macroblock, in the same job order
  input  logic loop_out_valid,
  output logic loop_out_ready,
  input  loop_out_t loop_out,
  input  logic lossless_out_valid,
  output logic lossless_out_ready,
  input  lossless_out_t lossless_out,

  // coefficient buffer read port, granted in the request cycle, data two cycles after a grant
  output logic bits_coef_req,
  output logic bits_coef_option,
  output logic bits_coef_slot,
  output logic [5:0] bits_coef_addr,
  input  logic bits_coef_gnt,
  input  logic bits_coef_rvalid,
  input  logic [255:0] bits_coef_rdata,

  // both rates
  output logic cost_valid,
  input  logic cost_ready,
  output cost_out_t cost_out,

  // chosen option, taken only when its plane's engine is free; a pulse when its commit reads are done
  input  logic commit_valid,
  output logic commit_ready,
  input  commit_t commit,
  output logic [2:0] commit_read_done,
  output logic [2:0] commit_read_slot,
  output logic commit_idle,

  output logic busy
);

  // coefficient read requesters: costing, then the three commit engines
  logic [3:0] coef_req;
  logic [3:0] coef_option;
  logic [3:0] coef_slot;
  logic [3:0][5:0] coef_addr;
  logic [3:0] coef_gnt;
  logic [1:0] pick;
  logic [1:0] turn;
  logic [1:0] granted [2];
  logic [1:0] codes_owner;
  logic codes_valid;
  logic [15:0][3:0] codes;
  logic cost_rvalid;
  logic [2:0] engine_rvalid;

  always_comb begin
    pick = turn;
    for (int k = 3; k >= 0; k--) begin
      if (coef_req[2'(turn + 2'(k))]) begin
        pick = 2'(turn + 2'(k));
      end
    end
  end

  assign bits_coef_req = |coef_req;
  assign bits_coef_option = coef_option[pick];
  assign bits_coef_slot = coef_slot[pick];
  assign bits_coef_addr = coef_addr[pick];

  always_comb begin
    coef_gnt = 4'd0;
    coef_gnt[pick] = bits_coef_req && bits_coef_gnt;
  end

  // costing takes the read data as it comes, and its codes min(|level|, 15) a cycle later like the engines
  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 2'd0;
      codes_valid <= 1'b0;
    end else begin
      if (bits_coef_req && bits_coef_gnt) begin
        turn <= pick + 2'd1;
      end
      codes_valid <= bits_coef_rvalid && granted[1] != 2'd0;
    end
    granted[0] <= pick;
    granted[1] <= granted[0];
    codes_owner <= granted[1];
    for (int p = 0; p < 16; p++) begin
      codes[p] <= level_code(bits_coef_rdata[16 * p +: 16]);
    end
  end

  assign cost_rvalid = bits_coef_rvalid && granted[1] == 2'd0;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      engine_rvalid[p] = codes_valid && codes_owner == 2'(p + 1);
    end
  end

  // context stores and their users
  logic [2:0] store_enable;
  logic [2:0] store_write;
  logic [2:0][4:0] store_addr;
  logic [2:0][63:0] store_wdata;
  logic [2:0][63:0] store_rdata;
  logic [2:0] engine_enable;
  logic [2:0] engine_write;
  logic [2:0][4:0] engine_addr;
  logic [2:0][63:0] engine_wdata;
  logic cost_store_req;
  logic [1:0] cost_store_plane;
  logic [4:0] cost_store_addr;
  logic cost_store_gnt;
  logic init_write;
  logic [4:0] init_addr;
  logic [63:0] init_bytes;

  assign cost_store_gnt = !engine_enable[cost_store_plane] && !init_write;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      store_enable[p] = init_write || engine_enable[p] || cost_store_req && cost_store_plane == 2'(p);
      store_write[p] = init_write || engine_write[p];
      store_addr[p] = init_write ? init_addr : engine_enable[p] ? engine_addr[p] : cost_store_addr;
      store_wdata[p] = init_write ? init_bytes : engine_wdata[p];
    end
  end

  imd_sram_128x64 u_ctx_0 (
    .clk(clk),
    .enable(store_enable[0]),
    .write(store_write[0]),
    .address({2'b00, store_addr[0]}),
    .write_data(store_wdata[0]),
    .read_data(store_rdata[0])
  );

  imd_sram_128x64 u_ctx_1 (
    .clk(clk),
    .enable(store_enable[1]),
    .write(store_write[1]),
    .address({2'b00, store_addr[1]}),
    .write_data(store_wdata[1]),
    .read_data(store_rdata[1])
  );

  imd_sram_128x64 u_ctx_2 (
    .clk(clk),
    .enable(store_enable[2]),
    .write(store_write[2]),
    .address({2'b00, store_addr[2]}),
    .write_data(store_wdata[2]),
    .read_data(store_rdata[2])
  );

  // the costing lag: snapshots taken minus write-backs, per plane
  logic [2:0] snapshot_taken;
  logic [2:0] snapshot_partial;
  logic [2:0] writeback_done;
  logic [2:0][1:0] lag;
  logic [2:0] snapshot_allowed;
  logic [2:0] writeback_allowed;
  logic [2:0] partial_allowed;
  logic drop;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (reset || drop) begin
        lag[p] <= 2'd0;
      end else begin
        lag[p] <= lag[p] + 2'(snapshot_taken[p]) - 2'(writeback_done[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      snapshot_allowed[p] = lag[p] != 2'd2;
      writeback_allowed[p] = lag[p] == 2'd2;
      partial_allowed[p] = lag[p] == 2'd2 || snapshot_partial[p];
    end
  end

  // costing
  logic cost_busy;
  mode_code_t [1:0][15:0] mode_codes;

  imd_bits_cost u_cost (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .settings(settings),
    .loop_valid(loop_out_valid),
    .loop_ready(loop_out_ready),
    .loop_data(loop_out),
    .lossless_valid(lossless_out_valid),
    .lossless_ready(lossless_out_ready),
    .lossless_data(lossless_out),
    .cost_valid(cost_valid),
    .cost_ready(cost_ready),
    .cost_data(cost_out),
    .coef_req(coef_req[0]),
    .coef_option(coef_option[0]),
    .coef_slot(coef_slot[0]),
    .coef_addr(coef_addr[0]),
    .coef_gnt(coef_gnt[0]),
    .coef_rvalid(cost_rvalid),
    .coef_rdata(bits_coef_rdata),
    .coef_codes(codes),
    .store_req(cost_store_req),
    .store_plane(cost_store_plane),
    .store_addr(cost_store_addr),
    .store_gnt(cost_store_gnt),
    .store_rdata(store_rdata[cost_store_plane]),
    .snapshot_allowed(snapshot_allowed),
    .snapshot_taken(snapshot_taken),
    .snapshot_partial(snapshot_partial),
    .mode_codes(mode_codes),
    .busy(cost_busy)
  );

  // commit engines, one a plane
  logic [2:0] request_ready;
  logic [2:0] engine_active;

  assign commit_ready = request_ready[commit.job.plane];

  for (genvar p = 0; p < 3; p++) begin : g_plane
    imd_bits_commit #(
      .PLANE(2'(p))
    ) u_commit (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .settings(settings),
      .request_valid(commit_valid && commit.job.plane == 2'(p)),
      .request_ready(request_ready[p]),
      .request(commit),
      .request_codes(mode_codes[commit.lossless]),
      .coef_req(coef_req[p + 1]),
      .coef_option(coef_option[p + 1]),
      .coef_slot(coef_slot[p + 1]),
      .coef_addr(coef_addr[p + 1]),
      .coef_gnt(coef_gnt[p + 1]),
      .coef_rvalid(engine_rvalid[p]),
      .coef_codes(codes),
      .store_enable(engine_enable[p]),
      .store_write(engine_write[p]),
      .store_addr(engine_addr[p]),
      .store_wdata(engine_wdata[p]),
      .store_rdata(store_rdata[p]),
      .writeback_allowed(writeback_allowed[p]),
      .partial_allowed(partial_allowed[p]),
      .writeback_done(writeback_done[p]),
      .drop(drop),
      .read_done(commit_read_done[p]),
      .read_slot(commit_read_slot[p]),
      .active(engine_active[p])
    );
  end

  // initialization, one context a cycle into all three stores
  typedef enum logic [1:0] {
    INIT_IDLE,
    INIT_WAIT,
    INIT_RUN
  } init_state_t;

  init_state_t init_state;
  logic [7:0] init_index;
  logic [1:0] init_valid;
  logic [7:0] init_stage_index [2];
  logic signed [7:0] init_m;
  logic [7:0] init_n;
  logic [5:0] slice_qp;
  logic signed [14:0] init_product;
  logic [7:0] init_n_delayed;

  assign drop = init_state == INIT_WAIT && engine_active == 3'd0 && !cost_busy;
  assign slice_qp = settings.qp < 6'd12 ? 6'd0 : settings.qp - 6'd12;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_state <= INIT_IDLE;
      init_index <= 8'd0;
      init_valid <= 2'd0;
      cabac_init_done <= 1'b0;
    end else begin
      cabac_init_done <= init_write && init_addr == 5'd21;
      init_valid <= {init_valid[0], init_state == INIT_RUN};
      case (init_state)
        INIT_IDLE: begin
          if (cabac_init) begin
            init_state <= INIT_WAIT;
          end
        end
        INIT_WAIT: begin
          init_index <= 8'd0;
          if (drop) begin
            init_state <= INIT_RUN;
          end
        end
        default: begin
          init_index <= init_index + 8'd1;
          if (init_index == 8'd175) begin
            init_state <= INIT_IDLE;
          end
        end
      endcase
    end
  end

  // table, product, then the state of clause 9.3.1.1
  always_ff @(posedge clk) begin
    init_stage_index[0] <= init_index;
    init_stage_index[1] <= init_stage_index[0];
    if (init_index < 8'(CONTEXT_COUNT)) begin
      init_m <= CONTEXT_INIT_M[init_index];
      init_n <= CONTEXT_INIT_N[init_index];
    end else begin
      init_m <= 8'sd0;
      init_n <= 8'd0;
    end
    init_product <= init_m * $signed({1'b0, slice_qp});
    init_n_delayed <= init_n;
  end

  always_ff @(posedge clk) begin
    logic signed [15:0] pre_state;
    logic [7:0] value;
    pre_state = 16'(init_product >>> 4) + $signed({8'd0, init_n_delayed});
    if (pre_state < 16'sd1) begin
      pre_state = 16'sd1;
    end
    if (pre_state > 16'sd126) begin
      pre_state = 16'sd126;
    end
    if (pre_state <= 16'sd63) begin
      value = {2'b00, 6'(16'sd63 - pre_state)};
    end else begin
      value = {2'b01, 6'(pre_state - 16'sd64)};
    end
    if (init_stage_index[1] >= 8'(CONTEXT_COUNT)) begin
      value = 8'd0;
    end
    // eight contexts make a word, written the cycle after the eighth while the next one shifts in
    if (init_valid[1]) begin
      init_bytes <= {value, init_bytes[63:8]};
    end
    init_write <= !reset && init_valid[1] && init_stage_index[1][2:0] == 3'd7;
    init_addr <= init_stage_index[1][7:3];
  end

  // checks

  // costings and landed write-backs are numbered per plane from the picture's initialization. Costing n
  // must read the store with commits 0 to n - 2 landed, and commit m must not write before costing m + 1
  // has read the store (its first part, for the partial write-back of a 16x16 commit)
  logic [2:0][15:0] costing_number;
  logic [2:0][15:0] landed_number;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (reset || drop) begin
        costing_number[p] <= 16'd0;
        landed_number[p] <= 16'd0;
      end else begin
        costing_number[p] <= costing_number[p] + 16'(snapshot_taken[p]);
        landed_number[p] <= landed_number[p] + 16'(writeback_done[p]);
      end
      if (!reset && cost_store_req && cost_store_gnt && cost_store_plane == 2'(p)) begin
        assert (landed_number[p] == (costing_number[p] == 16'd0 ? 16'd0 : costing_number[p] - 16'd1));
      end
      if (!reset && engine_write[p]) begin
        assert (costing_number[p] + 16'(snapshot_partial[p]) >= landed_number[p] + 16'd2);
      end
    end
  end

  assign commit_idle = engine_active == 3'd0 && init_state == INIT_IDLE;
  assign busy = cost_busy || engine_active != 3'd0 || init_state != INIT_IDLE;

endmodule
