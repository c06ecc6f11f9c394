// Unit test of the RE input against a behavioural copy of the framing rules.
`timescale 1ps/1ps

module tb_re_in;

  import tni_pkg::*;

  localparam int CLK_HALF = 476;
  localparam int TILE_BEATS = 32;

  typedef struct {
    logic [63:0] data;
    logic user;
    logic last;
    bit commit_on_accept;
  } beat_t;

  typedef struct {
    logic [63:0] data [TILE_BEATS];
    tile_desc_t desc;
    window_settings_t settings;
  } tile_t;

  // ports
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #CLK_HALF clk = !clk;

  logic [63:0] tdata = '0;
  logic tvalid = 1'b0;
  logic tready;
  logic tlast = 1'b0;
  logic tuser = 1'b0;
  window_settings_t committed;
  logic [5:0] tiles_started;
  logic [5:0] tiles_complete;
  tile_desc_t [BUFFER_TILES-1:0] tile_desc;
  window_settings_t [QUEUE_DEPTH-1:0] queue_settings;
  logic queue_full;
  logic framing_event;
  logic tile_free = 1'b0;
  logic queue_release = 1'b0;
  logic ib_rd_en = 1'b0;
  logic [3:0] ib_rd_slot = '0;
  logic [4:0] ib_rd_beat = '0;
  logic ib_rd_grant;
  logic [63:0] ib_rd_data;

  tni_re_in u_re_in (
    .clk              (clk),
    .rst              (rst),
    .s_axis_re_tdata  (tdata),
    .s_axis_re_tvalid (tvalid),
    .s_axis_re_tready (tready),
    .s_axis_re_tlast  (tlast),
    .s_axis_re_tuser  (tuser),
    .committed        (committed),
    .tiles_started    (tiles_started),
    .tiles_complete   (tiles_complete),
    .tile_desc        (tile_desc),
    .queue_settings   (queue_settings),
    .queue_full       (queue_full),
    .framing_event    (framing_event),
    .tile_free        (tile_free),
    .queue_release    (queue_release),
    .ib_rd_en         (ib_rd_en),
    .ib_rd_slot       (ib_rd_slot),
    .ib_rd_beat       (ib_rd_beat),
    .ib_rd_grant      (ib_rd_grant),
    .ib_rd_data       (ib_rd_data)
  );

  // checking
  int errors = 0;
  int checks = 0;

  task automatic expect_true(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 30) begin
        $display("UNIT ERROR at %0t ps: %s", $time, what);
      end
    end
  endtask

  // settings
  function automatic window_settings_t make_settings(input int tiles);
    window_settings_t settings;
    for (int index = 0; index < CELLS; index++) begin
      settings.cell_id[index] = 10'($urandom);
    end
    settings.delta = 15'($urandom_range(24576));
    settings.window_tiles = 9'(tiles);
    settings.kind = 2'($urandom_range(2));
    settings.ncp = 1'($urandom);
    settings.ns = 5'($urandom_range(19));
    settings.symbol = 4'($urandom_range(13));
    settings.issb = 3'($urandom);
    settings.pilot_count = 9'($urandom_range(256, 1));
    settings.pilot_start = 8'($urandom);
    return settings;
  endfunction

  // stimulus
  beat_t stream [$];
  window_settings_t commit_queue [$];
  int gap_percent = 0;

  task automatic add_beat(input logic user, input logic last);
    beat_t beat;
    beat.data = {$urandom, $urandom};
    beat.user = user;
    beat.last = last;
    beat.commit_on_accept = 1'b0;
    stream.push_back(beat);
  endtask

  task automatic add_window(input int tiles);
    for (int beat = 0; beat < TILE_BEATS * tiles; beat++) begin
      add_beat(beat == 0, beat % TILE_BEATS == TILE_BEATS - 1);
    end
  endtask

  // The source holds a beat until it is taken, reset included.
  initial begin
    forever begin
      beat_t beat;
      wait (stream.size() != 0);
      beat = stream.pop_front();
      while ($urandom_range(99) < gap_percent) begin
        tvalid <= 1'b0;
        @(posedge clk);
      end
      tdata <= beat.data;
      tuser <= beat.user;
      tlast <= beat.last;
      tvalid <= 1'b1;
      do begin
        @(posedge clk);
      end while (tready !== 1'b1);
      if (beat.commit_on_accept) begin
        committed <= commit_queue.pop_front();
      end
      tvalid <= 1'b0;
    end
  end

  // reference framing
  bit ref_active;
  bit ref_seeking;
  int ref_beat;
  int ref_tile;
  int ref_length;
  int ref_entry;
  int ref_windows;
  int ref_started;
  int ref_complete;
  int ref_complete_before;
  int ref_occupancy;
  int ref_queue_count;
  window_settings_t ref_settings;
  tile_t expected_tiles [$];
  bit error_now;
  bit error_before;
  bit expected_framing;
  bit expected_tready;
  bit store_now;
  int store_pair;
  bit started_now;
  int framing_errors = 0;

  // The RE input works a cycle behind the port, so its outputs other than
  // tready are checked against the reference of one edge earlier.
  int seen_started;
  int seen_complete;
  bit seen_framing;
  bit seen_store;
  int seen_store_pair;
  bit seen_window_start;
  bit window_start_now;
  bit started_before;

  // correlator model
  bit reader_enable = 1'b1;
  int release_delay = 4;
  int reader_stall_percent = 20;
  bit reading;
  int read_sequence;
  int read_beat;
  bit check_pending;
  logic [63:0] check_data;
  tile_t read_tile;
  int release_times [$];
  int cycle = 0;

  // counts that show each case was reached
  int collisions = 0;
  int buffer_full_cycles = 0;
  int queue_full_cycles = 0;
  int tiles_read = 0;
  int first_accept_after_reset = -1;
  int reset_end_cycle = -1;

  task automatic reset_model();
    ref_active = 1'b0;
    ref_seeking = 1'b1;
    ref_beat = 0;
    ref_tile = 0;
    ref_windows = 0;
    ref_started = 0;
    ref_complete = 0;
    ref_complete_before = 0;
    ref_occupancy = 0;
    ref_queue_count = 0;
    expected_tiles.delete();
    error_now = 1'b0;
    error_before = 1'b0;
    expected_framing = 1'b0;
    expected_tready = 1'b1;
    store_now = 1'b0;
    seen_started = 0;
    seen_complete = 0;
    seen_framing = 1'b0;
    seen_store = 1'b0;
    seen_store_pair = 0;
    seen_window_start = 1'b0;
    window_start_now = 1'b0;
    started_before = 1'b0;
    tiles_read = 0;
    first_accept_after_reset = -1;
    reading = 1'b0;
    read_sequence = 0;
    check_pending = 1'b0;
    release_times.delete();
    tile_free <= 1'b0;
    queue_release <= 1'b0;
    ib_rd_en <= 1'b0;
  endtask

  function automatic bit same_desc(input tile_desc_t seen, input tile_desc_t wanted);
    return seen === wanted;
  endfunction

  task automatic accept_beat();
    bit store;
    error_now = 1'b0;
    started_now = 1'b0;
    store = 1'b1;
    if (!ref_active) begin
      if (tuser) begin
        ref_active = 1'b1;
        ref_seeking = 1'b0;
        ref_beat = 0;
        ref_tile = 0;
        ref_length = int'(committed.window_tiles);
        ref_settings = committed;
        ref_entry = ref_windows % QUEUE_DEPTH;
        ref_windows++;
        ref_queue_count++;
        window_start_now = 1'b1;
      end else begin
        if (!ref_seeking) begin
          error_now = 1'b1;
        end
        ref_seeking = 1'b1;
        store = 1'b0;
      end
    end else if (tuser) begin
      error_now = 1'b1;
    end
    store_now = store;
    if (!store) begin
      return;
    end
    if (tlast !== (ref_beat == TILE_BEATS - 1)) begin
      error_now = 1'b1;
    end
    if (ref_beat == 0) begin
      tile_t tile;
      tile.desc.entry = 2'(ref_entry);
      tile.desc.index = 8'(ref_tile);
      tile.desc.first = ref_tile == 0;
      tile.desc.last = ref_tile == ref_length - 1;
      tile.settings = ref_settings;
      expected_tiles.push_back(tile);
      ref_started++;
      ref_occupancy++;
      started_now = 1'b1;
    end
    store_pair = (ref_started - 1) % 2;
    expected_tiles[expected_tiles.size() - 1].data[ref_beat] = tdata;
    ref_beat++;
    if (ref_beat == TILE_BEATS) begin
      ref_beat = 0;
      ref_tile++;
      ref_complete++;
      if (ref_tile == ref_length) begin
        ref_active = 1'b0;
      end
    end
  endtask

  task automatic run_reader();
    if (!reading && reader_enable && tiles_complete != 6'(read_sequence) && $urandom_range(99) >= reader_stall_percent) begin
      read_tile = expected_tiles.pop_front();
      expect_true(same_desc(tile_desc[read_sequence % BUFFER_TILES], read_tile.desc), "descriptor at read");
      expect_true(queue_settings[read_tile.desc.entry] === read_tile.settings, "queue entry at read");
      reading = 1'b1;
      read_beat = 0;
    end
    if (reading) begin
      if ($urandom_range(99) < reader_stall_percent) begin
        ib_rd_en <= 1'b0;
      end else begin
        ib_rd_en <= 1'b1;
        ib_rd_slot <= 4'(read_sequence % BUFFER_TILES);
        ib_rd_beat <= 5'(read_beat);
        if ($urandom_range(3) == 0) begin
          ib_rd_slot <= 4'($urandom);
        end
      end
    end else begin
      ib_rd_en <= $urandom_range(3) == 0;
      ib_rd_slot <= 4'($urandom);
      ib_rd_beat <= 5'($urandom);
    end
  endtask

  // one process per edge: check, update the reference, then drive the reader
  always @(posedge clk) begin
    bit grant_wanted;
    bit issued;
    bit free_now;
    cycle++;
    free_now = 1'b0;

    if (rst) begin
      reset_model();
      expect_true(tready === 1'b0, "tready in reset");
      reset_end_cycle = -1;
    end else begin
      if (reset_end_cycle < 0) begin
        reset_end_cycle = cycle;
      end

      // outputs against the reference
      expect_true(tready === expected_tready, $sformatf("tready %b, expected %b", tready, expected_tready));
      expect_true(framing_event === seen_framing, "framing_event");
      expect_true(queue_full === (ref_queue_count - int'(seen_window_start) == QUEUE_DEPTH), "queue_full");
      expect_true(tiles_started === 6'(seen_started), "tiles_started");
      expect_true(tiles_complete === 6'(seen_complete), "tiles_complete");
      seen_framing = expected_framing;
      seen_started = ref_started;
      seen_complete = ref_complete_before;
      if (!tready && ref_occupancy == BUFFER_TILES) begin
        buffer_full_cycles++;
      end
      if (!tready && ref_queue_count == QUEUE_DEPTH) begin
        queue_full_cycles++;
      end

      // read port
      grant_wanted = !(seen_store && seen_store_pair == int'(ib_rd_slot[0]));
      seen_store = store_now;
      seen_store_pair = store_pair;
      expect_true(ib_rd_grant === grant_wanted, "ib_rd_grant");
      if (check_pending) begin
        expect_true(ib_rd_data === check_data, $sformatf("read data of tile %0d", read_sequence));
        check_pending = 1'b0;
      end
      issued = ib_rd_en && reading && ib_rd_slot == 4'(read_sequence % BUFFER_TILES) && ib_rd_beat == 5'(read_beat);
      if (ib_rd_en && !ib_rd_grant) begin
        collisions++;
      end
      if (issued && ib_rd_grant) begin
        check_pending = 1'b1;
        check_data = read_tile.data[read_beat];
        read_beat++;
        if (read_beat == TILE_BEATS) begin
          reading = 1'b0;
          read_sequence++;
          tiles_read++;
          free_now = 1'b1;
          if (read_tile.desc.last) begin
            release_times.push_back(cycle + release_delay);
          end
        end
      end

      // the reference takes what the edge did
      ref_complete_before = ref_complete;
      if (tile_free) begin
        ref_occupancy--;
      end
      if (queue_release) begin
        ref_queue_count--;
      end
      error_before = error_now;
      error_now = 1'b0;
      store_now = 1'b0;
      started_before = started_now;
      started_now = 1'b0;
      window_start_now = 1'b0;
      if (tvalid && tready) begin
        if (first_accept_after_reset < 0) begin
          first_accept_after_reset = cycle - reset_end_cycle;
        end
        accept_beat();
      end
      if (error_now) begin
        framing_errors++;
      end
      seen_window_start = window_start_now;
      expected_framing = error_now || error_before;
      expected_tready = !((!ref_active || ref_beat == 0) && ref_occupancy == BUFFER_TILES)
                        && !(!ref_active && ref_queue_count == QUEUE_DEPTH);
      tile_free <= free_now;
      queue_release <= 1'b0;
      if (release_times.size() != 0 && release_times[0] <= cycle) begin
        void'(release_times.pop_front());
        queue_release <= 1'b1;
      end
      run_reader();
    end
  end

  // the descriptor and queue entry of a tile are valid an edge after its first beat
  always @(posedge clk) begin
    #1;
    if (!rst && started_before) begin
      tile_t tile;
      tile = expected_tiles[expected_tiles.size() - 1];
      expect_true(same_desc(tile_desc[(ref_started - 1) % BUFFER_TILES], tile.desc), "descriptor at the first beat");
      expect_true(queue_settings[tile.desc.entry] === tile.settings, "queue entry at the first beat");
    end
  end

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((stream.size() != 0 || tvalid || expected_tiles.size() != 0 || ref_queue_count != 0 || reading) && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    expect_true(guard < 200000, "stream drained");
    repeat (4) @(posedge clk);
  endtask

  // Settings change only once the source holds no window start.
  task automatic next_window(input window_settings_t settings, input int tiles);
    wait (stream.size() == 0);
    committed = settings;
    add_window(tiles);
  endtask

  task automatic apply_reset(input int cycles);
    @(posedge clk);
    rst <= 1'b1;
    repeat (cycles) @(posedge clk);
    rst <= 1'b0;
  endtask

  // scenarios
  int errors_before;
  int count_before;

  initial begin
    window_settings_t settings;
    committed = make_settings(256);
    apply_reset(5);

    // ordinary windows with gaps, a commit on the edge of a tuser beat
    gap_percent = 30;
    committed = make_settings(3);
    add_window(3);
    next_window(make_settings(1), 1);
    next_window(make_settings(17), 17);
    count_before = stream.size();
    add_window(17);
    commit_queue.push_back(make_settings(2));
    stream[count_before].commit_on_accept = 1'b1;
    wait (stream.size() == 0);
    add_window(2);
    wait_drained();
    expect_true(tiles_read == 3 + 1 + 17 + 17 + 2, "tiles read in the ordinary windows");

    // full buffer
    gap_percent = 0;
    reader_enable = 1'b0;
    committed = make_settings(20);
    add_window(20);
    repeat (700) @(posedge clk);
    expect_true(ref_started == BUFFER_TILES + 3 + 1 + 17 + 17 + 2, "tiles held with the reader stopped");
    expect_true(buffer_full_cycles > 50, "tready low on a full buffer");
    reader_enable = 1'b1;
    wait_drained();

    // full window queue holds the tuser beat
    release_delay = 400;
    reader_stall_percent = 0;
    for (int window = 0; window < 6; window++) begin
      next_window(make_settings(1), 1);
    end
    wait_drained();
    expect_true(queue_full_cycles > 100, "tuser held on a full queue");
    release_delay = 4;
    reader_stall_percent = 20;

    // framing: a stream that starts mid-tile and a missing tuser
    gap_percent = 20;
    errors_before = framing_errors;
    apply_reset(4);
    for (int beat = 0; beat < 40; beat++) begin
      add_beat(1'b0, beat % TILE_BEATS == 20);
    end
    next_window(make_settings(2), 2);
    for (int beat = 0; beat < 40; beat++) begin
      add_beat(1'b0, beat % TILE_BEATS == 31);
    end
    wait_drained();
    expect_true(framing_errors - errors_before == 1, "one framing error for the missing tuser");
    expect_true(tiles_read == 2, "tiles read after the dropped beats");

    // early tuser and tlast mismatches keep the window's length
    errors_before = framing_errors;
    committed = make_settings(2);
    count_before = stream.size();
    add_window(2);
    stream[count_before + 10].last = 1'b1;
    stream[count_before + 35].user = 1'b1;
    stream[count_before + 63].last = 1'b0;
    next_window(make_settings(1), 1);
    wait_drained();
    expect_true(framing_errors - errors_before == 3, "framing errors inside a window");
    expect_true(tiles_read == 2 + 3, "tiles read after the framing errors");

    // reset in mid-tile with the source holding its beat
    gap_percent = 0;
    reader_stall_percent = 60;
    committed = make_settings(5);
    add_window(5);
    repeat (100) @(posedge clk);
    apply_reset(4);
    wait (first_accept_after_reset >= 0);
    expect_true(first_accept_after_reset == 0, $sformatf("first beat after reset taken %0d edges late", first_accept_after_reset));
    next_window(make_settings(3), 3);
    reader_stall_percent = 20;
    wait_drained();
    expect_true(tiles_read == 3, "tiles read after reset");

    // random traffic
    gap_percent = 10;
    reader_stall_percent = 40;
    for (int window = 0; window < 12; window++) begin
      int tiles;
      tiles = $urandom_range(6, 1);
      next_window(make_settings(tiles), tiles);
    end
    wait_drained();

    expect_true(collisions > 20, "bank pair collisions seen");
    if (errors == 0) begin
      $display("UNIT PASS re_in: %0d checks, %0d collisions, %0d full-buffer and %0d full-queue cycles", checks, collisions, buffer_full_cycles, queue_full_cycles);
    end else begin
      $display("UNIT FAIL re_in: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  initial begin
    #100_000_000;
    $display("UNIT FAIL re_in: timeout");
    $finish;
  end

endmodule
