// Top-N interferer identifier. REs enter on the west stream, pass the input
// buffer, pilot regenerator, correlator, solver engines, accumulator and
// ranker, and leave as one packet of C/I values per window on the east
// stream. The register bus runs on ctl_clk, clk divided by two at the entry.
module tni #(
  parameter int ENGINES = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_re_tdata,
  input  logic        s_axis_re_tvalid,
  output logic        s_axis_re_tready,
  input  logic        s_axis_re_tlast,
  input  logic        s_axis_re_tuser,

  output logic [63:0] m_axis_res_tdata,
  output logic        m_axis_res_tvalid,
  input  logic        m_axis_res_tready,
  output logic        m_axis_res_tlast,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        ctl_phase,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import tni_pkg::*;

  // clocks and resets
  logic ctl_clk;
  logic rst_sync;
  logic rst_proc;
  logic rst_ctl;
  logic soft_active;
  logic soft_reset_req;
  logic output_draining;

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

  // register file
  window_settings_t committed;
  logic framing_event;
  logic aborted_event;
  logic queue_full;

  tni_regs #(
    .ENGINES (ENGINES)
  ) u_regs (
    .ctl_clk        (ctl_clk),
    .rst            (rst_ctl),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .framing_event  (framing_event),
    .aborted_event  (aborted_event),
    .queue_full     (queue_full),
    .resetting      (soft_active | output_draining),
    .committed      (committed),
    .soft_reset_req (soft_reset_req)
  );

  // RE input, input buffer and window queue
  logic [5:0] tiles_started;
  logic [5:0] tiles_complete;
  tile_desc_t [BUFFER_TILES-1:0] tile_desc;
  window_settings_t [QUEUE_DEPTH-1:0] queue_settings;
  logic tile_free;
  logic queue_release;
  logic ib_rd_en;
  logic [3:0] ib_rd_slot;
  logic [4:0] ib_rd_beat;
  logic ib_rd_grant;
  logic [63:0] ib_rd_data;

  tni_re_in u_re_in (
    .clk              (clk),
    .rst              (rst_proc),
    .s_axis_re_tdata  (s_axis_re_tdata),
    .s_axis_re_tvalid (s_axis_re_tvalid),
    .s_axis_re_tready (s_axis_re_tready),
    .s_axis_re_tlast  (s_axis_re_tlast),
    .s_axis_re_tuser  (s_axis_re_tuser),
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

  // pilot regenerator and pilot ring
  logic [5:0] pilots_ready;
  logic pg_rd_en;
  logic [4:0] pg_rd_slot;
  logic [4:0] pg_rd_word;
  logic [63:0] pg_rd_data;

  tni_pilot u_pilot (
    .clk            (clk),
    .rst            (rst_proc),
    .tiles_started  (tiles_started),
    .tile_desc      (tile_desc),
    .queue_settings (queue_settings),
    .pilots_ready   (pilots_ready),
    .pg_rd_en       (pg_rd_en),
    .pg_rd_slot     (pg_rd_slot),
    .pg_rd_word     (pg_rd_word),
    .pg_rd_data     (pg_rd_data)
  );

  // correlator and Gram
  logic [ENGINES-1:0] rec_valid;
  logic [5:0] rec_addr;
  logic [63:0] rec_data;
  logic rec_last;
  logic [ENGINES-1:0] rec_ready;
  logic [ENGINES-1:0] rec_free;

  tni_corr #(
    .ENGINES (ENGINES)
  ) u_corr (
    .clk            (clk),
    .rst            (rst_proc),
    .scan_en        (scan_en),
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

  // solver engines
  logic [ENGINES-1:0] res_valid;
  logic [ENGINES-1:0] res_ready;
  tile_result_t [ENGINES-1:0] res;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    tni_engine u_engine (
      .clk       (clk),
      .rst       (rst_proc),
      .scan_en   (scan_en),
      .rec_valid (rec_valid[engine]),
      .rec_addr  (rec_addr),
      .rec_data  (rec_data),
      .rec_last  (rec_last),
      .rec_ready (rec_ready[engine]),
      .rec_free  (rec_free[engine]),
      .res_valid (res_valid[engine]),
      .res_ready (res_ready[engine]),
      .res       (res[engine])
    );
  end

  // power accumulator
  logic win_valid;
  logic win_done;
  window_close_t win;
  logic acc_rd_en;
  logic [7:0] acc_rd_addr;
  logic [383:0] acc_rd_data;

  tni_accum #(
    .ENGINES (ENGINES)
  ) u_accum (
    .clk         (clk),
    .rst         (rst_proc),
    .scan_en     (scan_en),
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

  // ranker and C/I mapper
  logic rpt_valid;
  logic rpt_done;
  window_report_t rpt;
  logic ci_rd_en;
  logic [7:0] ci_rd_addr;
  logic [63:0] ci_rd_data;

  tni_rank u_rank (
    .clk         (clk),
    .rst         (rst_proc),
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

  // result output
  tni_res_out u_res_out (
    .clk               (clk),
    .rst               (rst_sync),
    .soft_active       (soft_active),
    .rpt_valid         (rpt_valid),
    .rpt_done          (rpt_done),
    .rpt               (rpt),
    .ci_rd_en          (ci_rd_en),
    .ci_rd_addr        (ci_rd_addr),
    .ci_rd_data        (ci_rd_data),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tready (m_axis_res_tready),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .aborted_event     (aborted_event),
    .draining          (output_draining)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
