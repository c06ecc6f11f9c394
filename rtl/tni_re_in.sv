// RE input: frames the stream into windows and tiles, writes each tile into a
// slot of the input buffer and keeps the four-entry window queue. A beat is
// first taken into an input register, and the framing, counting and buffer
// write work from that register a cycle later. tready looks one beat ahead so
// that it still falls exactly when the buffer or the window queue is full.
// The correlator reads the buffer through the read port and frees slots and
// queue entries in order.
module tni_re_in
  import tni_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic [63:0]                         s_axis_re_tdata,
  input  logic                                s_axis_re_tvalid,
  output logic                                s_axis_re_tready,
  input  logic                                s_axis_re_tlast,
  input  logic                                s_axis_re_tuser,

  input  window_settings_t                    committed,
  output logic [5:0]                          tiles_started,
  output logic [5:0]                          tiles_complete,
  output tile_desc_t [BUFFER_TILES-1:0]       tile_desc,
  output window_settings_t [QUEUE_DEPTH-1:0]  queue_settings,
  output logic                                queue_full,
  output logic                                framing_event,
  input  logic                                tile_free,
  input  logic                                queue_release,

  input  logic                                ib_rd_en,
  input  logic [3:0]                          ib_rd_slot,
  input  logic [4:0]                          ib_rd_beat,
  output logic                                ib_rd_grant,
  output logic [63:0]                         ib_rd_data
);

  localparam logic [4:0] LAST_BEAT = 5'd31;

  // framing state
  logic tready_q;
  logic active_q;
  logic seeking_q;
  logic [4:0] beat_q;
  logic [7:0] tile_q;
  logic [7:0] last_tile_q;
  logic [1:0] entry_q;
  logic [3:0] slot_q;

  // counters
  logic [5:0] started_q;
  logic [5:0] complete_q;
  logic [4:0] occupancy_q;
  logic [2:0] queue_count_q;
  logic [1:0] queue_write_q;

  window_settings_t queue_q [QUEUE_DEPTH];

  // beat classification
  logic accept;
  logic start_window;
  logic drop;
  logic store;
  logic [4:0] beat_index;
  logic [7:0] tile_index;
  logic [7:0] last_tile;
  logic [1:0] entry;
  logic [3:0] slot;
  logic tile_start;
  logic tile_end;
  logic window_end;

  // input register
  logic port_accept;
  logic in_valid_q;
  logic in_user_q;
  logic in_last_q;
  logic [63:0] in_data_q;

  assign s_axis_re_tready = tready_q && !rst;
  assign port_accept = s_axis_re_tvalid && tready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= port_accept;
    end
    in_user_q <= s_axis_re_tuser;
    in_last_q <= s_axis_re_tlast;
    in_data_q <= s_axis_re_tdata;
  end

  assign accept = in_valid_q;
  assign start_window = accept && !active_q && in_user_q;
  assign drop = accept && !active_q && !in_user_q;
  assign store = accept && (active_q || in_user_q);

  assign beat_index = active_q ? beat_q : 5'd0;
  assign tile_index = active_q ? tile_q : 8'd0;
  assign last_tile = active_q ? last_tile_q : 8'(queue_q[queue_write_q].window_tiles - 9'd1);
  assign entry = active_q ? entry_q : queue_write_q;
  assign slot = beat_index == 5'd0 ? started_q[3:0] : slot_q;

  assign tile_start = store && beat_index == 5'd0;
  assign tile_end = store && beat_index == LAST_BEAT;
  assign window_end = tile_end && tile_q == last_tile_q;

  // framing errors
  logic missing_tuser;
  logic early_tuser;
  logic tlast_mismatch;
  logic framing_hold_q;
  logic framing_event_q;

  assign missing_tuser = drop && !seeking_q;
  assign early_tuser = accept && active_q && in_user_q;
  assign tlast_mismatch = store && (in_last_q != (beat_index == LAST_BEAT));

  // Held for two cycles so that the next ctl_clk edge sees it.
  always_ff @(posedge clk) begin
    if (rst) begin
      framing_hold_q <= 1'b0;
      framing_event_q <= 1'b0;
    end else begin
      framing_hold_q <= missing_tuser || early_tuser || tlast_mismatch;
      framing_event_q <= missing_tuser || early_tuser || tlast_mismatch || framing_hold_q;
    end
  end

  // next state
  logic active_next;
  logic [4:0] beat_next;
  logic [4:0] occupancy_next;
  logic [2:0] queue_count_next;
  logic buffer_full_next;
  logic queue_full_next;
  logic [7:0] tile_next;
  logic [7:0] last_tile_next;
  logic ready_if_idle;
  logic ready_if_stored;

  assign active_next = start_window || (active_q && !window_end);
  assign beat_next = store ? beat_index + 5'd1 : beat_q;
  assign occupancy_next = occupancy_q + 5'(tile_start) - 5'(tile_free);
  assign queue_count_next = queue_count_q + 3'(start_window) - 3'(queue_release);
  assign buffer_full_next = occupancy_next == 5'(BUFFER_TILES);
  assign queue_full_next = queue_count_next == 3'(QUEUE_DEPTH);
  assign tile_next = tile_end ? tile_index + 8'd1 : (start_window ? 8'd0 : tile_q);
  assign last_tile_next = start_window ? last_tile : last_tile_q;

  // tready after the beat now at the port. The state above already holds the
  // beat in the input register, so only the port beat itself is added, and
  // tvalid and tuser select between results prepared from registers.
  assign ready_if_idle = !((!active_next || beat_next == 5'd0) && buffer_full_next)
                         && !(!active_next && queue_full_next);
  assign ready_if_stored = !(beat_next == LAST_BEAT && buffer_full_next)
                           && !(beat_next == LAST_BEAT && tile_next == last_tile_next && queue_full_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      tready_q <= 1'b1;
      active_q <= 1'b0;
      seeking_q <= 1'b1;
      beat_q <= 5'd0;
      occupancy_q <= 5'd0;
      queue_count_q <= 3'd0;
      queue_write_q <= 2'd0;
      started_q <= 6'd0;
    end else begin
      if (port_accept && active_next) begin
        tready_q <= ready_if_stored;
      end else if (port_accept && s_axis_re_tuser) begin
        tready_q <= 1'b1;
      end else begin
        tready_q <= ready_if_idle;
      end
      active_q <= active_next;
      if (start_window) begin
        seeking_q <= 1'b0;
      end else if (missing_tuser) begin
        seeking_q <= 1'b1;
      end
      beat_q <= beat_next;
      occupancy_q <= occupancy_next;
      queue_count_q <= queue_count_next;
      if (start_window) begin
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (tile_start) begin
        started_q <= started_q + 6'd1;
      end
    end
  end

  // window and tile registers, meaningful only while active
  always_ff @(posedge clk) begin
    if (start_window) begin
      last_tile_q <= last_tile;
      entry_q <= entry;
    end
    if (tile_start) begin
      slot_q <= slot;
    end
    if (tile_end) begin
      tile_q <= tile_index + 8'd1;
    end else if (start_window) begin
      tile_q <= 8'd0;
    end
  end

  // window queue
  //
  // The next free entry follows the committed set until a window claims it.
  // Its start beat then sits in the input register, so the entry holds the set
  // that was committed when the beat was taken at the port.
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    always_ff @(posedge clk) begin
      if (queue_write_q == 2'(index) && queue_count_q != 3'(QUEUE_DEPTH) && !start_window) begin
        queue_q[index] <= committed;
      end
    end

    assign queue_settings[index] = queue_q[index];
  end

  assign queue_full = queue_count_q == 3'(QUEUE_DEPTH);

  // tile descriptors
  tile_desc_t desc_q [BUFFER_TILES];

  for (genvar index = 0; index < BUFFER_TILES; index++) begin : g_desc
    always_ff @(posedge clk) begin
      if (tile_start && slot == 4'(index)) begin
        desc_q[index].entry <= entry;
        desc_q[index].index <= tile_index;
        desc_q[index].first <= tile_index == 8'd0;
        desc_q[index].last <= tile_index == last_tile;
      end
    end

    assign tile_desc[index] = desc_q[index];
  end

  // buffer write, one cycle after acceptance
  logic write_valid_q;
  logic write_tile_end_q;
  logic write_pair_q;
  logic [7:0] write_addr_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
      write_tile_end_q <= 1'b0;
      complete_q <= 6'd0;
    end else begin
      write_valid_q <= store;
      write_tile_end_q <= tile_end;
      if (write_tile_end_q) begin
        complete_q <= complete_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_pair_q <= slot[0];
      write_addr_q <= {slot[3:1], beat_index};
      write_data_q <= in_data_q;
    end
  end

  // input buffer, slot u in bank pair u mod 2, even REs in the lower bank
  logic read_pair_q;
  logic [3:0][31:0] bank_data;

  assign ib_rd_grant = !(write_valid_q && write_pair_q == ib_rd_slot[0]);

  always_ff @(posedge clk) begin
    read_pair_q <= ib_rd_slot[0];
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write_valid_q && write_pair_q == 1'(b / 2);
    assign read_here = ib_rd_en && ib_rd_slot[0] == 1'(b / 2) && !write_here;

    tni_sram_256x32 u_sram (
      .clk   (clk),
      .ce    (write_here || read_here),
      .we    (write_here),
      .addr  (write_here ? write_addr_q : {ib_rd_slot[3:1], ib_rd_beat}),
      .wdata (write_data_q[32 * (b % 2) +: 32]),
      .rdata (bank_data[b])
    );
  end

  assign ib_rd_data = read_pair_q ? {bank_data[3], bank_data[2]} : {bank_data[1], bank_data[0]};

  // correlator protocol
  assert property (@(posedge clk) disable iff (rst) tile_free |-> occupancy_q != 5'd0);
  assert property (@(posedge clk) disable iff (rst) queue_release |-> queue_count_q != 3'd0);

  assign tiles_started = started_q;
  assign tiles_complete = complete_q;
  assign framing_event = framing_event_q;

endmodule
