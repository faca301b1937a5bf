module imd_in (
  input  logic clk,
  input  logic reset,
  input  logic hold,
  input  logic scan_en,
  input  logic enable,

  // macroblock stream
  input  logic [127:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic s_axis_tlast,
  input  logic s_axis_tuser,

  // status, format_error held high for two cycles
  output logic format_error,
  output logic busy,

  // complete macroblocks, oldest first
  output logic mb_valid,
  input  logic mb_ready,
  output logic [1:0] mb_tile_slot,
  output logic mb_picture_start,

  // slot release, oldest first
  input  logic tile_release,

  // tile read ports: gnt in the request cycle, rvalid and the port's rdata two cycles later; each plane's buffer
  // takes one read or write a cycle, so readers of different planes are granted in the same cycle
  input  logic loop_tile_req,
  input  logic [1:0] loop_tile_plane,
  input  logic [5:0] loop_tile_addr,
  output logic loop_tile_gnt,
  output logic loop_tile_rvalid,
  output logic [255:0] loop_tile_rdata,
  input  logic lossless_tile_req,
  input  logic [1:0] lossless_tile_plane,
  input  logic [5:0] lossless_tile_addr,
  output logic lossless_tile_gnt,
  output logic lossless_tile_rvalid,
  output logic [255:0] lossless_tile_rdata,
  input  logic front_tile_req,
  input  logic [1:0] front_tile_plane,
  input  logic [5:0] front_tile_addr,
  output logic front_tile_gnt,
  output logic front_tile_rvalid,
  output logic [255:0] front_tile_rdata
);

  localparam int QUEUE_DEPTH = 3;
  localparam int SLOTS = 4;

  // input handshake
  logic fire;
  logic discard;
  logic [6:0] beat_count;
  logic [6:0] count_next;
  logic [1:0] fill_slot;
  logic [2:0] slots_used;
  logic [1:0] queue_count;
  logic starts_mb;
  logic takes_beat;
  logic ready;

  assign fire = s_axis_tvalid & s_axis_tready;
  assign s_axis_tready = ready & ~hold;

  // after a core reset beats are dropped up to one with tuser, which starts a macroblock
  assign takes_beat = fire & (~discard | s_axis_tuser);
  assign starts_mb = takes_beat & (beat_count == 7'd0);
  assign count_next = (beat_count == 7'd95) ? 7'd0 : beat_count + 7'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      discard <= 1'b1;
      beat_count <= 7'd0;
      fill_slot <= 2'd0;
    end else if (takes_beat) begin
      discard <= 1'b0;
      beat_count <= count_next;
      if (beat_count == 7'd95) begin
        fill_slot <= fill_slot + 2'd1;
      end
    end
  end

  // beat register, the lane check done on the way in
  logic beat_valid;
  logic [6:0] beat_index;
  logic [1:0] beat_slot;
  logic beat_last;
  logic beat_first;
  logic beat_lane_error;
  logic [79:0] beat_samples;
  logic beat_clk;
  logic [79:0] port_samples;
  logic port_lane_error;

  always_comb begin
    port_lane_error = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      port_samples[10*lane +: 10] = s_axis_tdata[16*lane +: 10];
      port_lane_error = port_lane_error | (|s_axis_tdata[16*lane+10 +: 6]);
    end
  end

  imd_clock_gate u_beat_gate (
    .clk(clk),
    .enable(takes_beat),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_index <= beat_count;
    beat_slot <= fill_slot;
    beat_last <= s_axis_tlast;
    beat_first <= s_axis_tuser;
    beat_lane_error <= port_lane_error;
    beat_samples <= port_samples;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= takes_beat;
    end
  end

  // format check
  logic last_error;
  logic error_now;
  logic [1:0] error_hold;

  assign last_error = beat_last ^ (beat_index == 7'd95);
  assign error_now = beat_valid & (beat_lane_error | last_error);

  always_ff @(posedge clk) begin
    if (reset) begin
      error_hold <= 2'd0;
    end else begin
      error_hold <= {error_hold[0], error_now};
    end
  end

  assign format_error = |error_hold;

  // first half of a tile word
  logic [79:0] half;
  logic half_clk;

  imd_clock_gate u_half_gate (
    .clk(clk),
    .enable(beat_valid & ~beat_index[0]),
    .reset(reset),
    .scan_en(scan_en),
    .gated_clk(half_clk)
  );

  always_ff @(posedge half_clk) begin
    half <= beat_samples;
  end

  // write queue of 10-bit samples, widened to the tile word at the macro
  logic push;
  logic pop;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [1:0] read_next;
  logic [QUEUE_DEPTH-1:0][1:0] entry_plane;
  logic [QUEUE_DEPTH-1:0][5:0] entry_addr;
  logic [QUEUE_DEPTH-1:0] entry_last;
  logic [QUEUE_DEPTH-1:0][159:0] entry_data;
  logic [1:0] head_plane;
  logic [5:0] head_addr;
  logic head_last;
  logic [159:0] head_samples;
  logic [255:0] head_data;
  logic head_valid;

  assign push = beat_valid & beat_index[0];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [1:0] plane;
    logic [5:0] addr;
    logic last;
    logic [159:0] data;

    imd_clock_gate u_gate (
      .clk(clk),
      .enable(push && queue_write == 2'(i)),
      .reset(reset),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      plane <= beat_index[6:5];
      addr <= {beat_slot, beat_index[4:1]};
      last <= beat_index == 7'd95;
      data <= {beat_samples, half};
    end

    assign entry_plane[i] = plane;
    assign entry_addr[i] = addr;
    assign entry_last[i] = last;
    assign entry_data[i] = data;
  end

  always_comb begin
    case (queue_read)
      2'd1: begin
        head_addr = entry_addr[1];
        head_last = entry_last[1];
        head_samples = entry_data[1];
      end
      2'd2: begin
        head_addr = entry_addr[2];
        head_last = entry_last[2];
        head_samples = entry_data[2];
      end
      default: begin
        head_addr = entry_addr[0];
        head_last = entry_last[0];
        head_samples = entry_data[0];
      end
    endcase
    for (int i = 0; i < 16; i++) begin
      head_data[16*i +: 16] = {6'd0, head_samples[10*i +: 10]};
    end
  end

  assign head_valid = queue_count != 2'd0;
  assign read_next = (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (push) begin
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= read_next;
      end
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  // the head plane is kept in a flop of its own, since the grants depend on it
  logic [1:0] remaining;

  assign remaining = queue_count - 2'(pop);

  always_ff @(posedge clk) begin
    if (remaining == 2'd0) begin
      head_plane <= beat_index[6:5];
    end else if (pop) begin
      case (read_next)
        2'd1: head_plane <= entry_plane[1];
        2'd2: head_plane <= entry_plane[2];
        default: head_plane <= entry_plane[0];
      endcase
    end
  end

  // arbiter of each plane's buffer: loop, then the queued write, then lossless, then front; a reader waits only
  // for a reader or the write of its own plane
  logic loop_blocks_lossless;
  logic loop_blocks_front;
  logic read_lossless;
  logic read_front;

  assign pop = head_valid & ~(loop_tile_req & (loop_tile_plane == head_plane));
  assign loop_blocks_lossless = loop_tile_req & (loop_tile_plane == lossless_tile_plane);
  assign loop_blocks_front = loop_tile_req & (loop_tile_plane == front_tile_plane);
  assign read_lossless = lossless_tile_req & ~loop_blocks_lossless & ~(pop & (head_plane == lossless_tile_plane));
  assign read_front = front_tile_req & ~loop_blocks_front & ~(pop & (head_plane == front_tile_plane))
                      & ~(read_lossless & (lossless_tile_plane == front_tile_plane));

  assign loop_tile_gnt = loop_tile_req;
  assign lossless_tile_gnt = read_lossless;
  assign front_tile_gnt = read_front;

  // tile buffers
  logic [2:0] tile_enable;
  logic [2:0] tile_write;
  logic [2:0][5:0] tile_addr;
  logic [2:0][255:0] tile_data;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      tile_write[p] = pop & (head_plane == 2'(p));
      tile_enable[p] = tile_write[p] | (loop_tile_req & (loop_tile_plane == 2'(p)))
                       | (read_lossless & (lossless_tile_plane == 2'(p))) | (read_front & (front_tile_plane == 2'(p)));
      if (tile_write[p]) begin
        tile_addr[p] = head_addr;
      end else if (loop_tile_req & (loop_tile_plane == 2'(p))) begin
        tile_addr[p] = loop_tile_addr;
      end else if (lossless_tile_req & (lossless_tile_plane == 2'(p))) begin
        tile_addr[p] = lossless_tile_addr;
      end else begin
        tile_addr[p] = front_tile_addr;
      end
    end
  end

  imd_sram_64x256 u_tile_0 (
    .clk(clk),
    .enable(tile_enable[0]),
    .write(tile_write[0]),
    .address(tile_addr[0]),
    .write_data(head_data),
    .read_data(tile_data[0])
  );

  imd_sram_64x256 u_tile_1 (
    .clk(clk),
    .enable(tile_enable[1]),
    .write(tile_write[1]),
    .address(tile_addr[1]),
    .write_data(head_data),
    .read_data(tile_data[1])
  );

  imd_sram_64x256 u_tile_2 (
    .clk(clk),
    .enable(tile_enable[2]),
    .write(tile_write[2]),
    .address(tile_addr[2]),
    .write_data(head_data),
    .read_data(tile_data[2])
  );

  // read return, each reader's data from the buffer of the plane that it read
  logic [1:0][2:0] return_owner;
  logic [1:0][1:0] loop_return_plane;
  logic [1:0][1:0] lossless_return_plane;
  logic [1:0][1:0] front_return_plane;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_owner <= '0;
    end else begin
      return_owner <= {return_owner[0], {read_front, read_lossless, loop_tile_req}};
    end
  end

  always_ff @(posedge clk) begin
    loop_return_plane <= {loop_return_plane[0], loop_tile_plane};
    lossless_return_plane <= {lossless_return_plane[0], lossless_tile_plane};
    front_return_plane <= {front_return_plane[0], front_tile_plane};
  end

  assign loop_tile_rvalid = return_owner[1][0];
  assign lossless_tile_rvalid = return_owner[1][1];
  assign front_tile_rvalid = return_owner[1][2];

  function automatic logic [255:0] plane_data(input logic [2:0][255:0] data, input logic [1:0] plane);
    case (plane)
      2'd1: return data[1];
      2'd2: return data[2];
      default: return data[0];
    endcase
  endfunction

  assign loop_tile_rdata = plane_data(tile_data, loop_return_plane[1]);
  assign lossless_tile_rdata = plane_data(tile_data, lossless_return_plane[1]);
  assign front_tile_rdata = plane_data(tile_data, front_return_plane[1]);

  // slots: filled in order, handed out in order, released in order
  logic [1:0] issue_slot;
  logic [2:0] slots_complete;
  logic [SLOTS-1:0] slot_first;
  logic mb_done;
  logic mb_take;

  assign mb_done = pop & head_last;
  assign mb_take = mb_valid & mb_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      slots_used <= 3'd0;
      slots_complete <= 3'd0;
      issue_slot <= 2'd0;
    end else begin
      slots_used <= slots_used + 3'(starts_mb) - 3'(tile_release);
      slots_complete <= slots_complete + 3'(mb_done) - 3'(mb_take);
      if (mb_take) begin
        issue_slot <= issue_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_index == 7'd0) begin
      slot_first[beat_slot] <= beat_first;
    end
  end

  assign mb_valid = slots_complete != 3'd0;
  assign mb_tile_slot = issue_slot;
  assign mb_picture_start = slot_first[issue_slot];

  // ready for the next cycle: room for this beat's word and the next one's, and a slot for a new macroblock
  logic [2:0] queue_next;
  logic [2:0] used_next;
  logic ready_next;

  assign queue_next = 3'(queue_count) + 3'(push) - 3'(pop) + 3'(fire);
  assign used_next = slots_used + 3'(starts_mb) - 3'(tile_release);
  assign ready_next = enable & (queue_next < 3'(QUEUE_DEPTH)) & ((takes_beat ? count_next : beat_count) != 7'd0 || used_next < 3'(SLOTS));

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= used_next != 3'd0;
    end
  end

endmodule
