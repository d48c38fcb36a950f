module lane_fft_stage #(
  parameter int W = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [W-1:0] in_re,
  input  logic [W-1:0] in_im,
  input  logic [W-1:0] delayed_re,
  input  logic [W-1:0] delayed_im,
  input  logic         butterfly,
  input  logic         scale,
  output logic [W-1:0] feedback_re,
  output logic [W-1:0] feedback_im,
  output logic         out_valid,
  output logic [W-1:0] out_re,
  output logic [W-1:0] out_im
);

  // The scaled result is saturated as well, because a - b + 1 can reach 2^W.
  function automatic logic [W-1:0] limit(input logic [W+1:0] value, input logic halve);
    logic [W+1:0] shifted;
    shifted = halve ? {value[W+1], value[W+1:1]} : value;
    if (shifted[W+1:W-1] == 3'b000 || shifted[W+1:W-1] == 3'b111) begin
      return shifted[W-1:0];
    end
    return {shifted[W+1], {(W-1){!shifted[W+1]}}};
  endfunction

  // Both adds carry the rounding bit without a third adder input: the sum through a one-bit
  // extension of both operands, the difference a + ~b + 1 + scale through a carry-save row.
  function automatic logic [W+1:0] add(input logic [W-1:0] a, input logic [W-1:0] b, input logic round);
    logic [W+1:0] total;
    logic         round_unused;
    {total, round_unused} = {a[W-1], a[W-1], a, round} + {b[W-1], b[W-1], b, round};
    return total;
  endfunction

  function automatic logic [W+1:0] subtract(input logic [W-1:0] a, input logic [W-1:0] b, input logic round);
    logic [W+1:0] x;
    logic [W+1:0] y;
    logic [W+1:0] z;
    x = {a[W-1], a[W-1], a};
    y = ~{b[W-1], b[W-1], b};
    z = {W'(0), round, !round};
    return (x ^ y ^ z) + (((x & y) | (x & z) | (y & z)) << 1);
  endfunction

  logic [W+1:0] sum_re;
  logic [W+1:0] sum_im;
  logic [W+1:0] difference_re;
  logic [W+1:0] difference_im;

  assign sum_re = add(delayed_re, in_re, scale);
  assign sum_im = add(delayed_im, in_im, scale);
  assign difference_re = subtract(delayed_re, in_re, scale);
  assign difference_im = subtract(delayed_im, in_im, scale);

  // first half of a block fills the line and passes the old contents on
  always_comb begin
    if (butterfly) begin
      feedback_re = limit(difference_re, scale);
      feedback_im = limit(difference_im, scale);
    end else begin
      feedback_re = in_re;
      feedback_im = in_im;
    end
  end

  always_ff @(posedge clk) begin
    if (butterfly) begin
      out_re <= limit(sum_re, scale);
      out_im <= limit(sum_im, scale);
    end else begin
      out_re <= delayed_re;
      out_im <= delayed_im;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
