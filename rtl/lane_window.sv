module lane_window #(
  parameter int W = 12,
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [13:0]      in_re,
  input  logic [13:0]      in_im,
  input  logic [15:0]      next_coef,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [W-1:0]     out_re,
  output logic [W-1:0]     out_im,
  output logic [TAG_W-1:0] out_tag
);

  localparam int SHIFT = 30 - W;
  localparam logic signed [30:0] ROUND = 31'sd1 <<< (29 - W);

  // The coefficient arrives a cycle early and is registered here, so that the partial
  // products start from a local flop and not from the end of the resampler's tag line.
  logic [15:0] coef_q;

  always_ff @(posedge clk) begin
    coef_q <= next_coef;
  end

  // stage 1: product and rounding constant in carry-save form
  logic [30:0] product_sum_re;
  logic [30:0] product_sum_im;
  logic [30:0] product_carry_re;
  logic [30:0] product_carry_im;
  logic [30:0] sum_half_re;
  logic [30:0] sum_half_im;
  logic [30:0] carry_half_re;
  logic [30:0] carry_half_im;

  lane_resampler_product #(
    .A_W(14),
    .B_W(16),
    .P_W(31)
  ) u_product_re (
    .a(in_re),
    .b(coef_q),
    .addend(ROUND),
    .sum(product_sum_re),
    .carry(product_carry_re)
  );

  lane_resampler_product #(
    .A_W(14),
    .B_W(16),
    .P_W(31)
  ) u_product_im (
    .a(in_im),
    .b(coef_q),
    .addend(ROUND),
    .sum(product_sum_im),
    .carry(product_carry_im)
  );

  always_ff @(posedge clk) begin
    sum_half_re <= product_sum_re;
    sum_half_im <= product_sum_im;
    carry_half_re <= product_carry_re;
    carry_half_im <= product_carry_im;
  end

  // stage 2: carry-propagate sum
  logic [30:0]        total_re;
  logic [30:0]        total_im;
  logic signed [30:0] sum_re;
  logic signed [30:0] sum_im;

  lane_resampler_sum #(
    .WIDTH(31)
  ) u_sum_re (
    .a(sum_half_re),
    .b(carry_half_re),
    .sum(total_re)
  );

  lane_resampler_sum #(
    .WIDTH(31)
  ) u_sum_im (
    .a(sum_half_im),
    .b(carry_half_im),
    .sum(total_im)
  );

  always_ff @(posedge clk) begin
    sum_re <= total_re;
    sum_im <= total_im;
  end

  // stage 3: scale to the rail and saturate (only W = 12 can reach the limit)
  function automatic logic [W-1:0] saturate(input logic signed [30:0] value);
    logic signed [30:0] shifted;
    shifted = value >>> SHIFT;
    if (shifted > (31'sd1 <<< (W - 1)) - 31'sd1) begin
      return {1'b0, {(W-1){1'b1}}};
    end else if (shifted < -(31'sd1 <<< (W - 1))) begin
      return {1'b1, {(W-1){1'b0}}};
    end else begin
      return shifted[W-1:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    out_re <= saturate(sum_re);
    out_im <= saturate(sum_im);
  end

  // control beside the data
  logic [2:0]       valid_line;
  logic [TAG_W-1:0] tag_line [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_line[0] <= in_tag;
    tag_line[1] <= tag_line[0];
    tag_line[2] <= tag_line[1];
  end

  assign out_valid = valid_line[2];
  assign out_tag = tag_line[2];

endmodule
