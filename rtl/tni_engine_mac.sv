// Complex multiply-accumulate of the solver engine. Four 16x16 multipliers
// in two stages feed one add stage, which keeps a running sum for each slot
// stream and one for the diagonal pivot, and a last stage rounds and
// saturates the finished sum. A result is written five cycles after its
// slot issues.
module tni_engine_mac
  import tni_engine_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  slot_t              slot,
  input  logic [31:0]        operand_a,
  input  logic [31:0]        operand_b,
  input  logic [15:0]        gram,
  input  logic [31:0]        winit,
  input  logic [31:0]        binit,
  input  logic [14:0]        delta,

  output logic               busy,
  output logic               matrix_write_ahead,
  output logic               set_vw,
  output logic               set_vb,
  output logic               pivot_fire,
  output logic signed [37:0] pivot,
  output stage_t             result_ctl,
  output logic [31:0]        result,
  output logic [31:0]        power_low,
  output logic [31:0]        power_high
);

  localparam logic signed [37:0] HALF = 38'sd2048;

  stage_t slot_ctl;
  stage_t ctl_m1;
  stage_t ctl_m2;
  stage_t ctl_add;
  logic square;
  logic [15:0] gram_m1;
  logic [15:0] gram_m2;
  logic [15:0] gram_add;
  logic [15:0] mult_a [4];
  logic [15:0] mult_b [4];
  logic [15:0] mult_a_q [4];
  logic [15:0] mult_b_q [4];
  logic [31:0] product [4];
  logic signed [37:0] term [4];
  logic dot;
  logic signed [37:0] init_re;
  logic signed [37:0] init_im;
  logic signed [37:0] base_re;
  logic signed [37:0] base_im;
  logic signed [37:0] sum_re;
  logic signed [37:0] sum_im;
  logic signed [37:0] pivot_base;
  logic signed [37:0] acc_f_re;
  logic signed [37:0] acc_f_im;
  logic signed [37:0] acc_b_re;
  logic signed [37:0] acc_b_im;
  logic signed [37:0] final_re;
  logic signed [37:0] final_im;

  function automatic logic [15:0] saturate(input logic signed [37:0] value);
    logic signed [25:0] shifted;
    shifted = value[37:12];
    if (shifted > 26'sd32767) begin
      saturate = 16'h7fff;
    end else if (shifted < -26'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = shifted[15:0];
    end
  endfunction

  // operand stage
  always_comb begin
    slot_ctl.valid = slot.valid;
    slot_ctl.stream = slot.stream;
    slot_ctl.kind = slot.kind;
    slot_ctl.first = slot.first;
    slot_ctl.last = slot.last;
    slot_ctl.wrun = slot.wrun;
    slot_ctl.index = slot.index[2:0];
    slot_ctl.write = slot.write;
    slot_ctl.write_matrix = slot.write_matrix;
    slot_ctl.write_addr = slot.write_addr;
    slot_ctl.write_lane = slot.write_lane;
    slot_ctl.recip_write = slot.recip_write;
    slot_ctl.dest = slot.dest;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_m1 <= '0;
      ctl_m2 <= '0;
      ctl_add <= '0;
      result_ctl <= '0;
    end else begin
      ctl_m1 <= slot_ctl;
      ctl_m2 <= ctl_m1;
      ctl_add <= ctl_m2;
      result_ctl <= ctl_add;
    end
  end

  // multiplier inputs: a b' products, or four squares for pivots and
  // energies, chosen before the register to keep the first multiplier
  // stage free of the select
  assign square = slot.kind == KIND_DIAG || slot.kind == KIND_PEAK || slot.kind == KIND_ENERGY;

  assign mult_a[0] = operand_a[15:0];
  assign mult_b[0] = square ? operand_a[15:0] : operand_b[15:0];
  assign mult_a[1] = operand_a[31:16];
  assign mult_b[1] = square ? operand_a[31:16] : operand_b[31:16];
  assign mult_a[2] = square ? operand_b[15:0] : operand_a[31:16];
  assign mult_b[2] = operand_b[15:0];
  assign mult_a[3] = square ? operand_b[31:16] : operand_a[15:0];
  assign mult_b[3] = operand_b[31:16];

  always_ff @(posedge clk) begin
    mult_a_q <= mult_a;
    mult_b_q <= mult_b;
    gram_m1 <= gram;
    gram_m2 <= gram_m1;
    gram_add <= gram_m2;
  end

  // multipliers
  for (genvar m = 0; m < 4; m++) begin : g_mult
    tni_engine_mult #(
      .A_WIDTH (16),
      .B_WIDTH (16),
      .SIGNED  (1'b1)
    ) u_mult (
      .clk (clk),
      .a   (mult_a_q[m]),
      .b   (mult_b_q[m]),
      .p   (product[m])
    );
    assign term[m] = 38'(signed'(product[m]));
  end

  // add stage
  assign dot = ctl_add.kind == KIND_DOT;

  always_comb begin
    if (ctl_add.stream) begin
      init_re = (38'(signed'(binit[15:0])) <<< 12) + HALF;
      init_im = (38'(signed'(binit[31:16])) <<< 12) + HALF;
    end else if (ctl_add.wrun) begin
      init_re = (38'(signed'(winit[15:0])) <<< 12) + HALF;
      init_im = HALF - (38'(signed'(winit[31:16])) <<< 12);
    end else begin
      init_re = (38'(signed'(gram_add[7:0])) <<< 18) + HALF;
      init_im = HALF - (38'(signed'(gram_add[15:8])) <<< 18);
    end
  end

  always_comb begin
    if (ctl_add.kind == KIND_SCALE) begin
      base_re = HALF;
      base_im = HALF;
    end else if (!dot) begin
      base_re = '0;
      base_im = '0;
    end else if (ctl_add.first) begin
      base_re = init_re;
      base_im = init_im;
    end else if (ctl_add.stream) begin
      base_re = acc_b_re;
      base_im = acc_b_im;
    end else begin
      base_re = acc_f_re;
      base_im = acc_f_im;
    end
  end

  // a conj(b) for the factorisation, a b for the back substitution, and the
  // dot products are subtracted from their initial value
  always_comb begin
    sum_re = base_re;
    sum_im = base_im;
    if (!dot) begin
      sum_re = sum_re + term[0] + term[1];
      sum_im = sum_im + term[2] + term[3];
    end else if (ctl_add.stream) begin
      sum_re = sum_re - term[0] + term[1];
      sum_im = sum_im - term[2] - term[3];
    end else begin
      sum_re = sum_re - term[0] - term[1];
      sum_im = sum_im - term[2] + term[3];
    end
  end

  assign pivot_base = ctl_add.first ? 38'({4'd1, 12'd0} + 16'(delta)) <<< 12 : pivot;

  always_ff @(posedge clk) begin
    if (ctl_add.valid && ctl_add.kind != KIND_DIAG) begin
      if (ctl_add.stream) begin
        acc_b_re <= sum_re;
        acc_b_im <= sum_im;
      end else begin
        acc_f_re <= sum_re;
        acc_f_im <= sum_im;
      end
    end
    if (ctl_add.valid && ctl_add.kind == KIND_DIAG) begin
      pivot <= pivot_base - term[0] - term[1] - term[2] - term[3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pivot_fire <= 1'b0;
    end else begin
      pivot_fire <= ctl_add.valid && ctl_add.kind == KIND_DIAG && ctl_add.last;
    end
  end

  assign matrix_write_ahead = ctl_add.valid && ctl_add.write && ctl_add.write_matrix;
  assign set_vw = ctl_add.valid && dot && ctl_add.last && !ctl_add.stream && ctl_add.wrun;
  assign set_vb = ctl_add.valid && dot && ctl_add.last && ctl_add.stream;

  // round and saturate
  assign final_re = result_ctl.stream ? acc_b_re : acc_f_re;
  assign final_im = result_ctl.stream ? acc_b_im : acc_f_im;
  assign result = {saturate(final_im), saturate(final_re)};
  assign power_low = acc_b_re[31:0];
  assign power_high = acc_b_im[31:0];

  assign busy = slot.valid || ctl_m1.valid || ctl_m2.valid || ctl_add.valid || result_ctl.valid;

endmodule
