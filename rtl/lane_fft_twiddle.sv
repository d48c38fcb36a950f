module lane_fft_twiddle #(
  parameter int W = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [W-1:0] in_re,
  input  logic [W-1:0] in_im,
  input  logic [7:0]   index,
  output logic         out_valid,
  output logic [W-1:0] out_re,
  output logic [W-1:0] out_im
);

  // Both products of a component are summed as radix-4 Booth rows in one carry-save tree.
  // Each row is d * x with d in -2..2, taken from x or the precomputed -x, so no row needs a
  // correction bit. Row signs are handled by inverting the row's top bit. The constant that
  // this leaves, together with the rounding constant, fits into columns that rows 0 and 7
  // do not use.
  localparam int SW  = W + 16;
  localparam int ROW = W + 2;

  function automatic logic [SW-1:0] constant_row();
    logic [SW-1:0] value;
    value = SW'(1 << 13);
    for (int j = 0; j < 8; j++) begin
      value = value - (SW'(2) << (ROW - 1 + 2 * j));
    end
    return value;
  endfunction

  localparam logic [SW-1:0] CONSTANT_ROW = constant_row();
  localparam logic [SW-1:0] LOW_COLUMNS = SW'((1 << ROW) - 1);
  localparam logic [SW-1:0] HIGH_CONSTANT = CONSTANT_ROW & ~LOW_COLUMNS;
  localparam logic [SW-1:0] LOW_CONSTANT = CONSTANT_ROW & LOW_COLUMNS;

  // Coefficient look-up from the first-quadrant table: quadrant q = index[7:6] selects cos or
  // sin of index[5:0] for each part and its sign.
  logic [14:0] cos_value;
  logic [14:0] sin_value;
  logic        odd_quadrant;
  logic [14:0] magnitude_re;
  logic [14:0] magnitude_im;
  logic        negate_re;
  logic        negate_im;
  logic [7:0]  one_re;
  logic [7:0]  two_re;
  logic [7:0]  negative_re;
  logic [7:0]  one_im;
  logic [7:0]  two_im;
  logic [7:0]  negative_im;

  lane_fft_twiddle_rom u_table (
    .index(index[5:0]),
    .cos_value(cos_value),
    .sin_value(sin_value)
  );

  assign odd_quadrant = index[6];
  assign magnitude_re = odd_quadrant ? sin_value : cos_value;
  assign magnitude_im = odd_quadrant ? cos_value : sin_value;
  assign negate_re = index[7] ^ index[6];
  assign negate_im = !index[7];

  lane_fft_booth u_digits_re (
    .magnitude(magnitude_re),
    .negate(negate_re),
    .one(one_re),
    .two(two_re),
    .negative(negative_re)
  );

  lane_fft_booth u_digits_im (
    .magnitude(magnitude_im),
    .negate(negate_im),
    .one(one_im),
    .two(two_im),
    .negative(negative_im)
  );

  logic [7:0]   digit_one_re;
  logic [7:0]   digit_two_re;
  logic [7:0]   digit_negative_re;
  logic [7:0]   digit_one_im;
  logic [7:0]   digit_two_im;
  logic [7:0]   digit_negative_im;
  logic [W-1:0] first_re;
  logic [W-1:0] first_im;
  logic [W:0]   negated_re;
  logic [W:0]   negated_im;

  always_ff @(posedge clk) begin
    digit_one_re <= one_re;
    digit_two_re <= two_re;
    digit_negative_re <= negative_re;
    digit_one_im <= one_im;
    digit_two_im <= two_im;
    digit_negative_im <= negative_im;
    first_re <= in_re;
    first_im <= in_im;
    negated_re <= -(W+1)'(signed'(in_re));
    negated_im <= -(W+1)'(signed'(in_im));
  end

  // one Booth row: digit times x, top bit inverted, placed at 2j
  function automatic logic [SW-1:0] booth_row(input logic [W-1:0] x, input logic [W:0] negated_x,
                                              input logic one, input logic two,
                                              input logic negative, input int j);
    logic [ROW-1:0] single;
    logic [ROW-1:0] double;
    logic [ROW-1:0] value;
    if (negative) begin
      single = ROW'(signed'(negated_x));
      double = {negated_x, 1'b0};
    end else begin
      single = ROW'(signed'(x));
      double = ROW'(signed'({x, 1'b0}));
    end
    value = ({ROW{one}} & single) | ({ROW{two}} & double);
    return SW'({~value[ROW-1], value[ROW-2:0]}) << (2 * j);
  endfunction

  // real = re * cr - im * ci, imaginary = re * ci + im * cr
  logic [SW-1:0] rows_re [16];
  logic [SW-1:0] rows_im [16];

  for (genvar j = 0; j < 8; j++) begin : g_row
    logic [SW-1:0] product_re;
    logic [SW-1:0] product_im;

    assign product_re = booth_row(first_re, negated_re, digit_one_re[j], digit_two_re[j], digit_negative_re[j], j);
    assign product_im = booth_row(first_re, negated_re, digit_one_im[j], digit_two_im[j], digit_negative_im[j], j);

    if (j == 0) begin : g_high
      assign rows_re[j] = product_re | HIGH_CONSTANT;
      assign rows_im[j] = product_im | HIGH_CONSTANT;
    end else if (j == 7) begin : g_low
      assign rows_re[j] = product_re | LOW_CONSTANT;
      assign rows_im[j] = product_im | LOW_CONSTANT;
    end else begin : g_plain
      assign rows_re[j] = product_re;
      assign rows_im[j] = product_im;
    end

    assign rows_re[8+j] = booth_row(first_im, negated_im, digit_one_im[j], digit_two_im[j], !digit_negative_im[j], j);
    assign rows_im[8+j] = booth_row(first_im, negated_im, digit_one_re[j], digit_two_re[j], digit_negative_re[j], j);
  end

  logic [SW-1:0] tree_sum_re;
  logic [SW-1:0] tree_carry_re;
  logic [SW-1:0] tree_sum_im;
  logic [SW-1:0] tree_carry_im;

  lane_fft_compress #(
    .WIDTH(SW),
    .ROWS(16)
  ) u_tree_re (
    .rows(rows_re),
    .sum(tree_sum_re),
    .carry(tree_carry_re)
  );

  lane_fft_compress #(
    .WIDTH(SW),
    .ROWS(16)
  ) u_tree_im (
    .rows(rows_im),
    .sum(tree_sum_im),
    .carry(tree_carry_im)
  );

  logic [SW-1:0] second_sum_re;
  logic [SW-1:0] second_carry_re;
  logic [SW-1:0] second_sum_im;
  logic [SW-1:0] second_carry_im;

  always_ff @(posedge clk) begin
    second_sum_re <= tree_sum_re;
    second_carry_re <= tree_carry_re;
    second_sum_im <= tree_sum_im;
    second_carry_im <= tree_carry_im;
  end

  // final add, drop 14 bits, saturate
  function automatic logic [W-1:0] saturate(input logic [SW-1:0] sum, input logic [SW-1:0] carry);
    logic [W+1:0] value;
    logic [13:0]  fraction_unused;
    {value, fraction_unused} = sum + carry;
    if (value[W+1:W-1] == 3'b000 || value[W+1:W-1] == 3'b111) begin
      return value[W-1:0];
    end
    return {value[W+1], {(W-1){!value[W+1]}}};
  endfunction

  always_ff @(posedge clk) begin
    out_re <= saturate(second_sum_re, second_carry_re);
    out_im <= saturate(second_sum_im, second_carry_im);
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
