// The sequencer beside its copy with the clear of f_k in F_ROWS inverted
module tni_engine_seq_f_k (
  input logic        clk,
  input logic        rst,
  input logic        rec_start,
  input logic        rec_done,
  input logic        rec_done_half,
  input logic        recip_early,
  input logic        set_vw,
  input logic        set_vb,
  input logic        set_q,
  input logic        result_busy
);

  import tni_engine_pkg::*;

  localparam logic [2:0] F_IDLE = 3'd0;
  localparam logic [2:0] F_HEAD = 3'd1;
  localparam logic [2:0] F_ROWS = 3'd2;
  localparam logic [2:0] F_DONE = 3'd7;

  logic       free_half [2];
  logic       rec_free [2];
  logic       occupied [2];
  slot_t      slot [2];
  logic       factor_ren [2];
  logic [6:0] factor_raddr [2];
  logic       matrix_ren [2];
  logic [6:0] matrix_raddr [2];
  logic [6:0] recip_addr [2];
  logic       recip_lane [2];

  tni_engine_seq u_design (
    .clk           (clk),
    .rst           (rst),
    .rec_start     (rec_start),
    .rec_done      (rec_done),
    .rec_done_half (rec_done_half),
    .free_half     (free_half[0]),
    .rec_free      (rec_free[0]),
    .occupied      (occupied[0]),
    .recip_early   (recip_early),
    .set_vw        (set_vw),
    .set_vb        (set_vb),
    .set_q         (set_q),
    .result_busy   (result_busy),
    .slot          (slot[0]),
    .factor_ren    (factor_ren[0]),
    .factor_raddr  (factor_raddr[0]),
    .matrix_ren    (matrix_ren[0]),
    .matrix_raddr  (matrix_raddr[0]),
    .recip_addr    (recip_addr[0]),
    .recip_lane    (recip_lane[0])
  );

  tni_engine_seq_mutant u_mutant (
    .clk           (clk),
    .rst           (rst),
    .rec_start     (rec_start),
    .rec_done      (rec_done),
    .rec_done_half (rec_done_half),
    .free_half     (free_half[1]),
    .rec_free      (rec_free[1]),
    .occupied      (occupied[1]),
    .recip_early   (recip_early),
    .set_vw        (set_vw),
    .set_vb        (set_vb),
    .set_q         (set_q),
    .result_busy   (result_busy),
    .slot          (slot[1]),
    .factor_ren    (factor_ren[1]),
    .factor_raddr  (factor_raddr[1]),
    .matrix_ren    (matrix_ren[1]),
    .matrix_raddr  (matrix_raddr[1]),
    .recip_addr    (recip_addr[1]),
    .recip_lane    (recip_lane[1])
  );

  logic registers_match;

  assign registers_match =
    u_design.half_state[0] == u_mutant.half_state[0] &&
    u_design.half_state[1] == u_mutant.half_state[1] &&
    3'(u_design.f_state) == 3'(u_mutant.f_state) &&
    u_design.f_half == u_mutant.f_half &&
    u_design.f_first == u_mutant.f_first &&
    u_design.f_j == u_mutant.f_j &&
    u_design.f_i == u_mutant.f_i &&
    u_design.f_k == u_mutant.f_k &&
    3'(u_design.b_state) == 3'(u_mutant.b_state) &&
    u_design.b_half == u_mutant.b_half &&
    u_design.b_delay == u_mutant.b_delay &&
    u_design.b_i == u_mutant.b_i &&
    u_design.b_k == u_mutant.b_k &&
    u_design.recip_avail == u_mutant.recip_avail &&
    u_design.vw_valid == u_mutant.vw_valid &&
    u_design.vb_valid == u_mutant.vb_valid &&
    u_design.q_ready == u_mutant.q_ready &&
    slot[0] == slot[1] &&
    rec_free[0] == rec_free[1] &&
    recip_addr[0] == recip_addr[1] &&
    recip_lane[0] == recip_lane[1];

  // Both copies power up in one state, whatever it is, and the first cycle
  // resets them.
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (rst);
      assume (registers_match);
    end else begin
      assert (registers_match);
    end
  end

  // Lemma: f_k is 0 in F_IDLE, F_HEAD, F_ROWS and F_DONE. Without it the
  // induction finds unreachable states in which the two copies part.
  always_comb begin
    if (!start && u_design.f_state inside {F_IDLE, F_HEAD, F_ROWS, F_DONE}) begin
      assert (u_design.f_k == 4'd0);
    end
  end

  // outputs
  always_comb begin
    if (!start) begin
      assert (free_half[0] == free_half[1]);
      assert (rec_free[0] == rec_free[1]);
      assert (occupied[0] == occupied[1]);
      assert (slot[0] == slot[1]);
      assert (factor_ren[0] == factor_ren[1]);
      assert (factor_raddr[0] == factor_raddr[1]);
      assert (matrix_ren[0] == matrix_ren[1]);
      assert (matrix_raddr[0] == matrix_raddr[1]);
      assert (recip_addr[0] == recip_addr[1]);
      assert (recip_lane[0] == recip_lane[1]);
    end
  end

endmodule
