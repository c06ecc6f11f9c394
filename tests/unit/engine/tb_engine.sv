// Unit test of the solver engine.
`timescale 1ps/1ps

module tb_engine;

  import tni_pkg::*;

  localparam int CLK_HALF = 476;
  localparam int MAX_TILES = 64;
  localparam int TIMEOUT = 200000;
  localparam int TILE_LIMIT = 1056;
  localparam int LOOP_LIMIT = 14;
  localparam int WARMUP = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #CLK_HALF clk = !clk;

  logic rec_valid;
  logic [5:0] rec_addr;
  logic [63:0] rec_data;
  logic rec_last;
  logic rec_ready;
  logic rec_free;
  logic res_valid;
  logic res_ready;
  tile_result_t res;

  tni_engine dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .rec_valid (rec_valid),
    .rec_addr  (rec_addr),
    .rec_data  (rec_data),
    .rec_last  (rec_last),
    .rec_ready (rec_ready),
    .rec_free  (rec_free),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res       (res)
  );

  // vectors
  logic [63:0] records [MAX_TILES*RECORD_WORDS];
  logic [293:0] expected [MAX_TILES];
  logic [31:0] counts [1];
  string vector_dir;
  int tile_count;
  int stall_percent;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/unit/engine";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    $readmemh({vector_dir, "/records.hex"}, records);
    $readmemh({vector_dir, "/expected.hex"}, expected);
    $readmemh({vector_dir, "/count.hex"}, counts);
    tile_count = counts[0];
  end

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
  end

  // records go out back to back, each as soon as the engine has a free half
  int sent;
  int word;

  always @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      rec_addr <= '0;
      rec_data <= '0;
      rec_last <= 1'b0;
      sent <= 0;
      word <= 0;
    end else if (rec_valid && rec_ready) begin
      if (word == RECORD_WORDS - 1) begin
        rec_valid <= 1'b0;
        rec_last <= 1'b0;
        sent <= sent + 1;
        word <= 0;
      end else begin
        rec_addr <= 6'(word + 1);
        rec_data <= records[sent*RECORD_WORDS+word+1];
        rec_last <= word + 1 == RECORD_WORDS - 1;
        word <= word + 1;
      end
    end else if (!rec_valid && rec_free && sent < tile_count) begin
      rec_valid <= 1'b1;
      rec_addr <= '0;
      rec_data <= records[sent*RECORD_WORDS];
      rec_last <= 1'b0;
    end
  end

  // results in tile order, with optional back-pressure
  int received;
  int errors;
  int last_result_cycle;
  int interval_max;
  longint interval_sum;
  int interval_count;
  int record_waits;

  always @(posedge clk) begin
    if (rst) begin
      res_ready <= 1'b0;
    end else begin
      res_ready <= $urandom_range(99) >= stall_percent;
    end
  end

  always @(posedge clk) begin
    if (!rst && rec_valid && !rec_ready) begin
      record_waits <= record_waits + 1;
    end
    if (!rst && res_valid && res_ready) begin
      if (res !== expected[received]) begin
        errors <= errors + 1;
        $display("tile %0d: result %h, expected %h", received, res, expected[received]);
      end
      if (received > WARMUP && stall_percent == 0) begin
        interval_sum <= interval_sum + longint'(cycle - last_result_cycle);
        interval_count <= interval_count + 1;
        if (cycle - last_result_cycle > interval_max) begin
          interval_max <= cycle - last_result_cycle;
        end
      end
      last_result_cycle <= cycle;
      received <= received + 1;
    end
  end

  // loop from the last update of a pivot to the first slot that can use its
  // reciprocal, counted in issue cycles
  int diag_issue;
  int loop_max;
  int loop_count;

  always @(posedge clk) begin
    if (!rst && dut.slot.valid && dut.slot.kind == tni_engine_pkg::KIND_DIAG && dut.slot.last && !dut.slot.header) begin
      diag_issue <= cycle - 1;
    end
    if (!rst && dut.recip_early && diag_issue >= 0) begin
      loop_count <= loop_count + 1;
      if (cycle + 1 - diag_issue > loop_max) begin
        loop_max <= cycle + 1 - diag_issue;
      end
      diag_issue <= -1;
    end
  end

  initial begin
    errors = 0;
    received = 0;
    interval_max = 0;
    interval_sum = 0;
    interval_count = 0;
    record_waits = 0;
    diag_issue = -1;
    loop_max = 0;
    loop_count = 0;
    last_result_cycle = 0;
    wait (!rst);
    while (received < tile_count && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    if (received < tile_count) begin
      $display("timeout: %0d of %0d results", received, tile_count);
      errors = errors + 1;
    end
    $display("tiles %0d, mismatches %0d, record words held %0d", tile_count, errors, record_waits);
    if (interval_count > 0) begin
      $display("cycles per tile in steady state: mean %0d.%0d, max %0d over %0d tiles",
               interval_sum / interval_count, (interval_sum * 10 / interval_count) % 10, interval_max, interval_count);
      if (interval_max > TILE_LIMIT) begin
        $display("steady-state tile interval over %0d cycles", TILE_LIMIT);
        errors = errors + 1;
      end
    end
    $display("pivot to reciprocal loop: %0d cycles (longest of %0d columns)", loop_max, loop_count);
    if (loop_max > LOOP_LIMIT) begin
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
