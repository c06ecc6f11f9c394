// Power accumulator. Tile results are taken from the engines in tile order,
// written at their tile index into the set being filled, and their energies
// are added one cell a cycle into the 16 wideband sums, which rotate past a
// single adder. The tile with the last flag closes the window: its sums are
// copied into the closed registers and offered to the ranker, and filling
// moves to the other set once the ranker has handed that one back.
module tni_accum
  import tni_pkg::*;
#(
  parameter int ENGINES = 6
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic [ENGINES-1:0]         res_valid,
  output logic [ENGINES-1:0]         res_ready,
  input  tile_result_t [ENGINES-1:0] res,

  output logic                       win_valid,
  input  logic                       win_done,
  output window_close_t              win,

  input  logic                       acc_rd_en,
  input  logic [7:0]                 acc_rd_addr,
  output logic [383:0]               acc_rd_data
);

  localparam int POINTER_BITS = $clog2(ENGINES);
  localparam logic [47:0] SUM_MAX = '1;

  typedef enum logic [1:0] {
    TAKE,
    ADD,
    CLOSE
  } state_t;

  state_t state;
  logic [POINTER_BITS-1:0] engine;
  logic [ENGINES-1:0] ready;
  logic [4:0] step;
  logic fill_set;
  logic fresh;

  logic [CELLS-1:0][15:0] energy;
  logic [5:0] xe;
  logic [15:0] mt;
  logic [5:0] xt;
  logic [7:0] index;
  logic last;
  logic [47:0] term;
  logic term_over;
  logic [CELLS-1:0][47:0] fill_sums;

  logic sum_step;
  logic closing;
  logic closed_valid;
  logic closed_set;
  logic [5:0] read_select;
  logic [8:0] closed_tiles;
  logic [CELLS-1:0][47:0] closed_sums;

  // clock gate
  logic gated_clk;
  logic busy;

  assign busy = state != TAKE;
  assign sum_step = state == ADD && step != 5'd0;
  assign closing = state == CLOSE && (!closed_valid || win_done);

  tni_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | (|res_valid) | win_done | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // result taken from the engine whose turn it is
  logic take;
  tile_result_t taken;

  assign take = |(res_valid & ready);
  assign taken = res[engine];
  assign res_ready = ready & {ENGINES{~rst}};

  // control
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= TAKE;
      engine <= '0;
      ready <= ENGINES'(1);
      step <= '0;
      fill_set <= 1'b0;
      fresh <= 1'b1;
      closed_valid <= 1'b0;
      closed_set <= 1'b0;
      read_select <= '0;
    end else begin
      if (win_done) begin
        closed_valid <= 1'b0;
      end

      case (state)
        TAKE: begin
          if (take) begin
            ready <= '0;
            step <= '0;
            state <= ADD;
            if (engine == POINTER_BITS'(ENGINES - 1)) begin
              engine <= '0;
            end else begin
              engine <= engine + 1'b1;
            end
          end
        end

        ADD: begin
          step <= step + 1'b1;
          if (step == 5'd16) begin
            fresh <= 1'b0;
            if (last) begin
              state <= CLOSE;
            end else begin
              state <= TAKE;
              ready <= ENGINES'(1) << engine;
            end
          end
        end

        CLOSE: begin
          if (closing) begin
            closed_valid <= 1'b1;
            closed_set <= fill_set;
            read_select <= {6{fill_set}};
            fill_set <= ~fill_set;
            fresh <= 1'b1;
            state <= TAKE;
            ready <= ENGINES'(1) << engine;
          end
        end

        default: begin
          state <= TAKE;
        end
      endcase
    end
  end

  // Energy aligned by the tile exponent. The term's saturation is only
  // flagged here and applied after the adder, which keeps the wide select
  // off the shifter's path.
  logic [47:0] shifted;
  logic [15:0] over_mask;
  logic [48:0] aligned;

  assign shifted = 48'(({64'd0, energy[0]} << xe) >> 8);
  assign aligned = {|(energy[0] & over_mask), shifted};

  // tile capture, then one cell a cycle through the aligner
  always_ff @(posedge gated_clk) begin
    if (state == TAKE && take) begin
      energy <= taken.energy;
      xe <= taken.xe;
      for (int i = 0; i < 16; i++) begin
        over_mask[i] <= 7'(i) + {1'b0, taken.xe} >= 7'd56;
      end
      mt <= taken.mt;
      xt <= taken.xt;
      index <= taken.index;
      last <= taken.last;
    end else if (state == ADD) begin
      energy <= {16'd0, energy[CELLS-1:1]};
    end

    if (state == ADD) begin
      {term_over, term} <= aligned;
    end
  end

  // Both banks of sums sit behind gates of their own. They are 1,536 flops
  // that change in at most 17 cycles a tile, and the gates save each of
  // them a hold multiplexer.
  logic sum_clk;
  logic closed_clk;

  tni_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_step | rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  tni_clock_gate u_closed_gate (
    .clk         (clk),
    .enable      (closing | rst),
    .test_enable (scan_en),
    .gated_clk   (closed_clk)
  );

  // wideband sums rotate past the adder, one step behind the aligner
  logic [47:0] sum_base;

  assign sum_base = fresh ? 48'd0 : fill_sums[0];

  logic [48:0] sum_wide;
  logic [47:0] sum_next;

  assign sum_wide = {1'b0, sum_base} + {1'b0, term};
  assign sum_next = (sum_wide[48] || term_over) ? SUM_MAX : sum_wide[47:0];

  always_ff @(posedge sum_clk) begin
    fill_sums <= {sum_next, fill_sums[CELLS-1:1]};
  end

  // closed window
  always_ff @(posedge closed_clk) begin
    closed_sums <= fill_sums;
    closed_tiles <= {1'b0, index} + 9'd1;
  end

  assign win_valid = closed_valid & ~rst;
  assign win.set = closed_set;
  assign win.tiles = closed_tiles;
  assign win.sums = closed_sums;

  // tile memories, two sets of three words
  logic write;
  logic [2:0][127:0] write_word;
  logic [1:0][2:0][127:0] read_word;

  assign write = state == ADD && step == 5'd0;
  assign write_word[0] = energy[7:0];
  assign write_word[1] = energy[15:8];
  assign write_word[2] = {100'd0, xe, xt, mt};

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic filling;

    assign filling = fill_set == 1'(s);

    for (genvar w = 0; w < 3; w++) begin : g_word
      tni_sram_256x128 u_sram (
        .clk   (clk),
        .ce    ((write && filling) || (acc_rd_en && !filling)),
        .we    (write && filling),
        .addr  (filling ? index : acc_rd_addr),
        .wdata (write_word[w]),
        .rdata (read_word[s][w])
      );
    end
  end

  // The read mux is 384 bits wide, so six copies of the set select drive a
  // 64-bit slice each; one register alone needed 1.15 ns of buffered wire.
  for (genvar slice = 0; slice < 6; slice++) begin : g_read_slice
    logic [383:0] word_0;
    logic [383:0] word_1;

    assign word_0 = read_word[0];
    assign word_1 = read_word[1];
    assign acc_rd_data[64*slice +: 64] = read_select[slice] ? word_1[64*slice +: 64] : word_0[64*slice +: 64];
  end

  // a window's first tile finds its sums cleared
  always_ff @(posedge clk) begin
    if (!rst && state == TAKE && take && taken.first) begin
      assert (fresh);
    end
  end

  // the ranker reads only the set it holds
  always_ff @(posedge clk) begin
    if (!rst && acc_rd_en) begin
      assert (closed_valid && closed_set != fill_set);
    end
  end

endmodule
