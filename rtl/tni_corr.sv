// Correlator and Gram. Each tile's 32 beats and pilot words are read once, and
// the correlations, the Gram entries and the total energy are accumulated in
// registers that also form the record's shift chains: the Gram entries shift
// out four at a time as words 0 to 33, the correlations two cells at a time as
// words 34 to 41, and zeros shift in behind them, which clears the chains for
// the next tile. A two-entry output stage feeds the engine's last stage.
module tni_corr
  import tni_pkg::*;
#(
  parameter int ENGINES = 6
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic [5:0]                          tiles_complete,
  input  logic [5:0]                          pilots_ready,
  input  tile_desc_t [BUFFER_TILES-1:0]       tile_desc,
  input  window_settings_t [QUEUE_DEPTH-1:0]  queue_settings,
  output logic                                tile_free,
  output logic                                queue_release,

  output logic                                ib_rd_en,
  output logic [3:0]                          ib_rd_slot,
  output logic [4:0]                          ib_rd_beat,
  input  logic                                ib_rd_grant,
  input  logic [63:0]                         ib_rd_data,

  output logic                                pg_rd_en,
  output logic [4:0]                          pg_rd_slot,
  output logic [4:0]                          pg_rd_word,
  input  logic [63:0]                         pg_rd_data,

  output logic [ENGINES-1:0]                  rec_valid,
  output logic [5:0]                          rec_addr,
  output logic [63:0]                         rec_data,
  output logic                                rec_last,
  input  logic [ENGINES-1:0]                  rec_ready,
  input  logic [ENGINES-1:0]                  rec_free
);

  localparam int COLUMN_DEPTH = 30;
  localparam int GRAM_WORDS = 34;
  localparam int LAST_CN_WORD = 41;
  localparam int HEADER_WORD = 42;

  // Record layout. Entry q = j (j + 1) / 2 + i of the Gram sits in column
  // q mod 4 of word q div 4. The diagonal (64, 0) is inserted at the output,
  // so each column holds only its 30 off-diagonal entries, in word order.
  typedef struct packed {
    logic [3:0] i;
    logic [3:0] j;
  } pair_t;

  function automatic pair_t [3:0][COLUMN_DEPTH-1:0] column_pairs();
    pair_t [3:0][COLUMN_DEPTH-1:0] pairs;
    int depth [4];
    int q;
    pairs = '0;
    depth = '{0, 0, 0, 0};
    for (int j = 0; j < CELLS; j++) begin
      for (int i = 0; i <= j; i++) begin
        q = j * (j + 1) / 2 + i;
        if (i != j) begin
          pairs[q % 4][depth[q % 4]] = '{i: 4'(i), j: 4'(j)};
          depth[q % 4]++;
        end
      end
    end
    return pairs;
  endfunction

  function automatic logic [63:0][3:0] diagonal_slots();
    logic [63:0][3:0] slots;
    int q;
    slots = '0;
    for (int j = 0; j < CELLS; j++) begin
      q = j * (j + 1) / 2 + j;
      slots[q / 4][q % 4] = 1'b1;
    end
    return slots;
  endfunction

  localparam pair_t [3:0][COLUMN_DEPTH-1:0] COLUMN_PAIRS = column_pairs();
  localparam logic [63:0][3:0] DIAGONAL = diagonal_slots();

  // clock gate
  logic gated_clk;
  logic busy;

  tni_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // After reset the chains hold unknown values, so zeros are shifted through
  // them once before the first tile.
  logic [5:0] flush_left_q;
  logic flushing;

  assign flushing = flush_left_q != 6'd0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      flush_left_q <= 6'(GRAM_WORDS);
    end else if (flushing) begin
      flush_left_q <= flush_left_q - 6'd1;
    end
  end

  // reader
  logic [5:0] read_tile_q;
  logic reading_q;
  logic [4:0] read_beat_q;
  logic [2:0] engine_q;
  logic [2:0] read_engine_q;
  logic chain_busy_q;
  logic tile_free_q;
  tile_desc_t read_desc_q;
  logic start_read;
  logic chain_free;
  logic read_granted;
  logic read_done;

  // The next tile may start reading as word 41 leaves the chains, because its
  // first sums land two cycles later.
  assign start_read = !reading_q && (!chain_busy_q || chain_free) && !flushing
    && tiles_complete != read_tile_q && pilots_ready != read_tile_q && rec_free[engine_q];
  assign read_granted = reading_q && ib_rd_grant;
  assign read_done = read_granted && read_beat_q == 5'd31;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_tile_q <= '0;
      reading_q <= 1'b0;
      read_beat_q <= '0;
      engine_q <= '0;
      tile_free_q <= 1'b0;
    end else begin
      tile_free_q <= read_done;
      if (start_read) begin
        reading_q <= 1'b1;
        engine_q <= engine_q == 3'(ENGINES - 1) ? 3'd0 : engine_q + 3'd1;
      end else if (read_done) begin
        reading_q <= 1'b0;
        read_tile_q <= read_tile_q + 6'd1;
      end
      if (read_granted) begin
        read_beat_q <= read_beat_q + 5'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_read) begin
      read_engine_q <= engine_q;
    end
    if (read_done) begin
      read_desc_q <= tile_desc[read_tile_q[3:0]];
    end
  end

  assign ib_rd_en = reading_q && !rst;
  assign ib_rd_slot = read_tile_q[3:0];
  assign ib_rd_beat = read_beat_q;
  assign pg_rd_en = reading_q && !rst;
  assign pg_rd_slot = read_tile_q[4:0];
  assign pg_rd_word = read_beat_q;
  assign tile_free = tile_free_q && !rst;

  // read data registers; a beat that was not granted enters as zeros, which
  // add nothing to any sum
  logic granted_q;
  logic granted_first_q;
  logic granted_last_q;
  logic beat_first_q;
  logic beat_last_q;
  logic [63:0] beat_data_q;
  logic [63:0] beat_pilot_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      granted_q <= 1'b0;
      granted_first_q <= 1'b0;
      granted_last_q <= 1'b0;
      beat_first_q <= 1'b0;
      beat_last_q <= 1'b0;
      beat_data_q <= '0;
      beat_pilot_q <= '0;
    end else begin
      granted_q <= read_granted;
      granted_first_q <= read_granted && read_beat_q == 5'd0;
      granted_last_q <= read_done;
      beat_first_q <= granted_first_q;
      beat_last_q <= granted_last_q;
      beat_data_q <= granted_q ? ib_rd_data : '0;
      beat_pilot_q <= granted_q ? pg_rd_data : '0;
    end
  end

  // sender control
  logic record_pending_q;
  logic sending_q;
  logic [5:0] word_q;
  logic [2:0] record_engine_q;
  tile_desc_t record_desc_q;
  logic push;
  logic push_ready;
  logic [3:0] gram_shift;
  logic cn_shift;
  logic start_send;

  assign start_send = (beat_last_q || record_pending_q) && !sending_q;
  assign chain_free = push && word_q == 6'(LAST_CN_WORD);
  assign push = sending_q && push_ready;
  assign cn_shift = push && word_q >= 6'(GRAM_WORDS) && word_q <= 6'(LAST_CN_WORD);

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      gram_shift[r] = flushing || (push && word_q < 6'(GRAM_WORDS) && !DIAGONAL[word_q][r]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      record_pending_q <= 1'b0;
      sending_q <= 1'b0;
      word_q <= '0;
      chain_busy_q <= 1'b0;
    end else begin
      if (start_send) begin
        record_pending_q <= 1'b0;
      end else if (beat_last_q) begin
        record_pending_q <= 1'b1;
      end
      if (start_send) begin
        sending_q <= 1'b1;
        word_q <= '0;
      end else if (push) begin
        word_q <= word_q + 6'd1;
        if (word_q == 6'(HEADER_WORD)) begin
          sending_q <= 1'b0;
        end
      end
      if (start_read) begin
        chain_busy_q <= 1'b1;
      end else if (chain_free) begin
        chain_busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_send) begin
      record_engine_q <= read_engine_q;
      record_desc_q <= read_desc_q;
    end
  end

  // pilot bits of cell c for RE h of the beat: {bQ, bI}
  function automatic logic [1:0] pilot(input logic [63:0] word, input int c, input int h);
    return word[32 * h + 2 * c +: 2];
  endfunction

  // Gram columns. Each RE adds j^k to an entry, k the pilots' phase
  // difference in quarter turns, so an entry is kept as two 7-bit counts:
  // minus_a of REs giving -1 or -j (k of 2 or 3), and minus_b of REs giving
  // -1 or j (k of 1 or 2). Then Re = 64 - minus_a - minus_b and Im = minus_b -
  // minus_a. An RE whose pilots are all zero adds to neither.
  logic [1:0][CELLS-1:0][1:0] turn;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int c = 0; c < CELLS; c++) begin
        turn[h][c] = {pilot(beat_pilot_q, c, h)[1], ^pilot(beat_pilot_q, c, h)};
      end
    end
  end

  logic [3:0][COLUMN_DEPTH-1:0][6:0] minus_a_q;
  logic [3:0][COLUMN_DEPTH-1:0][6:0] minus_b_q;

  for (genvar r = 0; r < 4; r++) begin : g_column
    for (genvar k = 0; k < COLUMN_DEPTH; k++) begin : g_entry
      localparam int I = int'(COLUMN_PAIRS[r][k].i);
      localparam int J = int'(COLUMN_PAIRS[r][k].j);

      logic [1:0] step_a;
      logic [1:0] step_b;
      logic [6:0] a_behind;
      logic [6:0] b_behind;

      always_comb begin
        step_a = '0;
        step_b = '0;
        for (int h = 0; h < 2; h++) begin
          logic [1:0] k;
          k = turn[h][J] - turn[h][I];
          step_a = step_a + 2'(k[1]);
          step_b = step_b + 2'(k[1] ^ k[0]);
        end
      end

      if (k == COLUMN_DEPTH - 1) begin : g_tail
        assign a_behind = '0;
        assign b_behind = '0;
      end else begin : g_inner
        assign a_behind = minus_a_q[r][k + 1];
        assign b_behind = minus_b_q[r][k + 1];
      end

      always_ff @(posedge gated_clk) begin
        if (gram_shift[r]) begin
          minus_a_q[r][k] <= a_behind;
          minus_b_q[r][k] <= b_behind;
        end else begin
          minus_a_q[r][k] <= minus_a_q[r][k] + 7'(step_a);
          minus_b_q[r][k] <= minus_b_q[r][k] + 7'(step_b);
        end
      end
    end
  end

  // Correlations. conj(p) y is +-S or +-D in each component, with S = yI + yQ
  // and D = yI - yQ. Each group of four cells reads the beat and its pilots
  // into registers of its own, which the placer can put beside the cells, and
  // the signed terms are registered before the accumulators.
  localparam int GROUPS = 4;
  localparam int GROUP_CELLS = CELLS / GROUPS;

  logic [CELLS-1:0][23:0] corr_re_q;
  logic [CELLS-1:0][23:0] corr_im_q;
  logic rotating;
  logic [3:0] rotate_count_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [63:0] beat_q;
    logic [1:0][GROUP_CELLS-1:0][1:0] pilot_q;

    // An empty beat takes the pilot 1 - j, whose terms have no carry-in.
    // With the pilot 1 + j every empty beat would add -1 + 1 in the split
    // accumulators below and leave a carry pending when the sums shift out.
    always_ff @(posedge gated_clk) begin
      beat_q <= granted_q ? ib_rd_data : '0;
      for (int h = 0; h < 2; h++) begin
        for (int n = 0; n < GROUP_CELLS; n++) begin
          pilot_q[h][n] <= granted_q ? pilot(pg_rd_data, GROUP_CELLS * g + n, h) : 2'b10;
        end
      end
    end

    logic [1:0][16:0] sum_iq;
    logic [1:0][16:0] difference_iq;

    for (genvar h = 0; h < 2; h++) begin : g_re
      logic signed [15:0] y_i;
      logic signed [15:0] y_q;

      assign y_i = beat_q[32 * h +: 16];
      assign y_q = beat_q[32 * h + 16 +: 16];
      assign sum_iq[h] = 17'(y_i) + 17'(y_q);
      assign difference_iq[h] = 17'(y_i) - 17'(y_q);
    end

    for (genvar n = 0; n < GROUP_CELLS; n++) begin : g_cell
      localparam int C = GROUP_CELLS * g + n;

      // signed terms
      logic [1:0][16:0] re_term_q;
      logic [1:0][16:0] im_term_q;
      logic [1:0] re_negate_q;
      logic [1:0] im_negate_q;

      for (genvar h = 0; h < 2; h++) begin : g_term
        logic [1:0] p;
        logic same;

        assign p = pilot_q[h][n];
        assign same = p[0] == p[1];

        always_ff @(posedge gated_clk) begin
          re_negate_q[h] <= p[0];
          im_negate_q[h] <= !p[1];
          re_term_q[h] <= (same ? sum_iq[h] : difference_iq[h]) ^ {17{p[0]}};
          im_term_q[h] <= (same ? difference_iq[h] : sum_iq[h]) ^ {17{!p[1]}};
        end
      end

      // Each accumulator adds in three bytes, and a byte's carry enters the
      // next byte a cycle later, so that the synthesized ripple adders stay
      // short. A sum is complete two cycles after its last terms.
      logic [9:0] re_low;
      logic [9:0] im_low;
      logic [9:0] re_middle;
      logic [9:0] im_middle;
      logic [7:0] re_high;
      logic [7:0] im_high;
      logic [1:0] re_low_carry_q;
      logic [1:0] im_low_carry_q;
      logic [1:0] re_middle_carry_q;
      logic [1:0] im_middle_carry_q;

      assign re_low = 10'(corr_re_q[C][7:0]) + 10'(re_term_q[0][7:0]) + 10'(re_term_q[1][7:0])
        + 10'(re_negate_q[0]) + 10'(re_negate_q[1]);
      assign im_low = 10'(corr_im_q[C][7:0]) + 10'(im_term_q[0][7:0]) + 10'(im_term_q[1][7:0])
        + 10'(im_negate_q[0]) + 10'(im_negate_q[1]);
      assign re_middle = 10'(corr_re_q[C][15:8]) + 10'(re_term_q[0][15:8]) + 10'(re_term_q[1][15:8])
        + 10'(re_low_carry_q);
      assign im_middle = 10'(corr_im_q[C][15:8]) + 10'(im_term_q[0][15:8]) + 10'(im_term_q[1][15:8])
        + 10'(im_low_carry_q);
      assign re_high = corr_re_q[C][23:16] + {8{re_term_q[0][16]}} + {8{re_term_q[1][16]}}
        + 8'(re_middle_carry_q);
      assign im_high = corr_im_q[C][23:16] + {8{im_term_q[0][16]}} + {8{im_term_q[1][16]}}
        + 8'(im_middle_carry_q);

      // the chain moves two cells a word; rotating brings every cell past the
      // head once for the exponent and leaves the order as it was
      logic [23:0] re_behind;
      logic [23:0] im_behind;

      if (C >= CELLS - 2) begin : g_tail
        assign re_behind = rotating ? corr_re_q[C - (CELLS - 2)] : '0;
        assign im_behind = rotating ? corr_im_q[C - (CELLS - 2)] : '0;
      end else begin : g_inner
        assign re_behind = corr_re_q[C + 2];
        assign im_behind = corr_im_q[C + 2];
      end

      always_ff @(posedge gated_clk) begin
        if (cn_shift || rotating || flushing) begin
          corr_re_q[C] <= re_behind;
          corr_im_q[C] <= im_behind;
          re_low_carry_q <= '0;
          im_low_carry_q <= '0;
          re_middle_carry_q <= '0;
          im_middle_carry_q <= '0;
        end else begin
          corr_re_q[C] <= {re_high, re_middle[7:0], re_low[7:0]};
          corr_im_q[C] <= {im_high, im_middle[7:0], im_low[7:0]};
          re_low_carry_q <= re_low[9:8];
          im_low_carry_q <= im_low[9:8];
          re_middle_carry_q <= re_middle[9:8];
          im_middle_carry_q <= im_middle[9:8];
        end
      end
    end
  end

  // tile exponent: OR of the bits 22:13 that differ from the sign, over the
  // four components at the head during the eight rotations
  logic [9:0] spread_q;
  logic [9:0] head_spread;
  logic [3:0] exponent;

  assign rotating = rotate_count_q != 4'd0;

  always_comb begin
    head_spread = '0;
    for (int c = 0; c < 2; c++) begin
      head_spread = head_spread | (corr_re_q[c][22:13] ^ {10{corr_re_q[c][23]}});
      head_spread = head_spread | (corr_im_q[c][22:13] ^ {10{corr_im_q[c][23]}});
    end
  end

  // The rotation starts three cycles after the send, when the last beat's
  // correlations are complete.
  logic [2:0] rotate_wait_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rotate_wait_q <= '0;
      rotate_count_q <= '0;
    end else begin
      rotate_wait_q <= {rotate_wait_q[1:0], start_send};
      if (rotate_wait_q[2]) begin
        rotate_count_q <= 4'd8;
      end else if (rotating) begin
        rotate_count_q <= rotate_count_q - 4'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_send) begin
      spread_q <= '0;
    end else if (rotating) begin
      spread_q <= spread_q | head_spread;
    end
  end

  // e is one more than the highest differing bit above bit 12, at most 9
  always_comb begin
    exponent = '0;
    for (int m = 0; m < 10; m++) begin
      if (spread_q[m]) begin
        exponent = m == 9 ? 4'd9 : 4'(m + 1);
      end
    end
  end

  // total energy: each square is split in bytes, a = 256 h + l, so that the
  // first stage has only 8-bit products, and these are summed a cycle later
  logic [3:0][15:0] high_square;
  logic [3:0][16:0] cross_product;
  logic [3:0][15:0] low_square;
  logic [3:0][15:0] high_square_q;
  logic [3:0][16:0] cross_product_q;
  logic [3:0][15:0] low_square_q;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic signed [7:0] high_byte;
      logic [7:0] low_byte;
      logic signed [15:0] high_product;
      logic signed [16:0] cross_signed;
      high_byte = beat_data_q[16 * n + 8 +: 8];
      low_byte = beat_data_q[16 * n +: 8];
      high_product = high_byte * high_byte;
      cross_signed = high_byte * $signed({1'b0, low_byte});
      high_square[n] = high_product;
      cross_product[n] = cross_signed;
      low_square[n] = low_byte * low_byte;
    end
  end

  always_ff @(posedge gated_clk) begin
    high_square_q <= high_square;
    cross_product_q <= cross_product;
    low_square_q <= low_square;
  end

  // sums of the four components
  logic [16:0] square_high;
  logic signed [18:0] square_cross;
  logic [17:0] square_low;
  logic [16:0] square_high_q;
  logic signed [18:0] square_cross_q;
  logic [17:0] square_low_q;

  always_comb begin
    square_high = '0;
    square_cross = '0;
    square_low = '0;
    for (int n = 0; n < 4; n++) begin
      square_high = square_high + {1'b0, high_square_q[n]};
      square_cross = square_cross + 19'($signed(cross_product_q[n]));
      square_low = square_low + 18'(low_square_q[n]);
    end
  end

  always_ff @(posedge gated_clk) begin
    square_high_q <= square_high;
    square_cross_q <= square_cross;
    square_low_q <= square_low;
  end

  logic product_first_q;
  logic product_last_q;
  logic square_first_q;
  logic square_last_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      product_first_q <= 1'b0;
      product_last_q <= 1'b0;
      square_first_q <= 1'b0;
      square_last_q <= 1'b0;
    end else begin
      product_first_q <= beat_first_q;
      product_last_q <= beat_last_q;
      square_first_q <= product_first_q;
      square_last_q <= product_last_q;
    end
  end

  // E_tot, then shifted down in place until it fits 16 bits: mt and XT
  logic [37:0] energy_q;
  logic [37:0] energy_base;
  logic normalizing_q;
  logic energy_wide;
  logic [4:0] energy_shift_q;
  logic [15:0] mantissa_q;
  logic [5:0] energy_exponent_q;

  assign energy_base = square_first_q ? 38'd0 : energy_q;
  assign energy_wide = energy_q[37:16] != '0;

  always_ff @(posedge gated_clk) begin
    if (normalizing_q && energy_wide) begin
      energy_q <= energy_q >> 1;
    end else begin
      energy_q <= energy_base + {5'd0, square_high_q, 16'd0} + {{10{square_cross_q[18]}}, square_cross_q, 9'd0}
        + 38'(square_low_q);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      normalizing_q <= 1'b0;
    end else if (square_last_q) begin
      normalizing_q <= 1'b1;
    end else if (!energy_wide) begin
      normalizing_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (square_last_q) begin
      energy_shift_q <= '0;
    end else if (normalizing_q && energy_wide) begin
      energy_shift_q <= energy_shift_q + 5'd1;
    end
    if (normalizing_q && !energy_wide) begin
      mantissa_q <= energy_q[15:0];
      energy_exponent_q <= 6'(energy_shift_q) + 6'd8;
    end
  end

  // record words
  function automatic logic [15:0] scaled(input logic [23:0] value, input logic [3:0] shift);
    return 16'($signed(value) >>> shift);
  endfunction

  logic [63:0] gram_word;
  logic [63:0] cn_word;
  logic [63:0] header_word;
  logic [63:0] push_data;
  logic [14:0] delta;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      if (DIAGONAL[word_q][r]) begin
        gram_word[16 * r +: 16] = 16'h0040;
      end else begin
        gram_word[16 * r +: 16] = {8'(minus_b_q[r][0]) - 8'(minus_a_q[r][0]),
                                   8'd64 - 8'(minus_a_q[r][0]) - 8'(minus_b_q[r][0])};
      end
    end
  end

  assign cn_word = {scaled(corr_im_q[1], exponent), scaled(corr_re_q[1], exponent),
                    scaled(corr_im_q[0], exponent), scaled(corr_re_q[0], exponent)};
  assign delta = queue_settings[record_desc_q.entry].delta;
  assign header_word = {11'd0, delta, record_desc_q.entry, record_desc_q.last, record_desc_q.first,
                        record_desc_q.index, exponent, energy_exponent_q, mantissa_q};

  always_comb begin
    if (word_q < 6'(GRAM_WORDS)) begin
      push_data = gram_word;
    end else if (word_q == 6'(HEADER_WORD)) begin
      push_data = header_word;
    end else begin
      push_data = cn_word;
    end
  end

  // output stage: the word on the bus and one spare behind it
  logic [ENGINES-1:0] out_valid_q;
  logic [5:0] out_addr_q;
  logic [63:0] out_data_q;
  logic out_last_q;
  logic out_release_q;
  logic spare_valid_q;
  logic [2:0] spare_engine_q;
  logic [5:0] spare_addr_q;
  logic [63:0] spare_data_q;
  logic spare_release_q;
  logic queue_release_q;
  logic out_busy;
  logic out_take;
  logic push_release;

  assign out_busy = |out_valid_q;
  assign out_take = |(out_valid_q & rec_ready);
  // A spare freed by the engine in this cycle takes the next word at once;
  // otherwise every engine hold would cost one cycle more than it lasts.
  assign push_ready = !spare_valid_q || out_take;
  assign push_release = word_q == 6'(HEADER_WORD) && record_desc_q.last;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_valid_q <= '0;
      spare_valid_q <= 1'b0;
      queue_release_q <= 1'b0;
    end else begin
      queue_release_q <= out_take && out_release_q;
      if (!out_busy || out_take) begin
        if (spare_valid_q) begin
          out_valid_q <= ENGINES'(1) << spare_engine_q;
        end else if (push) begin
          out_valid_q <= ENGINES'(1) << record_engine_q;
        end else begin
          out_valid_q <= '0;
        end
        spare_valid_q <= spare_valid_q && push;
      end else if (push) begin
        spare_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!out_busy || out_take) begin
      if (spare_valid_q) begin
        out_addr_q <= spare_addr_q;
        out_data_q <= spare_data_q;
        out_last_q <= spare_addr_q == 6'(HEADER_WORD);
        out_release_q <= spare_release_q;
      end else begin
        out_addr_q <= word_q;
        out_data_q <= push_data;
        out_last_q <= word_q == 6'(HEADER_WORD);
        out_release_q <= push_release;
      end
    end
    if (push && (spare_valid_q || (out_busy && !out_take))) begin
      spare_engine_q <= record_engine_q;
      spare_addr_q <= word_q;
      spare_data_q <= push_data;
      spare_release_q <= push_release;
    end
  end

  // The reads, the sums and the record all fall inside chain_busy_q or
  // sending_q; a completed tile opens the gate to look for its pilots and engine.
  assign busy = flushing || chain_busy_q || sending_q || out_busy || spare_valid_q || queue_release_q
    || tiles_complete != read_tile_q;

  assign rec_valid = out_valid_q & {ENGINES{!rst}};
  assign rec_addr = out_addr_q;
  assign rec_data = out_data_q;
  assign rec_last = out_last_q;
  assign queue_release = queue_release_q && !rst;

endmodule
