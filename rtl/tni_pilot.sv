// Pilot regenerator. For every started tile, in order, it writes the tile's 32
// pilot words into its slot of the pilot ring and then counts the tile in
// pilots_ready. A window's first tile loads each cell's sequence state (the
// Gold x2 register jumped 1600 steps from c_init, or the two SSS m-sequences at
// their shifted positions) and advances it to START; later tiles carry on, and
// every wrap of the running index reloads the state saved at START.
module tni_pilot
  import tni_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic [5:0]                          tiles_started,
  input  tile_desc_t [BUFFER_TILES-1:0]       tile_desc,
  input  window_settings_t [QUEUE_DEPTH-1:0]  queue_settings,
  output logic [5:0]                          pilots_ready,

  input  logic                                pg_rd_en,
  input  logic [4:0]                          pg_rd_slot,
  input  logic [4:0]                          pg_rd_word,
  output logic [63:0]                         pg_rd_data
);

  // sequence registers
  function automatic logic [30:0] x1_advance(input logic [30:0] state, input int steps);
    logic [30:0] result;
    result = state;
    for (int step = 0; step < steps; step++) begin
      result = {result[3] ^ result[0], result[30:1]};
    end
    return result;
  endfunction

  function automatic logic [30:0] x2_advance(input logic [30:0] state, input int steps);
    logic [30:0] result;
    result = state;
    for (int step = 0; step < steps; step++) begin
      result = {result[3] ^ result[2] ^ result[1] ^ result[0], result[30:1]};
    end
    return result;
  endfunction

  // The SSS state keeps x0 in bits 6:0 and x1 in bits 13:7, oldest bit lowest.
  function automatic logic [30:0] sss_advance(input logic [30:0] state);
    logic [6:0] x0;
    logic [6:0] x1;
    x0 = state[6:0];
    x1 = state[13:7];
    x0 = {x0[4] ^ x0[0], x0[6:1]};
    x1 = {x1[1] ^ x1[0], x1[6:1]};
    return {state[30:14], x1, x0};
  endfunction

  // Column b is x2 after 1600 steps from a start of bit b alone.
  function automatic logic [30:0][30:0] x2_jump_columns();
    logic [30:0][30:0] columns;
    for (int b = 0; b < 31; b++) begin
      columns[b] = x2_advance(31'(1) << b, 1600);
    end
    return columns;
  endfunction

  // Entry p is the m-sequence register at position p; entry 127 repeats 0.
  function automatic logic [127:0][6:0] sss_states(input logic use_x1);
    logic [133:0] sequence_bits;
    logic [127:0][6:0] states;
    sequence_bits = '0;
    sequence_bits[0] = 1'b1;
    for (int i = 0; i < 127; i++) begin
      if (use_x1) begin
        sequence_bits[i + 7] = sequence_bits[i + 1] ^ sequence_bits[i];
      end else begin
        sequence_bits[i + 7] = sequence_bits[i + 4] ^ sequence_bits[i];
      end
    end
    for (int p = 0; p < 128; p++) begin
      states[p] = sequence_bits[(p % 127) +: 7];
    end
    return states;
  endfunction

  localparam logic [30:0][30:0] X2_JUMP = x2_jump_columns();
  localparam logic [30:0] X1_AT_1600 = x1_advance(31'd1, 1600);
  localparam logic [127:0][6:0] SSS_X0 = sss_states(1'b0);
  localparam logic [127:0][6:0] SSS_X1 = sss_states(1'b1);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    ADVANCE,
    GENERATE
  } phase_t;

  phase_t phase_q;
  logic [5:0] tile_q;
  logic [4:0] word_q;
  logic [5:0] ready_q;

  // window settings
  logic next_first;
  logic [1:0] next_entry;
  logic [1:0] next_kind;
  logic [1:0] entry_q;
  logic sss_q;
  logic dmrs_q;
  logic ncp_q;
  logic [7:0] factor_q;
  logic [7:0] count_last_q;
  logic [7:0] start_q;

  assign next_first = tile_desc[tile_q[3:0]].first;
  assign next_entry = tile_desc[tile_q[3:0]].entry;
  assign next_kind = queue_settings[next_entry].kind;

  // per-cell load pipeline
  logic [4:0] load_cell_q;
  logic load_issue;
  logic [9:0] cell_id;
  logic stage1_valid_q;
  logic [3:0] stage1_cell_q;
  logic [9:0] stage1_id_q;
  logic [10:0] stage1_factor_q;
  logic stage2_valid_q;
  logic [3:0] stage2_cell_q;
  logic [30:0] stage2_cinit_q;
  logic [8:0] stage2_nid1_q;
  logic [1:0] stage2_id_low_q;
  logic stage3_valid_q;
  logic [3:0] stage3_cell_q;
  logic [30:0] stage3_value_q;
  logic [30:0] loaded_state;
  logic load_done;

  // running state
  logic [CELLS-1:0][30:0] x2_q;
  logic [CELLS-1:0][30:0] x2_start_q;
  logic [30:0] x1_q;
  logic [30:0] x1_start_q;
  logic [7:0] position_q;
  logic [7:0] advance_left_q;
  logic left_eight_q;
  logic left_two_q;

  // pilot ring write stage
  logic write_valid_q;
  logic [1:0] write_sram_q;
  logic [7:0] write_addr_q;
  logic [63:0] write_data_q;
  logic write_last_q;
  logic write_blocked;
  logic write_fire;
  logic generate_step;

  // phase control
  logic tile_waiting;
  logic copy_start;

  assign tile_waiting = tile_q != tiles_started;
  assign load_done = stage3_valid_q && stage3_cell_q == 4'(CELLS - 1);
  assign copy_start = phase_q == ADVANCE && !left_eight_q && !left_two_q;
  assign generate_step = phase_q == GENERATE && (!write_valid_q || write_fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= IDLE;
      tile_q <= '0;
      word_q <= '0;
    end else begin
      case (phase_q)
        IDLE: begin
          word_q <= '0;
          if (tile_waiting) begin
            phase_q <= next_first ? LOAD : GENERATE;
          end
        end
        LOAD: begin
          if (load_done) begin
            phase_q <= ADVANCE;
          end
        end
        ADVANCE: begin
          if (copy_start) begin
            phase_q <= GENERATE;
          end
        end
        default: begin
          if (generate_step) begin
            word_q <= word_q + 5'd1;
            if (word_q == 5'd31) begin
              tile_q <= tile_q + 6'd1;
              phase_q <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // Kind 3 reads as LTE CRS, so only SSS and PBCH DMRS are decoded.
  always_ff @(posedge clk) begin
    if (phase_q == IDLE && tile_waiting && next_first) begin
      entry_q <= next_entry;
      sss_q <= next_kind == KIND_NR_SSS;
      dmrs_q <= next_kind == KIND_NR_DMRS;
      ncp_q <= queue_settings[next_entry].ncp;
      count_last_q <= 8'(queue_settings[next_entry].pilot_count - 9'd1);
      start_q <= queue_settings[next_entry].pilot_start;
      if (next_kind == KIND_NR_DMRS) begin
        factor_q <= 8'(queue_settings[next_entry].issb) + 8'd1;
      end else begin
        factor_q <= 8'd7 * (8'(queue_settings[next_entry].ns) + 8'd1) + 8'(queue_settings[next_entry].symbol) + 8'd1;
      end
    end
  end

  // load stage 1: cell ID and the c_init factor that depends on it
  assign load_issue = phase_q == LOAD && !load_cell_q[4];
  assign cell_id = queue_settings[entry_q].cell_id[load_cell_q[3:0]];

  always_ff @(posedge clk) begin
    if (rst || phase_q != LOAD) begin
      load_cell_q <= '0;
    end else if (load_issue) begin
      load_cell_q <= load_cell_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      stage3_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= load_issue;
      stage2_valid_q <= stage1_valid_q;
      stage3_valid_q <= stage2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage1_cell_q <= load_cell_q[3:0];
    stage1_id_q <= cell_id;
    if (dmrs_q) begin
      stage1_factor_q <= 11'(cell_id[9:2]) + 11'd1;
    end else begin
      stage1_factor_q <= {cell_id, 1'b1};
    end
  end

  // load stage 2: c_init, and N_ID1 = floor(N_ID / 3) for the SSS
  logic [18:0] cinit_product;

  assign cinit_product = factor_q * stage1_factor_q;

  always_ff @(posedge clk) begin
    stage2_cell_q <= stage1_cell_q;
    if (dmrs_q) begin
      stage2_cinit_q <= 31'({cinit_product, 11'd0}) + 31'({factor_q[3:0], 6'd0}) + 31'(stage1_id_q[1:0]);
    end else begin
      stage2_cinit_q <= 31'({cinit_product, 10'd0}) + 31'({stage1_id_q, ncp_q});
    end
    // 683 / 2^11 gives floor(N_ID / 3) exactly for every 10-bit N_ID
    stage2_nid1_q <= 9'((20'(stage1_id_q) * 20'd683) >> 11);
    stage2_id_low_q <= stage1_id_q[1:0];
  end

  // load stage 3: Gold jump, or the two SSS positions m0 + START and m1 + START
  logic [30:0] jumped;
  logic [1:0] nid2;
  logic [1:0] nid1_group;
  logic [5:0] m0;
  logic [6:0] m1;
  logic [6:0] position0;
  logic [6:0] position1;

  function automatic logic [6:0] modulo_127(input logic [8:0] value);
    logic [7:0] folded;
    folded = 8'(value[6:0]) + 8'(value[8:7]);
    return folded >= 8'd127 ? 7'(folded - 8'd127) : folded[6:0];
  endfunction

  always_comb begin
    jumped = '0;
    for (int b = 0; b < 31; b++) begin
      if (stage2_cinit_q[b]) begin
        jumped = jumped ^ X2_JUMP[b];
      end
    end
  end

  assign nid2 = stage2_id_low_q - 2'(3 * stage2_nid1_q[1:0]);

  always_comb begin
    if (stage2_nid1_q >= 9'd336) begin
      nid1_group = 2'd3;
    end else if (stage2_nid1_q >= 9'd224) begin
      nid1_group = 2'd2;
    end else if (stage2_nid1_q >= 9'd112) begin
      nid1_group = 2'd1;
    end else begin
      nid1_group = 2'd0;
    end
  end

  assign m0 = 6'd15 * 6'(nid1_group) + 6'd5 * 6'(nid2);
  assign m1 = 7'(stage2_nid1_q - 9'd112 * 9'(nid1_group));
  assign position0 = modulo_127(9'(m0) + 9'(start_q));
  assign position1 = modulo_127(9'(m1) + 9'(start_q));

  always_ff @(posedge clk) begin
    stage3_cell_q <= stage2_cell_q;
    if (sss_q) begin
      stage3_value_q <= 31'({position1, position0});
    end else begin
      stage3_value_q <= jumped;
    end
  end

  // load stage 4: SSS table look-up, written into the cell's register
  assign loaded_state = sss_q
    ? {17'd0, SSS_X1[stage3_value_q[13:7]], SSS_X0[stage3_value_q[6:0]]}
    : stage3_value_q;

  // running index n mod COUNT for the two REs of a word
  //
  // The wraps select the next value of every cell's register, so both
  // compares with COUNT - 1 are made a cycle early on the next index.
  logic wrap0;
  logic wrap1;
  logic at_last_q;
  logic one_to_last_q;
  logic [7:0] position1_value;
  logic [7:0] position_next;
  logic [7:0] position_next1;

  assign wrap0 = phase_q == GENERATE && at_last_q;
  assign position1_value = at_last_q ? 8'd0 : position_q + 8'd1;
  assign wrap1 = phase_q == GENERATE && one_to_last_q;
  assign position_next = (copy_start || wrap1) ? 8'd0 : position1_value + 8'd1;
  assign position_next1 = position_next == count_last_q ? 8'd0 : position_next + 8'd1;

  always_ff @(posedge clk) begin
    if (copy_start || generate_step) begin
      position_q <= position_next;
      at_last_q <= position_next == count_last_q;
      one_to_last_q <= position_next1 == count_last_q;
    end
  end

  // START advance: 8 elements a cycle, then 2; an odd START leaves a lag of one
  //
  // The step sizes are decided on the next count, for the same reason as the
  // wraps above.
  logic advance_eight;
  logic advance_two;
  logic [7:0] advance_left_next;

  always_comb begin
    if (phase_q == LOAD) begin
      advance_left_next = sss_q ? 8'd0 : start_q;
    end else if (advance_eight) begin
      advance_left_next = advance_left_q - 8'd8;
    end else if (advance_two) begin
      advance_left_next = advance_left_q - 8'd2;
    end else begin
      advance_left_next = advance_left_q;
    end
  end

  always_ff @(posedge clk) begin
    advance_left_q <= advance_left_next;
    left_eight_q <= advance_left_next >= 8'd8;
    left_two_q <= advance_left_next >= 8'd2 && advance_left_next < 8'd8;
  end

  assign advance_eight = phase_q == ADVANCE && left_eight_q;
  assign advance_two = phase_q == ADVANCE && left_two_q;

  // The registers only ever step by two elements or reload the START state,
  // so a register may stand up to two elements behind the RE it serves. The
  // lag is common to all cells: lag_q for the running registers and
  // start_lag_q for the saved ones, and the pilot bits are taken further up.
  logic [1:0] lag_q;
  logic start_lag_q;

  always_ff @(posedge clk) begin
    if (copy_start) begin
      start_lag_q <= advance_left_q[0];
      lag_q <= {1'b0, advance_left_q[0]};
    end else if (generate_step && wrap1) begin
      lag_q <= {1'b0, start_lag_q};
    end else if (generate_step && wrap0) begin
      lag_q <= 2'(start_lag_q) + 2'd1;
    end
  end

  logic reload;
  logic step_two;

  assign reload = generate_step && (wrap0 || wrap1);
  assign step_two = advance_two || (generate_step && !wrap0 && !wrap1);

  always_ff @(posedge clk) begin
    if (phase_q == LOAD) begin
      x1_q <= X1_AT_1600;
    end else if (advance_eight) begin
      x1_q <= x1_advance(x1_q, 16);
    end else if (reload) begin
      x1_q <= x1_start_q;
    end else if (step_two) begin
      x1_q <= x1_advance(x1_q, 4);
    end
    if (copy_start) begin
      x1_start_q <= x1_q;
    end
  end

  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    always_ff @(posedge clk) begin
      if (stage3_valid_q && stage3_cell_q == 4'(c)) begin
        x2_q[c] <= loaded_state;
      end else if (advance_eight) begin
        x2_q[c] <= x2_advance(x2_q[c], 16);
      end else if (reload) begin
        x2_q[c] <= x2_start_q[c];
      end else if (step_two) begin
        x2_q[c] <= sss_q ? sss_advance(sss_advance(x2_q[c])) : x2_advance(x2_q[c], 4);
      end
      if (copy_start) begin
        x2_start_q[c] <= x2_q[c];
      end
    end
  end

  // pilot bits of the element k ahead of a register: cell c at bits 2c+1:2c
  // for RE 2b and 32 above for RE 2b+1
  function automatic logic [1:0] pilot_pair(input logic sss, input logic [30:0] x1, input logic [30:0] x2,
                                            input logic [1:0] ahead);
    logic bit_sss;
    logic [1:0] gold;
    bit_sss = x2[int'(ahead)] ^ x2[7 + int'(ahead)];
    gold = x1[2 * int'(ahead) +: 2] ^ x2[2 * int'(ahead) +: 2];
    return sss ? {bit_sss, bit_sss} : gold;
  endfunction

  logic [63:0] pilot_word;

  always_comb begin
    for (int c = 0; c < CELLS; c++) begin
      pilot_word[2 * c +: 2] = pilot_pair(sss_q, x1_q, x2_q[c], lag_q);
      if (wrap0) begin
        pilot_word[32 + 2 * c +: 2] = pilot_pair(sss_q, x1_start_q, x2_start_q[c], {1'b0, start_lag_q});
      end else begin
        pilot_word[32 + 2 * c +: 2] = pilot_pair(sss_q, x1_q, x2_q[c], lag_q + 2'd1);
      end
    end
  end

  // pilot ring writes; a read of the correlator on the same SRAM goes first
  assign write_blocked = pg_rd_en && pg_rd_slot[1:0] == write_sram_q;
  assign write_fire = write_valid_q && !write_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
      ready_q <= '0;
    end else begin
      if (generate_step) begin
        write_valid_q <= 1'b1;
      end else if (write_fire) begin
        write_valid_q <= 1'b0;
      end
      if (write_fire && write_last_q) begin
        ready_q <= ready_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (generate_step) begin
      write_sram_q <= tile_q[1:0];
      write_addr_q <= {tile_q[4:2], word_q};
      write_data_q <= pilot_word;
      write_last_q <= word_q == 5'd31;
    end
  end

  assign pilots_ready = ready_q;

  // pilot ring
  logic [3:0][63:0] ring_data;
  logic [1:0] read_sram_q;

  for (genvar s = 0; s < 4; s++) begin : g_ring
    logic read_here;
    logic write_here;

    assign read_here = pg_rd_en && pg_rd_slot[1:0] == 2'(s);
    assign write_here = write_valid_q && write_sram_q == 2'(s) && !read_here;

    tni_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (read_here || write_here),
      .we    (write_here),
      .addr  (read_here ? {pg_rd_slot[4:2], pg_rd_word} : write_addr_q),
      .wdata (write_data_q),
      .rdata (ring_data[s])
    );
  end

  always_ff @(posedge clk) begin
    read_sram_q <= pg_rd_slot[1:0];
  end

  assign pg_rd_data = ring_data[read_sram_q];

endmodule
