// AXI4-Lite register file on ctl_clk. A request is acted on at the edge that
// first sees it (both write channels valid, or the read address valid), ready
// follows for one cycle and the response after it. CTRL.COMMIT copies the
// written window settings, brought into range, into the committed set that the
// input copies at every window start.
module tni_regs
  import tni_pkg::*;
#(
  parameter int ENGINES = 6
) (
  input  logic             ctl_clk,
  input  logic             rst,

  input  logic [11:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,

  input  logic             framing_event,
  input  logic             aborted_event,
  input  logic             queue_full,
  input  logic             resetting,
  output window_settings_t committed,
  output logic             soft_reset_req
);

  localparam logic [31:0] ID_VALUE = 32'h544E_4901;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_CONFIG = 10'h003;
  localparam logic [9:0] ADDR_WINDOW_TILES = 10'h004;
  localparam logic [9:0] ADDR_DELTA = 10'h005;
  localparam logic [9:0] ADDR_SEQ = 10'h006;
  localparam logic [9:0] ADDR_PILOTS = 10'h007;
  localparam logic [5:0] ADDR_CELL_BLOCK = 6'h01;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [14:0] DELTA_LIMIT = 15'd24576;

  // word addresses and decode
  logic [9:0] write_word;
  logic [9:0] read_word;
  logic write_cell;
  logic read_cell;
  logic write_mapped;
  logic read_mapped;

  assign write_word = s_axil_awaddr[11:2];
  assign read_word = s_axil_araddr[11:2];
  assign write_cell = write_word[9:4] == ADDR_CELL_BLOCK;
  assign read_cell = read_word[9:4] == ADDR_CELL_BLOCK;
  assign write_mapped = write_cell || write_word[9:3] == 7'd0;
  assign read_mapped = read_cell || read_word[9:3] == 7'd0;

  // write channel
  logic write_ready_q;
  logic bvalid_q;
  logic [1:0] bresp_q;
  logic write_take;

  assign write_take = s_axil_awvalid && s_axil_wvalid && !write_ready_q && !bvalid_q;

  always_ff @(posedge ctl_clk) begin
    if (rst) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      write_ready_q <= write_take;
      if (write_ready_q) begin
        bvalid_q <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (rst) begin
      bresp_q <= RESP_OKAY;
    end else if (write_take) begin
      bresp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // written settings
  logic [31:0] write_mask;
  logic [31:0] masked_data;
  logic [8:0] window_tiles_q;
  logic [14:0] delta_q;
  logic [1:0] kind_q;
  logic ncp_q;
  logic [4:0] ns_q;
  logic [3:0] symbol_q;
  logic [2:0] issb_q;
  logic [8:0] pilot_count_q;
  logic [7:0] pilot_start_q;
  logic [CELLS-1:0][9:0] cell_id_q;
  logic [31:0] seq_word;
  logic [31:0] pilots_word;

  assign write_mask = {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};
  assign masked_data = s_axil_wdata & write_mask;
  assign seq_word = {5'd0, issb_q, 4'd0, symbol_q, 3'd0, ns_q, 3'd0, ncp_q, 2'd0, kind_q};
  assign pilots_word = {8'd0, pilot_start_q, 7'd0, pilot_count_q};

  always_ff @(posedge ctl_clk) begin
    if (rst) begin
      window_tiles_q <= '0;
      delta_q <= '0;
      kind_q <= '0;
      ncp_q <= '0;
      ns_q <= '0;
      symbol_q <= '0;
      issb_q <= '0;
      pilot_count_q <= '0;
      pilot_start_q <= '0;
    end else if (write_take) begin
      if (write_word == ADDR_WINDOW_TILES) begin
        window_tiles_q <= masked_data[8:0] | (window_tiles_q & ~write_mask[8:0]);
      end
      if (write_word == ADDR_DELTA) begin
        delta_q <= masked_data[14:0] | (delta_q & ~write_mask[14:0]);
      end
      if (write_word == ADDR_SEQ) begin
        kind_q <= masked_data[1:0] | (kind_q & ~write_mask[1:0]);
        ncp_q <= masked_data[4] | (ncp_q & ~write_mask[4]);
        ns_q <= masked_data[12:8] | (ns_q & ~write_mask[12:8]);
        symbol_q <= masked_data[19:16] | (symbol_q & ~write_mask[19:16]);
        issb_q <= masked_data[26:24] | (issb_q & ~write_mask[26:24]);
      end
      if (write_word == ADDR_PILOTS) begin
        pilot_count_q <= masked_data[8:0] | (pilot_count_q & ~write_mask[8:0]);
        pilot_start_q <= masked_data[23:16] | (pilot_start_q & ~write_mask[23:16]);
      end
    end
  end

  for (genvar index = 0; index < CELLS; index++) begin : g_cell
    always_ff @(posedge ctl_clk) begin
      if (rst) begin
        cell_id_q[index] <= '0;
      end else if (write_take && write_cell && write_word[3:0] == 4'(index)) begin
        cell_id_q[index] <= masked_data[9:0] | (cell_id_q[index] & ~write_mask[9:0]);
      end
    end
  end

  // control
  logic ctrl_write;
  logic commit;
  logic soft_reset_req_q;

  assign ctrl_write = write_take && write_word == ADDR_CTRL && s_axil_wstrb[0];
  assign commit = ctrl_write && s_axil_wdata[0];

  always_ff @(posedge ctl_clk) begin
    if (rst) begin
      soft_reset_req_q <= 1'b0;
    end else begin
      soft_reset_req_q <= ctrl_write && s_axil_wdata[1];
    end
  end

  // committed set, brought into range
  window_settings_t committed_q;
  window_settings_t committed_next;

  always_comb begin
    committed_next.cell_id = cell_id_q;
    committed_next.delta = delta_q > DELTA_LIMIT ? DELTA_LIMIT : delta_q;
    committed_next.window_tiles = window_tiles_q == 9'd0 || window_tiles_q > 9'd256 ? 9'd256 : window_tiles_q;
    committed_next.kind = kind_q == 2'd3 ? KIND_LTE_CRS : kind_q;
    committed_next.ncp = ncp_q;
    committed_next.ns = ns_q;
    committed_next.symbol = symbol_q;
    committed_next.issb = issb_q;
    committed_next.pilot_count = pilot_count_q == 9'd0 || pilot_count_q > 9'd256 ? 9'd256 : pilot_count_q;
    committed_next.pilot_start = pilot_start_q;
  end

  // Resets to the range-adjusted reset values of the written registers, so
  // window length and pilot count start at 256.
  always_ff @(posedge ctl_clk) begin
    if (rst) begin
      committed_q <= '0;
      committed_q.window_tiles <= 9'd256;
      committed_q.pilot_count <= 9'd256;
    end else if (commit) begin
      committed_q <= committed_next;
    end
  end

  // status
  logic framing_q;
  logic aborted_q;
  logic status_clear_framing;
  logic status_clear_aborted;

  assign status_clear_framing = write_take && write_word == ADDR_STATUS && s_axil_wstrb[0] && s_axil_wdata[0];
  assign status_clear_aborted = write_take && write_word == ADDR_STATUS && s_axil_wstrb[0] && s_axil_wdata[1];

  always_ff @(posedge ctl_clk) begin
    if (rst) begin
      framing_q <= 1'b0;
      aborted_q <= 1'b0;
    end else begin
      framing_q <= framing_event || (framing_q && !status_clear_framing);
      aborted_q <= aborted_event || (aborted_q && !status_clear_aborted);
    end
  end

  // read channel
  logic read_ready_q;
  logic rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0] rresp_q;
  logic read_take;
  logic [31:0] read_value;

  assign read_take = s_axil_arvalid && !read_ready_q && !rvalid_q;

  always_comb begin
    read_value = '0;
    if (read_cell) begin
      read_value[9:0] = cell_id_q[read_word[3:0]];
    end
    case (read_word)
      ADDR_ID: read_value = ID_VALUE;
      // RESETTING holds while the abort event is on its way to ABORTED, so
      // software never reads both clear at the end of a soft reset.
      ADDR_STATUS: read_value = {22'd0, resetting | aborted_event, queue_full, 6'd0, aborted_q, framing_q};
      ADDR_CONFIG: read_value = 32'(ENGINES);
      ADDR_WINDOW_TILES: read_value = {23'd0, window_tiles_q};
      ADDR_DELTA: read_value = {17'd0, delta_q};
      ADDR_SEQ: read_value = seq_word;
      ADDR_PILOTS: read_value = pilots_word;
      default: ;
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (rst) begin
      read_ready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      read_ready_q <= read_take;
      if (read_ready_q) begin
        rvalid_q <= 1'b1;
      end else if (s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (rst) begin
      rresp_q <= RESP_OKAY;
    end else if (read_take) begin
      rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (read_take) begin
      rdata_q <= read_value;
    end
  end

  // outputs
  assign s_axil_awready = write_ready_q && !rst;
  assign s_axil_wready = write_ready_q && !rst;
  assign s_axil_bvalid = bvalid_q && !rst;
  assign s_axil_bresp = bresp_q;
  assign s_axil_arready = read_ready_q && !rst;
  assign s_axil_rvalid = rvalid_q && !rst;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = rresp_q;
  assign committed = committed_q;
  assign soft_reset_req = soft_reset_req_q;

endmodule
