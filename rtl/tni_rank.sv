// Ranker and C/I mapper. When the accumulator closes a window we insert its
// 16 wideband sums in cell order into a sorted list of 8, then read every
// tile back once for each ranked cell and pass the energies through a
// pipeline that turns each into a C/I byte. Eight bytes make one word of the
// C/I buffer, and the finished list becomes the report once the output has
// released the previous one.
module tni_rank
  import tni_pkg::*;
(
  input  logic           clk,
  input  logic           rst,

  input  logic           win_valid,
  output logic           win_done,
  input  window_close_t  win,

  output logic           acc_rd_en,
  output logic [7:0]     acc_rd_addr,
  input  logic [383:0]   acc_rd_data,

  output logic           rpt_valid,
  input  logic           rpt_done,
  output window_report_t rpt,

  input  logic           ci_rd_en,
  input  logic [7:0]     ci_rd_addr,
  output logic [63:0]    ci_rd_data
);

  typedef enum logic [2:0] {
    IDLE,
    RANK,
    MAP,
    DRAIN,
    REPORT
  } state_t;

  state_t state;
  logic [4:0] candidate_index;
  logic [7:0] last_tile;
  logic [8:0] tiles;
  logic [7:0] issue_tile;
  logic [2:0] issue_rank;
  logic map_set;
  logic done;
  logic write_last;
  logic rpt_valid_q;
  logic rpt_set;

  // sorted list, largest first
  logic [RANKED-1:0] list_valid;
  logic [RANKED-1:0][3:0] list_cell;
  logic [RANKED-1:0][47:0] list_sum;

  // candidate register between the accumulator's sums and the comparators
  logic candidate_valid;
  logic [3:0] candidate_cell;
  logic [47:0] candidate_sum;

  always_ff @(posedge clk) begin
    if (state == RANK && !candidate_index[4]) begin
      candidate_cell <= candidate_index[3:0];
      candidate_sum <= win.sums[candidate_index[3:0]];
    end
  end

  // a candidate moves an entry down only when strictly greater
  logic [RANKED-1:0] beats;

  always_comb begin
    for (int j = 0; j < RANKED; j++) begin
      beats[j] = !list_valid[j] || candidate_sum > list_sum[j];
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      list_valid <= '0;
    end else if (candidate_valid) begin
      for (int j = 0; j < RANKED; j++) begin
        if (beats[j]) begin
          if (j == 0 || !beats[j-1]) begin
            list_valid[j] <= 1'b1;
            list_cell[j] <= candidate_cell;
            list_sum[j] <= candidate_sum;
          end else begin
            list_valid[j] <= list_valid[j-1];
            list_cell[j] <= list_cell[j-1];
            list_sum[j] <= list_sum[j-1];
          end
        end
      end
    end
  end

  // accumulator reads, one per tile and rank
  logic issue_valid;
  logic [3:0] issue_cell;
  logic issue_last;
  logic read_last;

  assign read_last = issue_rank == 3'd7 && issue_tile == last_tile;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      candidate_valid <= 1'b0;
      issue_valid <= 1'b0;
      done <= 1'b0;
      map_set <= 1'b0;
    end else begin
      candidate_valid <= state == RANK && !candidate_index[4];
      done <= 1'b0;

      case (state)
        IDLE: begin
          if (win_valid) begin
            candidate_index <= '0;
            tiles <= win.tiles;
            last_tile <= 8'(win.tiles - 9'd1);
            state <= RANK;
          end
        end

        RANK: begin
          candidate_index <= candidate_index + 1'b1;
          if (candidate_index == 5'd16) begin
            issue_valid <= 1'b1;
            state <= MAP;
          end
        end

        MAP: begin
          if (read_last) begin
            issue_valid <= 1'b0;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (write_last) begin
            state <= REPORT;
          end
        end

        REPORT: begin
          if (!rpt_valid_q || rpt_done) begin
            map_set <= ~map_set;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (issue_valid && read_last) begin
        done <= 1'b1;
      end
    end
  end

  // read address walks ranks within a tile, then tiles
  always_ff @(posedge clk) begin
    if (state == RANK) begin
      issue_tile <= '0;
      issue_rank <= '0;
    end else if (issue_valid) begin
      issue_rank <= issue_rank + 1'b1;
      if (issue_rank == 3'd7) begin
        issue_tile <= issue_tile + 1'b1;
      end
    end
  end

  assign issue_cell = list_cell[issue_rank];
  assign issue_last = issue_rank == 3'd7;
  assign acc_rd_en = issue_valid;
  assign acc_rd_addr = issue_tile;
  assign win_done = done;

  // stage 1: register the ranked cell's energy and the tile's exponents
  logic s1_valid;
  logic s1_last;
  logic [3:0] s1_cell;
  logic [15:0] mk;
  logic [5:0] xe;
  logic [15:0] mt;
  logic [5:0] xt;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
    end
    s1_last <= issue_last;
    s1_cell <= issue_cell;
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      mk <= acc_rd_data[16 * s1_cell +: 16];
      xe <= acc_rd_data[256 + 27:256 + 22];
      xt <= acc_rd_data[256 + 21:256 + 16];
      mt <= acc_rd_data[256 + 15:256];
    end
  end

  logic s2_valid;
  logic s2_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_last <= s1_last;
  end

  // stage 2: align a and b on the smaller exponent. A shift of the larger one
  // is capped at 24, which keeps b <= a and the seven bits below the leading
  // one of b - a exact; the capped part comes back in as excess.
  logic [6:0] exponent_gap;
  logic a_larger;
  logic [6:0] gap_magnitude;
  logic [4:0] gap_capped;
  logic [5:0] gap_excess;
  logic [39:0] a_aligned;
  logic [39:0] b_aligned;
  logic mk_zero;
  logic [3:0] mk_top;
  logic [5:0] mk_fraction;
  logic [5:0] a_top;
  logic [5:0] excess;

  assign exponent_gap = {1'b0, xe} - {1'b0, xt};
  assign a_larger = !exponent_gap[6];
  assign gap_magnitude = a_larger ? exponent_gap : 7'd0 - exponent_gap;
  assign gap_capped = gap_magnitude > 7'd24 ? 5'd24 : gap_magnitude[4:0];
  assign gap_excess = gap_magnitude > 7'd24 ? 6'(gap_magnitude - 7'd24) : 6'd0;

  always_comb begin
    mk_top = '0;
    for (int i = 1; i < 16; i++) begin
      if (mk[i]) begin
        mk_top = 4'(i);
      end
    end
    mk_fraction = 6'({mk, 6'd0} >> mk_top);
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      a_aligned <= {24'd0, mk} << (a_larger ? gap_capped : 5'd0);
      b_aligned <= {24'd0, mt} << (a_larger ? 5'd0 : gap_capped);
      excess <= a_larger ? 6'd0 : gap_excess;
      a_top <= {2'd0, mk_top} + (a_larger ? {1'b0, gap_capped} : 6'd0);
      mk_zero <= mk == 16'd0;
    end
  end

  logic [5:0] a_lg_fraction;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      a_lg_fraction <= mk_fraction;
    end
  end

  logic s3_valid;
  logic s3_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_last <= s2_last;
  end

  // stage 3: b - a, and the early answers
  logic [40:0] difference_wide;
  logic [39:0] difference;
  logic [1:0] early;
  logic [5:0] a_top_3;
  logic [7:0] a_log_3;
  logic [5:0] excess_3;

  localparam logic [1:0] EARLY_NONE = 2'd0;
  localparam logic [1:0] EARLY_LOW = 2'd1;
  localparam logic [1:0] EARLY_HIGH = 2'd2;

  assign difference_wide = {1'b0, b_aligned} - {1'b0, a_aligned};

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      difference <= difference_wide[39:0];
      if (mk_zero) begin
        early <= EARLY_LOW;
      end else if (difference_wide[40] || difference_wide[39:0] == '0) begin
        early <= EARLY_HIGH;
      end else begin
        early <= EARLY_NONE;
      end
      a_top_3 <= a_top;
      a_log_3 <= log_fraction(a_lg_fraction);
      excess_3 <= excess;
    end
  end

  logic s4_valid;
  logic s4_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    s4_last <= s3_last;
  end

  // stage 4: leading one of b - a and the six bits below it
  logic [5:0] difference_top;
  logic [5:0] difference_fraction;
  logic [1:0] early_4;
  logic [5:0] difference_top_4;
  logic [5:0] difference_fraction_4;
  logic [5:0] a_top_4;
  logic [7:0] a_log_4;
  logic [5:0] excess_4;

  always_comb begin
    difference_top = '0;
    for (int i = 1; i < 40; i++) begin
      if (difference[i]) begin
        difference_top = 6'(i);
      end
    end
    difference_fraction = 6'({difference, 6'd0} >> difference_top);
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      early_4 <= early;
      difference_top_4 <= difference_top;
      difference_fraction_4 <= difference_fraction;
      a_top_4 <= a_top_3;
      a_log_4 <= a_log_3;
      excess_4 <= excess_3;
    end
  end

  logic s5_valid;
  logic s5_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
    s5_last <= s4_last;
  end

  // stage 5: log difference. Its whole-bit part is clamped to 33 either
  // way, which already lies past both ends of the byte, so the clamp after
  // the multiply still gives the exact result.
  logic signed [7:0] top_gap;
  logic signed [6:0] top_gap_clamped;
  logic signed [9:0] fraction_gap;
  logic signed [14:0] log_gap;
  logic [1:0] early_5;

  assign top_gap = $signed({2'd0, a_top_4}) - $signed({2'd0, difference_top_4}) - $signed({2'd0, excess_4});
  assign top_gap_clamped = top_gap > 8'sd33 ? 7'sd33 : (top_gap < -8'sd33 ? -7'sd33 : 7'(top_gap));
  assign fraction_gap = $signed({2'd0, a_log_4}) - $signed({2'd0, log_fraction(difference_fraction_4)});

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      early_5 <= early_4;
      log_gap <= $signed({top_gap_clamped, 8'd0}) + 15'(fraction_gap);
    end
  end

  logic s6_valid;
  logic s6_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
    s6_last <= s5_last;
  end

  // stage 6: times 20 log10(2) in units of 2^-10, rounded to 0.5 dB
  logic signed [27:0] scaled;
  logic signed [9:0] rounded;
  logic [7:0] ci_value;
  logic ci_valid;
  logic ci_last;

  assign scaled = $signed({{13{log_gap[14]}}, log_gap}) * 28'sd6165 + 28'sd131072;
  assign rounded = 10'(scaled >>> 18);

  always_ff @(posedge clk) begin
    if (rst) begin
      ci_valid <= 1'b0;
    end else begin
      ci_valid <= s6_valid;
    end
    ci_last <= s6_last;

    if (s6_valid) begin
      if (early_5 == EARLY_LOW) begin
        ci_value <= 8'h80;
      end else if (early_5 == EARLY_HIGH) begin
        ci_value <= 8'h7F;
      end else if (rounded > 10'sd127) begin
        ci_value <= 8'h7F;
      end else if (rounded < -10'sd128) begin
        ci_value <= 8'h80;
      end else begin
        ci_value <= 8'(rounded);
      end
    end
  end

  // eight bytes gather into one C/I word, rank 0 in the low byte
  logic [55:0] ci_word;
  logic [7:0] write_tile;
  logic write;

  assign write = ci_valid && ci_last;
  assign write_last = write && write_tile == last_tile;

  always_ff @(posedge clk) begin
    if (ci_valid) begin
      ci_word <= {ci_value, ci_word[55:8]};
    end

    if (state == RANK) begin
      write_tile <= '0;
    end else if (write) begin
      write_tile <= write_tile + 1'b1;
    end
  end

  // C/I buffers, one filled here while the output reads the other
  logic [1:0][63:0] ci_read_word;
  logic read_set;

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic mapping;

    assign mapping = map_set == 1'(s);

    tni_sram_256x64 u_sram (
      .clk   (clk),
      .ce    ((write && mapping) || (ci_rd_en && !mapping)),
      .we    (write && mapping),
      .addr  (mapping ? write_tile : ci_rd_addr),
      .wdata ({ci_value, ci_word}),
      .rdata (ci_read_word[s])
    );
  end

  always_ff @(posedge clk) begin
    if (ci_rd_en) begin
      read_set <= rpt_set;
    end
  end

  assign ci_rd_data = read_set ? ci_read_word[1] : ci_read_word[0];

  // the output reads only the set it was handed
  always_ff @(posedge clk) begin
    if (!rst && ci_rd_en) begin
      assert (rpt_valid_q && rpt_set != map_set);
    end
  end

  // report
  logic [8:0] rpt_tiles;
  logic [RANKED-1:0][3:0] rpt_cell;
  logic [RANKED-1:0][47:0] rpt_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_valid_q <= 1'b0;
      rpt_set <= 1'b0;
    end else if (state == REPORT && (!rpt_valid_q || rpt_done)) begin
      rpt_valid_q <= 1'b1;
      rpt_set <= map_set;
    end else if (rpt_done) begin
      rpt_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == REPORT && (!rpt_valid_q || rpt_done)) begin
      rpt_tiles <= tiles;
      rpt_cell <= list_cell;
      rpt_sum <= list_sum;
    end
  end

  assign rpt_valid = rpt_valid_q & ~rst;
  assign rpt.set = rpt_set;
  assign rpt.tiles = rpt_tiles;
  assign rpt.cell_index = rpt_cell;
  assign rpt.sum = rpt_sum;

  // F[f] = round(256 log2(1 + f / 64))
  function automatic logic [7:0] log_fraction(input logic [5:0] f);
    case (f)
      6'd0: return 8'd0;
      6'd1: return 8'd6;
      6'd2: return 8'd11;
      6'd3: return 8'd17;
      6'd4: return 8'd22;
      6'd5: return 8'd28;
      6'd6: return 8'd33;
      6'd7: return 8'd38;
      6'd8: return 8'd44;
      6'd9: return 8'd49;
      6'd10: return 8'd54;
      6'd11: return 8'd59;
      6'd12: return 8'd63;
      6'd13: return 8'd68;
      6'd14: return 8'd73;
      6'd15: return 8'd78;
      6'd16: return 8'd82;
      6'd17: return 8'd87;
      6'd18: return 8'd92;
      6'd19: return 8'd96;
      6'd20: return 8'd100;
      6'd21: return 8'd105;
      6'd22: return 8'd109;
      6'd23: return 8'd113;
      6'd24: return 8'd118;
      6'd25: return 8'd122;
      6'd26: return 8'd126;
      6'd27: return 8'd130;
      6'd28: return 8'd134;
      6'd29: return 8'd138;
      6'd30: return 8'd142;
      6'd31: return 8'd146;
      6'd32: return 8'd150;
      6'd33: return 8'd154;
      6'd34: return 8'd157;
      6'd35: return 8'd161;
      6'd36: return 8'd165;
      6'd37: return 8'd169;
      6'd38: return 8'd172;
      6'd39: return 8'd176;
      6'd40: return 8'd179;
      6'd41: return 8'd183;
      6'd42: return 8'd186;
      6'd43: return 8'd190;
      6'd44: return 8'd193;
      6'd45: return 8'd197;
      6'd46: return 8'd200;
      6'd47: return 8'd203;
      6'd48: return 8'd207;
      6'd49: return 8'd210;
      6'd50: return 8'd213;
      6'd51: return 8'd216;
      6'd52: return 8'd220;
      6'd53: return 8'd223;
      6'd54: return 8'd226;
      6'd55: return 8'd229;
      6'd56: return 8'd232;
      6'd57: return 8'd235;
      6'd58: return 8'd238;
      6'd59: return 8'd241;
      6'd60: return 8'd244;
      6'd61: return 8'd247;
      6'd62: return 8'd250;
      6'd63: return 8'd253;
      default: return 8'd0;
    endcase
  endfunction

endmodule
