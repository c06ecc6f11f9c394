// Unit test of the correlator and Gram.
`timescale 1ps/1ps

module tb_corr;

  import tni_pkg::*;

  parameter int ENGINES = 6;
  localparam int CLK_HALF = 476;
  localparam int TILE_LINES = 108;
  localparam int MAX_TILES = 128;
  localparam int TIMEOUT = 300000;
  localparam int ENGINE_WAIT = 32;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #CLK_HALF clk = !clk;

  logic [5:0] tiles_complete;
  logic [5:0] pilots_ready;
  tile_desc_t [BUFFER_TILES-1:0] tile_desc;
  window_settings_t [QUEUE_DEPTH-1:0] queue_settings;
  logic tile_free;
  logic queue_release;
  logic ib_rd_en;
  logic [3:0] ib_rd_slot;
  logic [4:0] ib_rd_beat;
  logic ib_rd_grant;
  logic [63:0] ib_rd_data;
  logic pg_rd_en;
  logic [4:0] pg_rd_slot;
  logic [4:0] pg_rd_word;
  logic [63:0] pg_rd_data;
  logic [ENGINES-1:0] rec_valid;
  logic [5:0] rec_addr;
  logic [63:0] rec_data;
  logic rec_last;
  logic [ENGINES-1:0] rec_ready;
  logic [ENGINES-1:0] rec_free;

  tni_corr #(
    .ENGINES (ENGINES)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .tiles_complete (tiles_complete),
    .pilots_ready   (pilots_ready),
    .tile_desc      (tile_desc),
    .queue_settings (queue_settings),
    .tile_free      (tile_free),
    .queue_release  (queue_release),
    .ib_rd_en       (ib_rd_en),
    .ib_rd_slot     (ib_rd_slot),
    .ib_rd_beat     (ib_rd_beat),
    .ib_rd_grant    (ib_rd_grant),
    .ib_rd_data     (ib_rd_data),
    .pg_rd_en       (pg_rd_en),
    .pg_rd_slot     (pg_rd_slot),
    .pg_rd_word     (pg_rd_word),
    .pg_rd_data     (pg_rd_data),
    .rec_valid      (rec_valid),
    .rec_addr       (rec_addr),
    .rec_data       (rec_data),
    .rec_last       (rec_last),
    .rec_ready      (rec_ready),
    .rec_free       (rec_free)
  );

  // vectors
  logic [63:0] lines [MAX_TILES * TILE_LINES];
  logic [31:0] counts [2];
  string vector_dir;
  int random_tiles;
  int tile_count;

  function automatic logic [63:0] vector(int tile, int line);
    return lines[tile * TILE_LINES + line];
  endfunction

  // bench state
  int errors = 0;
  int cycle = 0;
  int produced = 0;
  int freed = 0;
  int windows_started = 0;
  int windows_released = 0;
  int windows_recorded = 0;
  int records_done = 0;
  bit rate_phase = 1'b0;
  logic [63:0] input_buffer [BUFFER_TILES][32];
  logic [63:0] pilot_ring [32][32];
  int engine_tile [ENGINES];
  int engine_word [ENGINES];
  int engine_halves [ENGINES];
  int engine_hold [ENGINES];

  task automatic report(string message);
    errors++;
    if (errors <= 12) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = ".";
    end
    $readmemh({vector_dir, "/counts.hex"}, counts);
    $readmemh({vector_dir, "/tiles.hex"}, lines);
    random_tiles = counts[0];
    tile_count = counts[0] + counts[1];
  end

  // input buffer, pilot ring and window queue
  initial begin
    tile_desc_t desc;
    int gap;

    tiles_complete = '0;
    pilots_ready = '0;
    tile_desc = '0;
    queue_settings = '0;
    repeat (6) @(posedge clk);
    #1 rst = 1'b0;

    for (int s = 0; s < tile_count; s++) begin
      desc = vector(s, 0)[11:0];
      while (s - freed >= BUFFER_TILES || (desc.first && windows_started - windows_released >= QUEUE_DEPTH)) begin
        @(posedge clk);
        #1;
      end
      if (s == random_tiles) begin
        while (records_done < random_tiles) begin
          @(posedge clk);
          #1;
        end
        rate_phase = 1'b1;
      end
      if (!rate_phase) begin
        gap = $urandom_range(0, 2) == 0 ? 0 : $urandom_range(1, 60);
        repeat (gap) @(posedge clk);
        #1;
      end

      for (int b = 0; b < 32; b++) begin
        input_buffer[s % BUFFER_TILES][b] = vector(s, 1 + b);
        pilot_ring[s % 32][b] = vector(s, 33 + b);
      end
      tile_desc[s % BUFFER_TILES] = desc;
      if (desc.first) begin
        queue_settings[desc.entry].delta = vector(s, 0)[26:12];
        windows_started++;
      end
      produced = s + 1;

      // pilots and the last beat arrive in either order
      if (rate_phase || $urandom_range(0, 1) == 0) begin
        pilots_ready = pilots_ready + 6'd1;
        if (!rate_phase) begin
          repeat ($urandom_range(0, 20)) @(posedge clk);
          #1;
        end
        tiles_complete = tiles_complete + 6'd1;
      end else begin
        tiles_complete = tiles_complete + 6'd1;
        repeat ($urandom_range(0, 20)) @(posedge clk);
        #1;
        pilots_ready = pilots_ready + 6'd1;
      end
      @(posedge clk);
      #1;
    end
  end

  // read ports: the input buffer's writer takes a quarter of the cycles
  always @(posedge clk) begin
    #1;
    ib_rd_grant = rate_phase || $urandom_range(0, 3) != 0;
  end

  always @(posedge clk) begin
    logic [63:0] beat;
    logic [63:0] pilot_word;
    beat = 'x;
    pilot_word = 'x;
    if (ib_rd_en && ib_rd_grant) begin
      beat = input_buffer[ib_rd_slot][ib_rd_beat];
    end
    if (pg_rd_en) begin
      pilot_word = pilot_ring[pg_rd_slot][pg_rd_word];
    end
    #1;
    ib_rd_data = beat;
    pg_rd_data = pilot_word;
  end

  always @(posedge clk) begin
    if (!rst && tile_free) begin
      freed++;
      if (freed > int'(produced)) begin
        report("tile_free before the tile was complete");
      end
    end
  end

  // engines: record checks, write-port stalls and matrix halves
  initial begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_tile[e] = e;
      engine_word[e] = 0;
      engine_halves[e] = 2;
      engine_hold[e] = 0;
    end
    rec_ready = '0;
    rec_free = '1;
  end

  always @(posedge clk) begin
    int tile;
    if (!rst) begin
      if ($countones(rec_valid) > 1) begin
        report("rec_valid to more than one engine");
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (rec_valid[e] && rec_ready[e]) begin
          tile = engine_tile[e];
          if (engine_word[e] == 0 && engine_halves[e] == 0) begin
            report($sformatf("engine %0d: record started without a free half", e));
          end
          if (rec_addr != 6'(engine_word[e]) || rec_last != (engine_word[e] == 42)) begin
            report($sformatf("engine %0d tile %0d: address %0d last %0b, expected word %0d",
                             e, tile, rec_addr, rec_last, engine_word[e]));
          end
          if (rec_data !== vector(tile, 65 + engine_word[e])) begin
            report($sformatf("tile %0d word %0d: got %016h expected %016h",
                             tile, engine_word[e], rec_data, vector(tile, 65 + engine_word[e])));
          end
          if (rate_phase && engine_word[e] == 10) begin
            engine_hold[e] = ENGINE_WAIT;
          end
          engine_word[e]++;
          if (engine_word[e] == 43) begin
            engine_word[e] = 0;
            engine_tile[e] += ENGINES;
            engine_halves[e]--;
            records_done++;
            if (vector(tile, 0)[0]) begin
              windows_recorded++;
            end
            fork
              automatic int engine = e;
              begin : free_half
                repeat (rate_phase ? 1 : $urandom_range(60, 400)) @(posedge clk);
                engine_halves[engine]++;
              end
            join_none
          end
        end
      end
      if (queue_release) begin
        windows_released++;
        if (windows_released > windows_recorded) begin
          report("queue_release before the window's last record");
        end
      end
    end
    #1;
    for (int e = 0; e < ENGINES; e++) begin
      rec_free[e] = engine_halves[e] > 0;
      if (engine_hold[e] > 0) begin
        rec_ready[e] = 1'b0;
        engine_hold[e]--;
      end else begin
        rec_ready[e] = rate_phase || $urandom_range(0, 9) < 7;
      end
    end
  end

  // tile interval in the rate part: from one tile's first read to the next
  int last_start = -1;
  int worst_interval = 0;
  int interval_count = 0;
  int interval_sum = 0;
  logic reading_before = 1'b0;

  always @(posedge clk) begin
    if (ib_rd_en && !reading_before && rate_phase) begin
      if (last_start >= 0) begin
        interval_count++;
        interval_sum += cycle - last_start;
        if (cycle - last_start > worst_interval) begin
          worst_interval = cycle - last_start;
        end
      end
      last_start = cycle;
    end
    reading_before = ib_rd_en;
  end

  // end of run
  initial begin
    @(negedge rst);
    while (records_done < tile_count) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (windows_released != windows_recorded) begin
      report($sformatf("%0d queue releases for %0d completed windows", windows_released, windows_recorded));
    end
    if (freed != tile_count) begin
      report($sformatf("%0d tiles freed of %0d", freed, tile_count));
    end
    if (dut.gated_clk !== 1'b0 || dut.busy !== 1'b0) begin
      report("clock gate still open with nothing to do");
    end
    $display("rate part: %0d cycles a tile on average, %0d at most, with the engine holding its write port %0d cycles a record",
             interval_sum / (interval_count > 0 ? interval_count : 1), worst_interval, ENGINE_WAIT);
    if (worst_interval > 107) begin
      report("a tile took the correlator more than 107 cycles");
    end
    if (errors == 0) begin
      $display("%0d records checked with %0d engines", tile_count, ENGINES);
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #(TIMEOUT * 2 * CLK_HALF);
    $display("timeout: %0d of %0d records, %0d tiles produced, %0d freed", records_done, tile_count, produced, freed);
    $display("UNIT FAIL");
    $finish;
  end

endmodule
