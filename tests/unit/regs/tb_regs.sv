// Unit test of the register file with the clock and reset unit.
`timescale 1ps/1ps

module tb_regs #(
  parameter int ENGINES = 6
);

  import tni_pkg::*;

  localparam int CLK_HALF = 476;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CONFIG = 12'h00C;
  localparam logic [11:0] ADDR_WINDOW_TILES = 12'h010;
  localparam logic [11:0] ADDR_DELTA = 12'h014;
  localparam logic [11:0] ADDR_SEQ = 12'h018;
  localparam logic [11:0] ADDR_PILOTS = 12'h01C;
  localparam logic [11:0] ADDR_CELL0 = 12'h040;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clock and ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #CLK_HALF clk = !clk;

  logic ctl_clk;
  logic ctl_phase;
  logic rst_sync;
  logic rst_proc;
  logic rst_ctl;
  logic soft_active;
  logic soft_reset_req;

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

  logic framing_event = 1'b0;
  logic aborted_event = 1'b0;
  logic queue_full = 1'b0;
  logic output_draining = 1'b0;
  window_settings_t committed;

  tni_clk_rst u_clk_rst (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .soft_reset_req (soft_reset_req),
    .ctl_clk        (ctl_clk),
    .ctl_phase      (ctl_phase),
    .rst_sync       (rst_sync),
    .rst_proc       (rst_proc),
    .rst_ctl        (rst_ctl),
    .soft_active    (soft_active)
  );

  tni_regs #(
    .ENGINES (ENGINES)
  ) u_regs (
    .ctl_clk        (ctl_clk),
    .rst            (rst_ctl),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .framing_event  (framing_event),
    .aborted_event  (aborted_event),
    .queue_full     (queue_full),
    .resetting      (soft_active | output_draining),
    .committed      (committed),
    .soft_reset_req (soft_reset_req)
  );

  // checking
  int errors = 0;
  int checks = 0;

  task automatic expect_true(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("UNIT ERROR at %0t ps: %s", $time, what);
    end
  endtask

  task automatic expect_equal(input logic [31:0] seen, input logic [31:0] wanted, input string what);
    checks++;
    if (seen !== wanted) begin
      errors++;
      $display("UNIT ERROR at %0t ps: %s is %h, expected %h", $time, what, seen, wanted);
    end
  endtask

  // bus master on ctl_clk
  task automatic bus_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [1:0] resp);
    awaddr <= addr;
    wdata <= data;
    wstrb <= strb;
    awvalid <= 1'b1;
    wvalid <= 1'b1;
    do begin
      @(posedge ctl_clk);
      expect_true(awready === wready, "awready and wready together");
      expect_true(!bvalid, "bvalid before the address handshake");
    end while (!(awready && wready));
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    bready <= 1'b1;
    do begin
      @(posedge ctl_clk);
      expect_true(!awready && !wready, "ready for one cycle only");
    end while (!bvalid);
    resp = bresp;
    bready <= 1'b0;
  endtask

  task automatic bus_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    araddr <= addr;
    arvalid <= 1'b1;
    do begin
      @(posedge ctl_clk);
      expect_true(!rvalid, "rvalid before the address handshake");
    end while (!arready);
    arvalid <= 1'b0;
    rready <= 1'b1;
    do begin
      @(posedge ctl_clk);
      expect_true(!arready, "arready for one cycle only");
    end while (!rvalid);
    data = rdata;
    resp = rresp;
    rready <= 1'b0;
  endtask

  task automatic write_okay(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bus_write(addr, data, 4'hF, resp);
    expect_equal(32'(resp), 32'(OKAY), $sformatf("write response at %h", addr));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] wanted, input logic [1:0] wanted_resp);
    logic [31:0] data;
    logic [1:0] resp;
    bus_read(addr, data, resp);
    expect_equal(data, wanted, $sformatf("read at %h", addr));
    expect_equal(32'(resp), 32'(wanted_resp), $sformatf("read response at %h", addr));
  endtask

  // no handshake while the register file is in reset
  always @(posedge ctl_clk) begin
    if (rst_ctl === 1'b1) begin
      expect_true(!awready && !wready && !bvalid && !arready && !rvalid, "handshake signal high in reset");
    end
  end

  // ctl_clk against clk and ctl_phase
  time last_ctl_rise = 0;
  bit phase_checking = 1'b0;
  bit follow_checking = 1'b0;
  int phase_checked = 0;
  int follow_checked = 0;

  always @(posedge ctl_clk) begin
    last_ctl_rise = $time;
  end

  always @(negedge ctl_clk) begin
    if (phase_checking) begin
      expect_equal(32'($time - last_ctl_rise), 32'(CLK_HALF), "ctl_clk high phase");
    end
  end

  always @(posedge clk) begin
    logic phase_before;
    phase_before = ctl_phase;
    #1;
    if (phase_checking) begin
      expect_equal(32'(last_ctl_rise == $time - 1), 32'(phase_before), "ctl_clk rise against ctl_phase");
      phase_checked++;
    end
    if (follow_checking) begin
      expect_true(last_ctl_rise == $time - 1, "ctl_clk follows clk in reset");
      follow_checked++;
    end
  end

  // soft reset lengths
  int soft_request_cycles = 0;
  int soft_active_cycles = 0;
  int soft_proc_cycles = 0;

  always @(posedge clk) begin
    if (soft_reset_req === 1'b1) begin
      soft_request_cycles++;
    end
    if (soft_active === 1'b1) begin
      soft_active_cycles++;
      expect_true(rst_proc === 1'b1, "rst_proc with soft_active");
      expect_true(rst_sync === 1'b0, "rst_sync in a soft reset");
    end
    if (rst_proc === 1'b1 && rst_sync === 1'b0) begin
      soft_proc_cycles++;
    end
  end

  // the output draining for a while after a soft reset
  always @(posedge clk) begin
    if (soft_active) begin
      output_draining <= 1'b1;
      repeat (24) @(posedge clk);
      output_draining <= 1'b0;
    end
  end

  task automatic hard_reset_with_first_write();
    int first_edge;
    int edge_count;
    logic [31:0] written;
    follow_checking = 1'b0;
    phase_checking = 1'b0;
    rst_n <= 1'b0;
    repeat (6) @(posedge clk);
    follow_checking = 1'b1;
    repeat (8) @(posedge clk);
    follow_checking = 1'b0;

    // a write waits through the release
    awaddr <= ADDR_WINDOW_TILES;
    wdata <= 32'd77;
    wstrb <= 4'hF;
    awvalid <= 1'b1;
    wvalid <= 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;
    first_edge = -1;
    edge_count = 0;
    while (first_edge < 0) begin
      @(posedge ctl_clk);
      edge_count++;
      if (rst_ctl === 1'b0) begin
        first_edge = edge_count;
      end
    end
    expect_true(!awready && !wready, "ready before the first edge out of reset");
    @(posedge ctl_clk);
    expect_true(awready && wready, "write taken at the first ctl_clk edge out of reset");
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    bready <= 1'b1;
    @(posedge ctl_clk);
    expect_true(bvalid, "bvalid after the first write");
    bready <= 1'b0;
    written = u_regs.window_tiles_q;
    expect_equal(written, 32'd77, "first write after reset");
    phase_checking = 1'b1;
  endtask

  // test sequence
  logic [31:0] data;
  logic [1:0] resp;
  window_settings_t settings;

  initial begin
    hard_reset_with_first_write();
    expect_true(follow_checked >= 8, "ctl_clk checked in reset");

    // reset values
    write_okay(ADDR_WINDOW_TILES, 32'd0);
    read_expect(ADDR_ID, 32'h544E4901, OKAY);
    read_expect(ADDR_CTRL, 32'd0, OKAY);
    read_expect(ADDR_STATUS, 32'd0, OKAY);
    read_expect(ADDR_CONFIG, 32'(ENGINES), OKAY);
    read_expect(ADDR_WINDOW_TILES, 32'd0, OKAY);
    read_expect(ADDR_DELTA, 32'd0, OKAY);
    read_expect(ADDR_SEQ, 32'd0, OKAY);
    read_expect(ADDR_PILOTS, 32'd0, OKAY);
    for (int index = 0; index < CELLS; index++) begin
      read_expect(ADDR_CELL0 + 12'(4 * index), 32'd0, OKAY);
    end
    settings = committed;
    expect_equal(32'(settings.window_tiles), 32'd256, "committed WINDOW_TILES after reset");
    expect_equal(32'(settings.pilot_count), 32'd256, "committed COUNT after reset");
    expect_equal(32'(settings.delta), 32'd0, "committed DELTA after reset");
    expect_equal(32'(settings.cell_id[15]), 32'd0, "committed CELL15 after reset");

    // all-ones writes keep only the fields
    write_okay(ADDR_WINDOW_TILES, 32'hFFFF_FFFF);
    write_okay(ADDR_DELTA, 32'hFFFF_FFFF);
    write_okay(ADDR_SEQ, 32'hFFFF_FFFF);
    write_okay(ADDR_PILOTS, 32'hFFFF_FFFF);
    for (int index = 0; index < CELLS; index++) begin
      write_okay(ADDR_CELL0 + 12'(4 * index), 32'hFFFF_FFFF);
    end
    read_expect(ADDR_WINDOW_TILES, 32'h0000_01FF, OKAY);
    read_expect(ADDR_DELTA, 32'h0000_7FFF, OKAY);
    read_expect(ADDR_SEQ, 32'h070F_1F13, OKAY);
    read_expect(ADDR_PILOTS, 32'h00FF_01FF, OKAY);
    for (int index = 0; index < CELLS; index++) begin
      read_expect(ADDR_CELL0 + 12'(4 * index), 32'h0000_03FF, OKAY);
    end

    // read-only registers ignore writes
    write_okay(ADDR_ID, 32'd0);
    write_okay(ADDR_CONFIG, 32'd0);
    read_expect(ADDR_ID, 32'h544E4901, OKAY);
    read_expect(ADDR_CONFIG, 32'(ENGINES), OKAY);

    // distinct values, then byte strobes
    for (int index = 0; index < CELLS; index++) begin
      write_okay(ADDR_CELL0 + 12'(4 * index), 32'(17 * index + 3));
    end
    for (int index = 0; index < CELLS; index++) begin
      read_expect(ADDR_CELL0 + 12'(4 * index), 32'(17 * index + 3), OKAY);
    end
    write_okay(ADDR_SEQ, 32'h0000_0000);
    bus_write(ADDR_SEQ, 32'h0506_0712, 4'b0100, resp);
    read_expect(ADDR_SEQ, 32'h0006_0000, OKAY);
    bus_write(ADDR_SEQ, 32'h0506_0712, 4'b1001, resp);
    read_expect(ADDR_SEQ, 32'h0506_0012, OKAY);
    bus_write(ADDR_SEQ, 32'hFFFF_0700, 4'b0010, resp);
    read_expect(ADDR_SEQ, 32'h0506_0712, OKAY);
    write_okay(ADDR_PILOTS, 32'd0);
    bus_write(ADDR_PILOTS, 32'h00AB_0123, 4'b0001, resp);
    read_expect(ADDR_PILOTS, 32'h0000_0023, OKAY);
    bus_write(ADDR_PILOTS, 32'h00AB_0123, 4'b0110, resp);
    read_expect(ADDR_PILOTS, 32'h00AB_0123, OKAY);
    write_okay(ADDR_DELTA, 32'd0);
    bus_write(ADDR_DELTA, 32'h0000_5A5A, 4'b0010, resp);
    read_expect(ADDR_DELTA, 32'h0000_5A00, OKAY);
    bus_write(ADDR_CELL0 + 12'h8, 32'h0000_02FF, 4'b0010, resp);
    read_expect(ADDR_CELL0 + 12'h8, 32'h0000_0200 | 32'(17 * 2 + 3), OKAY);

    // unmapped addresses
    for (int index = 0; index < 6; index++) begin
      logic [11:0] addr;
      addr = index == 0 ? 12'h020 : index == 1 ? 12'h03C : index == 2 ? 12'h080 : index == 3 ? 12'h0C0 : index == 4 ? 12'h440 : 12'hFFC;
      bus_write(addr, 32'hFFFF_FFFF, 4'hF, resp);
      expect_equal(32'(resp), 32'(SLVERR), $sformatf("write response at unmapped %h", addr));
      read_expect(addr, 32'd0, SLVERR);
    end
    read_expect(12'h003, 32'h544E4901, OKAY);
    read_expect(12'h07F, 32'h0000_03FF & 32'(17 * 15 + 3), OKAY);

    // commit brings values into range
    write_okay(ADDR_WINDOW_TILES, 32'd0);
    write_okay(ADDR_DELTA, 32'd30000);
    write_okay(ADDR_SEQ, 32'h0304_0513);
    write_okay(ADDR_PILOTS, 32'h0042_0000);
    settings = committed;
    expect_equal(32'(settings.window_tiles), 32'd256, "committed set before the commit");
    write_okay(ADDR_CTRL, 32'd1);
    settings = committed;
    expect_equal(32'(settings.window_tiles), 32'd256, "WINDOW_TILES 0 committed");
    expect_equal(32'(settings.delta), 32'd24576, "DELTA 30000 committed");
    expect_equal(32'(settings.kind), 32'd0, "KIND 3 committed");
    expect_equal(32'(settings.ncp), 32'd1, "NCP committed");
    expect_equal(32'(settings.ns), 32'd5, "NS committed");
    expect_equal(32'(settings.symbol), 32'd4, "L committed");
    expect_equal(32'(settings.issb), 32'd3, "ISSB committed");
    expect_equal(32'(settings.pilot_count), 32'd256, "COUNT 0 committed");
    expect_equal(32'(settings.pilot_start), 32'h42, "START committed");
    for (int index = 0; index < CELLS; index++) begin
      logic [9:0] wanted;
      wanted = index == 2 ? 10'h200 | 10'(17 * 2 + 3) : 10'(17 * index + 3);
      expect_equal(32'(settings.cell_id[index]), 32'(wanted), $sformatf("CELL%0d committed", index));
    end
    read_expect(ADDR_WINDOW_TILES, 32'd0, OKAY);
    read_expect(ADDR_DELTA, 32'd30000, OKAY);

    write_okay(ADDR_WINDOW_TILES, 32'd300);
    write_okay(ADDR_DELTA, 32'd24577);
    write_okay(ADDR_SEQ, 32'h0000_0002);
    write_okay(ADDR_PILOTS, 32'h0000_0101);
    write_okay(ADDR_CTRL, 32'd1);
    settings = committed;
    expect_equal(32'(settings.window_tiles), 32'd256, "WINDOW_TILES 300 committed");
    expect_equal(32'(settings.delta), 32'd24576, "DELTA 24577 committed");
    expect_equal(32'(settings.kind), 32'd2, "KIND 2 committed");
    expect_equal(32'(settings.pilot_count), 32'd256, "COUNT 257 committed");

    write_okay(ADDR_WINDOW_TILES, 32'd5);
    write_okay(ADDR_DELTA, 32'd24576);
    write_okay(ADDR_SEQ, 32'h0000_0001);
    write_okay(ADDR_PILOTS, 32'h0000_0100);
    settings = committed;
    expect_equal(32'(settings.window_tiles), 32'd256, "committed set kept until the commit");
    bus_write(ADDR_CTRL, 32'd1, 4'b1110, resp);
    settings = committed;
    expect_equal(32'(settings.window_tiles), 32'd256, "commit without its byte strobe");
    write_okay(ADDR_CTRL, 32'd1);
    settings = committed;
    expect_equal(32'(settings.window_tiles), 32'd5, "WINDOW_TILES 5 committed");
    expect_equal(32'(settings.delta), 32'd24576, "DELTA 24576 committed");
    expect_equal(32'(settings.kind), 32'd1, "KIND 1 committed");
    expect_equal(32'(settings.pilot_count), 32'd256, "COUNT 256 committed");

    // read and write of one register on one edge
    write_okay(ADDR_DELTA, 32'd5);
    fork
      bus_write(ADDR_DELTA, 32'd7, 4'hF, resp);
      bus_read(ADDR_DELTA, data, resp);
    join
    expect_equal(data, 32'd5, "read against a write on the same edge");
    read_expect(ADDR_DELTA, 32'd7, OKAY);

    // status events and write-one-to-clear
    @(posedge ctl_clk);
    framing_event <= 1'b1;
    repeat (2) @(posedge clk);
    framing_event <= 1'b0;
    read_expect(ADDR_STATUS, 32'h0000_0001, OKAY);
    aborted_event <= 1'b1;
    repeat (2) @(posedge clk);
    aborted_event <= 1'b0;
    read_expect(ADDR_STATUS, 32'h0000_0003, OKAY);
    bus_write(ADDR_STATUS, 32'h0000_0001, 4'b0001, resp);
    read_expect(ADDR_STATUS, 32'h0000_0002, OKAY);
    bus_write(ADDR_STATUS, 32'h0000_0002, 4'b1110, resp);
    read_expect(ADDR_STATUS, 32'h0000_0002, OKAY);
    bus_write(ADDR_STATUS, 32'h0000_0002, 4'b0001, resp);
    read_expect(ADDR_STATUS, 32'h0000_0000, OKAY);

    @(posedge ctl_clk);
    framing_event <= 1'b1;
    repeat (2) @(posedge clk);
    framing_event <= 1'b0;
    #1;
    expect_equal(32'(u_regs.framing_q), 32'd1, "FRAMING set by the event");
    fork
      bus_write(ADDR_STATUS, 32'h0000_0001, 4'hF, resp);
      begin
        framing_event <= 1'b1;
        repeat (2) @(posedge clk);
        framing_event <= 1'b0;
      end
    join
    read_expect(ADDR_STATUS, 32'h0000_0001, OKAY);
    fork
      bus_write(ADDR_STATUS, 32'h0000_0002, 4'hF, resp);
      begin
        aborted_event <= 1'b1;
        repeat (2) @(posedge clk);
        aborted_event <= 1'b0;
      end
    join
    read_expect(ADDR_STATUS, 32'h0000_0003, OKAY);
    write_okay(ADDR_STATUS, 32'h0000_0003);
    read_expect(ADDR_STATUS, 32'h0000_0000, OKAY);

    queue_full <= 1'b1;
    read_expect(ADDR_STATUS, 32'h0000_0100, OKAY);
    queue_full <= 1'b0;
    read_expect(ADDR_STATUS, 32'h0000_0000, OKAY);

    // soft reset keeps every register
    write_okay(ADDR_WINDOW_TILES, 32'd9);
    soft_request_cycles = 0;
    soft_active_cycles = 0;
    soft_proc_cycles = 0;
    write_okay(ADDR_CTRL, 32'd3);
    read_expect(ADDR_STATUS, 32'h0000_0200, OKAY);
    repeat (40) @(posedge clk);
    read_expect(ADDR_STATUS, 32'h0000_0000, OKAY);
    expect_equal(32'(soft_request_cycles), 32'd2, "soft_reset_req clk cycles");
    expect_equal(32'(soft_active_cycles), 32'd4, "soft_active clk cycles");
    expect_equal(32'(soft_proc_cycles), 32'd4, "rst_proc clk cycles in a soft reset");
    settings = committed;
    expect_equal(32'(settings.window_tiles), 32'd9, "COMMIT with SOFT_RESET");
    read_expect(ADDR_WINDOW_TILES, 32'd9, OKAY);
    read_expect(ADDR_DELTA, 32'd7, OKAY);
    read_expect(ADDR_CELL0 + 12'h3C, 32'(17 * 15 + 3), OKAY);

    // hard reset in the middle of a read
    araddr <= ADDR_ID;
    arvalid <= 1'b1;
    @(posedge ctl_clk);
    @(posedge ctl_clk);
    arvalid <= 1'b0;
    repeat (2) @(posedge ctl_clk);
    expect_true(rvalid, "rvalid waiting before the hard reset");
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    expect_true(!rvalid, "rvalid dropped in reset");
    hard_reset_with_first_write();
    read_expect(ADDR_DELTA, 32'd0, OKAY);
    read_expect(ADDR_CELL0 + 12'h3C, 32'd0, OKAY);
    settings = committed;
    expect_equal(32'(settings.window_tiles), 32'd256, "committed WINDOW_TILES after the hard reset");

    // test mode holds the divider gate open
    phase_checking = 1'b0;
    follow_checked = 0;
    @(negedge clk);
    test_mode = 1'b1;
    @(posedge clk);
    follow_checking = 1'b1;
    repeat (8) @(posedge clk);
    follow_checking = 1'b0;
    expect_true(follow_checked == 8, "ctl_clk follows clk in test mode");
    expect_true(rst_sync === 1'b0, "no reset in test mode with rst_n high");
    @(negedge clk);
    test_mode = 1'b0;

    repeat (8) @(posedge clk);
    expect_true(phase_checked > 100, "ctl_phase checked");
    if (errors == 0) begin
      $display("UNIT PASS regs: %0d checks, ENGINES %0d", checks, ENGINES);
    end else begin
      $display("UNIT FAIL regs: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  initial begin
    #5_000_000;
    $display("UNIT FAIL regs: timeout");
    $finish;
  end

endmodule
