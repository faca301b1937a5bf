module imd_ctrl
  import imd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // reset tree
  output logic reset_in,
  output logic reset_front,
  output logic reset_linebuf,
  output logic reset_loop,
  output logic reset_lossless,
  output logic reset_bits,
  output logic reset_out,
  output logic hold_in,
  output logic hold_out,

  // settings
  input  settings_t live_settings,
  output settings_t settings,
  input  logic in_busy,
  input  logic bits_busy,
  input  logic out_busy,
  output logic busy,

  // macroblocks from the input
  input  logic mb_valid,
  output logic mb_ready,
  input  logic [1:0] mb_tile_slot,
  input  logic mb_picture_start,
  output logic tile_release,

  // line buffer fetch
  output logic fetch_valid,
  input  logic fetch_ready,
  output logic [1:0] fetch_plane,
  output logic [7:0] fetch_mb_x,
  output logic [7:0] fetch_mb_y,
  output logic fetch_first_in_row,
  output logic fetch_avail_top,
  output logic fetch_avail_topleft,
  output logic fetch_avail_topright,
  input  logic fetch_done,
  input  top_t fetch_top,

  // issue
  output logic front_in_valid,
  input  logic front_in_ready,
  output front_in_t front_in,

  // dispatch, both units take the record in the same cycle
  input  logic front_out_valid,
  output logic front_out_ready,
  input  front_out_t front_out,
  output logic loop_valid,
  input  logic loop_ready,
  output logic lossless_valid,
  input  logic lossless_ready,
  output stage2_t stage2,

  // compare results
  input  logic final_valid,
  input  final_t final_result,
  input  logic [2:0] coef_release,
  input  logic commit_idle,

  // context initialization
  output logic cabac_init,
  input  logic cabac_init_done
);

  // reset tree, one copy a unit and one for this unit
  logic [7:0] reset_copies;
  logic reset;

  imd_reset #(
    .STAGES(2),
    .COPIES(8),
    .HOLDS(2)
  ) u_reset (
    .clk(clk),
    .reset_n(rst_n),
    .reset(reset_copies),
    .hold({hold_out, hold_in})
  );

  assign reset = reset_copies[0];
  assign reset_in = reset_copies[1];
  assign reset_front = reset_copies[2];
  assign reset_linebuf = reset_copies[3];
  assign reset_loop = reset_copies[4];
  assign reset_lossless = reset_copies[5];
  assign reset_bits = reset_copies[6];
  assign reset_out = reset_copies[7];

  // edge records of a final result
  function automatic edge_t right_edge(logic [1:0] size, logic [15:0][3:0] modes);
    edge_t info;
    info.size = size;
    case (size)
      SIZE_4X4: info.modes = {modes[15], modes[13], modes[7], modes[5]};
      SIZE_8X8: info.modes = {modes[3], modes[3], modes[1], modes[1]};
      default: info.modes = {4{modes[0]}};
    endcase
    return info;
  endfunction

  function automatic edge_t bottom_edge(logic [1:0] size, logic [15:0][3:0] modes);
    edge_t info;
    info.size = size;
    case (size)
      SIZE_4X4: info.modes = {modes[15], modes[14], modes[11], modes[10]};
      SIZE_8X8: info.modes = {modes[3], modes[3], modes[2], modes[2]};
      default: info.modes = {4{modes[0]}};
    endcase
    return info;
  endfunction

  // sequencer
  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    INIT,
    ADMIT,
    ABOVE,
    FETCH,
    TOP,
    OFFER
  } state_t;

  state_t state;
  logic [7:0] mb_x;
  logic [7:0] mb_y;
  logic [7:0] needed_x;
  logic next_first;
  logic first_mb;
  logic [1:0] plane;
  logic [1:0] tile_slot;
  logic [2:0][1:0] coef_used;
  logic [2:0] coef_take;
  logic [4:0] outstanding;
  logic final_seen;
  logic [7:0] final_x;
  logic [7:0] final_y;
  logic above_done;
  logic load_shadow;
  logic admit;
  logic issue;
  logic last_column;
  logic last_row;
  logic [2:0][17:0] above_edges;
  logic above_final;

  assign last_column = mb_x == settings.width_mb - 8'd1;
  assign last_row = mb_y == settings.height_mb - 8'd1;
  assign needed_x = last_column ? mb_x : mb_x + 8'd1;

  // the macroblock above-right, or above in the last column, must have been compared
  // the check is registered, which is safe since the position never changes in the cycle before ADMIT
  always_ff @(posedge clk) begin
    above_final <= mb_y == 8'd0 || final_seen && (final_y >= mb_y || final_y == mb_y - 8'd1 && final_x >= needed_x);
  end

  assign admit = state == ADMIT && mb_valid && above_final;
  assign load_shadow = state == DRAIN && outstanding == 5'd0 && commit_idle;
  assign issue = state == OFFER && front_in_ready;

  assign mb_ready = admit;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      mb_x <= 8'd0;
      mb_y <= 8'd0;
      next_first <= 1'b1;
      first_mb <= 1'b0;
      plane <= 2'd0;
      tile_slot <= 2'd0;
      cabac_init <= 1'b0;
    end else begin
      cabac_init <= load_shadow;
      case (state)
        IDLE: begin
          if (mb_valid) begin
            state <= (next_first || mb_picture_start) ? DRAIN : ADMIT;
          end
        end
        DRAIN: begin
          if (load_shadow) begin
            state <= INIT;
            mb_x <= 8'd0;
            mb_y <= 8'd0;
            next_first <= 1'b0;
            first_mb <= 1'b1;
          end
        end
        INIT: begin
          if (cabac_init_done) begin
            state <= ADMIT;
          end
        end
        ADMIT: begin
          if (admit) begin
            state <= (mb_y == 8'd0) ? FETCH : ABOVE;
            plane <= 2'd0;
            tile_slot <= mb_tile_slot;
          end
        end
        ABOVE: begin
          if (above_done) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (fetch_ready) begin
            state <= TOP;
          end
        end
        TOP: begin
          if (fetch_done) begin
            state <= OFFER;
          end
        end
        OFFER: begin
          if (front_in_ready) begin
            plane <= plane + 2'd1;
            state <= FETCH;
            if (plane == 2'd2) begin
              state <= IDLE;
              first_mb <= 1'b0;
              if (last_column) begin
                mb_x <= 8'd0;
                if (last_row) begin
                  next_first <= 1'b1;
                end else begin
                  mb_y <= mb_y + 8'd1;
                end
              end else begin
                mb_x <= mb_x + 8'd1;
              end
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // shadows, loaded only between pictures
  logic shadow_clk;

  imd_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(load_shadow),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (reset) begin
      settings <= '0;
    end else begin
      settings <= live_settings;
    end
  end

  // credits and counts
  logic final_last_plane;

  assign final_last_plane = final_valid && final_result.job.plane == 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_used <= '0;
      outstanding <= 5'd0;
      final_seen <= 1'b0;
      final_x <= 8'd0;
      final_y <= 8'd0;
      tile_release <= 1'b0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        coef_used[p] <= coef_used[p] + 2'(coef_take[p]) - 2'(coef_release[p]);
      end
      outstanding <= outstanding + 5'(issue) - 5'(final_valid);
      tile_release <= final_last_plane;
      if (load_shadow) begin
        final_seen <= 1'b0;
      end else if (final_last_plane) begin
        final_seen <= 1'b1;
        final_x <= final_result.job.mb_x;
        final_y <= final_result.job.mb_y;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= in_busy || bits_busy || out_busy || state != IDLE || outstanding != 5'd0 || coef_used != '0;
    end
  end

  // neighbour store: one word a column, the bottom edges of the three planes
  logic store_write;
  logic store_read;
  logic [1:0] store_pending;
  logic [1:0][17:0] held_edges;
  logic [127:0] store_data;
  logic [127:0] store_rdata;
  logic [7:0] store_addr;

  assign store_write = final_last_plane;
  assign store_read = state == ABOVE && store_pending == 2'd0 && !above_done && !store_write;
  assign store_addr = store_write ? final_result.job.mb_x : mb_x;
  assign store_data = {74'd0, bottom_edge(final_result.size, final_result.modes), held_edges[1], held_edges[0]};

  always_ff @(posedge clk) begin
    if (final_valid && final_result.job.plane == 2'd0) begin
      held_edges[0] <= bottom_edge(final_result.size, final_result.modes);
    end
    if (final_valid && final_result.job.plane == 2'd1) begin
      held_edges[1] <= bottom_edge(final_result.size, final_result.modes);
    end
  end

  imd_sram_256x128 u_nstore (
    .clk(clk),
    .enable(store_write | store_read),
    .write(store_write),
    .address(store_addr),
    .write_data(store_data),
    .read_data(store_rdata)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      store_pending <= 2'd0;
      above_done <= 1'b0;
    end else begin
      store_pending <= {store_pending[0], store_read};
      above_done <= store_pending[1];
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      above_edges <= '0;
    end else if (store_pending[1]) begin
      above_edges <= store_rdata[53:0];
    end
  end

  // line buffer fetch
  job_t job;

  always_comb begin
    job.plane = plane;
    job.mb_x = mb_x;
    job.mb_y = mb_y;
    job.tile_slot = tile_slot;
    // filled in at dispatch
    job.coef_slot = 1'b0;
    job.first_mb = first_mb;
    job.last_mb = last_column && last_row;
    job.avail_left = mb_x != 8'd0;
    job.avail_top = mb_y != 8'd0;
    job.avail_topright = mb_y != 8'd0 && !last_column;
    job.avail_topleft = mb_x != 8'd0 && mb_y != 8'd0;
  end

  assign fetch_valid = state == FETCH;
  assign fetch_plane = plane;
  assign fetch_mb_x = mb_x;
  assign fetch_mb_y = mb_y;
  assign fetch_first_in_row = mb_x == 8'd0;
  assign fetch_avail_top = job.avail_top;
  assign fetch_avail_topleft = job.avail_topleft;
  assign fetch_avail_topright = job.avail_topright;

  // issue register
  logic issue_clk;

  imd_clock_gate u_issue_gate (
    .clk(clk),
    .enable(state == TOP && fetch_done),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    front_in.job <= job;
    front_in.top <= fetch_top;
    case (plane)
      2'd1: front_in.above <= above_edges[1];
      2'd2: front_in.above <= above_edges[2];
      default: front_in.above <= above_edges[0];
    endcase
  end

  assign front_in_valid = state == OFFER;

  // left plane-macroblocks: the final right column of each plane
  job_t waiting;
  logic [2:0] left_match;
  left_t [2:0] left;

  assign waiting = front_out.in.job;

  for (genvar p = 0; p < 3; p++) begin : g_left
    logic left_clk;
    logic load;
    logic valid;
    left_t record;
    logic [7:0] x;
    logic [7:0] y;

    assign load = final_valid && final_result.job.plane == 2'(p);

    imd_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(left_clk)
    );

    always_ff @(posedge left_clk) begin
      record.info <= right_edge(final_result.size, final_result.modes);
      record.column <= final_result.right;
      x <= final_result.job.mb_x;
      y <= final_result.job.mb_y;
    end

    always_ff @(posedge clk) begin
      if (reset || load_shadow) begin
        valid <= 1'b0;
      end else if (load) begin
        valid <= 1'b1;
      end
    end

    assign left[p] = record;
    assign left_match[p] = valid && x == waiting.mb_x - 8'd1 && y == waiting.mb_y;
  end

  // dispatch waits one cycle after each new record so that its checks come from a flop
  logic dispatch_ok;
  logic dispatch;
  logic left_final;
  logic coef_next;
  logic coef_current;
  left_t left_record;

  always_comb begin
    case (waiting.plane)
      2'd1: begin
        left_final = left_match[1];
        left_record = left[1];
      end
      2'd2: begin
        left_final = left_match[2];
        left_record = left[2];
      end
      default: begin
        left_final = left_match[0];
        left_record = left[0];
      end
    endcase
  end

  assign dispatch = front_out_valid && dispatch_ok && loop_ready && lossless_ready;

  // each plane takes its third of a coefficient slot at dispatch, since only the loop and the lossless pass write it,
  // and gives it back once its own beats are sent and read by its commit
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      coef_take[p] = dispatch && waiting.plane == 2'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_ok <= 1'b0;
      coef_next <= 1'b0;
      coef_current <= 1'b0;
    end else begin
      dispatch_ok <= front_out_valid && !dispatch && (!waiting.avail_left || left_final) &&
                     coef_used[waiting.plane] != 2'd2;
      if (coef_take[0]) begin
        coef_next <= ~coef_next;
        coef_current <= coef_next;
      end
    end
  end

  assign front_out_ready = dispatch_ok && loop_ready && lossless_ready;
  assign loop_valid = front_out_valid && dispatch_ok && lossless_ready;
  assign lossless_valid = front_out_valid && dispatch_ok && loop_ready;

  always_comb begin
    stage2.front = front_out;
    stage2.front.in.job.coef_slot = (waiting.plane == 2'd0) ? coef_next : coef_current;
    stage2.left = left_record;
  end

endmodule
