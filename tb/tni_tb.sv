`timescale 1ns/1ps

// Self-checking top-level testbench of tni. Every run picks its case and
// stream patterns from +test=NAME, plays the case's stimulus and compares
// each result beat with the case's expected beats. Bench outputs change on
// the falling clk edge and everything is sampled on the rising edge.
module tni_tb;

  import tni_tb_pkg::*;

  localparam int GAP_NONE = 0;
  localparam int GAP_RANDOM = 1;
  localparam int GAP_BURSTS = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTY = 2;
  localparam int READY_SLOW = 3;

  localparam int HOLD_OFF = -1;
  localparam int HOLD_LAST = -2;

  localparam longint STALL_LIMIT = 60000;
  localparam longint AXIL_LIMIT = 400;

  string test_name = "workload";

  // clock
  real period_ns = 0.952;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // design under test
  logic rst_n = 1'b0;

  logic [63:0] re_tdata = '0;
  logic re_tvalid = 1'b0;
  logic re_tready;
  logic re_tlast = 1'b0;
  logic re_tuser = 1'b0;

  logic [63:0] res_tdata;
  logic res_tvalid;
  logic res_tready = 1'b0;
  logic res_tlast;

  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready = 1'b0;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready = 1'b0;

  logic ctl_phase;
  logic [15:0] scan_out;

  tni dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_re_tdata   (re_tdata),
    .s_axis_re_tvalid  (re_tvalid),
    .s_axis_re_tready  (re_tready),
    .s_axis_re_tlast   (re_tlast),
    .s_axis_re_tuser   (re_tuser),
    .m_axis_res_tdata  (res_tdata),
    .m_axis_res_tvalid (res_tvalid),
    .m_axis_res_tready (res_tready),
    .m_axis_res_tlast  (res_tlast),
    .s_axil_awaddr     (awaddr),
    .s_axil_awvalid    (awvalid),
    .s_axil_awready    (awready),
    .s_axil_wdata      (wdata),
    .s_axil_wstrb      (wstrb),
    .s_axil_wvalid     (wvalid),
    .s_axil_wready     (wready),
    .s_axil_bresp      (bresp),
    .s_axil_bvalid     (bvalid),
    .s_axil_bready     (bready),
    .s_axil_araddr     (araddr),
    .s_axil_arvalid    (arvalid),
    .s_axil_arready    (arready),
    .s_axil_rdata      (rdata),
    .s_axil_rresp      (rresp),
    .s_axil_rvalid     (rvalid),
    .s_axil_rready     (rready),
    .ctl_phase         (ctl_phase),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

  // failures
  int bench_errors = 0;

  task automatic fail(input string message);
    bench_errors++;
    if (bench_errors <= 40) begin
      $display("BENCH FAIL %0.3f ns [%s] %s", $realtime, test_name, message);
    end
  endtask

  // Edge numbers. An edge's number is the value of cycle read at that edge,
  // before the edge's own updates land.
  longint cycle = 0;
  longint last_progress = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reset tracking
  int edges_since_release = 0;
  int edges_in_reset = 0;
  logic checks_on = 1'b0;
  logic register_reset_done = 1'b0;
  logic register_open = 1'b0;
  longint register_open_cycle = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_since_release <= 0;
      edges_in_reset <= edges_in_reset + 1;
      // the register file's reset arrives up to two ctl_clk edges after rst_n falls
      if (edges_in_reset >= 3) begin
        checks_on <= 1'b1;
        register_reset_done <= 1'b0;
        register_open <= 1'b0;
      end
    end else begin
      edges_in_reset <= 0;
      edges_since_release <= edges_since_release + 1;
      // The clk domain leaves reset after edge 3; the first ctl_clk edge from
      // edge 4 on ends the register file's reset, and the one after it is
      // the first that may take an access.
      if (ctl_phase && edges_since_release >= 3) begin
        register_reset_done <= 1'b1;
        if (register_reset_done && !register_open) begin
          register_open <= 1'b1;
          register_open_cycle <= cycle;
        end
      end
    end
  end

  // A stream closes on the first edge after rst_n falls, and a transfer on
  // that edge is still allowed.
  wire stream_in_reset = (!rst_n && edges_in_reset >= 1) || edges_since_release < 3;
  wire register_in_reset = !register_reset_done;

  // protocol checkers
  int re_check_errors;
  int res_check_errors;
  int axil_check_errors;

  tni_tb_stream_check #(.WIDTH(66), .NAME("RE stream")) u_re_check (
    .clk      (clk),
    .enable   (checks_on),
    .sample   (1'b1),
    .in_reset (stream_in_reset),
    .valid    (re_tvalid),
    .ready    (re_tready),
    .payload  ({re_tuser, re_tlast, re_tdata}),
    .errors   (re_check_errors)
  );

  tni_tb_stream_check #(.WIDTH(65), .NAME("result stream")) u_res_check (
    .clk      (clk),
    .enable   (checks_on),
    .sample   (1'b1),
    .in_reset (stream_in_reset),
    .valid    (res_tvalid),
    .ready    (res_tready),
    .payload  ({res_tlast, res_tdata}),
    .errors   (res_check_errors)
  );

  tni_tb_axil_check u_axil_check (
    .clk      (clk),
    .enable   (checks_on),
    .ctl_edge (ctl_phase),
    .in_reset (register_in_reset),
    .awaddr   (awaddr),
    .awvalid  (awvalid),
    .awready  (awready),
    .wdata    (wdata),
    .wstrb    (wstrb),
    .wvalid   (wvalid),
    .wready   (wready),
    .bresp    (bresp),
    .bvalid   (bvalid),
    .bready   (bready),
    .araddr   (araddr),
    .arvalid  (arvalid),
    .arready  (arready),
    .rdata    (rdata),
    .rresp    (rresp),
    .rvalid   (rvalid),
    .rready   (rready),
    .errors   (axil_check_errors)
  );

  // ctl_phase is high through reset and toggles every cycle after it
  logic phase_running = 1'b0;
  logic previous_phase = 1'b1;

  always @(posedge clk) begin
    if (checks_on) begin
      if (!rst_n && edges_in_reset >= 3 && ctl_phase !== 1'b1) begin
        fail("ctl_phase low while reset is held");
      end
      if (rst_n && phase_running && ctl_phase === previous_phase) begin
        fail("ctl_phase did not toggle");
      end
      if (rst_n && !phase_running && edges_since_release > 8) begin
        fail("ctl_phase still high 8 cycles after reset");
      end
    end
    previous_phase <= ctl_phase;
    phase_running <= rst_n && (phase_running || ctl_phase === 1'b0);
  end

  // handshake edges seen on the ports
  longint re_accept_cycle = -1;
  longint aw_accept_cycle = -1;
  longint ar_accept_cycle = -1;
  int re_stall_run = 0;
  int re_stall_longest = 0;

  always @(posedge clk) begin
    if (re_tvalid && re_tready) begin
      re_accept_cycle <= cycle;
      re_stall_run <= 0;
    end else if (re_tvalid) begin
      re_stall_run <= re_stall_run + 1;
      if (re_stall_run + 1 > re_stall_longest) begin
        re_stall_longest <= re_stall_run + 1;
      end
    end
    if (ctl_phase && awvalid && awready) begin
      aw_accept_cycle <= cycle;
    end
    if (ctl_phase && arvalid && arready) begin
      ar_accept_cycle <= cycle;
    end
    if ((re_tvalid && re_tready) || (res_tvalid && res_tready)
        || (ctl_phase && ((awvalid && awready) || (arvalid && arready) || (bvalid && bready) || (rvalid && rready)))) begin
      last_progress <= cycle;
    end
  end

  // a point between clock edges where no bench process runs
  task automatic quiet_point();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // RE stream source
  typedef struct packed {
    logic [31:0] sequence_number;
    logic user;
    logic last;
    logic [63:0] data;
  } source_beat_t;

  source_beat_t source_queue [$];
  int source_pushed = 0;
  int source_done = 0;
  longint source_taken_cycle [$];
  int source_gap_mode = GAP_NONE;
  logic [31:0] source_random = 32'h2545_F491;
  int source_gap = 0;
  int source_burst = 0;
  logic source_manual = 1'b0;
  logic [31:0] source_sequence_now = '0;

  function automatic int next_gap();
    if (source_gap_mode == GAP_RANDOM) begin
      source_random = xorshift(source_random);
      if (source_random[2:0] == 3'd0) begin
        return int'(source_random[6:5]) + 1;
      end
      return 0;
    end
    if (source_gap_mode == GAP_BURSTS) begin
      if (source_burst > 0) begin
        source_burst--;
        return 0;
      end
      source_random = xorshift(source_random);
      source_burst = int'(source_random[5:0]);
      return int'(source_random[12:8]) + 1;
    end
    return 0;
  endfunction

  initial begin : source
    source_beat_t beat;
    logic taken;
    forever begin
      @(posedge clk);
      taken = re_tvalid && re_tready;
      if (taken && !source_manual) begin
        source_done = int'(source_sequence_now);
        source_taken_cycle.push_back(cycle);
      end

      @(negedge clk);
      if (!source_manual && (!re_tvalid || taken)) begin
        if (source_gap > 0) begin
          re_tvalid = 1'b0;
          source_gap--;
        end else if (source_queue.size() > 0) begin
          beat = source_queue.pop_front();
          re_tdata = beat.data;
          re_tlast = beat.last;
          re_tuser = beat.user;
          re_tvalid = 1'b1;
          source_sequence_now = beat.sequence_number;
          source_gap = next_gap();
        end else begin
          re_tvalid = 1'b0;
        end
      end
    end
  end

  // waits until every queued beat has been taken
  task automatic source_drain(output logic drained);
    while ((source_queue.size() > 0 || re_tvalid) && cycle - last_progress < STALL_LIMIT) begin
      @(posedge clk);
    end
    drained = source_queue.size() == 0 && !re_tvalid;
    if (!drained) begin
      fail($sformatf("%0d RE beats never taken", source_queue.size() + 1));
    end
  endtask

  task automatic source_clear();
    source_queue.delete();
    source_gap = 0;
    source_burst = 0;
    re_tvalid = 1'b0;
    source_pushed = 0;
    source_done = 0;
    source_taken_cycle.delete();
  endtask

  function automatic void source_push(input logic user, input logic last, input logic [63:0] data);
    source_beat_t beat;
    source_pushed++;
    beat.sequence_number = source_pushed;
    beat.user = user;
    beat.last = last;
    beat.data = data;
    source_queue.push_back(beat);
  endfunction

  // one beat driven by the test itself, returned once taken
  logic manual_failed = 1'b0;

  task automatic manual_beat(input logic user, input logic last, input logic [63:0] data);
    longint start;
    @(negedge clk);
    re_tdata = data;
    re_tlast = last;
    re_tuser = user;
    re_tvalid = 1'b1;
    start = cycle;
    do begin
      @(posedge clk);
      if (cycle - start > STALL_LIMIT) begin
        fail("RE beat never taken");
        manual_failed = 1'b1;
        break;
      end
    end while (!re_tready);
    @(negedge clk);
    re_tvalid = 1'b0;
  endtask

  // result stream sink
  typedef struct packed {
    logic last;
    logic [63:0] data;
  } result_beat_t;

  result_beat_t expected [$];
  logic sink_exact = 1'b0;
  logic abort_allowed = 1'b0;
  int sink_ready_mode = READY_ALWAYS;
  logic [31:0] sink_random = 32'h9E37_79B9;
  int sink_run = 0;
  logic sink_run_ready = 1'b1;
  int sink_hold_beat = HOLD_OFF;
  logic sink_holding = 1'b0;
  logic sink_stop = 1'b0;

  int packet_beat = 0;
  int packet_length = 0;
  logic [15:0] next_window = '0;
  logic [3:0] rank_cell [8];
  logic [47:0] rank_sum [8];
  int packets_received = 0;
  int aborts_received = 0;
  int beats_received = 0;
  int mismatches = 0;
  logic [47:0] largest_sum = '0;
  logic [63:0] received [$];
  int packet_start [$];
  int packet_tiles [$];

  function automatic logic sink_decide();
    logic ready;
    sink_holding = res_tvalid && ((sink_hold_beat >= 0 && packet_beat == sink_hold_beat)
                   || (sink_hold_beat == HOLD_LAST && packet_beat > 0 && packet_beat == packet_length - 1));
    if (sink_holding || sink_stop) begin
      return 1'b0;
    end
    sink_random = xorshift(sink_random);
    case (sink_ready_mode)
      READY_RANDOM: ready = sink_random[3];
      READY_SLOW: ready = sink_random[4:3] == 2'd0;
      READY_BURSTY: begin
        if (sink_run == 0) begin
          sink_run_ready = !sink_run_ready;
          sink_run = sink_run_ready ? int'(sink_random[12:8]) + 1 : int'(sink_random[13:8]) + 1;
        end
        sink_run--;
        ready = sink_run_ready;
      end
      default: ready = 1'b1;
    endcase
    return ready;
  endfunction

  task automatic take_beat(input logic last, input logic [63:0] data);
    result_beat_t want;
    int tiles;
    int rank;
    beats_received++;

    // an abort beat closes the open packet
    if (packet_beat > 0 && last && data == ABORT_BEAT) begin
      if (!abort_allowed) begin
        fail($sformatf("abort beat at beat %0d of packet %0d without a soft reset", packet_beat, packets_received));
      end
      aborts_received++;
      if (sink_exact) begin
        while (expected.size() > 0) begin
          want = expected.pop_front();
          if (want.last) begin
            break;
          end
        end
      end
      packet_beat = 0;
      packet_length = 0;
      return;
    end

    // packet structure
    if (packet_beat == 0) begin
      tiles = int'(data[24:16]);
      if (data[63:48] != PACKET_MAGIC || data[47:25] != '0 || tiles == 0 || tiles > 256) begin
        fail($sformatf("malformed header %h", data));
      end
      if (data[15:0] != next_window) begin
        fail($sformatf("header carries window %0d, expected %0d", data[15:0], next_window));
      end
      next_window = data[15:0] + 16'd1;
      packet_length = HEADER_BEATS + tiles;
      packet_start.push_back(received.size());
      packet_tiles.push_back(tiles);
    end else if (packet_beat == 1) begin
      if (data[63:32] != '0) begin
        fail($sformatf("rank beat has upper bits set: %h", data));
      end
      for (int r = 0; r < 8; r++) begin
        rank_cell[r] = data[4*r +: 4];
        for (int q = 0; q < r; q++) begin
          if (rank_cell[q] == rank_cell[r]) begin
            fail($sformatf("cell %0d ranked twice in %h", rank_cell[r], data));
          end
        end
      end
    end else if (packet_beat < HEADER_BEATS) begin
      rank = packet_beat - 2;
      rank_sum[rank] = data[47:0];
      if (data[63:48] != '0) begin
        fail($sformatf("wideband sum beat has upper bits set: %h", data));
      end
      if (rank == 0 && data[47:0] > largest_sum) begin
        largest_sum = data[47:0];
      end
      if (rank > 0 && (rank_sum[rank] > rank_sum[rank-1]
                       || (rank_sum[rank] == rank_sum[rank-1] && rank_cell[rank] < rank_cell[rank-1]))) begin
        fail($sformatf("rank %0d out of order: cell %0d sum %h after cell %0d sum %h", rank,
                       rank_cell[rank], rank_sum[rank], rank_cell[rank-1], rank_sum[rank-1]));
      end
    end
    if (last != (packet_beat == packet_length - 1)) begin
      fail($sformatf("tlast %0d on beat %0d of a %0d-beat packet", last, packet_beat, packet_length));
    end

    // exact comparison
    if (sink_exact) begin
      if (expected.size() == 0) begin
        fail($sformatf("extra beat %0d %h", last, data));
      end else begin
        want = expected.pop_front();
        if (want.last !== last || want.data !== data) begin
          mismatches++;
          fail($sformatf("packet %0d beat %0d: got %0d %h, expected %0d %h", packets_received, packet_beat,
                         last, data, want.last, want.data));
        end
      end
    end

    received.push_back(data);
    packet_beat++;
    if (last || packet_beat >= packet_length) begin
      packet_beat = 0;
      packet_length = 0;
      packets_received++;
    end
  endtask

  initial begin : sink
    logic taken;
    forever begin
      @(posedge clk);
      taken = res_tvalid && res_tready && rst_n && !stream_in_reset;
      if (taken) begin
        take_beat(res_tlast, res_tdata);
      end
      @(negedge clk);
      res_tready = sink_decide();
    end
  end

  function automatic void sink_hard_reset();
    expected.delete();
    packet_beat = 0;
    packet_length = 0;
    next_window = '0;
    abort_allowed = 1'b0;
  endfunction

  task automatic sink_output_reset();
    if (packet_beat != 0) begin
      fail($sformatf("soft reset left packet %0d open at beat %0d", packets_received, packet_beat));
    end
    expected.delete();
    packet_beat = 0;
    packet_length = 0;
    next_window = '0;
    abort_allowed = 1'b0;
  endtask

  task automatic load_expected(input string name);
    int fd;
    string line;
    logic last;
    logic [63:0] data;
    result_beat_t beat;
    fd = $fopen({"tests/cases/", name, ".expect"}, "r");
    if (fd == 0) begin
      fail({"cannot open tests/cases/", name, ".expect"});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.getc(0) == "#") begin
        continue;
      end
      if ($sscanf(line, "%h %h", last, data) == 2) begin
        beat.last = last;
        beat.data = data;
        expected.push_back(beat);
      end
    end
    $fclose(fd);
  endtask

  task automatic wait_results(input string what);
    longint start;
    start = cycle;
    while (expected.size() > 0) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("%s: %0d expected beats never came", what, expected.size()));
        expected.delete();
        return;
      end
    end
  endtask

  task automatic wait_packets(input int count, input string what);
    while (packets_received < count) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("%s: packet %0d never came", what, packets_received));
        return;
      end
    end
  endtask

  // AXI4-Lite master on ctl_clk edges
  logic axil_abandon = 1'b0;
  logic arm_sink_release = 1'b0;
  logic arm_re_beat = 1'b0;
  result_beat_t armed_re_data;
  logic armed_re_user = 1'b0;
  logic armed_fired = 1'b0;
  logic armed_beat_live = 1'b0;

  // returns on the falling edge just after a ctl_clk edge
  task automatic ctl_launch();
    do begin
      @(posedge clk);
    end while (ctl_phase !== 1'b1);
    @(negedge clk);
  endtask

  // actions tied to the edge that accepts the next write
  task automatic fire_armed();
    armed_fired = 1'b1;
    if (arm_sink_release) begin
      arm_sink_release = 1'b0;
      sink_hold_beat = HOLD_OFF;
      sink_stop = 1'b0;
    end
    if (arm_re_beat && re_tready) begin
      arm_re_beat = 1'b0;
      re_tdata = armed_re_data.data;
      re_tlast = armed_re_data.last;
      re_tuser = armed_re_user;
      re_tvalid = 1'b1;
      armed_beat_live = 1'b1;
    end
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            output logic [1:0] response);
    logic address_done;
    logic data_done;
    logic response_done;
    logic edge_now;
    logic accepting_edge_passed;
    longint start;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    accepting_edge_passed = 1'b0;
    response = 2'bxx;
    ctl_launch();
    awaddr = address;
    wdata = data;
    wstrb = strobes;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    start = cycle;
    while (!response_done) begin
      @(posedge clk);
      edge_now = ctl_phase;
      if (edge_now) begin
        if (awvalid && awready) begin
          address_done = 1'b1;
        end
        if (wvalid && wready) begin
          data_done = 1'b1;
        end
        if (bready && bvalid) begin
          response_done = 1'b1;
          response = bresp;
        end
      end
      @(negedge clk);
      if (axil_abandon || cycle - start > AXIL_LIMIT) begin
        if (!axil_abandon) begin
          fail($sformatf("write to %h never completed", address));
        end
        break;
      end
      if (armed_beat_live) begin
        re_tvalid = 1'b0;
        armed_beat_live = 1'b0;
      end
      if (edge_now) begin
        if (address_done) begin
          awvalid = 1'b0;
        end
        if (data_done) begin
          wvalid = 1'b0;
        end
      end else if (ctl_phase && !accepting_edge_passed) begin
        // the coming edge is the first to see both valids, which accepts the write
        accepting_edge_passed = 1'b1;
        fire_armed();
      end
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    logic address_done;
    logic data_done;
    logic edge_now;
    longint start;
    address_done = 1'b0;
    data_done = 1'b0;
    data = 'x;
    response = 2'bxx;
    ctl_launch();
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    start = cycle;
    while (!data_done) begin
      @(posedge clk);
      edge_now = ctl_phase;
      if (edge_now) begin
        if (arvalid && arready) begin
          address_done = 1'b1;
        end
        if (rready && rvalid) begin
          data_done = 1'b1;
          data = rdata;
          response = rresp;
        end
      end
      @(negedge clk);
      if (axil_abandon || cycle - start > AXIL_LIMIT) begin
        if (!axil_abandon) begin
          fail($sformatf("read of %h never completed", address));
        end
        break;
      end
      if (edge_now && address_done) begin
        arvalid = 1'b0;
      end
    end
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  // register file as software wrote it
  logic [31:0] written [32];
  logic [31:0] committed_tiles = '0;
  int engines = 0;

  function automatic void registers_reset();
    for (int i = 0; i < 32; i++) begin
      written[i] = '0;
    end
    committed_tiles = '0;
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    int index;
    axil_write(address, data, strobes, response);
    if (axil_abandon) begin
      return;
    end
    if (response !== (is_mapped(address) ? RESP_OKAY : RESP_SLVERR)) begin
      fail($sformatf("write to %h answered %b", address, response));
    end
    index = register_index(address);
    if (is_read_write(address)) begin
      written[index] = apply_strobes(written[index], data, strobes) & register_mask(address);
    end
    if ({address[11:2], 2'b00} == ADDR_CTRL && strobes[0] && data[0]) begin
      committed_tiles = written[register_index(ADDR_WINDOW_TILES)];
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    logic [11:0] word;
    axil_read(address, data, response);
    if (axil_abandon) begin
      return;
    end
    word = {address[11:2], 2'b00};
    if (!is_mapped(address)) begin
      if (response !== RESP_SLVERR || data !== '0) begin
        fail($sformatf("unmapped read of %h gave %b %h, expected SLVERR and 0", address, response, data));
      end
      return;
    end
    if (response !== RESP_OKAY) begin
      fail($sformatf("read of %h answered %b", address, response));
    end
    if (word == ADDR_ID && data !== ID_VALUE) begin
      fail($sformatf("ID reads %h", data));
    end
    if (word == ADDR_CTRL && data !== '0) begin
      fail($sformatf("CTRL reads %h", data));
    end
    if (word == ADDR_CONFIG && (data[31:4] !== '0 || data[3:0] < 3 || data[3:0] > 7)) begin
      fail($sformatf("CONFIG reads %h", data));
    end
    if (word == ADDR_STATUS && (data & ~32'h0000_0303) !== '0) begin
      fail($sformatf("STATUS reads %h", data));
    end
    if (is_read_write(address) && data !== written[register_index(address)]) begin
      fail($sformatf("register %h reads %h, written %h", word, data, written[register_index(address)]));
    end
  endtask

  task automatic check_registers();
    logic [31:0] value;
    read_register(ADDR_WINDOW_TILES, value);
    read_register(ADDR_DELTA, value);
    read_register(ADDR_SEQ, value);
    read_register(ADDR_PILOTS, value);
    for (int k = 0; k < 16; k++) begin
      read_register(ADDR_CELL0 + 12'(4 * k), value);
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
  endtask

  // input framing as the specification defines it
  logic frame_seeking = 1'b1;
  int frame_beat = 0;
  int frame_tile = 0;
  int frame_tiles = 0;
  int frame_window = -1;
  logic frame_silent = 1'b1;
  logic framing_expected = 1'b0;
  int framing_events = 0;
  int tile_first_sequence [$];
  int silent_window [$];
  int silent_tile [$];

  function automatic void framing_reset();
    frame_seeking = 1'b1;
    frame_beat = 0;
    frame_tile = 0;
    frame_tiles = 0;
  endfunction

  function automatic logic framing_step(input logic user, input logic last, input logic [63:0] data,
                                        input int sequence_number);
    logic raised;
    logic starts;
    raised = 1'b0;
    starts = 1'b0;
    if (frame_seeking) begin
      if (!user) begin
        return 1'b0;
      end
      starts = 1'b1;
    end else if (frame_tile == frame_tiles) begin
      if (!user) begin
        frame_seeking = 1'b1;
        framing_events++;
        return 1'b1;
      end
      starts = 1'b1;
    end

    if (starts) begin
      frame_seeking = 1'b0;
      frame_tiles = window_tiles_value(committed_tiles);
      frame_beat = 0;
      frame_tile = 0;
      frame_window++;
    end else if (user) begin
      raised = 1'b1;
    end

    if (frame_beat == 0) begin
      tile_first_sequence.push_back(sequence_number);
      frame_silent = 1'b1;
    end
    if (data != '0) begin
      frame_silent = 1'b0;
    end
    if (last != (frame_beat == TILE_BEATS - 1)) begin
      raised = 1'b1;
    end
    frame_beat++;
    if (frame_beat == TILE_BEATS) begin
      if (frame_silent) begin
        silent_window.push_back(frame_window);
        silent_tile.push_back(frame_tile);
      end
      frame_beat = 0;
      frame_tile++;
    end
    if (raised) begin
      framing_events++;
    end
    return raised;
  endfunction

  // case player
  logic player_stop = 1'b0;
  logic player_running = 1'b0;
  logic live_framing = 1'b0;
  logic skip_writes = 1'b0;

  task automatic clear_framing();
    logic [31:0] status;
    write_register(ADDR_STATUS, 32'h1 << STATUS_FRAMING);
    framing_expected = 1'b0;
    read_status(status);
    if (status[STATUS_FRAMING]) begin
      fail("STATUS.FRAMING still set after write 1 to clear");
    end
  endtask

  task automatic send_beat(input logic user, input logic last, input logic [63:0] data);
    logic raised;
    logic [31:0] status;
    int target;
    if (live_framing) begin
      read_status(status);
      if (status[STATUS_FRAMING] !== framing_expected) begin
        fail($sformatf("STATUS.FRAMING reads %0d before beat %0d, expected %0d", status[STATUS_FRAMING],
                       source_pushed + 1, framing_expected));
      end
    end
    raised = framing_step(user, last, data, source_pushed + 1);
    source_push(user, last, data);
    target = source_pushed;
    wait (source_done >= target || player_stop);
    if (raised) begin
      framing_expected = 1'b1;
    end
    if (raised && live_framing && !player_stop) begin
      wait_cycles(16);
      read_status(status);
      if (!status[STATUS_FRAMING]) begin
        fail($sformatf("STATUS.FRAMING not set by beat %0d", target));
      end
      clear_framing();
    end
  endtask

  task automatic idle(input int count);
    @(negedge clk);
    wait_cycles(count);
  endtask

  task automatic play_case(input string name);
    int fd;
    string line;
    logic [11:0] address;
    logic [31:0] data;
    logic user;
    logic last;
    logic [63:0] beat;
    int count;
    player_running = 1'b1;
    fd = $fopen({"tests/cases/", name, ".stim"}, "r");
    if (fd == 0) begin
      fail({"cannot open tests/cases/", name, ".stim"});
      player_running = 1'b0;
      return;
    end
    while (!player_stop && $fgets(line, fd) > 0) begin
      if (line.len() < 1 || line.getc(0) == "#") begin
        continue;
      end
      if (line.getc(0) == "W") begin
        if ($sscanf(line, "W %h %h", address, data) != 2) begin
          fail({"bad line: ", line});
        end else if (!skip_writes) begin
          write_register(address, data);
        end
      end else if (line.getc(0) == "B") begin
        if ($sscanf(line, "B %h %h %h", user, last, beat) != 3) begin
          fail({"bad line: ", line});
        end else begin
          send_beat(user, last, beat);
        end
      end else if (line.getc(0) == "I") begin
        if ($sscanf(line, "I %h", count) != 1) begin
          fail({"bad line: ", line});
        end else begin
          idle(count);
        end
      end else if (line.getc(0) == "E") begin
        break;
      end else if (line.getc(0) != "\n") begin
        fail({"bad line: ", line});
      end
    end
    $fclose(fd);
    player_running = 1'b0;
  endtask

  // a run of the case with every result beat checked
  task automatic run_case(input string name);
    load_expected(name);
    sink_exact = 1'b1;
    play_case(name);
    wait_results(name);
    wait_cycles(3000);
  endtask

  task automatic check_status_idle();
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_FRAMING] !== framing_expected) begin
      fail($sformatf("STATUS.FRAMING reads %0d, expected %0d (%0d framing faults in the stimulus)",
                     status[STATUS_FRAMING], framing_expected, framing_events));
    end
    if (status[STATUS_ABORTED] || status[STATUS_QUEUE_FULL] || status[STATUS_RESETTING]) begin
      fail($sformatf("STATUS reads %h at the end", status));
    end
  endtask

  // resets
  // The ports close on the first edge after rst_n falls, so a pending RE
  // beat stays until that edge and bus requests until the register file's
  // reset has arrived.
  task automatic hard_reset_assert();
    player_stop = 1'b1;
    quiet_point();
    rst_n = 1'b0;
    source_queue.delete();
    source_gap = 0;
    sink_hard_reset();
    registers_reset();
    framing_reset();
    framing_expected = 1'b0;
    quiet_point();
    re_tvalid = 1'b0;
    wait_cycles(4);
    axil_abandon = 1'b1;
    wait_cycles(2);
    wait (!player_running);
    source_clear();
    axil_abandon = 1'b0;
    player_stop = 1'b0;
  endtask

  task automatic hard_reset_release();
    quiet_point();
    rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    logic [31:0] value;
    rst_n = 1'b0;
    registers_reset();
    wait_cycles(8);
    hard_reset_release();
    wait (register_open);
    read_register(ADDR_ID, value);
    read_register(ADDR_CONFIG, value);
    engines = int'(value[3:0]);
  endtask

  task automatic soft_reset_request();
    abort_allowed = 1'b1;
    write_register(ADDR_CTRL, CTRL_SOFT_RESET);
    framing_reset();
  endtask

  // polls STATUS.RESETTING until the output has left its soft reset
  task automatic wait_output_reset(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_RESETTING] && polls < 2000);
    if (status[STATUS_RESETTING]) begin
      fail("STATUS.RESETTING never cleared");
    end
    sink_output_reset();
  endtask

  task automatic check_aborted(input int aborts_before, input logic [31:0] status);
    logic [31:0] after;
    logic aborted;
    aborted = aborts_received > aborts_before;
    // The abort beat sets ABORTED before the output resets, so the read that
    // first shows RESETTING clear must already show ABORTED.
    if (status[STATUS_ABORTED] !== aborted) begin
      read_status(after);
      if (aborted && after[STATUS_ABORTED]) begin
        fail("STATUS.RESETTING read clear while STATUS.ABORTED was not yet set (it was set one read later)");
      end else begin
        fail($sformatf("STATUS.ABORTED reads %0d after %0d abort beats", after[STATUS_ABORTED],
                       aborts_received - aborts_before));
      end
    end
    if (aborts_received - aborts_before > 1) begin
      fail("more than one abort beat for one soft reset");
    end
    write_register(ADDR_STATUS, 32'h1 << STATUS_ABORTED);
    read_status(after);
    if (after[STATUS_ABORTED]) begin
      fail("STATUS.ABORTED still set after write 1 to clear");
    end
  endtask

  // engine clocks and buffer reads, seen at the engine buffers' pins
  localparam int CLOCK_STOP_LIMIT = 4000;
  localparam int CLOCK_STOP_SPAN = 64;
  localparam int STALL_SETTLED = 3000;

  // No input follows the end of a run, so every engine's gate must close
  // once its last tile and result are gone. We give the engines 4,000 cycles
  // to finish and want 64 of them without a clock edge at any engine buffer.
  task automatic check_engine_clocks_stop();
    longint edges;
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    @(negedge clk);
    edges = tni_rf_activity_pkg::clock_edges;
    while (quiet < CLOCK_STOP_SPAN && waited < CLOCK_STOP_LIMIT) begin
      @(negedge clk);
      waited++;
      if (tni_rf_activity_pkg::clock_edges == edges) begin
        quiet++;
      end else begin
        quiet = 0;
        edges = tni_rf_activity_pkg::clock_edges;
      end
    end
    if (quiet < CLOCK_STOP_SPAN) begin
      fail($sformatf("engine clock still running %0d cycles after the traffic ended (last edge at %s)",
                     waited, tni_rf_activity_pkg::last_clocked));
    end
  endtask

  // figures
  function automatic longint tile_cycle(input int tile);
    return source_taken_cycle[tile_first_sequence[tile] - 1];
  endfunction

  function automatic int tile_interval(input int first, input int last);
    longint span;
    span = tile_cycle(last) - tile_cycle(first);
    return int'((span + longint'(last) - longint'(first) - 1) / (longint'(last) - longint'(first)));
  endfunction

  // runs
  task automatic run_workload();
    int interval;
    $display("FIGURE engines %0d", engines);
    run_case("workload");
    if (tile_first_sequence.size() < 97) begin
      fail($sformatf("workload has %0d tiles, 97 needed", tile_first_sequence.size()));
      return;
    end
    interval = tile_interval(32, 96);
    $display("workload: tiles 32 to 96 took %0d cycles", tile_cycle(96) - tile_cycle(32));
    $display("FIGURE tile_interval %0d", interval);
    if (interval * engines > RATE_GOAL) begin
      fail($sformatf("tile interval %0d x %0d engines exceeds %0d", interval, engines, RATE_GOAL));
    end
  endtask

  task automatic run_window256();
    run_case("window256");
    if (largest_sum < 48'h1_0000_0000) begin
      fail($sformatf("strongest wideband sum %h stays below 2^32", largest_sum));
    end
  endtask

  task automatic run_ci();
    int window;
    int index;
    run_case("ci");
    for (int i = 0; i < silent_window.size(); i++) begin
      window = silent_window[i];
      if (window >= packet_start.size()) begin
        fail($sformatf("no packet for window %0d", window));
        continue;
      end
      index = packet_start[window] + HEADER_BEATS + silent_tile[i];
      if (received[index] !== 64'h8080_8080_8080_8080) begin
        fail($sformatf("silent tile %0d of window %0d reads %h, expected -64 dB", silent_tile[i], window,
                       received[index]));
      end
    end
    if (silent_window.size() == 0) begin
      fail("ci case holds no silent tile");
    end
  endtask

  task automatic run_windows1();
    int tiles;
    int interval;
    run_case("windows1");
    tiles = tile_first_sequence.size();
    if (packets_received < 48 || tiles < 48) begin
      fail($sformatf("windows1 gave %0d packets for %0d tiles, 48 needed", packets_received, tiles));
      return;
    end
    // From tile 24 on every engine holds a tile in each half. One-tile
    // windows enter in bursts of one tile an engine, so the span covers
    // whole rounds of the engines.
    interval = tile_interval(24, 24 + engines * ((tiles - 25) / engines));
    $display("windows1: one-tile windows at %0d cycles a tile with %0d engines", interval, engines);
    if (interval * engines > RATE_GOAL) begin
      fail($sformatf("one-tile windows take %0d cycles a tile, above %0d / %0d", interval, RATE_GOAL, engines));
    end
  endtask

  task automatic run_framing();
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_FRAMING]) begin
      fail("STATUS.FRAMING set after reset");
    end
    live_framing = 1'b1;
    run_case("framing");
    live_framing = 1'b0;
    if (framing_events < 4) begin
      fail($sformatf("framing case raises %0d framing faults, 4 expected at least", framing_events));
    end
  endtask

  // hard reset in mid-traffic, then an access on each port in the first cycle allowed
  logic [31:0] side_value;
  logic [1:0] side_response;
  logic side_done = 1'b0;

  task automatic run_hard_reset();
    longint release_edge;
    longint accept_edge;

    source_gap_mode = GAP_RANDOM;
    sink_ready_mode = READY_RANDOM;
    sink_exact = 1'b0;
    fork
      play_case("workload");
    join_none
    wait (beats_received >= 20 || cycle - last_progress > STALL_LIMIT);
    if (beats_received < 20) begin
      fail("no result packet before the hard reset");
    end

    // A result beat waits through the reset with tready low, and must not
    // come back once the output leaves reset.
    sink_stop = 1'b1;
    wait (res_tvalid || cycle - last_progress > STALL_LIMIT);
    if (!res_tvalid) begin
      fail("no result beat waiting before the hard reset");
    end
    hard_reset_assert();

    // a dropped RE beat and an ID read offered while reset is held
    source_manual = 1'b1;
    @(negedge clk);
    re_tdata = 64'h0123_4567_89AB_CDEF;
    re_tlast = 1'b0;
    re_tuser = 1'b0;
    re_tvalid = 1'b1;
    side_done = 1'b0;
    fork
      begin
        axil_read(ADDR_ID, side_value, side_response);
        side_done = 1'b1;
      end
    join_none
    wait_cycles(6);
    hard_reset_release();
    release_edge = cycle;
    accept_edge = -1;
    for (int i = 0; i < 40 && accept_edge < 0; i++) begin
      @(posedge clk);
      if (re_tvalid && re_tready) begin
        accept_edge = cycle;
      end
    end
    @(negedge clk);
    re_tvalid = 1'b0;
    source_manual = 1'b0;
    if (res_tvalid !== 1'b0) begin
      fail("result beat from before the hard reset offered again after it");
    end
    sink_stop = 1'b0;
    if (accept_edge != release_edge + 3) begin
      fail($sformatf("first RE beat after hard reset taken on edge %0d after release, expected edge 4",
                     accept_edge - release_edge + 1));
    end
    // The first edge after the register file's reset accepts the read, and
    // arready follows in the next ctl_clk cycle.
    wait (side_done);
    if (ar_accept_cycle != register_open_cycle + 2) begin
      fail($sformatf("first register read completed its handshake %0d cycles after the first allowed ctl_clk edge, expected 2",
                     ar_accept_cycle - register_open_cycle));
    end
    if (side_response !== RESP_OKAY || side_value !== ID_VALUE) begin
      fail($sformatf("first read after hard reset gave %b %h", side_response, side_value));
    end

    // the short case exactly, right after
    run_case("short");
    check_status_idle();

    // a second hard reset with a write offered through it
    hard_reset_assert();
    side_done = 1'b0;
    fork
      begin
        axil_write(ADDR_WINDOW_TILES, 32'h0000_0105, 4'hF, side_response);
        side_done = 1'b1;
      end
    join_none
    wait_cycles(6);
    hard_reset_release();
    wait (side_done);
    if (aw_accept_cycle != register_open_cycle + 2) begin
      fail($sformatf("first register write completed its handshake %0d cycles after the first allowed ctl_clk edge, expected 2",
                     aw_accept_cycle - register_open_cycle));
    end
    if (side_response !== RESP_OKAY) begin
      fail($sformatf("first write after hard reset answered %b", side_response));
    end
    written[register_index(ADDR_WINDOW_TILES)] = 32'h0000_0105;
    check_registers();
  endtask

  // soft reset in mid-traffic, with the input resuming mid-tile
  task automatic run_soft_reset();
    logic [31:0] status;
    int aborts_before;
    int packets_before;

    source_gap_mode = GAP_NONE;
    sink_ready_mode = READY_RANDOM;
    sink_exact = 1'b0;
    fork
      play_case("workload");
    join_none
    wait (beats_received >= 12 || cycle - last_progress > STALL_LIMIT);
    if (beats_received < 12) begin
      fail("no result packet before the soft reset");
    end

    // The result stream pauses while the player stops, so that the packet
    // is still open when the soft reset lands; it resumes on that edge.
    sink_stop = 1'b1;
    player_stop = 1'b1;
    wait (!player_running);
    player_stop = 1'b0;
    if (packet_beat == 0) begin
      fail("no packet open when the soft reset was requested");
    end

    // the upstream keeps sending the rest of a tile, without tuser
    for (int i = 0; i < 96; i++) begin
      source_push(1'b0, (i % TILE_BEATS) == 20, {32'(i), 32'hA5A5_0000 + 32'(i)});
    end
    aborts_before = aborts_received;
    arm_sink_release = 1'b1;
    soft_reset_request();
    if (arm_sink_release) begin
      fail("result stream was not released on the soft reset's edge");
      arm_sink_release = 1'b0;
      sink_stop = 1'b0;
    end
    wait_output_reset(status);
    check_aborted(aborts_before, status);
    wait (source_queue.size() == 0);
    wait_cycles(20);
    clear_framing();
    check_registers();

    // the short case right after, from the seeking input
    source_clear();
    run_case("short");
    check_status_idle();

    // a second soft reset with RE beats offered in every cycle
    source_manual = 1'b1;
    @(negedge clk);
    re_tdata = 64'h0F0F_0F0F_0F0F_0F0F;
    re_tlast = 1'b0;
    re_tuser = 1'b0;
    re_tvalid = 1'b1;
    wait_cycles(4);
    re_stall_longest = 0;
    packets_before = packets_received;
    soft_reset_request();
    wait_output_reset(status);
    wait_cycles(8);
    @(negedge clk);
    re_tvalid = 1'b0;
    source_manual = 1'b0;
    if (re_stall_longest != 4) begin
      fail($sformatf("RE stream held off for %0d cycles around a 4-cycle soft reset", re_stall_longest));
    end
    clear_framing();

    // the committed set survives: the short case again without its writes
    source_clear();
    skip_writes = 1'b1;
    run_case("short");
    skip_writes = 1'b0;
    check_status_idle();
    check_registers();
  endtask

  // soft resets against a waiting result beat and between beats
  task automatic run_soft_pending();
    logic [31:0] status;
    int aborts_before;
    int holding_polls;

    sink_ready_mode = READY_ALWAYS;

    // a mid-packet beat waits under tready low
    load_expected("short");
    sink_exact = 1'b1;
    sink_hold_beat = 3;
    play_case("short");
    wait (sink_holding || cycle - last_progress > STALL_LIMIT);
    aborts_before = aborts_received;
    soft_reset_request();
    holding_polls = 0;
    repeat (4) begin
      read_status(status);
      holding_polls += status[STATUS_RESETTING];
    end
    if (holding_polls != 4) begin
      fail("STATUS.RESETTING fell while the output still held its beat");
    end
    sink_hold_beat = HOLD_OFF;
    wait_output_reset(status);
    check_aborted(aborts_before, status);
    if (aborts_received != aborts_before + 1) begin
      fail("no abort beat after the waiting mid-packet beat");
    end

    // the packet's last beat waits under tready low
    source_clear();
    load_expected("short");
    sink_hold_beat = HOLD_LAST;
    play_case("short");
    wait (sink_holding || cycle - last_progress > STALL_LIMIT);
    aborts_before = aborts_received;
    soft_reset_request();
    wait_cycles(40);
    sink_hold_beat = HOLD_OFF;
    wait_output_reset(status);
    check_aborted(aborts_before, status);
    wait_results("short, last beat waiting");

    // beats flowing when the soft reset lands
    source_clear();
    load_expected("short");
    sink_hold_beat = 2;
    play_case("short");
    wait (sink_holding || cycle - last_progress > STALL_LIMIT);
    aborts_before = aborts_received;
    arm_sink_release = 1'b1;
    soft_reset_request();
    wait_output_reset(status);
    check_aborted(aborts_before, status);
    if (aborts_received != aborts_before + 1) begin
      fail("no abort beat after a soft reset between beats");
    end

    // and a clean case after all of it
    source_clear();
    run_case("short");
    check_status_idle();
  endtask

  // register bus: map, strobes and requests that meet
  task automatic random_register_writes(input int count);
    logic [31:0] value;
    logic [11:0] address;
    logic [3:0] strobes;
    logic [31:0] random;
    random = 32'h1F2E_3D4C;
    for (int i = 0; i < count; i++) begin
      random = xorshift(random);
      case (random[2:0])
        3'd0: address = ADDR_WINDOW_TILES;
        3'd1: address = ADDR_DELTA;
        3'd2: address = ADDR_SEQ;
        3'd3: address = ADDR_PILOTS;
        default: address = ADDR_CELL0 + {6'd0, random[7:4], 2'b00};
      endcase
      address[1:0] = random[9:8];
      strobes = random[13:10];
      random = xorshift(random);
      write_register(address, random, strobes);
      read_register(address, value);
    end
  endtask

  task automatic read_write_meet();
    logic [31:0] old_value;
    logic [31:0] value;
    logic [1:0] response;
    int met;
    met = 0;
    for (int delay = 0; delay < 6; delay++) begin
      read_register(ADDR_DELTA, old_value);
      fork
        write_register(ADDR_DELTA, old_value ^ 32'h0000_5A5A);
        begin
          wait_cycles(delay);
          axil_read(ADDR_DELTA, value, response);
        end
      join
      if (ar_accept_cycle == aw_accept_cycle) begin
        met++;
        if (value !== old_value) begin
          fail($sformatf("read on the write's edge returned %h, expected the old %h", value, old_value));
        end
      end else if (ar_accept_cycle < aw_accept_cycle && value !== old_value) begin
        fail($sformatf("read old_value the write returned %h, expected %h", value, old_value));
      end else if (ar_accept_cycle > aw_accept_cycle && value !== written[register_index(ADDR_DELTA)]) begin
        fail($sformatf("read after the write returned %h, expected %h", value, written[register_index(ADDR_DELTA)]));
      end
    end
    $display("registers: a read and a write of DELTA met on %0d of 6 tries", met);
    if (met == 0) begin
      fail("a read and a write of one register never met on one ctl_clk edge");
    end
  endtask

  task automatic noise_beat(input int beat, input logic user, output logic [63:0] data, output logic last);
    source_random = xorshift(source_random);
    data = {source_random[15:0], source_random[31:16], source_random[7:0], source_random[31:24],
            source_random[23:8]};
    last = (beat % TILE_BEATS) == TILE_BEATS - 1;
  endtask

  // windows of the given lengths from noise; a commit meets the first beat of the first one
  task automatic commit_meets_tuser();
    logic [63:0] data;
    logic last;
    int packets_before;
    int first_packet;
    longint beat_edge;
    logic drained;

    source_drain(drained);
    if (!drained) begin
      return;
    end
    write_register(ADDR_WINDOW_TILES, 32'd2);
    write_register(ADDR_CTRL, CTRL_COMMIT);
    write_register(ADDR_WINDOW_TILES, 32'd3);
    packets_before = packets_received;
    first_packet = packet_tiles.size();

    source_manual = 1'b1;
    noise_beat(0, 1'b1, data, last);
    armed_re_data.data = data;
    armed_re_data.last = last;
    armed_re_user = 1'b1;
    armed_fired = 1'b0;
    arm_re_beat = 1'b1;
    write_register(ADDR_CTRL, CTRL_COMMIT);
    beat_edge = re_accept_cycle;
    if (arm_re_beat) begin
      fail("tuser beat could not be offered on the commit's edge");
    end else if (aw_accept_cycle != beat_edge + 2) begin
      fail($sformatf("commit's awready came %0d cycles after the edge that took the tuser beat, expected 2",
                     aw_accept_cycle - beat_edge));
    end
    arm_re_beat = 1'b0;
    @(negedge clk);
    re_tvalid = 1'b0;
    source_manual = 1'b0;

    for (int b = 1; b < 2 * TILE_BEATS; b++) begin
      noise_beat(b, 1'b0, data, last);
      source_push(1'b0, last, data);
    end
    for (int b = 0; b < 3 * TILE_BEATS; b++) begin
      noise_beat(b, b == 0, data, last);
      source_push(b == 0, last, data);
    end
    wait_packets(packets_before + 2, "commit against tuser");
    if (packet_tiles.size() >= first_packet + 2) begin
      if (packet_tiles[first_packet] != 2) begin
        fail($sformatf("window started on the commit's edge has %0d tiles, expected the previous 2",
                       packet_tiles[first_packet]));
      end
      if (packet_tiles[first_packet + 1] != 3) begin
        fail($sformatf("window after the commit has %0d tiles, expected 3", packet_tiles[first_packet + 1]));
      end
    end
  endtask

  // One-tile windows against a stopped result stream fill the window queue.
  // The correlator alone fills it within a few tiles, so the stream stays
  // stopped until the input has been held off for 4,000 cycles. By then every
  // engine holds a result with its next tile waiting behind it.
  task automatic queue_full_check();
    logic [31:0] status;
    longint reads;

    load_expected("windows1");
    sink_exact = 1'b1;
    sink_stop = 1'b1;
    fork
      play_case("windows1");
    join_none
    while (re_stall_run < STALL_SETTLED && cycle - last_progress < STALL_LIMIT) begin
      @(posedge clk);
    end

    // The input has taken nothing for 3,000 cycles, so no window entry was
    // freed and no record sent in that time. Every engine has issued all the
    // slots it can and waits for the accumulator, and a buffer read in this
    // stretch serves no slot.
    @(negedge clk);
    reads = tni_rf_activity_pkg::reads;
    while (re_stall_run < 4000 && cycle - last_progress < STALL_LIMIT) begin
      @(posedge clk);
    end
    @(negedge clk);
    if (tni_rf_activity_pkg::reads != reads) begin
      fail($sformatf("%0d engine buffer reads while every engine waited on the accumulator (last at %s)",
                     tni_rf_activity_pkg::reads - reads, tni_rf_activity_pkg::last_read));
    end
    read_status(status);
    if (!status[STATUS_QUEUE_FULL]) begin
      fail($sformatf("RE stream held off %0d cycles but STATUS.QUEUE_FULL reads 0", re_stall_run));
    end
    if (!re_tuser) begin
      fail("RE stream held off on a beat without tuser while the result stream stopped");
    end
    sink_stop = 1'b0;
    wait (!player_running);
    wait_results("windows1 behind a full queue");
    sink_exact = 1'b0;
    read_status(status);
    if (status[STATUS_QUEUE_FULL]) begin
      fail("STATUS.QUEUE_FULL still set after the queue drained");
    end
  endtask

  // A framing fault and a STATUS access at chosen distances. Returns the
  // edges of the fault beat and of the access, and FRAMING afterwards.
  logic [31:0] sweep_read_value;
  logic [1:0] sweep_response;
  int fault_position = 0;

  task automatic fault_beat();
    // tlast on a beat that is not the 32nd of its tile
    if (fault_position == TILE_BEATS - 1) begin
      manual_beat(1'b0, 1'b1, 64'h0000_3333_0000_4444);
      fault_position = 0;
    end
    manual_beat(1'b0, 1'b1, 64'h0000_1111_0000_2222);
    fault_position++;
  endtask

  task automatic framing_trial(input int beat_delay, input logic clear, output longint fault_edge,
                               output longint access_edge, output logic framing_after);
    logic [31:0] status;
    clear_framing();
    ctl_launch();
    fork
      begin
        wait_cycles(beat_delay);
        fault_beat();
        fault_edge = re_accept_cycle;
      end
      begin
        wait_cycles(16);
        if (clear) begin
          axil_write(ADDR_STATUS, 32'h1 << STATUS_FRAMING, 4'hF, sweep_response);
          access_edge = aw_accept_cycle;
        end else begin
          axil_read(ADDR_STATUS, sweep_read_value, sweep_response);
          access_edge = ar_accept_cycle;
        end
      end
    join
    wait_cycles(24);
    if (clear) begin
      read_status(status);
      framing_after = status[STATUS_FRAMING];
    end else begin
      framing_after = sweep_read_value[STATUS_FRAMING];
    end
    framing_expected = 1'b1;
  endtask

  task automatic clear_meets_event();
    longint fault_edge;
    longint access_edge;
    logic framing_after;
    int distance;
    int first_seen;
    int checked_meet;
    int read_distance [28];
    logic read_seen [28];
    logic [63:0] data;
    logic last;
    logic drained;

    source_drain(drained);
    if (!drained) begin
      return;
    end

    // one long window carries the faults
    write_register(ADDR_WINDOW_TILES, 32'd0);
    write_register(ADDR_CTRL, CTRL_COMMIT);
    source_manual = 1'b1;
    noise_beat(0, 1'b1, data, last);
    manual_beat(1'b1, 1'b0, data);
    fault_position = 1;

    // reads find the first edge whose read sees the fault
    first_seen = 1000;
    for (int delay = 0; delay < 28; delay++) begin
      framing_trial(delay, 1'b0, fault_edge, access_edge, framing_after);
      if (manual_failed) begin
        source_manual = 1'b0;
        return;
      end
      distance = int'(access_edge - fault_edge);
      read_distance[delay] = distance;
      read_seen[delay] = framing_after;
      if (framing_after && distance < first_seen) begin
        first_seen = distance;
      end
    end
    if (first_seen == 1000) begin
      fail("no read saw STATUS.FRAMING after a tlast fault");
      source_manual = 1'b0;
      return;
    end
    for (int delay = 0; delay < 28; delay++) begin
      if (!read_seen[delay] && read_distance[delay] >= first_seen) begin
        fail($sformatf("STATUS.FRAMING read %0d cycles after the fault reads clear", read_distance[delay]));
      end
    end
    $display("registers: STATUS.FRAMING first read as set %0d cycles after the fault beat", first_seen);

    // A clear on the edge that sets the bit must leave it set. That edge is
    // the ctl_clk edge old_value the first read that sees the bit.
    checked_meet = 0;
    for (int delay = 0; delay < 28; delay++) begin
      framing_trial(delay, 1'b1, fault_edge, access_edge, framing_after);
      if (manual_failed) begin
        source_manual = 1'b0;
        return;
      end
      distance = int'(access_edge - fault_edge);
      if (distance <= first_seen - 2 && !framing_after) begin
        fail($sformatf("write 1 to clear %0d cycles after the fault lost the event", distance));
      end
      if (distance >= first_seen + 2 && framing_after) begin
        fail($sformatf("write 1 to clear %0d cycles after the fault left STATUS.FRAMING set", distance));
      end
      if (distance == first_seen - 2) begin
        checked_meet++;
      end
    end
    $display("registers: %0d clears landed on the edge that sets STATUS.FRAMING", checked_meet);
    if (checked_meet == 0) begin
      fail("no clear landed on the edge that sets STATUS.FRAMING");
    end
    source_manual = 1'b0;
    clear_framing();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [1:0] response;

    sink_ready_mode = READY_ALWAYS;
    sink_exact = 1'b0;

    // map and responses
    read_register(ADDR_ID, value);
    read_register(ADDR_CTRL, value);
    read_register(ADDR_CONFIG, value);
    read_status(value);
    if (value !== '0) begin
      fail($sformatf("STATUS reads %h after reset", value));
    end
    foreach (written[i]) begin
      if (is_read_write(12'(4 * i))) begin
        read_register(12'(4 * i), value);
      end
    end
    read_register(12'h020, value);
    read_register(12'h03C, value);
    read_register(12'h080, value);
    read_register(12'h400, value);
    read_register(12'hFFC, value);
    write_register(12'h024, 32'hFFFF_FFFF);
    write_register(12'h084, 32'hFFFF_FFFF);
    write_register(12'hFF8, 32'hFFFF_FFFF);
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_CONFIG, 32'h0);
    read_register(ADDR_ID, value);
    read_register(ADDR_CONFIG, value);
    check_registers();

    // strobes and low address bits
    random_register_writes(48);
    write_register(ADDR_PILOTS, 32'hFFFF_FFFF, 4'b0100);
    write_register(ADDR_SEQ, 32'hFFFF_FFFF, 4'b1001);
    write_register(ADDR_DELTA, 32'hFFFF_FFFF, 4'b0000);
    check_registers();

    read_write_meet();
    queue_full_check();
    commit_meets_tuser();
    clear_meets_event();
    check_status_idle();
  endtask

  // watchdog
  longint cycle_limit = 1500000;

  initial begin : watchdog
    void'($value$plusargs("cycles=%d", cycle_limit));
    forever begin
      @(posedge clk);
      if (cycle > cycle_limit || cycle - last_progress > 2 * STALL_LIMIT) begin
        fail($sformatf("watchdog: cycle %0d, last transfer at cycle %0d", cycle, last_progress));
        finish_run();
      end
    end
  end

  function automatic int total_errors();
    return bench_errors + re_check_errors + res_check_errors + axil_check_errors;
  endfunction

  task automatic finish_run();
    $display("%s: %0d packets, %0d result beats, %0d abort beats, %0d cycles", test_name, packets_received,
             beats_received, aborts_received, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total_errors());
    end
    $finish;
  endtask

  // run selection
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    power_on_reset();
    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "backtoback") begin
      run_case("backtoback");
    end else if (test_name == "stalls") begin
      source_gap_mode = GAP_BURSTS;
      sink_ready_mode = READY_BURSTY;
      run_case("backtoback");
    end else if (test_name == "window256") begin
      run_window256();
    end else if (test_name == "ci") begin
      run_ci();
    end else if (test_name == "windows1") begin
      run_windows1();
    end else if (test_name == "framing") begin
      run_framing();
    end else if (test_name == "pbch") begin
      source_gap_mode = GAP_RANDOM;
      sink_ready_mode = READY_SLOW;
      run_case("pbch");
    end else if (test_name == "hard_reset") begin
      run_hard_reset();
    end else if (test_name == "soft_reset") begin
      run_soft_reset();
    end else if (test_name == "soft_pending") begin
      run_soft_pending();
    end else if (test_name == "registers") begin
      run_registers();
    end else begin
      fail({"unknown test ", test_name});
    end
    if (test_name != "registers" && test_name != "hard_reset") begin
      check_status_idle();
      check_registers();
    end
    check_engine_clocks_stop();
    finish_run();
  end

endmodule
