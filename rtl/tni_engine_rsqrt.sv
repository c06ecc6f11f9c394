// Reciprocal square root of a diagonal pivot, r = 2^24 / sqrt(D) in Q4.12.
// The floored pivot is normalised into [2^12, 2^14) by an even shift, a
// 48-entry table gives the seed and one Newton step refines it. The three
// products of the step share one two-stage multiplier, so a result is ready
// nine cycles after start; early rises two cycles before the result lands.
module tni_engine_rsqrt (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [37:0] pivot,
  output logic               early,
  output logic               busy,
  output logic [15:0]        recip
);

  localparam logic [26:0] FLOOR = 27'd1 << 18;

  logic [7:0] phase;
  logic below_floor;
  logic [26:0] floored;
  logic [13:0] mantissa;
  logic [2:0] shift;
  logic [13:0] mantissa_q;
  logic [2:0] shift_q;
  logic [14:0] seed;
  logic [14:0] seed_q;
  logic [16:0] seed_triple;
  logic [14:0] mult_a;
  logic [16:0] mult_b;
  logic [31:0] product;
  logic [32:0] refined;
  logic [15:0] y1;

  // phase of the one result in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= {phase[6:0], start};
    end
  end

  assign early = phase[6];
  assign busy = |phase;

  // floor and normalise
  assign below_floor = pivot[37] || pivot[36:18] == '0;
  assign floored = below_floor ? FLOOR : pivot[26:0];

  always_comb begin
    if (floored[26]) begin
      mantissa = {1'b0, floored[26:14]};
      shift = 3'd4;
    end else if (floored[25:24] != '0) begin
      mantissa = floored[25:12];
      shift = 3'd3;
    end else if (floored[23:22] != '0) begin
      mantissa = floored[23:10];
      shift = 3'd2;
    end else if (floored[21:20] != '0) begin
      mantissa = floored[21:8];
      shift = 3'd1;
    end else begin
      mantissa = floored[19:6];
      shift = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mantissa_q <= mantissa;
      shift_q <= shift;
    end
  end

  // seed table
  always_comb begin
    case (mantissa_q[13:8])
      6'd16: seed = 15'd32268;
      6'd17: seed = 15'd31332;
      6'd18: seed = 15'd30474;
      6'd19: seed = 15'd29682;
      6'd20: seed = 15'd28949;
      6'd21: seed = 15'd28268;
      6'd22: seed = 15'd27632;
      6'd23: seed = 15'd27038;
      6'd24: seed = 15'd26481;
      6'd25: seed = 15'd25956;
      6'd26: seed = 15'd25462;
      6'd27: seed = 15'd24994;
      6'd28: seed = 15'd24552;
      6'd29: seed = 15'd24132;
      6'd30: seed = 15'd23733;
      6'd31: seed = 15'd23354;
      6'd32: seed = 15'd22992;
      6'd33: seed = 15'd22646;
      6'd34: seed = 15'd22315;
      6'd35: seed = 15'd21999;
      6'd36: seed = 15'd21695;
      6'd37: seed = 15'd21404;
      6'd38: seed = 15'd21124;
      6'd39: seed = 15'd20855;
      6'd40: seed = 15'd20596;
      6'd41: seed = 15'd20346;
      6'd42: seed = 15'd20106;
      6'd43: seed = 15'd19873;
      6'd44: seed = 15'd19649;
      6'd45: seed = 15'd19431;
      6'd46: seed = 15'd19221;
      6'd47: seed = 15'd19018;
      6'd48: seed = 15'd18821;
      6'd49: seed = 15'd18630;
      6'd50: seed = 15'd18444;
      6'd51: seed = 15'd18264;
      6'd52: seed = 15'd18090;
      6'd53: seed = 15'd17920;
      6'd54: seed = 15'd17755;
      6'd55: seed = 15'd17594;
      6'd56: seed = 15'd17438;
      6'd57: seed = 15'd17285;
      6'd58: seed = 15'd17137;
      6'd59: seed = 15'd16992;
      6'd60: seed = 15'd16851;
      6'd61: seed = 15'd16714;
      6'd62: seed = 15'd16579;
      6'd63: seed = 15'd16448;
      default: seed = 15'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      seed_q <= seed;
    end
  end

  // 3 y0 is formed while the multiplier runs, to keep the last stage to one
  // subtraction and the final shift
  always_ff @(posedge clk) begin
    if (phase[1]) begin
      seed_triple <= 17'(seed_q) + 17'({seed_q, 1'b0});
    end
  end

  // Newton step: y0 y0, then M s, then y0 t
  always_comb begin
    if (phase[3]) begin
      mult_a = {1'b0, mantissa_q};
      mult_b = product[31:15];
    end else if (phase[5]) begin
      mult_a = seed_q;
      mult_b = product[28:12];
    end else begin
      mult_a = seed_q;
      mult_b = {2'b0, seed_q};
    end
  end

  tni_engine_mult #(
    .A_WIDTH (15),
    .B_WIDTH (17),
    .SIGNED  (1'b0)
  ) u_mult (
    .clk (clk),
    .a   (mult_a),
    .b   (mult_b),
    .p   (product)
  );

  assign refined = {1'b0, seed_triple, 15'd0} - 33'(product);
  assign y1 = refined[31:16];

  always_ff @(posedge clk) begin
    if (phase[7]) begin
      recip <= y1 >> shift_q;
    end
  end

endmodule
