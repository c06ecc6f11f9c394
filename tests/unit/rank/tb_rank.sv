// Unit test of the ranker and C/I mapper.
`timescale 1ps/1ps

module tb_rank;

  import tni_pkg::*;

  localparam int CLK_HALF = 476;
  localparam int MAX_TILES = 1024;
  localparam int MAX_WINDOWS = 16;
  localparam int TIMEOUT = 100000;
  localparam int ONE_TILE_LIMIT = 60;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #CLK_HALF clk = !clk;

  logic win_valid;
  logic win_done;
  window_close_t win;
  logic acc_rd_en;
  logic [7:0] acc_rd_addr;
  logic [383:0] acc_rd_data;
  logic rpt_valid;
  logic rpt_done;
  window_report_t rpt;
  logic ci_rd_en;
  logic [7:0] ci_rd_addr;
  logic [63:0] ci_rd_data;

  tni_rank dut (
    .clk         (clk),
    .rst         (rst),
    .win_valid   (win_valid),
    .win_done    (win_done),
    .win         (win),
    .acc_rd_en   (acc_rd_en),
    .acc_rd_addr (acc_rd_addr),
    .acc_rd_data (acc_rd_data),
    .rpt_valid   (rpt_valid),
    .rpt_done    (rpt_done),
    .rpt         (rpt),
    .ci_rd_en    (ci_rd_en),
    .ci_rd_addr  (ci_rd_addr),
    .ci_rd_data  (ci_rd_data)
  );

  // vectors
  logic [776:0] closes [MAX_WINDOWS];
  logic [424:0] reports [MAX_WINDOWS];
  logic [383:0] words [MAX_TILES];
  logic [63:0] ci_words [MAX_TILES];
  logic [31:0] counts [2];
  string vector_dir;
  int tile_count;
  int window_count;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = ".";
    end
    $readmemh({vector_dir, "/closes.hex"}, closes);
    $readmemh({vector_dir, "/reports.hex"}, reports);
    $readmemh({vector_dir, "/words.hex"}, words);
    $readmemh({vector_dir, "/ci.hex"}, ci_words);
    $readmemh({vector_dir, "/counts.hex"}, counts);
    tile_count = counts[0];
    window_count = counts[1];
  end

  // accumulator stand-in: windows offered in turn, read data the cycle
  // after a read and unknown otherwise, as from the SRAMs
  int close_window = 0;
  int close_base = 0;
  int close_gap = 0;
  int close_errors = 0;
  int opened_at [MAX_WINDOWS];
  int cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
      win <= 'x;
      acc_rd_data <= 'x;
    end else begin
      acc_rd_data <= 'x;
      if (acc_rd_en) begin
        if (!win_valid || int'(acc_rd_addr) >= int'(win.tiles)) begin
          $error("accumulator read of tile %0d outside the window held", acc_rd_addr);
          close_errors++;
        end else begin
          acc_rd_data <= words[close_base + int'(acc_rd_addr)];
        end
      end

      if (win_valid && win_done) begin
        win_valid <= 1'b0;
        win <= 'x;
        close_base <= close_base + int'(win.tiles);
        close_window <= close_window + 1;
        close_gap <= ($urandom_range(0, 2) == 0) ? 0 : $urandom_range(1, 600);
      end else if (!win_valid && close_window < window_count) begin
        if (close_gap == 0) begin
          win_valid <= 1'b1;
          win.set <= 1'(close_window % 2);
          win.tiles <= closes[close_window][776:768];
          win.sums <= closes[close_window][767:0];
          opened_at[close_window] <= cycle + 1;
        end else begin
          close_gap <= close_gap - 1;
        end
      end
    end
  end

  // output stand-in: check the report, read its C/I words, release it later
  typedef enum int {
    WAIT_REPORT,
    READ,
    HOLD,
    RELEASE
  } output_state_t;

  output_state_t reader;
  int report = 0;
  int report_base = 0;
  int read_tile;
  int check_tile;
  logic check_valid;
  int hold;
  int report_errors = 0;
  int one_tile_latency = 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reader <= WAIT_REPORT;
      ci_rd_en <= 1'b0;
      ci_rd_addr <= 'x;
      rpt_done <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      rpt_done <= 1'b0;
      ci_rd_en <= 1'b0;
      ci_rd_addr <= 'x;
      check_valid <= ci_rd_en;
      check_tile <= report_base + int'(ci_rd_addr);

      if (check_valid && ci_rd_data !== ci_words[check_tile]) begin
        $error("report %0d tile %0d C/I %h, expected %h", report, check_tile - report_base,
               ci_rd_data, ci_words[check_tile]);
        report_errors++;
      end

      case (reader)
        WAIT_REPORT: begin
          if (rpt_valid && !rpt_done) begin
            if ({rpt.tiles, rpt.cell_index, rpt.sum} !== reports[report] || rpt.set !== 1'(report % 2)) begin
              $error("report %0d: set %0d, %0d tiles, cells %h, sums %h; expected %h", report, rpt.set,
                     rpt.tiles, rpt.cell_index, rpt.sum, reports[report]);
              report_errors++;
            end
            if (report == 0) begin
              one_tile_latency <= cycle - opened_at[0];
            end
            read_tile <= 0;
            reader <= READ;
          end
        end

        READ: begin
          ci_rd_en <= 1'b1;
          ci_rd_addr <= 8'(read_tile);
          read_tile <= read_tile + 1;
          if (read_tile == int'(rpt.tiles) - 1) begin
            hold <= ($urandom_range(0, 1) == 0) ? $urandom_range(0, 3) : $urandom_range(100, 2500);
            reader <= HOLD;
          end
        end

        HOLD: begin
          if (hold == 0) begin
            reader <= RELEASE;
          end else begin
            hold <= hold - 1;
          end
        end

        RELEASE: begin
          if (!check_valid) begin
            rpt_done <= 1'b1;
            report_base <= report_base + int'(rpt.tiles);
            report <= report + 1;
            reader <= WAIT_REPORT;
          end
        end

        default: begin
          reader <= WAIT_REPORT;
        end
      endcase
    end
  end

  initial begin
    int final_errors;

    final_errors = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    for (int wait_cycle = 0; wait_cycle < TIMEOUT; wait_cycle++) begin
      @(posedge clk);
      if (report == window_count) begin
        break;
      end
    end

    repeat (20) @(posedge clk);
    if (report != window_count) begin
      $error("%0d of %0d reports seen", report, window_count);
      final_errors++;
    end
    if (rpt_valid) begin
      $error("a report with no window behind it");
      final_errors++;
    end
    // the first window has one tile and nothing ahead of it
    if (one_tile_latency > ONE_TILE_LIMIT) begin
      $error("a one-tile window took %0d cycles from close to report", one_tile_latency);
      final_errors++;
    end

    final_errors += close_errors + report_errors;
    if (final_errors == 0) begin
      $display("UNIT PASS rank: %0d tiles, %0d windows, one-tile window reported in %0d cycles",
               tile_count, window_count, one_tile_latency);
    end else begin
      $display("UNIT FAIL rank: %0d errors", final_errors);
    end
    $finish;
  end

endmodule
