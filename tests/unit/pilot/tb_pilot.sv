// Unit test of the pilot regenerator.
`timescale 1ps/1ps

module tb_pilot;

  import tni_pkg::*;

  localparam int CLK_HALF = 476;
  localparam int MAX_WINDOWS = 64;
  localparam int MAX_TILES = 256;
  localparam int TIMEOUT = 400000;
  localparam int RATE_WINDOWS = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #CLK_HALF clk = !clk;

  logic [5:0] tiles_started;
  tile_desc_t [BUFFER_TILES-1:0] tile_desc;
  window_settings_t [QUEUE_DEPTH-1:0] queue_settings;
  logic [5:0] pilots_ready;
  logic pg_rd_en;
  logic [4:0] pg_rd_slot;
  logic [4:0] pg_rd_word;
  logic [63:0] pg_rd_data;

  tni_pilot dut (
    .clk            (clk),
    .rst            (rst),
    .tiles_started  (tiles_started),
    .tile_desc      (tile_desc),
    .queue_settings (queue_settings),
    .pilots_ready   (pilots_ready),
    .pg_rd_en       (pg_rd_en),
    .pg_rd_slot     (pg_rd_slot),
    .pg_rd_word     (pg_rd_word),
    .pg_rd_data     (pg_rd_data)
  );

  // vectors
  window_settings_t settings [MAX_WINDOWS];
  logic [23:0] tiles [MAX_TILES];
  logic [63:0] words [MAX_TILES * 32];
  logic [31:0] counts [2];
  string vector_dir;
  int window_count;
  int tile_count;

  int errors = 0;
  int cycle = 0;
  int tiles_freed = 0;
  int windows_freed = 0;
  int started = 0;
  bit noise_reads = 1'b1;
  int rate_worst = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = ".";
    end
    $readmemh({vector_dir, "/counts.hex"}, counts);
    $readmemh({vector_dir, "/settings.hex"}, settings);
    $readmemh({vector_dir, "/tiles.hex"}, tiles);
    $readmemh({vector_dir, "/words.hex"}, words);
    window_count = counts[0];
    tile_count = counts[1];
  end

  // input side: starts tiles as the buffer and window queue allow
  initial begin
    int window;
    int gap;
    tile_desc_t desc;

    tiles_started = '0;
    tile_desc = '0;
    queue_settings = '0;
    repeat (5) @(posedge clk);
    #1 rst = 1'b0;

    for (int s = 0; s < tile_count; s++) begin
      window = int'(tiles[s][23:12]);
      desc = tiles[s][11:0];
      while (s - tiles_freed >= BUFFER_TILES || (desc.first && window - windows_freed >= QUEUE_DEPTH)) begin
        @(posedge clk);
        #1;
      end

      // the trailing one-tile windows start on an idle regenerator, for the rate
      if (window >= window_count - RATE_WINDOWS) begin
        noise_reads = 1'b0;
        while (pilots_ready != tiles_started) begin
          @(posedge clk);
          #1;
        end
      end else begin
        gap = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 40);
        repeat (gap) @(posedge clk);
        #1;
      end

      if (desc.first) begin
        queue_settings[desc.entry] = settings[window];
      end
      tile_desc[s % BUFFER_TILES] = desc;
      tiles_started = tiles_started + 6'd1;
      started = s + 1;

      if (window >= window_count - RATE_WINDOWS) begin
        fork
          automatic int begin_cycle = cycle;
          automatic logic [5:0] target = tiles_started;
          begin : rate_probe
            while (pilots_ready != target) begin
              @(posedge clk);
            end
            if (cycle - begin_cycle > rate_worst) begin
              rate_worst = cycle - begin_cycle;
            end
          end
        join_none
      end
      @(posedge clk);
      #1;
    end
  end

  // correlator side: reads every tile once its pilots are ready, with reads
  // of other slots in between so that the ring's port is contended
  initial begin
    int word;
    logic [63:0] expected;
    tile_desc_t desc;

    pg_rd_en = 1'b0;
    pg_rd_slot = '0;
    pg_rd_word = '0;
    @(negedge rst);

    for (int s = 0; s < tile_count; s++) begin
      while (pilots_ready == 6'(s)) begin
        @(posedge clk);
        #1;
        pg_rd_en = noise_reads && $urandom_range(0, 1) == 1;
        pg_rd_slot = 5'($urandom);
        pg_rd_word = 5'($urandom);
      end
      word = 0;
      while (word < 32) begin
        @(posedge clk);
        #1;
        if ($urandom_range(0, 4) == 0) begin
          pg_rd_en = noise_reads;
          pg_rd_slot = 5'($urandom);
          pg_rd_word = 5'($urandom);
        end else begin
          pg_rd_en = 1'b1;
          pg_rd_slot = 5'(s);
          pg_rd_word = 5'(word);
          expected = words[s * 32 + word];
          fork
            automatic int tile = s;
            automatic int index = word;
            automatic logic [63:0] value = expected;
            begin : check_word
              @(posedge clk);
              #1;
              if (pg_rd_data !== value) begin
                errors++;
                if (errors <= 10) begin
                  $display("tile %0d word %0d: got %016h expected %016h", tile, index, pg_rd_data, value);
                end
              end
            end
          join_none
          word++;
        end
      end
      @(posedge clk);
      #1;
      pg_rd_en = 1'b0;
      desc = tiles[s][11:0];
      tiles_freed = s + 1;
      if (desc.last) begin
        windows_freed++;
      end
    end

    repeat (4) @(posedge clk);
    $display("one-tile window, START 255: %0d cycles from start to pilots ready (worst)", rate_worst);
    if (rate_worst > 150) begin
      errors++;
      $display("a one-tile window took more than 150 cycles");
    end
    if (errors == 0) begin
      $display("%0d windows, %0d tiles checked", window_count, tile_count);
      $display("UNIT PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  // the regenerator never runs ahead of the started tiles
  always @(posedge clk) begin
    if (!rst && 6'(tiles_started - pilots_ready) > 6'd16) begin
      errors++;
      $display("pilots_ready %0d ahead of tiles_started %0d", pilots_ready, tiles_started);
    end
  end

  initial begin
    #(TIMEOUT * 2 * CLK_HALF);
    $display("timeout: %0d of %0d tiles started, %0d freed", started, tile_count, tiles_freed);
    $display("UNIT FAIL");
    $finish;
  end

endmodule
