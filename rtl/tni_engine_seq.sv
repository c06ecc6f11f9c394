// Engine sequencer. Two slot streams share the complex MAC: the
// factorisation of the newer tile (left-looking Cholesky with cn appended as
// a 17th row) and the back substitution and energies of the older one. The
// back substitution has priority whenever its next slot is ready, and the
// factorisation fills the cycles it spends waiting on its own chain.
// Each tile keeps one matrix half and the factor half of the same number
// from its record until its energies are out.
module tni_engine_seq
  import tni_engine_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        rec_start,
  input  logic        rec_done,
  input  logic        rec_done_half,
  output logic        free_half,
  output logic        rec_free,
  output logic        occupied,

  input  logic        recip_early,
  input  logic        set_vw,
  input  logic        set_vb,
  input  logic        set_q,
  input  logic        result_busy,

  output slot_t       slot,
  output logic        factor_ren,
  output logic [6:0]  factor_raddr,
  output logic        matrix_ren,
  output logic [6:0]  matrix_raddr,
  output logic [6:0]  recip_addr,
  output logic        recip_lane
);

  localparam logic [1:0] HALF_FREE = 2'd0;
  localparam logic [1:0] HALF_FILL = 2'd1;
  localparam logic [1:0] HALF_FULL = 2'd2;
  localparam logic [1:0] HALF_BUSY = 2'd3;

  typedef enum logic [2:0] {
    F_IDLE,
    F_HEAD,
    F_ROWS,
    F_DIAG,
    F_WSCALE,
    F_RUNS,
    F_WRUN,
    F_DONE
  } f_state_t;

  typedef enum logic [2:0] {
    B_IDLE,
    B_WAIT,
    B_SCALE,
    B_RUN,
    B_PEAK,
    B_ENERGY
  } b_state_t;

  // word of row i of L in a factor half: rows packed from word 0, two
  // entries a word, each row starting on a fresh word
  function automatic logic [5:0] row_base(input logic [3:0] i);
    case (i)
      4'd0, 4'd1: row_base = 6'd0;
      4'd2: row_base = 6'd1;
      4'd3: row_base = 6'd2;
      4'd4: row_base = 6'd4;
      4'd5: row_base = 6'd6;
      4'd6: row_base = 6'd9;
      4'd7: row_base = 6'd12;
      4'd8: row_base = 6'd16;
      4'd9: row_base = 6'd20;
      4'd10: row_base = 6'd25;
      4'd11: row_base = 6'd30;
      4'd12: row_base = 6'd36;
      4'd13: row_base = 6'd42;
      4'd14: row_base = 6'd49;
      default: row_base = 6'd56;
    endcase
  endfunction

  // r_2m and r_2m+1 fill the spare upper lane of odd row 2m+1's last word
  function automatic logic [5:0] recip_word(input logic [3:0] j);
    case (j[3:1])
      3'd0: recip_word = 6'd0;
      3'd1: recip_word = 6'd3;
      3'd2: recip_word = 6'd8;
      3'd3: recip_word = 6'd15;
      3'd4: recip_word = 6'd24;
      3'd5: recip_word = 6'd35;
      3'd6: recip_word = 6'd48;
      default: recip_word = 6'd63;
    endcase
  endfunction

  function automatic logic [7:0] triangle(input logic [3:0] i);
    triangle = 8'((8'(i) * (8'(i) + 8'd1)) >> 1);
  endfunction

  // half bookkeeping
  logic [1:0] half_state [2];
  logic [1:0] half_next [2];
  logic full_any;
  logic full_half;
  logic b_release;
  logic f_take;

  // factorisation stream
  f_state_t f_state;
  logic f_half;
  logic f_first;
  logic [3:0] f_j;
  logic [3:0] f_i;
  logic [3:0] f_k;
  logic [3:0] f_j1;
  logic [7:0] f_gram;
  slot_t f_slot;
  logic f_ready;
  logic f_issue;
  logic f_fren;
  logic [5:0] f_faddr;
  logic f_mren;
  logic [5:0] f_maddr;

  // back substitution stream
  b_state_t b_state;
  logic b_half;
  logic [2:0] b_delay;
  logic [3:0] b_i;
  logic [3:0] b_k;
  logic [3:0] b_i1;
  slot_t b_slot;
  logic b_ready;
  logic b_issue;
  logic b_fren;
  logic [5:0] b_faddr;
  logic b_mren;
  logic [5:0] b_maddr;

  // operands in flight
  logic recip_avail;
  logic vw_valid;
  logic vb_valid;
  logic q_ready;

  assign full_any = half_state[0] == HALF_FULL || half_state[1] == HALF_FULL;
  assign full_half = half_state[0] != HALF_FULL;
  assign free_half = half_state[0] != HALF_FREE;
  assign occupied = half_state[0] != HALF_FREE || half_state[1] != HALF_FREE;
  assign f_take = full_any && (f_state == F_IDLE || (f_state == F_DONE && b_state == B_IDLE));

  // factorisation candidate
  assign f_j1 = f_j + 4'd1;
  assign f_gram = triangle(f_i) + ((f_state == F_RUNS) ? 8'(f_j1) : 8'd0);

  always_comb begin
    f_slot = '0;
    f_slot.valid = 1'b1;
    f_slot.stream = 1'b0;
    f_ready = 1'b0;
    f_fren = 1'b0;
    f_faddr = '0;
    f_mren = 1'b0;
    f_maddr = '0;
    case (f_state)
      F_HEAD: begin
        f_slot.kind = KIND_DIAG;
        f_slot.header = 1'b1;
        f_slot.first = 1'b1;
        f_slot.last = 1'b1;
        f_slot.src_a = SRC_A_ZERO;
        f_slot.src_b = SRC_B_ZERO;
        f_mren = 1'b1;
        f_maddr = 6'd42;
        f_ready = 1'b1;
      end
      F_ROWS: begin
        f_slot.kind = KIND_SCALE;
        f_slot.recip_load = f_first;
        f_slot.src_b = SRC_B_RECIP;
        if (f_j == 4'd0) begin
          f_slot.src_a = SRC_A_GRAM;
          f_slot.gram_lane = f_gram[1:0];
          f_mren = 1'b1;
          f_maddr = f_gram[7:2];
        end else begin
          f_slot.src_a = SRC_A_FACTOR;
          f_slot.lane_a = f_j[0];
          f_fren = 1'b1;
          f_faddr = row_base(f_i) + 6'(f_j[3:1]);
        end
        f_slot.write = 1'b1;
        f_slot.write_addr = {f_half, row_base(f_i) + 6'(f_j[3:1])};
        f_slot.write_lane = f_j[0];
        f_ready = !f_first || recip_avail;
      end
      F_DIAG: begin
        f_slot.kind = KIND_DIAG;
        f_slot.first = f_k == 4'd0;
        f_slot.last = f_k == {1'b0, f_j[3:1]};
        f_slot.src_a = SRC_A_FACTOR;
        f_slot.src_b = SRC_B_FACTOR;
        f_slot.lane_b = 1'b1;
        f_slot.mask_b = f_k == {1'b0, f_j[3:1]} && !f_j[0];
        f_slot.index = f_k;
        f_slot.recip_write = f_k == 4'd0;
        f_fren = 1'b1;
        f_faddr = row_base(f_j1) + 6'(f_k);
        f_ready = 1'b1;
      end
      F_WSCALE: begin
        f_slot.kind = KIND_SCALE;
        f_slot.recip_load = f_first;
        f_slot.src_b = SRC_B_RECIP;
        if (f_j == 4'd0) begin
          f_slot.src_a = SRC_A_CN;
        end else begin
          f_slot.src_a = SRC_A_VW;
        end
        f_slot.write = 1'b1;
        f_slot.write_matrix = 1'b1;
        f_slot.write_addr = {f_half, 6'd43 + 6'(f_j[3:1])};
        f_slot.write_lane = f_j[0];
        f_slot.recip_write = f_j == 4'd15;
        if (f_j != 4'd15) begin
          f_slot.fetch = FETCH_WINIT;
          f_slot.fetch_lane = f_j1[0];
          f_mren = 1'b1;
          f_maddr = 6'd34 + 6'(f_j1[3:1]);
        end
        f_ready = (f_j == 4'd0 || vw_valid) && (!f_first || recip_avail);
      end
      F_RUNS: begin
        f_slot.kind = KIND_DOT;
        f_slot.first = f_k == 4'd0;
        f_slot.last = f_k == f_j;
        f_slot.src_a = SRC_A_FACTOR;
        f_slot.lane_a = f_k[0];
        f_slot.src_b = SRC_B_PIVOT;
        f_slot.index = f_k;
        f_fren = 1'b1;
        f_faddr = row_base(f_i) + 6'(f_k[3:1]);
        if (f_k == 4'd0) begin
          f_slot.gram_lane = f_gram[1:0];
          f_mren = 1'b1;
          f_maddr = f_gram[7:2];
        end
        if (f_k == f_j) begin
          f_slot.write = 1'b1;
          f_slot.write_addr = {f_half, row_base(f_i) + 6'(f_j1[3:1])};
          f_slot.write_lane = f_j1[0];
        end
        f_ready = 1'b1;
      end
      F_WRUN: begin
        f_slot.kind = KIND_DOT;
        f_slot.wrun = 1'b1;
        f_slot.first = f_k == 4'd0;
        f_slot.last = f_k == f_j;
        f_slot.src_a = SRC_A_MATRIX;
        f_slot.lane_a = f_k[0];
        f_slot.src_b = SRC_B_PIVOT;
        f_slot.index = f_k;
        f_mren = 1'b1;
        f_maddr = 6'd43 + 6'(f_k[3:1]);
        if (f_k == f_j) begin
          f_slot.dest = DEST_VW;
        end
        f_ready = 1'b1;
      end
      default: begin
        f_slot.valid = 1'b0;
      end
    endcase
  end

  // back substitution candidate
  assign b_i1 = b_i - 4'd1;

  always_comb begin
    b_slot = '0;
    b_slot.valid = 1'b1;
    b_slot.stream = 1'b1;
    b_ready = 1'b0;
    b_fren = 1'b0;
    b_faddr = '0;
    b_mren = 1'b0;
    b_maddr = '0;
    case (b_state)
      B_SCALE: begin
        b_slot.kind = KIND_SCALE;
        b_slot.src_b = SRC_B_FACTOR_RECIP;
        b_slot.lane_b = b_i[0];
        b_fren = 1'b1;
        b_faddr = recip_word(b_i);
        if (b_i == 4'd15) begin
          b_slot.src_a = SRC_A_MATRIX;
          b_slot.lane_a = 1'b1;
        end else begin
          b_slot.src_a = SRC_A_VB;
        end
        b_slot.write = 1'b1;
        b_slot.write_matrix = 1'b1;
        b_slot.write_addr = {b_half, 6'd51 + 6'(b_i[3:1])};
        b_slot.write_lane = b_i[0];
        b_mren = 1'b1;
        if (b_i == 4'd0) begin
          b_slot.fetch = FETCH_HEADER;
          b_maddr = 6'd42;
        end else begin
          b_slot.fetch = FETCH_BINIT;
          b_slot.fetch_lane = b_i1[0];
          b_maddr = 6'd43 + 6'(b_i1[3:1]);
        end
        b_ready = b_i == 4'd15 || vb_valid;
      end
      B_RUN: begin
        b_slot.kind = KIND_DOT;
        b_slot.first = b_k == 4'd15;
        b_slot.last = b_k == b_i;
        b_slot.src_a = SRC_A_FACTOR;
        b_slot.lane_a = b_i1[0];
        b_slot.src_b = SRC_B_MATRIX;
        b_slot.lane_b = b_k[0];
        b_fren = 1'b1;
        b_faddr = row_base(b_k) + 6'(b_i1[3:1]);
        b_mren = 1'b1;
        b_maddr = 6'd51 + 6'(b_k[3:1]);
        if (b_k == b_i) begin
          b_slot.dest = DEST_VB;
        end
        b_ready = b_k != b_i || q_ready;
      end
      B_PEAK, B_ENERGY: begin
        b_slot.kind = (b_state == B_PEAK) ? KIND_PEAK : KIND_ENERGY;
        b_slot.first = b_k == 4'd0;
        b_slot.last = b_k == 4'd7;
        b_slot.src_a = SRC_A_MATRIX;
        b_slot.src_b = SRC_B_MATRIX;
        b_slot.lane_b = 1'b1;
        b_slot.index = b_k;
        b_mren = 1'b1;
        b_maddr = 6'd51 + 6'(b_k);
        if (b_state == B_PEAK) begin
          b_ready = b_k != 4'd0 || q_ready;
        end else begin
          b_ready = b_k != 4'd0 || !result_busy;
        end
      end
      default: begin
        b_slot.valid = 1'b0;
      end
    endcase
  end

  // arbitration
  assign b_issue = b_ready;
  assign f_issue = f_ready && !b_issue;

  assign factor_ren = b_issue ? b_fren : f_issue && f_fren;
  assign factor_raddr = b_issue ? {b_half, b_faddr} : {f_half, f_faddr};
  assign matrix_ren = b_issue ? b_mren : f_issue && f_mren;
  assign matrix_raddr = b_issue ? {b_half, b_maddr} : {f_half, f_maddr};

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else if (b_issue) begin
      slot <= b_slot;
    end else if (f_issue) begin
      slot <= f_slot;
    end else begin
      slot <= '0;
    end
  end

  // factorisation stream
  always_ff @(posedge clk) begin
    if (rst) begin
      f_state <= F_IDLE;
      f_half <= 1'b0;
      f_first <= 1'b0;
      f_j <= '0;
      f_i <= '0;
      f_k <= '0;
    end else begin
      case (f_state)
        F_IDLE: begin
          if (f_take) begin
            f_half <= full_half;
            f_state <= F_HEAD;
          end
        end
        F_HEAD: begin
          if (f_issue) begin
            f_state <= F_ROWS;
            f_first <= 1'b1;
            f_j <= 4'd0;
            f_i <= 4'd1;
          end
        end
        F_ROWS: begin
          if (f_issue) begin
            f_first <= 1'b0;
            f_k <= 4'd0;
            if (f_i == 4'd15) begin
              f_state <= F_DIAG;
            end else begin
              f_i <= f_i + 4'd1;
            end
          end
        end
        F_DIAG: begin
          if (f_issue) begin
            if (f_k == {1'b0, f_j[3:1]}) begin
              f_state <= F_WSCALE;
            end else begin
              f_k <= f_k + 4'd1;
            end
          end
        end
        F_WSCALE: begin
          if (f_issue) begin
            f_first <= 1'b0;
            f_k <= 4'd0;
            f_i <= f_j + 4'd2;
            if (f_j == 4'd15) begin
              f_state <= F_DONE;
            end else if (f_j <= 4'd13) begin
              f_state <= F_RUNS;
            end else begin
              f_state <= F_WRUN;
            end
          end
        end
        F_RUNS: begin
          if (f_issue) begin
            if (f_k == f_j) begin
              f_k <= 4'd0;
              if (f_i == 4'd15) begin
                f_state <= F_WRUN;
              end else begin
                f_i <= f_i + 4'd1;
              end
            end else begin
              f_k <= f_k + 4'd1;
            end
          end
        end
        F_WRUN: begin
          if (f_issue) begin
            if (f_k == f_j) begin
              f_j <= f_j1;
              f_first <= 1'b1;
              f_i <= f_j + 4'd2;
              f_k <= 4'd0;
              if (f_j1 <= 4'd14) begin
                f_state <= F_ROWS;
              end else begin
                f_state <= F_WSCALE;
              end
            end else begin
              f_k <= f_k + 4'd1;
            end
          end
        end
        F_DONE: begin
          if (f_take) begin
            f_half <= full_half;
            f_state <= F_HEAD;
          end else if (b_state == B_IDLE) begin
            f_state <= F_IDLE;
          end
        end
        default: begin
          f_state <= F_IDLE;
        end
      endcase
    end
  end

  // location of the reciprocal in use, written back for the back substitution
  always_ff @(posedge clk) begin
    if (f_issue && f_slot.recip_load) begin
      recip_addr <= {f_half, recip_word(f_j)};
      recip_lane <= f_j[0];
    end
  end

  // back substitution stream
  always_ff @(posedge clk) begin
    if (rst) begin
      b_state <= B_IDLE;
      b_half <= 1'b0;
      b_delay <= '0;
      b_i <= '0;
      b_k <= '0;
    end else begin
      case (b_state)
        B_IDLE: begin
          // w_15 and r_15 land five cycles after the last factorisation slot
          if (f_state == F_DONE) begin
            b_half <= f_half;
            b_delay <= 3'd3;
            b_state <= B_WAIT;
          end
        end
        B_WAIT: begin
          b_delay <= b_delay - 3'd1;
          if (b_delay == 3'd0) begin
            b_state <= B_SCALE;
            b_i <= 4'd15;
          end
        end
        B_SCALE: begin
          if (b_issue) begin
            b_k <= 4'd15;
            if (b_i == 4'd0) begin
              b_k <= 4'd0;
              b_state <= B_PEAK;
            end else begin
              b_state <= B_RUN;
            end
          end
        end
        B_RUN: begin
          if (b_issue) begin
            if (b_k == b_i) begin
              b_i <= b_i1;
              b_state <= B_SCALE;
            end else begin
              b_k <= b_k - 4'd1;
            end
          end
        end
        B_PEAK: begin
          if (b_issue) begin
            if (b_k == 4'd7) begin
              b_k <= 4'd0;
              b_state <= B_ENERGY;
            end else begin
              b_k <= b_k + 4'd1;
            end
          end
        end
        B_ENERGY: begin
          if (b_issue) begin
            if (b_k == 4'd7) begin
              b_state <= B_IDLE;
            end else begin
              b_k <= b_k + 4'd1;
            end
          end
        end
        default: begin
          b_state <= B_IDLE;
        end
      endcase
    end
  end

  assign b_release = b_issue && b_state == B_ENERGY && b_k == 4'd7;

  // halves: free, filling, full, then held by one tile until its energies
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_next[h] = half_state[h];
      if (rec_start && free_half == 1'(h)) begin
        half_next[h] = HALF_FILL;
      end
      if (rec_done && rec_done_half == 1'(h)) begin
        half_next[h] = HALF_FULL;
      end
      if (f_take && full_half == 1'(h)) begin
        half_next[h] = HALF_BUSY;
      end
      if (b_release && b_half == 1'(h)) begin
        half_next[h] = HALF_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_state[0] <= HALF_FREE;
      half_state[1] <= HALF_FREE;
      rec_free <= 1'b1;
    end else begin
      half_state[0] <= half_next[0];
      half_state[1] <= half_next[1];
      rec_free <= half_next[0] == HALF_FREE || half_next[1] == HALF_FREE;
    end
  end

  // operands in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      recip_avail <= 1'b0;
      vw_valid <= 1'b0;
      vb_valid <= 1'b0;
      q_ready <= 1'b0;
    end else begin
      if (recip_early) begin
        recip_avail <= 1'b1;
      end else if (f_issue && f_slot.recip_load) begin
        recip_avail <= 1'b0;
      end
      if (set_vw) begin
        vw_valid <= 1'b1;
      end else if (f_issue && f_state == F_WSCALE && f_j != 4'd0) begin
        vw_valid <= 1'b0;
      end
      if (set_vb) begin
        vb_valid <= 1'b1;
      end else if (b_issue && b_state == B_SCALE && b_i != 4'd15) begin
        vb_valid <= 1'b0;
      end
      if (set_q) begin
        q_ready <= 1'b1;
      end else if (b_issue && ((b_state == B_RUN && b_k == b_i) || (b_state == B_PEAK && b_k == 4'd0))) begin
        q_ready <= 1'b0;
      end
    end
  end

endmodule
