// Solver engine: factors the scaled Gram matrix of one tile with a
// left-looking Cholesky, carries cn along as a 17th row (the forward
// substitution), back-substitutes and sends the 16 cell energies with one
// shared exponent. Records land in the free half of the matrix buffer while
// the sequencer interleaves the factorisation of one tile with the back
// substitution of the one before, one complex MAC slot a cycle.
module tni_engine
  import tni_pkg::*;
  import tni_engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         rec_valid,
  input  logic [5:0]   rec_addr,
  input  logic [63:0]  rec_data,
  input  logic         rec_last,
  output logic         rec_ready,
  output logic         rec_free,

  output logic         res_valid,
  input  logic         res_ready,
  output tile_result_t res
);

  logic gated_clk;
  logic occupied;
  logic mac_busy;
  logic recip_busy;

  // record stage
  logic rec_ready_q;
  logic rec_accept;
  logic rec_open;
  logic rec_half;
  logic stage_valid;
  logic [5:0] stage_addr;
  logic [63:0] stage_data;
  logic stage_last;
  logic stage_half;
  logic stage_write;
  logic free_half;
  logic rec_free_q;

  // buffers
  logic factor_wen;
  logic [6:0] factor_waddr;
  logic [63:0] factor_wdata;
  logic [63:0] factor_wmask;
  logic factor_ren;
  logic [6:0] factor_raddr;
  logic [63:0] factor_rdata;
  logic matrix_wen;
  logic [6:0] matrix_waddr;
  logic [63:0] matrix_wdata;
  logic [63:0] matrix_wmask;
  logic matrix_ren;
  logic [6:0] matrix_raddr;
  logic [63:0] matrix_rdata;

  // sequencer and operands
  slot_t slot;
  logic [6:0] recip_addr;
  logic recip_lane;
  logic [15:0] recip_new;
  logic [15:0] recip_cur;
  logic recip_early;
  logic [31:0] pivot_row [15];
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] factor_lane_a;
  logic [31:0] factor_lane_b;
  logic [31:0] matrix_lane_a;
  logic [31:0] matrix_lane_b;
  logic [15:0] gram;
  logic [31:0] winit;
  logic [31:0] binit;
  logic [14:0] delta;
  logic [31:0] vw;
  logic [31:0] vb;

  // MAC results
  logic matrix_write_ahead;
  logic set_vw;
  logic set_vb;
  logic pivot_fire;
  logic signed [37:0] pivot;
  stage_t result_ctl;
  logic [31:0] result;
  logic [31:0] power_low;
  logic [31:0] power_high;
  logic engine_matrix_write;
  logic set_q;

  // energies and the tile result
  logic [31:0] peak;
  logic [5:0] peak_length;
  logic [4:0] energy_shift;
  logic [15:0] header_mt;
  logic [5:0] header_xt;
  logic [3:0] header_e;
  logic [7:0] header_index;
  logic header_first;
  logic header_last;
  logic res_valid_q;
  logic [CELLS-1:0][15:0] energy;
  logic [5:0] result_xe;
  logic [15:0] result_mt;
  logic [5:0] result_xt;
  logic [7:0] result_index;
  logic result_first;
  logic result_last;

  // clock gate
  tni_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst || rec_valid || occupied || stage_valid || res_valid_q || mac_busy || recip_busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // record stage: holds its word while the engine writes the matrix buffer
  assign rec_ready = rec_ready_q && !rst;
  assign rec_free = rec_free_q && !rst;
  assign rec_accept = rec_valid && rec_ready;
  assign stage_write = stage_valid && !engine_matrix_write;

  always_ff @(posedge gated_clk) begin
    // the ready registers come out of reset high because the gate closes
    // right after it
    if (rst) begin
      rec_ready_q <= 1'b1;
      rec_open <= 1'b0;
      rec_half <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      rec_ready_q <= !matrix_write_ahead;
      if (rec_accept) begin
        rec_open <= !rec_last;
        if (!rec_open) begin
          rec_half <= free_half;
        end
        stage_valid <= 1'b1;
      end else if (stage_write) begin
        stage_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rec_accept) begin
      stage_addr <= rec_addr;
      stage_data <= rec_data;
      stage_last <= rec_last;
      stage_half <= rec_open ? rec_half : free_half;
    end
  end

  // sequencer
  tni_engine_seq u_seq (
    .clk           (gated_clk),
    .rst           (rst),
    .rec_start     (rec_accept && !rec_open),
    .rec_done      (stage_write && stage_last),
    .rec_done_half (stage_half),
    .free_half     (free_half),
    .rec_free      (rec_free_q),
    .occupied      (occupied),
    .recip_early   (recip_early),
    .set_vw        (set_vw),
    .set_vb        (set_vb),
    .set_q         (set_q),
    .result_busy   (res_valid_q),
    .slot          (slot),
    .factor_ren    (factor_ren),
    .factor_raddr  (factor_raddr),
    .matrix_ren    (matrix_ren),
    .matrix_raddr  (matrix_raddr),
    .recip_addr    (recip_addr),
    .recip_lane    (recip_lane)
  );

  // buffers
  tni_rf_128x64 u_matrix_rf (
    .clk   (gated_clk),
    .wen   (matrix_wen),
    .waddr (matrix_waddr),
    .wdata (matrix_wdata),
    .wmask (matrix_wmask),
    .ren   (matrix_ren),
    .raddr (matrix_raddr),
    .rdata (matrix_rdata)
  );

  tni_rf_128x64 u_factor_rf (
    .clk   (gated_clk),
    .wen   (factor_wen),
    .waddr (factor_waddr),
    .wdata (factor_wdata),
    .wmask (factor_wmask),
    .ren   (factor_ren),
    .raddr (factor_raddr),
    .rdata (factor_rdata)
  );

  // operand selection
  assign factor_lane_a = slot.lane_a ? factor_rdata[63:32] : factor_rdata[31:0];
  assign factor_lane_b = slot.lane_b ? factor_rdata[63:32] : factor_rdata[31:0];
  assign matrix_lane_a = slot.lane_a ? matrix_rdata[63:32] : matrix_rdata[31:0];
  assign matrix_lane_b = slot.lane_b ? matrix_rdata[63:32] : matrix_rdata[31:0];
  assign gram = matrix_rdata[16*slot.gram_lane +: 16];

  always_comb begin
    case (slot.src_a)
      SRC_A_FACTOR: operand_a = factor_lane_a;
      SRC_A_MATRIX: operand_a = matrix_lane_a;
      // column 0 of As, conj(G_0i) << 6, taken straight from the record
      SRC_A_GRAM: operand_a = {16'(-(16'(signed'(gram[15:8])) <<< 6)), 16'(signed'(gram[7:0])) <<< 6};
      // conj(cn_0), saturated, since -(-2^15) does not fit
      SRC_A_CN: operand_a = {(matrix_rdata[31:16] == 16'h8000) ? 16'h7fff : 16'(-matrix_rdata[31:16]), matrix_rdata[15:0]};
      SRC_A_VW: operand_a = vw;
      SRC_A_VB: operand_a = vb;
      default: operand_a = '0;
    endcase
  end

  always_comb begin
    case (slot.src_b)
      SRC_B_PIVOT: operand_b = pivot_row[slot.index];
      SRC_B_RECIP: operand_b = {16'd0, slot.recip_load ? recip_new : recip_cur};
      SRC_B_FACTOR_RECIP: operand_b = {16'd0, slot.lane_b ? factor_rdata[63:48] : factor_rdata[47:32]};
      SRC_B_FACTOR: operand_b = slot.mask_b ? '0 : factor_lane_b;
      SRC_B_MATRIX: operand_b = matrix_lane_b;
      default: operand_b = '0;
    endcase
  end

  // row j+1 of L is kept while column j+1's dot products use it
  always_ff @(posedge gated_clk) begin
    if (slot.valid && slot.kind == KIND_DIAG && !slot.header) begin
      pivot_row[2*slot.index[2:0]] <= factor_rdata[31:0];
      if (slot.index[2:0] != 3'd7) begin
        pivot_row[2*slot.index[2:0]+1] <= factor_rdata[63:32];
      end
    end
  end

  // values fetched beside a slot's own operands
  always_ff @(posedge gated_clk) begin
    if (slot.valid && slot.recip_load) begin
      recip_cur <= recip_new;
    end
    if (slot.valid && slot.header) begin
      delta <= matrix_rdata[52:38];
    end
    if (slot.valid && slot.fetch == FETCH_WINIT) begin
      winit <= slot.fetch_lane ? matrix_rdata[63:32] : matrix_rdata[31:0];
    end
    if (slot.valid && slot.fetch == FETCH_BINIT) begin
      binit <= slot.fetch_lane ? matrix_rdata[63:32] : matrix_rdata[31:0];
    end
    if (slot.valid && slot.fetch == FETCH_HEADER) begin
      header_mt <= matrix_rdata[15:0];
      header_xt <= matrix_rdata[21:16];
      header_e <= matrix_rdata[25:22];
      header_index <= matrix_rdata[33:26];
      header_first <= matrix_rdata[34];
      header_last <= matrix_rdata[35];
    end
  end

  // MAC and reciprocal square root
  tni_engine_mac u_mac (
    .clk                (gated_clk),
    .rst                (rst),
    .slot               (slot),
    .operand_a          (operand_a),
    .operand_b          (operand_b),
    .gram               (gram),
    .winit              (winit),
    .binit              (binit),
    .delta              (delta),
    .busy               (mac_busy),
    .matrix_write_ahead (matrix_write_ahead),
    .set_vw             (set_vw),
    .set_vb             (set_vb),
    .pivot_fire         (pivot_fire),
    .pivot              (pivot),
    .result_ctl         (result_ctl),
    .result             (result),
    .power_low          (power_low),
    .power_high         (power_high)
  );

  tni_engine_rsqrt u_rsqrt (
    .clk    (gated_clk),
    .rst    (rst),
    .start  (pivot_fire),
    .pivot  (pivot),
    .early  (recip_early),
    .busy   (recip_busy),
    .recip  (recip_new)
  );

  // buffer writes: the engine's own results first, then the record stage
  assign engine_matrix_write = result_ctl.valid && result_ctl.write && result_ctl.write_matrix;
  assign set_q = engine_matrix_write && result_ctl.stream;

  assign matrix_wen = engine_matrix_write || stage_valid;
  assign matrix_waddr = engine_matrix_write ? result_ctl.write_addr : {stage_half, stage_addr};
  assign matrix_wdata = engine_matrix_write ? {result, result} : stage_data;
  assign matrix_wmask = !engine_matrix_write ? '1 : result_ctl.write_lane ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  assign factor_wen = result_ctl.valid && ((result_ctl.write && !result_ctl.write_matrix) || result_ctl.recip_write);
  assign factor_waddr = result_ctl.recip_write ? recip_addr : result_ctl.write_addr;
  assign factor_wdata = result_ctl.recip_write ? {recip_cur, recip_cur, 32'd0} : {result, result};
  always_comb begin
    if (result_ctl.recip_write) begin
      factor_wmask = recip_lane ? {16'hffff, 48'd0} : {16'd0, 16'hffff, 32'd0};
    end else if (result_ctl.write_lane) begin
      factor_wmask = {{32{1'b1}}, 32'd0};
    end else begin
      factor_wmask = {32'd0, {32{1'b1}}};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (result_ctl.valid && result_ctl.dest == DEST_VW) begin
      vw <= result;
    end
    if (result_ctl.valid && result_ctl.dest == DEST_VB) begin
      vb <= result;
    end
  end

  // energies: the first pass finds the shared exponent, the second shifts
  always_comb begin
    peak_length = 6'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (peak[bit_index]) begin
        peak_length = 6'(bit_index + 1);
      end
    end
  end

  assign energy_shift = (peak_length > 6'd16) ? 5'(peak_length - 6'd16) : 5'd0;

  always_ff @(posedge gated_clk) begin
    if (result_ctl.valid && result_ctl.kind == KIND_PEAK) begin
      peak <= (result_ctl.first ? 32'd0 : peak) | power_low | power_high;
    end
    if (result_ctl.valid && result_ctl.kind == KIND_ENERGY) begin
      energy[2*result_ctl.index] <= 16'(power_low >> energy_shift);
      energy[2*result_ctl.index+1] <= 16'(power_high >> energy_shift);
      if (result_ctl.last) begin
        result_xe <= 6'({header_e, 1'b0} + 6'(energy_shift) + 6'd1);
        result_mt <= header_mt;
        result_xt <= header_xt;
        result_index <= header_index;
        result_first <= header_first;
        result_last <= header_last;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      res_valid_q <= 1'b0;
    end else if (result_ctl.valid && result_ctl.kind == KIND_ENERGY && result_ctl.last) begin
      res_valid_q <= 1'b1;
    end else if (res_ready) begin
      res_valid_q <= 1'b0;
    end
  end

  assign res_valid = res_valid_q && !rst;
  assign res.energy = energy;
  assign res.xe = result_xe;
  assign res.mt = result_mt;
  assign res.xt = result_xt;
  assign res.index = result_index;
  assign res.first = result_first;
  assign res.last = result_last;

  // The engine never waits for the matrix buffer's write port: its own
  // result is written in the cycle it leaves the MAC, and only the record
  // stage holds.
  assert property (@(posedge clk) disable iff (rst)
    engine_matrix_write |-> matrix_wen && matrix_waddr == result_ctl.write_addr && !rec_ready);
  assert property (@(posedge clk) disable iff (rst)
    rec_accept |-> !stage_valid || stage_write);

endmodule
