// Unit test of the power accumulator.
`timescale 1ps/1ps

module tb_accum;

  import tni_pkg::*;

  parameter int ENGINES = 6;
  localparam int CLK_HALF = 476;
  localparam int MAX_TILES = 512;
  localparam int MAX_WINDOWS = 16;
  localparam int TIMEOUT = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #CLK_HALF clk = !clk;

  logic [ENGINES-1:0] res_valid;
  logic [ENGINES-1:0] res_ready;
  tile_result_t [ENGINES-1:0] res;
  logic win_valid;
  logic win_done;
  window_close_t win;
  logic acc_rd_en;
  logic [7:0] acc_rd_addr;
  logic [383:0] acc_rd_data;

  tni_accum #(
    .ENGINES (ENGINES)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res         (res),
    .win_valid   (win_valid),
    .win_done    (win_done),
    .win         (win),
    .acc_rd_en   (acc_rd_en),
    .acc_rd_addr (acc_rd_addr),
    .acc_rd_data (acc_rd_data)
  );

  // vectors
  logic [293:0] tiles [MAX_TILES];
  logic [383:0] words [MAX_TILES];
  logic [776:0] windows [MAX_WINDOWS];
  logic [31:0] counts [2];
  string vector_dir;
  int tile_count;
  int window_count;
  int errors = 0;
  int order_errors = 0;
  int ready_errors = 0;
  int final_errors = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = ".";
    end
    $readmemh({vector_dir, "/tiles.hex"}, tiles);
    $readmemh({vector_dir, "/words.hex"}, words);
    $readmemh({vector_dir, "/windows.hex"}, windows);
    $readmemh({vector_dir, "/counts.hex"}, counts);
    tile_count = counts[0];
    window_count = counts[1];
  end

  // engines: tile s comes from engine s mod ENGINES, after a random delay,
  // sometimes long enough that the next engine is ready first
  int engine_tile [ENGINES];
  int engine_wait [ENGINES];
  int tiles_taken = 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < ENGINES; e++) begin
        engine_tile[e] <= e;
        engine_wait[e] <= $urandom_range(0, 40);
        res_valid[e] <= 1'b0;
        res[e] <= 'x;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (res_valid[e] && res_ready[e]) begin
          if (engine_tile[e] != tiles_taken) begin
            $error("engine %0d tile %0d taken out of order (expected tile %0d)", e, engine_tile[e], tiles_taken);
            order_errors++;
          end
          tiles_taken <= tiles_taken + 1;
          res_valid[e] <= 1'b0;
          res[e] <= 'x;
          engine_tile[e] <= engine_tile[e] + ENGINES;
          engine_wait[e] <= ($urandom_range(0, 3) == 0) ? $urandom_range(100, 400) : $urandom_range(0, 6);
        end else if (!res_valid[e] && engine_tile[e] < tile_count) begin
          if (engine_wait[e] == 0) begin
            res_valid[e] <= 1'b1;
            res[e] <= tiles[engine_tile[e]];
          end else begin
            engine_wait[e] <= engine_wait[e] - 1;
          end
        end
      end
    end
  end

  // ranker stand-in: check the close, read every tile back, hold the set a while
  typedef enum int {
    WAIT_CLOSE,
    READ,
    HOLD,
    RELEASE
  } ranker_state_t;

  ranker_state_t ranker;
  int window = 0;
  int window_base = 0;
  int read_tile;
  int check_tile;
  logic check_valid;
  int hold;
  logic [8:0] expected_tiles;

  always_ff @(posedge clk) begin
    if (rst) begin
      ranker <= WAIT_CLOSE;
      acc_rd_en <= 1'b0;
      acc_rd_addr <= 'x;
      win_done <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      win_done <= 1'b0;
      acc_rd_en <= 1'b0;
      acc_rd_addr <= 'x;
      check_valid <= acc_rd_en;
      check_tile <= window_base + int'(acc_rd_addr);

      if (check_valid && acc_rd_data !== words[check_tile]) begin
        $error("window %0d tile %0d reads %h, expected %h", window, check_tile, acc_rd_data, words[check_tile]);
        errors++;
      end

      case (ranker)
        WAIT_CLOSE: begin
          if (win_valid && !win_done) begin
            expected_tiles = windows[window][776:768];
            if (win.tiles !== expected_tiles || win.sums !== windows[window][767:0] || win.set !== 1'(window % 2)) begin
              $error("window %0d closes with set %0d, %0d tiles, sums %h; expected set %0d, %0d tiles, sums %h",
                     window, win.set, win.tiles, win.sums, window % 2, expected_tiles, windows[window][767:0]);
              errors++;
            end
            read_tile <= 0;
            ranker <= READ;
          end
        end

        READ: begin
          acc_rd_en <= 1'b1;
          acc_rd_addr <= 8'(read_tile);
          read_tile <= read_tile + 1;
          if (read_tile == int'(win.tiles) - 1) begin
            hold <= ($urandom_range(0, 1) == 0) ? $urandom_range(0, 3) : $urandom_range(200, 3000);
            ranker <= HOLD;
          end
        end

        HOLD: begin
          if (hold == 0) begin
            ranker <= RELEASE;
          end else begin
            hold <= hold - 1;
          end
        end

        RELEASE: begin
          if (!check_valid) begin
            win_done <= 1'b1;
            window_base <= window_base + int'(win.tiles);
            window <= window + 1;
            ranker <= WAIT_CLOSE;
          end
        end

        default: begin
          ranker <= WAIT_CLOSE;
        end
      endcase
    end
  end

  // closes that had to wait for the ranker
  int close_waits = 0;

  always_ff @(posedge clk) begin
    if (!rst && dut.state == dut.CLOSE && dut.closed_valid && !win_done) begin
      close_waits <= close_waits + 1;
    end
  end

  // ready only for the engine whose turn it is
  always_ff @(posedge clk) begin
    if (!rst && $countones(res_ready) > 1) begin
      $error("more than one engine ready: %b", res_ready);
      ready_errors++;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    for (int cycle = 0; cycle < TIMEOUT; cycle++) begin
      @(posedge clk);
      if (window == window_count) begin
        break;
      end
    end

    repeat (20) @(posedge clk);
    if (window != window_count) begin
      $error("%0d of %0d windows closed, %0d of %0d tiles taken", window, window_count, tiles_taken, tile_count);
      final_errors++;
    end
    if (win_valid) begin
      $error("a window closed with no tiles left");
      final_errors++;
    end

    final_errors += errors + order_errors + ready_errors;
    if (final_errors == 0) begin
      $display("UNIT PASS accum ENGINES=%0d: %0d tiles, %0d windows, %0d cycles of closes waiting for the ranker",
               ENGINES, tile_count, window_count, close_waits);
    end else begin
      $display("UNIT FAIL accum ENGINES=%0d: %0d errors", ENGINES, final_errors);
    end
    $finish;
  end

endmodule
