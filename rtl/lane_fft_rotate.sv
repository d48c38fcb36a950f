module lane_fft_rotate #(
  parameter int W = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [W-1:0] in_re,
  input  logic [W-1:0] in_im,
  input  logic         turn,
  output logic         out_valid,
  output logic [W-1:0] out_re,
  output logic [W-1:0] out_im
);

  localparam logic [W-1:0] MAX_VALUE = W'((1 << (W - 1)) - 1);
  localparam logic [W-1:0] MIN_VALUE = W'(1 << (W - 1));

  // multiply by -j
  logic [W-1:0] negated_re;

  assign negated_re = (in_re == MIN_VALUE) ? MAX_VALUE : W'(-in_re);

  always_ff @(posedge clk) begin
    if (turn) begin
      out_re <= in_im;
      out_im <= negated_re;
    end else begin
      out_re <= in_re;
      out_im <= in_im;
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
