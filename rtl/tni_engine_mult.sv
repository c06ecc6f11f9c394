// Two-stage multiplier: two half-width partial products, then their sum.
module tni_engine_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit SIGNED = 1'b1
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] p
);

  localparam int LOW = B_WIDTH / 2 + B_WIDTH % 2;
  localparam int HIGH = B_WIDTH - LOW;

  logic signed [A_WIDTH:0] a_ext;
  logic signed [HIGH:0] b_high_ext;
  logic signed [LOW:0] b_low_ext;
  logic signed [A_WIDTH+LOW+1:0] low_product;
  logic signed [A_WIDTH+HIGH+1:0] high_product;
  logic signed [A_WIDTH+LOW+1:0] low_q;
  logic signed [A_WIDTH+HIGH+1:0] high_q;
  logic signed [A_WIDTH+B_WIDTH+1:0] high_wide;
  logic signed [A_WIDTH+B_WIDTH+1:0] low_wide;
  logic signed [A_WIDTH+B_WIDTH+1:0] sum;

  // stage 1
  assign a_ext = {SIGNED & a[A_WIDTH-1], a};
  assign b_high_ext = {SIGNED & b[B_WIDTH-1], b[B_WIDTH-1:LOW]};
  assign b_low_ext = {1'b0, b[LOW-1:0]};
  assign low_product = a_ext * b_low_ext;
  assign high_product = a_ext * b_high_ext;

  always_ff @(posedge clk) begin
    low_q <= low_product;
    high_q <= high_product;
  end

  // stage 2
  assign high_wide = (A_WIDTH+B_WIDTH+2)'(high_q);
  assign low_wide = (A_WIDTH+B_WIDTH+2)'(low_q);
  assign sum = (high_wide <<< LOW) + low_wide;

  always_ff @(posedge clk) begin
    p <= sum[A_WIDTH+B_WIDTH-1:0];
  end

endmodule
