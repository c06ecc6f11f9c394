// Unit test of the result output.
`timescale 1ps/1ps

module tb_res_out;

  import tni_pkg::*;

  localparam int CLK_HALF = 476;
  localparam int MAX_TILES = 1024;
  localparam int MAX_REPORTS = 32;
  localparam int MAX_BEATS = 2048;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic soft_active = 1'b0;

  always #CLK_HALF clk = !clk;

  logic rpt_valid;
  logic rpt_done;
  window_report_t rpt;
  logic ci_rd_en;
  logic [7:0] ci_rd_addr;
  logic [63:0] ci_rd_data;
  logic [63:0] tdata;
  logic tvalid;
  logic tready;
  logic tlast;
  logic aborted_event;
  logic draining;

  tni_res_out dut (
    .clk               (clk),
    .rst               (rst),
    .soft_active       (soft_active),
    .rpt_valid         (rpt_valid),
    .rpt_done          (rpt_done),
    .rpt               (rpt),
    .ci_rd_en          (ci_rd_en),
    .ci_rd_addr        (ci_rd_addr),
    .ci_rd_data        (ci_rd_data),
    .m_axis_res_tdata  (tdata),
    .m_axis_res_tvalid (tvalid),
    .m_axis_res_tready (tready),
    .m_axis_res_tlast  (tlast),
    .aborted_event     (aborted_event),
    .draining          (draining)
  );

  // vectors
  logic [424:0] reports [MAX_REPORTS];
  logic [63:0] ci_words [MAX_TILES];
  logic [64:0] beats [MAX_BEATS];
  logic [31:0] counts [3];
  int report_count;
  int ci_base [MAX_REPORTS];
  int beat_base [MAX_REPORTS];
  string vector_dir;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = ".";
    end
    $readmemh({vector_dir, "/reports.hex"}, reports);
    $readmemh({vector_dir, "/ci.hex"}, ci_words);
    $readmemh({vector_dir, "/beats.hex"}, beats);
    $readmemh({vector_dir, "/counts.hex"}, counts);
    report_count = counts[1];
    ci_base[0] = 0;
    beat_base[0] = 0;
    for (int r = 1; r < report_count; r++) begin
      ci_base[r] = ci_base[r-1] + int'(reports[r-1][424:416]);
      beat_base[r] = beat_base[r-1] + int'(reports[r-1][424:416]) + HEADER_BEATS;
    end
  end

  // ranker stand-in: reports offered in turn, withdrawn by any reset
  int offer_target = 0;
  int offer_next = 0;
  int offered = -1;
  int ranker_errors = 0;

  always_ff @(posedge clk) begin
    if (rst || soft_active) begin
      rpt_valid <= 1'b0;
      rpt <= 'x;
    end else if (rpt_valid && rpt_done) begin
      rpt_valid <= 1'b0;
      rpt <= 'x;
    end else if (!rpt_valid && offer_next < offer_target) begin
      rpt_valid <= 1'b1;
      rpt.set <= 1'(offer_next % 2);
      {rpt.tiles, rpt.cell_index, rpt.sum} <= reports[offer_next];
      offered <= offer_next;
      offer_next <= offer_next + 1;
    end

    ci_rd_data <= 'x;
    if (!rst && ci_rd_en) begin
      if (!rpt_valid || int'(ci_rd_addr) >= int'(rpt.tiles)) begin
        $error("C/I read of tile %0d outside the report held", ci_rd_addr);
        ranker_errors++;
      end else begin
        ci_rd_data <= ci_words[ci_base[offered] + int'(ci_rd_addr)];
      end
    end
  end

  // sink: always ready, random, or set by the test
  typedef enum int {
    READY,
    RANDOM,
    MANUAL
  } sink_mode_t;

  sink_mode_t sink_mode = READY;
  logic ready_manual = 1'b1;
  logic ready_random;

  always_ff @(posedge clk) begin
    ready_random <= ($urandom_range(0, 3) != 0) && ($urandom_range(0, 30) != 0 || !ready_random);
  end

  assign tready = sink_mode == READY || (sink_mode == RANDOM ? ready_random : ready_manual);

  // checker
  logic transfer;
  logic waiting;
  logic [63:0] held_data;
  logic held_last;
  int packet_report = 0;
  int beat_index = 0;
  int window_expected = 0;
  int packets_done = 0;
  int aborts_seen = 0;
  int aborted_cycles = 0;
  logic abort_expected = 1'b0;
  logic draining_seen;
  int check_errors = 0;
  logic [64:0] expected;

  assign transfer = tvalid && tready;

  always_ff @(posedge clk) begin
    draining_seen <= draining;
    waiting <= !rst && tvalid && !tready;
    held_data <= tdata;
    held_last <= tlast;

    if (rst) begin
      beat_index <= 0;
      window_expected <= 0;
    end else begin
      if (waiting && (!tvalid || tdata !== held_data || tlast !== held_last)) begin
        $error("a waiting beat changed: tvalid %b, %h/%b after %h/%b", tvalid, tdata, tlast, held_data, held_last);
        check_errors++;
      end

      if (draining_seen && !draining) begin
        window_expected <= 0;
      end

      if (aborted_event) begin
        aborted_cycles <= aborted_cycles + 1;
      end

      if (sink_mode == READY && tready && beat_index != 0 && !transfer) begin
        $error("gap in a packet with tready high, before beat %0d", beat_index);
        check_errors++;
      end

      if (transfer) begin
        if (tdata === '1 && tlast === 1'b1 && beat_index != 0) begin
          if (!abort_expected) begin
            $error("unexpected abort beat in report %0d", packet_report);
            check_errors++;
          end
          aborts_seen <= aborts_seen + 1;
          beat_index <= 0;
        end else begin
          expected = beats[beat_base[beat_index == 0 ? offered : packet_report] + beat_index];
          if (beat_index == 0) begin
            packet_report <= offered;
            expected[15:0] = 16'(window_expected);
            window_expected <= window_expected + 1;
          end
          if ({tlast, tdata} !== expected) begin
            $error("report %0d beat %0d: %b %h, expected %b %h", beat_index == 0 ? offered : packet_report,
                   beat_index, tlast, tdata, expected[64], expected[63:0]);
            check_errors++;
          end
          if (tlast) begin
            packets_done <= packets_done + 1;
            beat_index <= 0;
          end else begin
            beat_index <= beat_index + 1;
          end
        end
      end
    end
  end

  // test sequence
  int errors = 0;

  initial begin
    #(2 * CLK_HALF * 100000);
    $error("timed out at packet %0d beat %0d, offered %0d of %0d", packets_done, beat_index, offer_next, offer_target);
    $display("UNIT FAIL res_out: timed out");
    $finish;
  end

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic pulse_soft_reset();
    soft_active = 1'b1;
    step(4);
    soft_active = 1'b0;
  endtask

  task automatic wait_idle();
    int limit;
    limit = 0;
    while ((rpt_valid || tvalid || draining || offer_next < offer_target) && limit < 5000) begin
      step();
      limit++;
    end
    if (limit == 5000) begin
      $error("output never went idle");
      errors++;
    end
  endtask

  task automatic expect_drained(string name);
    int limit;
    limit = 0;
    while (draining && limit < 200) begin
      step();
      limit++;
    end
    if (draining) begin
      $error("%s: the output never left its soft reset", name);
      errors++;
    end
  endtask

  initial begin
    int aborts_before;
    int packets_before;

    step(4);
    rst = 1'b0;

    // back to back with the sink always ready: no gaps inside a packet
    sink_mode = READY;
    offer_target = 4;
    wait_idle();
    if (packets_done != 4) begin
      $error("%0d of 4 packets at full rate", packets_done);
      errors++;
    end

    // random backpressure
    sink_mode = RANDOM;
    offer_target = 8;
    wait_idle();

    // soft reset with a beat waiting under tready low: the beat stays, then an abort beat
    sink_mode = MANUAL;
    ready_manual = 1'b1;
    offer_target = 9;
    while (beat_index < 4) begin
      step();
    end
    ready_manual = 1'b0;
    step(3);
    if (!tvalid) begin
      $error("no beat waiting before the soft reset");
      errors++;
    end
    aborts_before = aborts_seen;
    abort_expected = 1'b1;
    pulse_soft_reset();
    if (!draining) begin
      $error("draining low during a soft reset with an open packet");
      errors++;
    end
    step(12);
    ready_manual = 1'b1;
    expect_drained("beat waiting");
    abort_expected = 1'b0;
    if (aborts_seen != aborts_before + 1) begin
      $error("beat waiting: %0d abort beats", aborts_seen - aborts_before);
      errors++;
    end

    // soft reset between beats of an open packet, tvalid low
    sink_mode = RANDOM;
    offer_target = 10;
    for (int limit = 0; limit < 5000 && (beat_index < 3 || tvalid); limit++) begin
      step();
    end
    if (beat_index < 3 || tvalid) begin
      $error("tvalid low: no gap found inside the packet");
      errors++;
    end
    aborts_before = aborts_seen;
    abort_expected = 1'b1;
    pulse_soft_reset();
    sink_mode = READY;
    expect_drained("tvalid low");
    step(2);
    abort_expected = 1'b0;
    if (aborts_seen != aborts_before + 1) begin
      $error("tvalid low: %0d abort beats", aborts_seen - aborts_before);
      errors++;
    end

    // soft reset with no packet open: no beat at all
    wait_idle();
    packets_before = packets_done;
    aborts_before = aborts_seen;
    pulse_soft_reset();
    expect_drained("no packet");
    step(20);
    if (aborts_seen != aborts_before || packets_done != packets_before || tvalid) begin
      $error("no packet: a beat was sent");
      errors++;
    end

    // soft reset with the last beat waiting: it goes out and needs no abort
    sink_mode = MANUAL;
    ready_manual = 1'b1;
    offer_target = 11;
    while (!(tvalid && tlast)) begin
      step();
    end
    ready_manual = 1'b0;
    packets_before = packets_done;
    pulse_soft_reset();
    step(3);
    ready_manual = 1'b1;
    expect_drained("last beat waiting");
    step(5);
    if (packets_done != packets_before + 1) begin
      $error("last beat waiting: the packet did not end normally");
      errors++;
    end

    // a full packet after the soft resets, numbered from 0 again
    sink_mode = RANDOM;
    offer_target = 12;
    wait_idle();

    // hard reset mid-packet drops tvalid at once
    sink_mode = READY;
    offer_target = 13;
    while (beat_index < 5) begin
      step();
    end
    rst = 1'b1;
    #1;
    if (tvalid !== 1'b0) begin
      $error("tvalid %b in the first cycle of a hard reset", tvalid);
      errors++;
    end
    step(3);
    rst = 1'b0;

    // and the stream starts cleanly afterwards
    sink_mode = RANDOM;
    offer_target = report_count;
    wait_idle();
    step(10);

    if (aborted_cycles != 2 * aborts_seen) begin
      $error("aborted_event high for %0d cycles after %0d aborts", aborted_cycles, aborts_seen);
      errors++;
    end
    if (aborts_seen != 2) begin
      $error("%0d abort beats, expected 2", aborts_seen);
      errors++;
    end

    errors += check_errors + ranker_errors;
    if (errors == 0) begin
      $display("UNIT PASS res_out: %0d packets complete, %0d aborted", packets_done, aborts_seen);
    end else begin
      $display("UNIT FAIL res_out: %0d errors", errors);
    end
    $finish;
  end

endmodule
