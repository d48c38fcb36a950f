module lane_fft_w8 #(
  parameter int W = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [W-1:0] in_re,
  input  logic [W-1:0] in_im,
  input  logic [1:0]   exponent,
  output logic         out_valid,
  output logic [W-1:0] out_re,
  output logic [W-1:0] out_im
);

  localparam logic [W-1:0] MAX_VALUE = W'((1 << (W - 1)) - 1);
  localparam logic [W-1:0] MIN_VALUE = W'(1 << (W - 1));
  localparam int           PW = W + 16;

  // operands: W8^1 takes (re + im, im - re), W8^3 takes (im - re, -re - im)
  logic signed [W:0] sum;
  logic signed [W:0] difference;
  logic [W-1:0]      negated_re;

  assign sum = (W+1)'(signed'(in_re)) + (W+1)'(signed'(in_im));
  assign difference = (W+1)'(signed'(in_im)) - (W+1)'(signed'(in_re));
  assign negated_re = (in_re == MIN_VALUE) ? MAX_VALUE : W'(-in_re);

  logic [W:0]   first_x;
  logic [W:0]   first_y;
  logic         first_multiply;
  logic         first_correct;
  logic [W-1:0] first_re;
  logic [W-1:0] first_im;

  // -re - im reaches 2^W, so it is carried as ~(re + im) and the product gets one more
  // 23170 in its constant row
  always_ff @(posedge clk) begin
    first_multiply <= exponent[0];
    first_correct <= exponent[1];
    if (exponent[1]) begin
      first_x <= difference;
      first_y <= ~sum;
      first_re <= in_im;
      first_im <= negated_re;
    end else begin
      first_x <= sum;
      first_y <= difference;
      first_re <= in_re;
      first_im <= in_im;
    end
  end

  // 23170 * v as six shifted rows with inverted top bits, plus the rounding and sign constant
  function automatic int shift(input int k);
    case (k)
      0: return 1;
      1: return 7;
      2: return 9;
      3: return 11;
      4: return 12;
      default: return 14;
    endcase
  endfunction

  function automatic logic [PW-1:0] constant_row(input logic correct);
    logic [PW-1:0] value;
    value = PW'(1 << 14);
    for (int k = 0; k < 6; k++) begin
      value = value - (PW'(1) << (W + shift(k)));
    end
    if (correct) begin
      value = value + PW'(23170);
    end
    return value;
  endfunction

  localparam logic [PW-1:0] PLAIN_ROW = constant_row(1'b0);
  localparam logic [PW-1:0] CORRECTED_ROW = constant_row(1'b1);

  logic [PW-1:0] rows_x [7];
  logic [PW-1:0] rows_y [7];

  for (genvar k = 0; k < 6; k++) begin : g_row
    assign rows_x[k] = PW'({~first_x[W], first_x[W-1:0]}) << shift(k);
    assign rows_y[k] = PW'({~first_y[W], first_y[W-1:0]}) << shift(k);
  end

  assign rows_x[6] = PLAIN_ROW;
  assign rows_y[6] = first_correct ? CORRECTED_ROW : PLAIN_ROW;

  logic [PW-1:0] tree_sum_x;
  logic [PW-1:0] tree_carry_x;
  logic [PW-1:0] tree_sum_y;
  logic [PW-1:0] tree_carry_y;

  lane_fft_compress #(
    .WIDTH(PW),
    .ROWS(7)
  ) u_tree_x (
    .rows(rows_x),
    .sum(tree_sum_x),
    .carry(tree_carry_x)
  );

  lane_fft_compress #(
    .WIDTH(PW),
    .ROWS(7)
  ) u_tree_y (
    .rows(rows_y),
    .sum(tree_sum_y),
    .carry(tree_carry_y)
  );

  logic [PW-1:0] second_sum_x;
  logic [PW-1:0] second_carry_x;
  logic [PW-1:0] second_sum_y;
  logic [PW-1:0] second_carry_y;
  logic          second_multiply;
  logic [W-1:0]  second_re;
  logic [W-1:0]  second_im;

  always_ff @(posedge clk) begin
    second_sum_x <= tree_sum_x;
    second_carry_x <= tree_carry_x;
    second_sum_y <= tree_sum_y;
    second_carry_y <= tree_carry_y;
    second_multiply <= first_multiply;
    second_re <= first_re;
    second_im <= first_im;
  end

  // final add, drop 15 bits, saturate
  function automatic logic [W-1:0] round15(input logic [PW-1:0] sum_row, input logic [PW-1:0] carry_row);
    logic [W:0]  value;
    logic [14:0] fraction_unused;
    {value, fraction_unused} = sum_row + carry_row;
    if (value[W] == value[W-1]) begin
      return value[W-1:0];
    end
    return {value[W], {(W-1){!value[W]}}};
  endfunction

  always_ff @(posedge clk) begin
    if (second_multiply) begin
      out_re <= round15(second_sum_x, second_carry_x);
      out_im <= round15(second_sum_y, second_carry_y);
    end else begin
      out_re <= second_re;
      out_im <= second_im;
    end
  end

  // valid
  logic first_valid;
  logic second_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
      second_valid <= first_valid;
      out_valid <= second_valid;
    end
  end

endmodule
